moldavite_ffe-hold-1: why the top's hold repair at global route legalized every few moves
=========================================================================================

What was run
------------

Trials on a copy of ``5_1_grt.odb`` from the stopped release run ``release-1.1`` (commit
``646c919``), in sessions like ``flow/moldavite_ffe/corner_hold.tcl`` at FF with
global-route parasitics, on 2026-12-23:

1. ``repair_timing -hold`` at a 12 ps margin with the resizer's hold debug output at
   level 3 and a cap of four buffers.
2. The same at a cap of 101 buffers, with every input port net marked ``dont_touch``.
3. ``corner_hold.tcl`` itself at FF (5 ps margin), with the port nets held by
   ``flow/moldavite_ffe/port_nets.tcl``.

What it showed
--------------

In trial 1 the repair started at ``u_ingress/in_data[353]/D``. Its debug line names the
net it buffers::

   [DEBUG RSZ-repair_hold]  adc_data[353] hold_slack=12.471/2.221 setup_slack=402.641/405.016 fanouts=1
   [DEBUG RSZ-repair_hold]  insert hold14052
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Movements Summary

Each of the first four buffers went on an input port's own net (``adc_data[353]``,
``[352]``, ``[355]``, ``[350]``), where the resizer places it at the port, and each was
followed by a legalization of the whole placement (35,413 cells). Buffers on nets
inside the core (``u_ram_4/hold14056`` and on) were followed by none. So the repair
is slow exactly where it buffers a port net: in ``release-1.1`` the endpoints were
mostly the sample-port flops ``u_ingress/in_data[*]``, hence 70 minutes for 296
buffers, where release 1.0's repair began at SRAM and scan inputs.

Every input port of the top drives one buffer inside the core (489 ports a
``BUFx2_ASAP7_75t_R``, the rest clock, reset and scan enable buffers), so the port net
itself need not take the hold buffer.

Trial 2, with the port nets held: 101 buffers in 5 s, no legalization, and the
repair of ``in_data[353]`` done within the first ten iterations (behind the port's
buffer).

Trial 3: ``Port nets: 506 input port nets held during hold repair, 0 left free``;
5 buffers in 5 s (``release-1.1``: 123 s), worst hold at FF +5.03 ps; the whole step
took 23 s.

What changed
------------

``flow/moldavite_ffe/port_nets.tcl`` holds each input port net that drives only buffers
and inverters during hold repair on global-route parasitics: from the end of
``global_route.tcl`` through the flow's own repair to ``global_route_post.tcl``
(``POST_GLOBAL_ROUTE_TCL``), and around the corner hold's repair. The mark is taken
off before each database is written, so detailed routing and the ECO may still buffer
the port nets.

Not run here: the flow's own global-route step with the change. The release run that
follows is its first full use.

Delay cells for hold repair
---------------------------

A fourth trial, on a copy of ``release-1.1``'s ``4_1_cts.odb`` with both corners loaded
and placement parasitics as at the tree stage: the tree stage's own hold buffers (named
``hold*``, 2,420 found) were removed with ``remove_buffers``, the placement legalized,
and hold repaired again at a 5 ps margin (setup margin 20 ps), once with the platform's
list of cells not to use and once with ``HB1xp67`` to ``HB4xp67`` (RVT) freed:

=============================  ===============================  ============
Cells allowed                  Hold cells inserted              Hold WNS
=============================  ===============================  ============
platform's list                2,420 ``BUFx2_ASAP7_75t_R``      +5.00 ps
delay cells freed              1,083 ``HB4xp67_ASAP7_75t_R``    +5.00 ps
=============================  ===============================  ============

The top's hold repairs (tree stage, corner hold, ECO) then freed those cells for their
own length, ``TOP_HOLD_CELLS``; the flow's own repair at global route keeps the
platform's list. The corner hold at FF on ``release-1.1``'s global-route database then
inserted 5 ``HB4xp67`` at the same slack.

Two release starts, and the port nets at every hold repair
----------------------------------------------------------

``release-1.1b`` (``make -j 3 signoff`` of ``62f32de``, port nets held at global route
only, BUFx2 hold buffers) reached the ECO's swap stage, and its check stopped the run::

   ECO swap: 1 cells swapped, setup WNS 12.3 ps at slow, 2 slew and 0 capacitance violations
   Error: eco_swap.tcl, 152 ECO swap: the swapped top misses setup or a limit at slow

The two pins were ``input335/A`` (344.3 ps) and ``input329/A`` (324.2 ps, limit
320 ps) at SS. Each is a port's input buffer, which stands beside its flop about 73 um
inside the core; the ECO's hold round at FF (port nets free there) had put a BUFx2
(``hold14311``, ``hold14336``) at the port, which then drove the whole wire. The
global-route hold repair took 58 s for 299 buffers in this run (``release-1.1``: 70
minutes).

``release-1.1c`` (``make -j 3 signoff`` of ``22aaa1a``, delay cells free at the tree
stage, corner hold and ECO) was stopped at the flow's hold repair after global route.
Its tree stage inserted 1,080 ``HB4xp67``, but at the port too, where the weak cell
drove the same long wires: the slew repair before global route then found 276
violations (``release-1.1b``: 189) and resized 124 drivers, and the flow's repair met
416 endpoints down to -57.0 ps (``u_ingress/in_data[73]/D``), where ``release-1.1b``
met 270 down to -19.4 ps.

So every hold repair of the top now holds the input port nets
(``flow/moldavite_ffe/hold_repair.tcl``, ``with_hold_repair``, with the delay cells).
On ``release-1.1``'s tree-stage database as in the fourth trial, held: 1,124
``HB4xp67``, none on a port net, hold WNS +5.00 ps; the estimate then shows six slew
misses, four of them at tile ``scan_in`` pins (limit 100 ps, up to 152.2 ps) behind a
delay cell, which the slew repair before global route resizes.
