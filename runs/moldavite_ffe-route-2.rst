moldavite_ffe route 2: the top rebuilt with its fixes at the cause
===================================================================

``make top-route`` rebuilt the top from its floorplan with the committed flow, on the
routed tile's views of ``ffe_tile-route-2``: floorplan, placement, the tree, global
route, detailed route, the ECO with its full reroute, and finish. The synthesized
netlist was kept, since its inputs had not changed. The run carries four changes that
follow from ``moldavite_ffe-route-1`` and ``moldavite_ffe-eco-1``:

- The scan enable tree is repaired at global route, with ``scan_en`` free and the
  flow's cell list, since function mode holds it constant and ``repair_design`` skips
  a constant net (``flow/moldavite_ffe/global_route.tcl``).
- Each tile chain ends on the top's ``clk`` flop nearest its scan-out port
  (``SCAN_TAIL_PORTS``). The north tiles' long wire to the south edge is then timed
  from flop to flop.
- The ECO no longer removes a fixed count of delay buffers ahead of the tile trunk. It
  reads the arrivals at the top's ``clk`` flops and the tiles' group on extracted wires
  at SS, and trims the trunk to the middle of the top's range.
- The flow repairs setup with a 20 ps margin, and the ECO with 15 ps for setup and
  10 ps for hold.

A first attempt also raised the flow's hold margin from 5 to 15 ps. Hold repair after
the tree then stopped with ``RSZ-0060`` (maximum buffer count) at 8,772 hold buffers,
most of them on the short SI hops of the chains, which the flow times with
``scan_en`` free. The margin went back to 5 ps, and the run restarted from the tree.

Scan chain tails
----------------

The stitch step chose the 16 ``u_capture/read_data`` flops of the read holding
register, which stand in the south band beside the scan pins::

   [INFO FLW-9105] Scan: scan_out[0] ends on u_capture/read_data\[8\]$_SDFF_PP0_, 6.7 um from the port.
   ...
   [INFO FLW-9105] Scan: scan_out[15] ends on u_capture/read_data\[45\]$_SDFF_PP0_, 24.1 um from the port.
   [INFO FLW-9104] Scan: chain scan_in[22] to scan_out[22] on clock clk, 684 flops.

The top's own ``clk`` chains hold 684 or 685 flops, and each tile chain one flop more
than the tile's own.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock (ps, flow's report at SS)
   * - Floorplan and placement
     - 13
     - +33.5 (ideal clock)
     -
     -
   * - Tree (``4_1_cts``)
     - 12
     - +20.9
     - +1.8
     - insertion 555.4, skew 36.2
   * - Global route, with hold one corner a session
     - 29
     - +21.4
     - +5.0
     - insertion 560.2, skew 49.2
   * - Detailed route (12 threads)
     - 77
     - -20.1 (extracted)
     - -15.3 at SS (extracted)
     -

Detailed route left no violation after its passes (10,458, 1,259, 825, 20, 2, 2 and
0), as in ``moldavite_ffe-route-1``.

ECO
---

The round at SS read the clock on extracted wires::

   ECO: top flops 440.5 to 505.3 ps, tile group 503.8 ps, +30.9 ps from the middle
   ECO: removed clock_delay_cts9647 (BUFx4_ASAP7_75t_L, 28.7 ps) ahead of the tile trunk
   ECO: tile group expected +2.1 ps from the middle

It then repaired 95 slew misses with 65 buffers and 4 resized cells, 9 setup
endpoints (-20.1 ps, worst at ``u_ram_0/u_input_gate/u_icg_18/ENA``, to +15.8 ps) and
17 hold endpoints with 20 buffers. The round at FF found hold at -29.7 ps on 943
endpoints below its 10 ps margin, worst at the SRAM data inputs
(``u_ram_1/u_sram/wd_in[86]``), and added 1,050 hold buffers (+0.2% of cell area).

Results lost to a stage stamp
-----------------------------

