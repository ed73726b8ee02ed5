release-1.1f: release run of 1.1, through the whole flow, stopped by the top's checks
=====================================================================================

What was run
------------

``make -j 3 signoff`` of commit ``9f3baff`` in a fresh clone with an empty ``build/``
link, started at 05:29 UTC on 2026-12-23, alone on 15 cores. It ended at 07:02 with
make's error, before the top's sign-off, which the target runs last. The top's
sign-off was then started by hand on the same build (``signoff run
signoff/moldavite_ffe.toml -j 8 --out build/signoff-top-full``, without ``--record``),
to read its figures; see the last section.

What it reached
---------------

Tile: ``SIGNOFF PASS ffe_tile: 27 passed`` at 05:58, with the figures of
``release-1.1`` (``power_mw`` 10.343).

Top, in order::

   06:06:19 Clock clk: insertion 513.8 ps, skew 52.9 ps over top flops, SRAMs and tile flops
   06:16:56 Clock clk: insertion 537.6 ps, skew 54.1 ps over top flops, SRAMs and tile flops
   06:33:26 ECO at slow: setup WNS -24.8 ps, hold WNS 4.5 ps, 12 slew and 0 capacitance violations, 0 tile trim buffers
   06:34:21 ECO at fast: setup WNS 213.9 ps, hold WNS -10.8 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   06:34:33 Hold uncertainty 30 ps at 467 flops on the sample ports, worst hold there -30.8 ps, was -10.8 ps
   06:50:14 ECO swap: 0 cells swapped, hold WNS 2.8 ps at fast after
   06:51:06 ECO swap: 0 cells swapped, setup WNS 5.6 ps at slow, 0 slew and 0 capacitance violations
   06:57:40 Flat timing at slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 26.9 ps, TNS 0.0 ps
   06:59:42 Flat timing at fast: setup WNS 195.5 ps, TNS 0.0 ps, hold WNS -4.6 ps, TNS -4.6 ps
   07:01:30 Flat clock PASS: latest 537.6 ps (limit 595 ps), skew 76.2 ps (limit 100 ps)
   07:01:59 Feeder fanout PASS: at most 2 loads (limit 24)
   07:02:08 VT share PASS: SLVT 0.0% of 41450 cells, limit 25%
   07:02:16 Channels PASS: widest 9.870 um (limit 10 um)
   07:02:35 chain 21: scan_in[21] to scan_out[21]: 685 flops, inverted; pattern out after 684 cycles, inverted: FAIL
   07:02:35 SCAN FLUSH FAIL
   07:02:58 Top checks FAIL: flat_timing_fast

The other 23 top chains passed the flush. The routed top holds 8,595 hold cells
(instances named ``hold`` and a number in ``6_final.odb``; release 1.0: 9,156).

What failed, and what is known of it
------------------------------------

- **Flat hold at FF, -4.6 ps**, from ``scan_in[1]`` (a shift path) to
  ``u_tile_0/g_output[4].u_tree/g_level[4].g_compressor[0].in_c[7]`` inside a tile.
  The top's own hold repairs see the tile through its timing view; flat timing reads
  the tile's netlist and parasitics, where hold inside a block is a few ps worse. With
  the input port nets held, the repair now buffers these paths behind the port's input
  buffer; whether that moved this path was not examined.
- **Scan flush, chain 21**: the pattern came out after 684 shifts for 685 traced flops,
  so one hop passed its bit in the same shift. The cause was not found in the time:
  a real hold miss in shift mode would show in sign-off's shift-mode timing, which this
  run did not reach, and the flush simulates cells without delays, where a hop whose
  capturing flop sits deeper in the clock tree than its launching flop can race. Not
  examined.

The top's sign-off, started by hand
-----------------------------------

``signoff run signoff/moldavite_ffe.toml -j 8 --out build/signoff-top-full`` on this
run's build, stopped at 07:14 before its last checks (drc, ir, timing figures, goals),
when the time for this work ran out. Of the checks it had finished, ``lock``, ``size``,
``structure``, ``design``, ``crossings``, ``placement``, ``bench``, ``grid``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``coverage``, ``power``,
``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``lvs``, ``macros`` and ``routing``
passed, and two failed::

   FAIL  equiv        5 of 6 items passed, 249 s
           fail macros: 1 of 3543 macro inputs differ from the synthesised netlist: u_ram_3.u_sram/wd_in[7]
   FAIL  gatesim      21 of 24 items passed, 485 s
           fail final/test=capture: ... SRAM 3 address 1 read 0x65cdbdb7d9e5fdedb31d116e3052b778, expected 0x65cdbdb7d9e5fdedb31d116e3052b7f8 (word 16)

Bit 7 of SRAM 3's write data is wrong in the layout. Traced back through its buffers,
``u_ram_3/u_sram/wd_in[7]`` reaches ``u_ram_3/write_data_q[27]`` in ``4_cts.odb``,
``5_1_grt.odb``, ``5_3_fillcell.odb`` and ``6_final.odb`` of this run, and
``u_ram_3/write_data_q[7]`` in its ``3_place.odb`` and in release 1.0's
``6_final.odb``. The fault is therefore made in the top's tree stage, where 1.1 added
the gate leaves, the balance changes and the scan restitch after the tree
(``flow/moldavite_ffe/scan_reorder.tcl``). The restitch takes every scan-out end off
its net at the pin through which the chain reaches the port, which can be the input of
a buffer that also feeds data loads; reconnected to the new tail flop, such a buffer
would take its data loads with it. That is the likely cause, and would also explain the
early pattern of chain 21; it was not confirmed. Sign-off's own timing (``slack``,
every mode and corner) passed.

Release 1.1 is therefore not cut; release 1.0 stays the signed-off release. Every 1.1
start since ``release-1.1`` carried the restitch; none before this one reached the
top's sign-off.

Cause confirmed, and the fix
----------------------------

In this run's ``3_place.odb``, ``u_ram_3/write_data_q[7]`` is the tail of chain 16: its
output drives ``place9199``, which feeds both ``u_ram_3/_262_`` (to ``wd_in[7]``) and
``output751`` (to ``scan_out[16]``). The restitch took the scan-out end at
``place9199/A`` and joined it to the new tail, so the SRAM's bit went with it.

``scan_ends`` now takes an end at the input of the outermost buffer that feeds only
scan (``scan_only``); a buffer that also feeds data loads stays on its net. The
tree stage was run again (ORFS ``do-4_1_cts``) on this run's ``3_place.odb`` with the
fix: the same restitch figures (``FLW-9106``, 626 of 684 hops on one leaf for chain 21),
2,412 hold buffers, and ``wd_in[7]`` traced back to ``u_ram_3/write_data_q[7]``, with
``output751`` now behind the new tail. ``make scan-reorder-bad`` still stops on both bad
inputs. Not run with the fix: global route to sign-off, the scan flush and the flat
hold check; a bad input that would show a moved data load has not been written yet.
