release-1.2: the release run of 1.2, SIGNOFF PASS at both levels and on the ECO'd top
=====================================================================================

What was run
------------

``make -j 3 signoff`` of commit ``e861e7f`` in a fresh worktree with an empty
``build/`` link under ``/var/cache``, started at 03:48 UTC on 2026-12-24 on 15 cores.
Beside it, to 07:11, ran the third development run of ``moldavite_ffe-eco-5`` with 4
threads. It ended with exit 0 at 08:26, after 278 minutes, with all three sign-off runs
recorded (``--record``; the ECO's 20 figures are the new rows of ``runs/signoff.csv``).
The target rebuilt release 1.1's tile and top, signed them off, ran the ECO's stages on
that top and then ``make eco-signoff``. ``make eco-image`` then drew
``doc/images/moldavite_ffe_eco_capture_stride.png`` and ``..._zoom.png`` from its
ECO'd top.

Release 1.1 rebuilt
-------------------

Tile and top printed the lines of ``release-1.1k`` and gave its figures exactly::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ECO at slow: setup WNS -15.0 ps, hold WNS -10.4 ps, 25 slew and 0 capacitance violations, 1 tile trim buffers
   ECO: 3138 cells added, 5390 nets to route again
   ECO swap: 0 cells swapped, setup WNS 10.0 ps at slow, 0 slew and 0 capacitance violations
   Flat timing at slow: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 16.0 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 181.7 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
   Flat clock PASS: latest 526.5 ps (limit 595 ps), skew 79.8 ps (limit 100 ps)
   SIGNOFF PASS moldavite_ffe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Tile: ``power_mw`` 10.343, setup +49.3 ps, hold +9.8 ps. Top: ``power_mw`` 139.051,
setup +20.7 ps at SS, hold +4.0 ps at FF (``build/signoff-tile-full``,
``build/signoff-top-full``). The top's ``6_final.odb`` is the ECO's start.

The ECO
-------

Lines as the stages print them::

   203 cells created (28 registers), 12 pins rewired
   11 dead cells removed
   chains lengthened: [('scan_in[17]', 4), ('scan_in[18]', 4), ('scan_in[19]', 4), ('scan_in[20]', 4), ('scan_in[22]', 4), ('scan_in[23]', 8)]
   ECO place: 203 new cells
   ECO repair at slow: setup WNS 10.0 ps, hold WNS -6.0 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: setup WNS 161.2 ps, hold WNS -14.9 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 22 cells added
   ECO nets: 334 nets to route, 297 cells new, moved or resized (0 start cells moved)
   ECO route: 347 nets to route, 40320 nets held
   ECO route: 347 nets routed, 5 violations left on 10 nets
   ECO route: 10 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS -3.1 ps, hold WNS 10.9 ps, 0 slew and 0 capacitance violations
   ECO repair: 7 new loads of net9191 behind eco_capture_stride_iso_1
   ECO repair at slow: new loads of 1 start nets isolated, setup WNS 6.5 ps (new nets unrouted)
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -1.2 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 8 cells added
   ECO route: 16 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.3 ps, 0 slew and 0 capacitance violations
   ECO nets: 347 nets to route, 309 cells new, moved or resized (0 start cells moved)

So the ECO added 203 patch cells, 22 hold cells before the route, one isolation buffer
and 8 hold cells after it: 234 cells. ``net9191`` is ``in_valid``'s branch to
``u_ram_0``'s input gates, the path of DR-28. The last line is the finish's count of
nets whose pins or cells differ from the start's.

The project's checks on the ECO'd top (``make eco-check eco-checks eco-scan-flush
eco-views``, all passed)::

   FOUR STATE PASS
   Flat timing at slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 179.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   Flat clock PASS: latest 528.8 ps (limit 595 ps), skew 80.0 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 38899 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   SCAN FLUSH PASS
   View ports PASS: moldavite_ffe, 779 ports, 779 signal pins, 0 differences

The scan flush passed all 24 chains with the 28 new flops in six of them (chains 17 to
20 and 22 at 688 to 689 flops, chain 23 at 330).

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/moldavite_ffe_capture_stride.toml -j 8 --record``::

   PASS  frozen       7 of 7 items passed, 135 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS moldavite_ffe_capture_stride: 30 passed; not applicable: antenna, rebuilt, faults, record

From ``build/signoff-capture-stride-full/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1k``)
     - Release 1.2 (this run)
     - ECO target
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` now applies)
     - SIGNOFF PASS
   * - ``cells_moved`` / ``cells_added`` / ``cells_removed``
     - n/a
     - 0 / 234 / 11
     - 0 / at most 400 / -
   * - ``nets_rerouted``
     - n/a
     - 400
     - at most 1,000
   * - setup at SS / hold at FF, sign-off
     - +20.7 / +4.0 ps
     - +29.2 / +5.2 ps
     - not negative
   * - setup at SS / hold at FF, flat
     - +13.1 / +4.0 ps
     - +12.8 / +5.2 ps
     - not negative
   * - ``power_mw`` (TT, workload run)
     - 139.051
     - 139.092
     - at most 139.5
   * - ``clock_power_mw``
     - 3.895
     - 3.906
     - (1.1: at most 5.5)
   * - own cells (``power_mw`` less ``macro_power_mw``)
     - 17.211
     - 17.252
     - (1.1: at most 17.0, missed and pending)
   * - static IR drop
     - 1.700%
     - 1.701% (VSS; VDD 1.433%)
     - at most 2.5%
   * - clock pin slew at TT
     - 44.7 ps
     - 43.7 ps
     - at most 60 ps
   * - latency, throughput (bench ``workload``)
     - 6 cycles, 64 a cycle
     - 6 cycles, 64 a cycle
     - unchanged
   * - synthesized cells (``synth_cells``, the patched netlist)
     - 28,245
     - 28,506
     - -

Sign-off counts 400 nets rerouted where the finish counts 347 nets with changed pins or
cells; the difference is nets whose wires the router changed without a change of pins.
The sign-off setup figure (+29.2 ps) is better than release 1.1's (+20.7 ps): the
worst path of 1.1, ``in_valid`` to ``u_ram_0``'s input gate, now has the patch's loads
behind the isolation buffer, and the session and flat timing (+6.5 ps and +12.8 ps) are
the tighter reads.

What was not run
----------------

``signoff run --release`` was not run on any level. The shift power of the ECO'd top
was not measured (release 1.1's databases: 17.24 mW, ``release-1.1-shift-power``).