The first ECO and finish of this run completed at 10:41 with no routing violation. The
scripts that followed called ``make top-views``, whose stage check found that
``flow/moldavite_ffe/eco.tcl`` differed from the copy recorded when the run began, since
the ECO script had been corrected during the run (before the ECO stage executed). The
check deleted the ECO and finish results, as it must. The ECO and finish were run again
from the router's result with the same scripts (``make .../5_route.eco``, then the
flow's ``finish``), and gave the same figures as the first pass: the same trim, 84 and
1,050 added cells. A script of a stage is no longer edited while a run is in flight.

Scan flush and the port-named nets
----------------------------------

``make scan-flush-top``, run on the first finish's netlist, failed on all 16 tile
chains::

   chain 0: scan_in[0] to scan_out[0]: chain forks after flop u_tile_0/...in_a[4]$_DFF_P_:
     reaches scan_out[0], u_capture/read_data[8]$_SDFF_PP0_; pattern not seen within 701 cycles: FAIL
   16 scan flops are on no chain: FAIL

The stitch moved each ``scan_out`` port from the tile's net to the tail flop's output,
but the tile's net kept the name ``scan_out[N]``. Verilog has one name space for nets
and ports, so the written netlist joined the tile's output to the port through the
port's ``assign``. The database itself was correct. The stitch now renames that net,
and the final report renames any net that bears a port's name without carrying it
(``FLW-9140``), before the netlist is written. This run's finish applied the second.
The check caught a real fault here, on its first run with the new chains.

After the ECO
-------------

The ECO's full reroute took 65 minutes on 12 threads (10,524, 1,203, 833, 20, 2, 2
and 0 violations) and left no violation. The flow's final report of the first finish,
with both corners in one session and the SPEF of the routed block, gave:

::

   worst slack max -9.13
   u_ram_2/write_q$_SDFF_PN0_ to u_ram_2/u_sram (we_in), hold at fast: -13.22 slack (VIOLATED)

The hold path runs from the write-enable register to the SRAM's ``we_in``, which needs
50 ps of hold, with one hold buffer on it. The ECO had repaired FF hold to +10.0 ps on
the wires before its reroute, so the reroute moved that path by about 23 ps. The ECO
sessions repair on the router's wires, and every later full reroute can move the
paths that they repaired.

The GDS merge of both finishes wrote the KLayout technology file afresh::

   rm -f .../objects/asap7/moldavite_ffe/base/klayout.lyt .../klayout_tech.lef
   /opt/eda/bin/python3 /opt/orfs/flow/util/generate_klayout_tech.py \
       --output .../objects/asap7/moldavite_ffe/base/klayout.lyt

Not run
-------

When this record was written, the rebuilt top had no sign-off run, and the project's
flat timing, flat clock, feeder fanout, SLVT, channel and floorplan checks had not run
on it. The second ECO pass was still rerouting. The figures of the routed top therefore
come from the flow and the ECO sessions only. ``signoff/pending`` lists each item.

Next
----

- Run ``make top-route`` (finish only, for the renamed nets), then the flat checks,
  the scan flush and ``signoff run signoff/moldavite_ffe.toml -j 8 --record``.
- If the SRAM input hold still misses after the reroute, repair it with a margin that
  covers the reroute's move, or route the ECO's changed nets alone so that the repaired
  paths keep their wires.

Checks on the final database
----------------------------

