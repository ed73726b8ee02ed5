release-1: one make signoff of commit b1781aa from a clean checkout
===================================================================

What was run
------------

A fresh clone of commit ``b1781aa`` with ``build/`` an empty link to a folder of its
own, then ``make -j 3 signoff`` once, uninterrupted, on a 15-core machine
(2026-12-22, 14:17:32 to 16:02:01 UTC, 1 hour 44 minutes; exit status 0). Beside it,
started by hand once each level's final databases existed: ``signoff run
signoff/ffe_tile.toml --release -j 4`` and ``signoff run signoff/moldavite_ffe.toml
--release -j 6``, and the flat clock script with the FF libraries on the routed netlists
(``make top-checks`` runs it at SS only). Nothing was edited, taken back or run again;
no stage was started by hand.

Stage times (from the time-stamped log)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - both
     - four-state run of the top RTL
     - 0.3
   * - tile
     - synthesis
     - 1.3
   * - tile
     - floorplan to detailed placement, stage balance, floorplan check
     - 3.3
   * - tile
     - clock tree and global route, with clock insertion after each
     - 3.2
   * - tile
     - detailed route (14 threads)
     - 9.8
   * - tile
     - fill, final report, views, scan flush, the project's checks
     - 3.3
   * - tile
     - sign-off (``-j 8 --record``)
     - 5.2
   * - top
     - synthesis (after the tile's views)
     - 0.8
   * - top
     - floorplan to detailed placement
     - 6.2
   * - top
     - clock tree with its balance and reports
     - 5.1
   * - top
     - global route with the corner hold repair
     - 12.0
   * - top
     - detailed route (14 threads)
     - 12.3
   * - top
     - ECO rounds at SS and FF
     - 1.8
   * - top
     - ECO reroute (14 threads)
     - 13.1
   * - top
     - swap stage and finish
     - 4.6
   * - top
     - views, the project's checks and scan flush, side by side
     - 6.5
   * - top
     - sign-off (``-j 8 --record``)
     - 21.5

Tool lines
----------

Tile::

   Stage balance PASS: arrivals spread over 59.9 ps, limit 120 ps
   Clock insertion PASS: latest 203.7 ps (limit 220 ps), skew 26.3 ps (limit 50 ps)
   [INFO DRT-0199]   Number of violations = 0.
   SCAN FLUSH PASS
   VT share PASS: SLVT 0.0% of 21616 cells, limit 25%
   Floorplan check PASS
   SIGNOFF PASS ffe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top, tree to GDS::

   Clock clk: insertion 558.0 ps, skew 42.5 ps over top flops, SRAMs and tile flops (tile clock path 142.1 to 175.9 ps)
   Total          5923957        929784           15.70%             0 /  0 /  0
   Clock clk: insertion 547.4 ps, skew 46.3 ps over top flops, SRAMs and tile flops (tile clock path 142.1 to 175.9 ps)
   [INFO DRT-0199]   Number of violations = 9153.   (first pass; 0 after the seventh)
   ECO at slow: setup WNS 4.6 ps, hold WNS -29.9 ps, 11 slew and 0 capacitance violations, 0 tile trim buffers
   ECO: 286 cells added, 663 nets to route again
   ECO at fast: setup WNS 199.4 ps, hold WNS -9.7 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   ECO: 4529 cells added, 8916 nets to route again
   ECO route: 9579 nets changed; wires of 34598 nets removed
   [INFO DRT-0199]   Number of violations = 0.
   ECO swap: 1 cells swapped, hold WNS 4.2 ps at fast after
   ECO swap: 1 cells swapped, setup WNS 30.5 ps at slow, 0 slew and 0 capacitance violations

The project's checks and scan flush on the final top::

   Flat timing at slow: setup WNS 21.7 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 191.3 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
   Flat clock PASS: latest 520.1 ps (limit 595 ps), skew 71.8 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 42698 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   Top checks PASS
   SCAN FLUSH PASS                (24 chains, 322 to 685 flops)
   View ports PASS: ffe_tile, 436 ports, 436 signal pins, 0 differences
   View ports PASS: moldavite_ffe, 779 ports, 779 signal pins, 0 differences

Flat clock at FF, by hand::

   earliest  290.8 ps at u_ram_3/address_q[0]$_DFF_P_/CLK
   latest    332.7 ps at u_ram_1/write_data_q[72]$_DFF_P_/CLK
   skew       41.9 ps over 12124 clock pins

Top sign-off::

   PASS  drc          3 of 3 items passed, 1287 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
   SIGNOFF PASS moldavite_ffe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release runs::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS moldavite_ffe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 9 minutes, the top's 28 (1,672 s for its DRC item). Each
record check passed, comparing 15 and 21 figures with the rows that the level's
sign-off run had just written.

Figures
-------

From each level's ``report.json`` of the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffe_tile``
     - ``moldavite_ffe``
   * - Setup at SS / TT / FF (ps)
     - +88.3 / +276.6 / +316.5
     - +30.5 / +152.8 / +200.0
   * - Hold at SS / TT / FF (ps)
     - +47.6 / +30.4 / +18.0
     - +20.4 / +12.6 / +4.5
   * - Clock pin slew, worst (ps)
     - 23.2
     - 47.6
   * - Power on the workload run at TT (mW)
     - 10.94
     - 149.19 (126.60 in the tiles and SRAMs)
   * - Static IR drop, worst rail
     - 0.260%
     - 1.728%
   * - Die area (um2)
     - 4,740.3
     - 81,401
   * - Placed cells
     - 21,616
     - 42,698
   * - Wire length (um)
     - 116,992
     - 540,531
   * - DRC on the sampled windows
     - 0 (36 of 49 windows)
     - 0 (173 of 861 windows)

The top's power splits into its own cells, 22.59 mW, and the macro power of 126.60 mW
(``power/instances.tsv`` of the sign-off run). The macro power holds the eight tiles at
their own run's 10.94 mW (87.51 mW), the five SRAMs by their Liberty (14.10 mW, 2.82 mW
each) and the 5 mW a macro that the specification plans for the IR analysis, which
sign-off adds to each SRAM instance (25.00 mW). A tile therefore counts 10.94 mW at the
top, as in its own run. An earlier version of this record took the macro power less the
SRAMs' Liberty power as the tiles' share and read 14.06 mW a tile, which was wrong.

Sign-off timing and flat timing over both netlists at the top:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off (tile by its Liberty)
     - Flat (tile netlists with their parasitics)
   * - SS setup
     - +30.5 ps
     - +21.7 ps
   * - SS hold
     - +20.4 ps
     - +26.3 ps
   * - FF setup
     - +200.0 ps
     - +191.3 ps
   * - FF hold
     - +4.5 ps
     - +4.2 ps

Every figure, every router violation count, the ECO's counts and the routed picture
(``make top-routed-image``, byte-equal to the committed one) are the same as those of
``moldavite_ffe-clean-2`` and ``ffe_tile-clean-1``, whose stages ran one target at a
time on a slower machine; the rows of ``runs/signoff.csv`` that this run's ``--record``
wrote are byte-equal to the committed ones.

State
-----

Both levels give SIGNOFF PASS from one uninterrupted ``make signoff`` of ``b1781aa``,
and ``signoff run --release`` passes on both. The hand-off views of both levels were
built in the same run (``build/ffe_tile/views``, ``build/moldavite_ffe/views``) and
are not committed. Release 1.0 is cut at ``b1781aa`` (``doc/release.rst``).
