moldavite_ffe ECO 5: the capture stride ECO to its finish, and sign-off's first read
====================================================================================

This record covers the capture stride ECO (release 1.2) in the build folder of this
checkout on a new machine, where no earlier build was left. The start, release 1.1's
final top, was rebuilt here by ``make -j 3 signoff`` (without ``--record``) and the
ECO's stages then ran on it. It is a development run: release 1.2 is cut only from one
clean ``make signoff`` of one commit.

A clean ``make signoff`` stopped at once
----------------------------------------

The first ``make -j 3 signoff`` on the empty build folder stopped before any flow ran::

   make: *** No rule to make target '/6_final.odb', needed by '.../eco_capture_stride/patch/7_1_patch.odb'.  Stop.

The Makefile read ``mk/*.mk`` in name order, so ``mk/eco.mk`` was read before the two
flows' files, and the ECO's prerequisites (the top's final database, the tile's slow
view in ``ECO_LIBS``) expanded to empty paths. The trials of ``moldavite_ffe-eco-4``
had passed those paths on the command line, and CI makes no ECO stage, so neither saw
it. The flows' files are now read first, and the ECO's start has a rule that names
the missing file (commit ``77447f6``).

The start
---------

The tile's sign-off passed on the rebuilt tile (``SIGNOFF PASS ffe_tile: 28 passed``).
The rebuilt top gave the figures of ``release-1.1k`` wherever this run printed one: the
top ECO's last lines (``hold WNS 4.0 ps at fast``, ``setup WNS 10.0 ps at slow``), and
the ECO patch, which gave the same 203 created cells, 11 removed cells, reused nets and
chain lengths as ``moldavite_ffe-eco-4`` on ``release-1.1k``'s own top. The top's
sign-off was not run on this rebuild.

A timing session on the start at SS, with the parasitics that ``eco_extract.tcl``
writes (the method of the ECO's repair), read ``u_ram_0/u_input_gate/u_icg_16/ENA`` at
+20.67 ps, as sign-off did (+20.7 ps), and the worst endpoint of that session,
``u_tile_0/scan_in[1]``, at +9.97 ps. The path::

   u_ingress/in_valid$_SDFF_PN0_/QN -> u_ingress/_899_ (INVx3) -> load_slew10274 -> place9217
     -> place9216 (BUFx4f, 13 loads, 99 ps slew) -> u_capture/_3595_ (AO32, sample_write)
     -> six wire buffers -> u_ram_0/u_input_gate/u_icg_16/ENA        slack +20.67 ps

The patch and the route
-----------------------

The patch, its placement, the repair before the route (23 hold cells at FF) and the
route of the touched nets ran as in ``moldavite_ffe-eco-4``; the route took two rounds
(353 nets with 10 violations left on 17 nets, then 17 nets to 0 violations). The
patch hangs 7 new loads on ``net9191``, the output of ``place9216`` on the path above
(13 loads before), since the patch reuses the copy of ``in_valid`` nearest the new
sample side. After the route the repair session read::

   ECO repair at slow: setup WNS 0.4 ps, hold WNS 7.7 ps, 0 slew and 0 capacitance violations
   u_ram_0/u_input_gate/u_icg_16/ENA (ICGx4_ASAP7_75t_L) 1325.18 1324.77    0.41 (MET)

(``moldavite_ffe-eco-4`` read -2.6 ps there after its own route of the same patch.)

The repair after the route
--------------------------

Three attempts:

- ``repair_timing -setup -sequence buffer`` with a full ``global_route`` first, so
  that every net had guides, and the repair inside an incremental global route: it
  stopped again on the in_valid net (``RSZ-0075`` on five drivers of the path, then
  ``RSZ-0074 ... net 'in_valid' ... found route to 1 pins, expected 3``). A fresh
  global route thus does not give the resizer trees that fit this database.
- The resizer's rebuffering was replaced by the ECO's own move: each start net on a
  path under ``ECO_PATCH_SETUP_MARGIN`` (5 ps) that drives new cells of the patch
  hands those loads to one new BUFx2 at their centre. The first session found no path,
  since ``find_timing_paths -slack_max`` takes picoseconds here and was given seconds.
- Corrected, it moved the 7 new loads of ``net9191`` behind
  ``eco_capture_stride_iso_1``::

     ECO repair: 7 new loads of net9191 behind eco_capture_stride_iso_1
     ECO repair at slow: new loads of 1 start nets isolated, setup WNS 9.6 ps (new nets unrouted)

The two changed nets routed clean in one round (29 violations in the first pass, 0
after it). The round at FF then read hold at -3.75 ps at ``u_ram_2/write_data_q[84]``'s
scan input, a start path that the routes moved, and added 10 hold cells, routed in one
round (20 nets). The last round at SS read::

   ECO repair at slow: setup WNS 9.6 ps, hold WNS 17.0 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added

The empty net list of that round stopped the route step once (``names no net``: the
net list holds one empty line, which the size test took for a net); the step now copies
its input when the list names no net.

The finish (``do-6_report``, ``do-gds``) ran; the ECO's changed nets against the start:
353. Cells added: 203 (patch) + 23 + 1 + 10 = 237 against at most 400.

Checks of the finished ECO
--------------------------

``make -j 3 eco-signoff`` (without ``--record``) on that finish:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (``release-1.1k``)
     - ECO, this run
   * - Flat timing at SS, setup / hold
     - +13.1 ps / n/a
     - +13.3 ps / +17.0 ps, PASS
   * - Flat timing at FF, setup / hold
     - n/a / +4.0 ps
     - +181.3 ps / +3.3 ps, PASS
   * - Flat clock, latest insertion / skew
     -
     - 530.2 ps (limit 595) / 79.9 ps (limit 100), PASS
   * - Feeder fanout, SLVT share, channels, floorplan
     -
     - at most 2 loads, 0.0% of 38,902 cells, widest 9.870 um, PASS
   * - Scan flush after the route
     -
     - all 24 chains (685 to 689 flops in 16 to 22, 330 in 23), PASS
   * - Four-state run on the patched RTL; ECO's bench, coverage and mutants
     -
     - PASS

Sign-off of the ECO'd top (``signoff/moldavite_ffe_capture_stride.toml``), as far as
it ran before it was stopped for the next run: ``frozen``, ``placement``, ``grid``,
``equiv``, ``bench``, ``slack`` (42 of 42), ``corners``, ``coverage``, ``macros``,
``constrained``, ``exceptions``, ``clocks``, ``sdc``, ``rtl``, ``lvs``, ``routing`` and
``gatesim`` passed. Three failed:

- ``parasitics``: ``68 of 40648 loaded nets have no or partial parasitics``, and
  ``power`` stopped with ``net u_capture/sample_stride\[6\]$_SDFFE_PN0P_ not found``.
  The patch had named its new registers with plain brackets
  (``u_capture/sample_skip[7]$_SDFFE_PN0P_``), where the database's own names escape
  them (``u_capture/sample_count\[3\]$_SDFF_PN0_``); the SPEF written from the database
  then names their pins so that the netlist's reader finds none (the repair sessions
  printed the same as ``STA-1648``). The 68 nets are those of the new registers' pins.
- ``electrical``: ``port_buffers: 12 ports meet logic with no buffer or pad between:
  cfg_addr[2], cfg_addr[3], cfg_addr[4], cfg_addr[5], cfg_wdata[0] and 7 more``. The
  patch took a port's own net for a port input of its cones; it now takes the start's
  input buffer's net of that port, proved equal with the reused nets.

``drc``, ``antenna``, ``ir`` and ``goals`` had not reported when the run was stopped.
Both faults are fixed in ``eco_patch.py`` (commit ``390f404``), and the ECO runs again
from the patch; the figures above are those of this first finish and are to be
replaced by the next one.

Second run, from the fixed patch (commit ``390f404``)
-----------------------------------------------------

The ECO ran again from the patch on the same start (``make -j 3 eco-signoff`` without
``--record``). The patch now reuses 46 nets (38 before), 8 of them the input buffers'
nets of ports, each proved equal. The route took two rounds (352 nets with 16
violations left on 15 nets, then 15 nets to 0). After the route the repair session read
setup +6.4 ps at SS, above the 5 ps margin, so no load was moved; the round at FF read
hold -1.2 ps and added 9 hold cells (18 nets routed in one round); the last round at SS
read +6.1 ps setup and +16.0 ps hold and changed nothing. Cells added: 203 + 24 (hold
cells before the route) + 9 = 236; nets changed against the start: 354.

The project's checks on this finish (run after it, since this run's eco-signoff had
started them beside the ECO's stages on the first finish; ``mk/eco.mk`` now orders
them after the stages):

- flat timing at SS: setup +10.3 ps, hold +16.0 ps; at FF: setup +178.5 ps, hold
  +5.2 ps; PASS at both corners
- flat clock: latest 531.1 ps (limit 595), skew 79.9 ps (limit 100), PASS
- feeder fanout (at most 2 loads), SLVT share (0.0% of 38,901 cells), channels
  (widest 9.870 um), floorplan check: PASS
- scan flush of all 24 chains after the route: PASS

Sign-off of the ECO'd top, as far as it had reported when this record was written:
``lock``, ``size``, ``structure``, ``equiv``, ``crossings``, ``design``,
``parasitics`` (3 of 3), ``slack`` (42 of 42), ``placement``, ``corners``, ``grid``,
``frozen``, ``bench``, ``coverage``, ``rtl``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``macros``, ``routing``, ``lvs``, ``power`` (4 of 4),
``gatesim`` and ``ir`` passed. ``electrical`` failed one item::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_addr[2], cfg_addr[3], cfg_addr[4], cfg_addr[5]

The start has an input buffer on each of them (``input470`` to ``input473``,
BUFx2), but the patch still hung two new gates on ``cfg_addr[2]``'s own net and one on
``cfg_addr[5]``'s, so its search for the buffered net of the same signature found none
for these four address bits. The cause, found after this run: in the resynthesized
netlist these bits reach the cones through a net that a cell drives, and the patch
then picks the nearest start net of the same signature, where a port's own net counts
as at distance 0 and so won over the input buffer's net (the signatures of
``cfg_addr[2]`` and ``net469``, the output of ``input470``, are equal). Nets that a
cell drives now come first (``eco_patch.py``); the ECO has not yet run with that
change.

The sign-off run then ended::

   PASS  drc          3 of 3 items passed, 1447 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for moldavite_ffe_capture_stride: run once with --record, and commit it
   figures: ... power_mw=139.09 ... setup_slack_ns=0.012589 hold_slack_ns=0.005206 ... own_cells_power_mw=17.252
   SIGNOFF FAIL moldavite_ffe_capture_stride (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults

So on this finish every goal of the ECO is met (``cells_moved`` 0, ``cells_added`` at
most 400, ``nets_rerouted`` at most 1,000, ``power_mw`` 139.09 against at most 139.5;
release 1.1: 139.05), with setup +12.6 ps at SS and hold +5.2 ps at FF in sign-off
(release 1.1: +20.7 and +4.0), and DRC passes. ``record`` fails because this
development run had no ``--record``; the release run makes that row. ``electrical``
is the one open fault, fixed in the patch and not yet run. The top's own cells read
17.25 mW (release 1.1: 17.21 mW; the 1.1 target of 17.0 mW stays missed).

Third run, from the patch with the input buffers' nets first (commit ``d4742ba``)
---------------------------------------------------------------------------------

``make eco-patch`` on the same start: 203 cells created (28 registers), 12 pins
rewired, 11 dead cells removed, as before. Every port's net now has the same loads as in
the start (a comparison of each port's pins in both databases; only ``VDD`` and ``VSS``
differ, by the new cells), so ``cfg_addr[2]`` to ``[5]`` drive their input buffers
alone. The ECO then ran from the patch with 4 threads
(``make -j 3 eco-signoff ECO_CORES=4 ECO_ROUTE_CORES=4`` at commit ``236c9f4``, whose
ECO scripts are those of ``d4742ba``) beside the release run, which
started at the same time::

   ECO nets: 334 nets to route, 297 cells new, moved or resized (0 start cells moved)
   ECO route: 347 nets routed, 5 violations left on 10 nets
   ECO route: 10 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS -3.1 ps, hold WNS 10.9 ps, 0 slew and 0 capacitance violations
   ECO repair: 7 new loads of net9191 behind eco_capture_stride_iso_1
   ECO repair at slow: new loads of 1 start nets isolated, setup WNS 6.5 ps (new nets unrouted)
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -1.2 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 8 cells added

The release run, with 8 threads, printed the same lines to this point and had caught up
with it, so this run was stopped in its fast round's route; the release run gives the
figures.

