release-1.3: the release run of 1.3, SIGNOFF PASS on the tile and on the delivered top
=======================================================================================

What was run
------------

``make -j 3 signoff`` of commit ``6965780`` in a fresh worktree with an empty
``build/`` link under ``/var/cache``, started at 10:29 UTC on 2026-12-25 on 15 cores.
Beside it ran, with 4 threads at low priority, the development run
``moldavite_ffe-eco-8`` (the same reset flag ECO on the development build's capture
stride top, and its checks and sign-off run). It ended with exit 0 at 16:04,
after 335 minutes, with the tile's and the delivered top's sign-off runs
recorded (``--record``; the new rows of ``runs/signoff.csv``). The target rebuilt
release 1.1's tile and top, signed the tile off, ran the capture stride ECO on release
1.1's top with its routes written from their records, ran the reset flag ECO on the
result, and then ``make eco-signoff`` on that top. ``make eco-image`` then drew
``doc/images/moldavite_ffe_eco_reset_flag.png`` and ``..._zoom.png`` from it.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended (UTC, from the results' times)
   * - tile, synthesis to GDS
     - 11:08
   * - tile sign-off (``SIGNOFF PASS ffe_tile``, beside the top's synthesis)
     - 11:28
   * - release 1.1's top, synthesis to GDS
     - 13:33
   * - capture stride ECO, routes written from their records
     - 14:03
   * - reset flag ECO: patch, placement, repairs, a route of 42 nets in two rounds
       (about 40 and 28 minutes on 14 threads), repairs after the route, finish
     - 15:21
   * - the delivered top's checks, scan flush, views and sign-off run
     - 16:04

Release 1.1 and the capture stride rebuilt
------------------------------------------

The tile gave ``release-1.2``'s figures exactly::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``power_mw`` 10.343, setup +49.3 ps, hold +9.8 ps (``build/signoff-tile-full``).
Release 1.1's top printed the lines of ``release-1.1k`` up to its last ECO::

   ECO at slow: setup WNS -15.0 ps, hold WNS -10.4 ps, 25 slew and 0 capacitance violations, 1 tile trim buffers
   ECO: 3138 cells added, 5390 nets to route again
   ECO swap: 0 cells swapped, setup WNS 10.0 ps at slow, 0 slew and 0 capacitance violations

``make signoff`` no longer judges that top, which is only the capture stride's start.
The capture stride's stages printed ``release-1.2``'s lines, with each route written
from its record::

   203 cells created (28 registers), 12 pins rewired
   ECO nets: 334 nets to route, 297 cells new, moved or resized (0 start cells moved)
   ECO wires: 402 recorded nets written, 334 listed
   ECO repair at slow: new loads of 1 start nets isolated, setup WNS 6.5 ps (new nets unrouted)
   ECO wires: 2 recorded nets written, 2 listed
   ECO wires: 17 recorded nets written, 16 listed
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.3 ps, 0 slew and 0 capacitance violations
   ECO nets: 347 nets to route, 309 cells new, moved or resized (0 start cells moved)

A record is written only where the route's input equals the recorded input in
placement, connectivity and every wire, and the stage stops unless the result equals
the recorded result, so this top is release 1.2's, wire for wire.

The reset flag ECO
------------------

Lines as the stages printed them::

   27 cells created (5 registers), 1 pins rewired
   2 dead cells removed
   chains lengthened: [('scan_in[17]', 2), ('scan_in[19]', 2), ('scan_in[22]', 1)]
   ECO place: 27 new cells
   ECO nets: 37 nets to route, 42 cells new, moved or resized (0 start cells moved)
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 8.7 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -9.5 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 4 cells added
   ECO nets: 41 nets to route, 49 cells new, moved or resized (0 start cells moved)
   ECO route: 1 held nets cross a cell of a listed net and are routed again
   ECO route: 42 nets to route, 40663 nets held
   ECO route: 42 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets to route, 40703 nets held
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.9 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added
   ECO repair at fast: setup WNS 158.7 ps, hold WNS 4.3 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 0 cells added
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.9 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added
   ECO nets: 41 nets to route, 49 cells new, moved or resized (0 start cells moved)

So the ECO added 27 patch cells (the five registers of the hold-off count among them)
and 4 hold cells before the route, and nothing after it: 31 cells. The two removed
cells are ``_393_`` and ``_395_``, the gates of ``clear_armed``'s old next state, which
the configuration's ``[frozen]`` except list names. The five new flops joined chains 17,
19 and 22. The repairs after the route found nothing to mend, so the route ran once, in
two rounds.

The project's checks on the delivered top (``make eco-check eco-checks eco-scan-flush
eco-views``)::

   FOUR STATE PASS
   Flat timing at slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 16.9 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 179.2 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   Flat clock PASS: latest 528.8 ps (limit 595 ps), skew 80.0 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 38928 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   SCAN FLUSH PASS
   View ports PASS: moldavite_ffe, 779 ports, 779 signal pins, 0 differences

``make eco-check`` (model tests, four-state run and sign-off's lock, design, bench,
coverage and mutant checks on the patched copy) ran beside the top's flow and passed.
The scan flush passed all 24 chains, with the five new flops in chains 17 and 19 (691
flops each) and 22 (689).

Sign-off of the delivered top
-----------------------------

``signoff run signoff/moldavite_ffe_reset_flag.toml -j 14 --record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  crossings    9 of 9 items passed, 117 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  placement    4 of 4 items passed, 186 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  frozen       7 of 7 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  corners      11 of 11 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  macros       11 of 11 items passed, 445 s
   PASS  rtl          6 of 6 items passed, 446 s
   PASS  power        4 of 4 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 585 s
   PASS  constrained  19 of 19 items passed, 585 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  sdc          21 of 21 items passed, 590 s
   PASS  routing      6 of 6 items passed, 636 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS moldavite_ffe_reset_flag: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` noted the two changes of placement and the five of the clock tree that its
except list allows; ``drc`` ran on 173 of the die's 861 windows.

From ``build/signoff-reset_flag-full/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release-1.2``)
     - Release 1.3 (this run)
     - Reset flag ECO goal
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS
   * - ``cells_moved`` / ``cells_added`` / ``cells_removed``
     - 0 / 234 / 11 (its own ECO)
     - 0 / 31 / 2
     - 0 / at most 100 / -
   * - ``nets_rerouted``
     - 400 (its own ECO)
     - 45
     - at most 500
   * - setup at SS / hold at FF, sign-off
     - +29.2 / +5.2 ps
     - +25.0 / +4.3 ps
     - not negative
   * - setup at SS / hold at FF, flat
     - +12.8 / +5.2 ps
     - +12.8 / +4.3 ps
     - not negative
   * - ``power_mw`` (TT, workload run)
     - 139.092
     - 139.101
     - at most 139.5
   * - ``clock_power_mw``
     - 3.906
     - 3.908
     - (1.1: at most 5.5)
   * - own cells (``power_mw`` less ``macro_power_mw``)
     - 17.252
     - 17.261
     - (1.1: at most 17.0, missed and pending)
   * - static IR drop
     - 1.701%
     - 1.701%
     - at most 2.5%
   * - clock pin slew at TT
     - 43.7 ps
     - 43.7 ps
     - at most 60 ps
   * - latency, throughput (bench ``workload``)
     - 6 cycles, 64 a cycle
     - 6 cycles, 64 a cycle
     - unchanged
   * - synthesized cells (``synth_cells``, the patched netlist)
     - 28,506
     - 28,549
     - -
   * - placed cells
     - -
     - 38,928
     - -

The worst setup path in sign-off, +25.0 ps, runs from the core reset synchronizer's
second stage (``u_core_reset_sync/stage[1]``) to the enable of a clock gate in
``u_multiples`` (``u_history_gate/u_icg_1/ENA``); the core reset now also resets the
hold-off count. Sign-off counts 45 nets rerouted where the finish counts 41 nets with
changed pins or cells; the difference is the one held net that crossed a new cell and
was routed again, and nets whose wires the router changed without a change of pins.

What was not run
----------------

``signoff run --release`` was not run on any level: the rows ``hold_buffers`` and
``own_cells_power`` stay open in ``signoff/pending``. The shift power of the delivered
top was not measured (release 1.1's databases: 17.24 mW,
``release-1.1-shift-power``).
