release-1.1k: the release run of 1.1, SIGNOFF PASS at both levels
=================================================================

What was run
------------

``make -j 3 signoff`` of commit ``c16252c`` in a fresh clone with an empty ``build/``
link under ``/var/cache``, started at 10:55 UTC on 2026-12-23 on 15 cores, beside the
last part of ``release-1.1j`` (to 11:31) and of the trials of ``moldavite_ffe-power-2``.
It ended with exit 0 at 12:33, after 98 minutes, with both sign-off runs recorded
(``--record``, ``runs/signoff.csv``). ``make top-routed-image`` then drew
``doc/images/moldavite_ffe_routed.png`` from its routed top, and ``make
power-breakdown-top`` read its top sign-off.

Lines as the flow prints them
-----------------------------

Tile::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

   [INFO FLW-9134] Clock tree: 208 groups at 480.1 to 501.2 ps (target 490 ps), 9 delay buffers dropped, 567 added, 2 groups moved to an earlier leaf, 12 rounds.
   Clock clk: insertion 513.8 ps, skew 52.6 ps over top flops, SRAMs and tile flops (tile clock path 136.0 to 169.5 ps)
   [INFO FLW-9134] Clock tree: 208 groups at 499.7 to 533.2 ps (target 512.01857 ps), 89 delay buffers dropped, 94 added, 0 groups moved to an earlier leaf, 6 rounds.
   Clock clk: insertion 532.6 ps, skew 50.7 ps over top flops, SRAMs and tile flops (tile clock path 136.0 to 169.5 ps)
   ECO at slow: setup WNS -15.0 ps, hold WNS -10.4 ps, 25 slew and 0 capacitance violations, 1 tile trim buffers
   ECO: 188 cells added, 431 nets to route again
   ECO at fast: setup WNS 178.3 ps, hold WNS -15.5 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   Hold uncertainty 30 ps at 5 SRAM clock pins, worst SRAM hold -35.5 ps, was -15.5 ps
   Hold uncertainty 40 ps at 475 flops on the listed ports, worst hold there -25.6 ps, was 4.4 ps; 16 block inputs left out
   Hold selection: 1178 endpoints under 5 ps, 505 clock pins take 10 ps more hold uncertainty, 0 endpoints without a clock pin
   ECO: 3138 cells added, 5390 nets to route again
   ECO slew: 0 slew and 0 capacitance violations at slow after the reroute
   ECO slew: nothing missed, the rerouted top is kept
   ECO swap: 0 cells swapped, hold WNS 4.0 ps at fast after
   ECO swap: 0 cells swapped, setup WNS 10.0 ps at slow, 0 slew and 0 capacitance violations
   Flat timing at slow: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 16.0 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 181.7 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
   Flat clock PASS: latest 526.5 ps (limit 595 ps), skew 79.8 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 38676 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top checks PASS
   SCAN FLUSH PASS
   SIGNOFF PASS moldavite_ffe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both scan flushes (the tile's 2 chains, the top's 24) and the four-state run passed.
The slew mend found nothing to mend in either round.

Sign-off figures
----------------

From ``build/signoff-tile-full/report.json`` and ``build/signoff-top-full/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - ``power_mw`` (TT, workload run)
     - 10.343
     - 139.051
   * - ``macro_power_mw``
     - 0
     - 121.840 (8 tiles at 10.343, 5 SRAMs by Liberty 14.10, 25.00 planned for IR)
   * - own cells (``power_mw`` less ``macro_power_mw``)
     - 10.343
     - 17.211
   * - ``clock_power_mw``
     - 0.801
     - 3.895
   * - setup at SS / hold at FF (ns)
     - +0.0493 / +0.0098
     - +0.0207 / +0.0040
   * - static IR drop
     - 0.238%
     - 1.700%
   * - DRC (windows that sign-off draws)
     - 0 violations
     - 0 violations
   * - clock pin slew at TT
     - 30.0 ps
     - 44.7 ps
   * - placed cells
     - 21,071
     - 38,676

The routed top holds 6,153 hold cells (``BUFx2``, instances named ``hold`` and a
number in ``6_final.odb``); its balance holds 110 HB4xp67 and 445 BUFx2.

Against the 1.1 targets
-----------------------

- Top ``power_mw`` 139.05 mW, target at most 141: met (1.0: 149.19).
- Top ``clock_power_mw`` 3.90 mW, target at most 5.5: met (1.0: 8.46).
- Tile ``power_mw`` 10.34 mW, target at most 10.4: met (1.0: 10.94).
- Top's own cells 17.21 mW, target at most 17.0: missed by 0.21 mW (1.0: 22.59).
- Hold cells at the top 6,153, target at most 2,500: missed (1.0: 9,156 by the same
  count).

Every 1.0 target held: SIGNOFF PASS at both levels with the locked limits, the flat
timing at SS and FF, the flat clock (526.5 ps, 79.8 ps), feeder fanout, SLVT share,
channels, floorplan checks, the scan flushes and the four-state run.

Power by class at the top (``make power-breakdown-top`` on this run, excerpt, mW at TT)::

   class                                    cells  internal  switching   leakage   liberty    added     total   share
   ------------------------------------------------------------------------------------------------------------------
   clock: gates                               206     0.188      0.162     0.001     0.351    0.000     0.351    0.3%
   clock: tree buffers                        453     0.816      1.321     0.001     2.138    0.000     2.138    1.5%
   clock: tree loads                           48     0.061      0.000     0.000     0.061    0.000     0.061    0.0%
   clock: delay buffers (clock_delay)         564     0.603      0.379     0.000     0.982    0.000     0.982    0.7%
   clock: split buffers (clock_split)          14     0.126      0.076     0.000     0.203    0.000     0.203    0.1%
   clock: tile clock tree (tile_clock)         10     0.077      0.084     0.000     0.161    0.000     0.161    0.1%
   sequential                                5158     4.601      0.636     0.014     5.252    0.000     5.252    3.8%
   hold buffers                              6153     0.904      0.334     0.001     1.239    0.000     1.239    0.9%
   port buffers                               741     0.149      0.140     0.000     0.288    0.000     0.288    0.2%
   other repair buffers                      3976     0.570      1.795     0.002     2.367    0.000     2.367    1.7%
   combinational                            21353     1.724      2.437     0.008     4.169    0.000     4.169    3.0%
   physical (tap, decap, fill)             498429     0.000      0.000     0.000     0.000    0.000     0.000    0.0%
   macros: tiles                                8     0.000      0.000     0.000     0.000   82.745    82.745   59.5%
   macros: SRAMs                                5    13.450      0.000     0.644    14.095   25.000    39.095   28.1%
   ------------------------------------------------------------------------------------------------------------------
   clock network                             1295                                                       3.895    2.8%
   repair buffers (hold, port, other)       10870                                                       3.894    2.8%
   total                                   537118    23.270      7.364     0.671    31.305  107.745   139.051  100.0%

Of the top's own 17.21 mW, the hold cells take 1.24 mW and the balance's delay
cells 0.98 mW (release-1.1f's sign-off instances: 1.64 and 1.35 mW).