Run at the end of the session, on the second finish (with the nets renamed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS
     - setup -41.4 ps (TNS -50.5 ps), hold +14.7 ps: FAIL
   * - Flat timing at FF
     - setup +77.9 ps, hold -12.9 ps (TNS -18.3 ps): FAIL
   * - Flat clock at SS
     - latest 513.7 ps, skew 70.2 ps over 12,124 clock pins: PASS
   * - Feeder fanout
     - at most 2 loads on 6,896 nets: PASS
   * - SLVT share
     - 0.0% of 39,405 cells: PASS
   * - Channels
     - widest 9.870 um: PASS
   * - Floorplan check
     - FAIL: the 16 ``read_data`` flops that end the tile chains are in no chain by its
       trace, which follows only the top's own chains
   * - ``make scan-flush-top``
     - SCAN FLUSH PASS, all 24 chains

The measured trim works: skew fell from 133.9 ps (route-1) to 70.2 ps with one buffer
removed by query. Sign-off was not run on this database.

Full sign-off run
-----------------

``signoff run signoff/moldavite_ffe.toml -j 8`` on the final database of this run (next
session, 85 minutes, of which DRC took 75), without ``--record``::

   SIGNOFF FAIL moldavite_ffe (not signed off): 24 passed; failed: ir, lvs, levels;
   open: slack, electrical, record

The three checks marked failed pass on this database and fail only because the pending
list still held rows for them: LVS traces 0 shorts and 0 opens over 40,870 nets, the
static drop is 1.60% on VDD and 1.75% on VSS (at most 2.5%), and the tile's sign-off
report reads PASS. Those rows were taken out. DRC, routing, grid, parasitics, clocks,
SDC, equivalence, bench and gate simulation pass. Power 148.9 mW. The misses:

- Slack: setup -9.1 ps at SS from ``u_ingress/in_valid`` to
  ``u_ram_0/u_input_gate/u_icg_18/ENA`` (1 of 13,999 endpoints), and hold -12.9 ps at
  FF at ``u_ram_2/u_sram/we_in`` and -5.4 ps at ``u_ram_2/address_q[0]/SI`` (2 of
  13,977), in function and shift mode. The ECO had left +15.8 ps and +10.0 ps.
- Electrical: 26 pins over the 320 ps slew limit at SS (worst 374.8 ps at
  ``u_multiples/g_copy[3].pos_q[47]/D``) and one at TT (``place6928/A``, 331.6 ps). Each
  is on a net from an ingress flop at the west edge of the die, which a BUFx2 repeater
  in the west channel drives about 90 um across a tile to the spine. The ECO had
  repaired slew to 288 ps (its 10% margin); the full reroute made these wires about
  30% slower.

Sign-off timing through the tile's Liberty view against flat timing over both netlists,
on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off (tile Liberty)
     - Flat (both netlists)
   * - Setup at SS
     - -9.1 ps, ``u_ram_0`` input clock gate
     - -41.4 ps, ``scan_in[3]`` to a ``u_tile_1`` flop
   * - Hold at SS
     - +14.7 ps
     - +14.7 ps
   * - Setup at FF
     - +141.5 ps
     - +77.9 ps
   * - Hold at FF
     - -12.9 ps, ``u_ram_2/u_sram/we_in``
     - -12.9 ps, the same pin

The two agree wherever the path stays in the top. They part on paths into the tile:
the tile's view gives each input's setup as a single figure found with a sharp edge at
the pin, and ``u_tile_1/scan_in[1]`` is reached through 265 um of unbuffered wire from
a repeater near ``scan_in[3]`` at a 620 ps transition. In flat timing that wire costs
205.9 ps and slows the tile's input buffer (``hold2431``, BUFx2 RVT) to 130.1 ps. The
view set no limit at the pin, so nothing repaired the net. Of the 2,848 tile input pins,
993 see more than 50 ps, 155 more than 100 ps and 2 more than 300 ps. The tile views now
carry a 100 ps ``max_transition`` on every input (``flow/common/view_limits.tcl``).

Floorplan check with the chain tails
------------------------------------

``scripts/check_top_floorplan.tcl`` now traces each of the 16 tile chains from its
``scan_out`` port back through buffers to its tail flop, and from the flop's SI to the
tile's ``scan_out`` pin. On the final database of this run::

   Scan chain scan_in[23] to scan_out[23]: 322 flops on cfg_clk
   Scan chain tails: 16 tile chains end on clk flops at their ports
   Top floorplan check PASS

On a copy with ``u_tile_0/scan_out[0]`` taken off its net
(``tests/cases/top_bad_layout.tcl``, kind ``tail``), run by hand::

   FAIL tail flop u_capture/read_data\[8\]$_SDFF_PP0_ of scan_out[0] takes SI from {}, not from a tile's scan_out
   FAIL tile chain u_tile_0/scan_out[0] ends on no tail
   FAIL flop u_capture/read_data\[8\]$_SDFF_PP0_ is in no chain
   Error: check_top_floorplan.tcl, 347 Top floorplan check: 3 failures

``make top-checks-bad`` now includes that copy; the target as a whole was not run again
in this session.
