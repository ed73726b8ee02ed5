ffe_tile clean 1: the tile rebuilt from a clean checkout
========================================================

The first part of ``make signoff`` from a clean checkout: a fresh clone of the
repository at commit ``a3f5720`` in ``/var/cache/moldavite/clean/main`` (outside the
repository's own folder), with ``build/`` an empty link made by hand, and

::

   make tile-signoff scan-flush-tile four-state

on 8 pinned cores (``taskset -c 0-7``, 8 flow threads, ``signoff run -j 8
--record``), while other runs used the remaining cores. The commit carries every flow
change since ``ffe_tile-route-2``: the stitch script that renames the tile's scan-out
nets, and the views' 100 ps input transition limit.

Stage times
-----------

From the flow's log files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - Synthesis
     - 13:36
     - 3.5
   * - Floorplan and grid
     - 13:38
     - 1.5
   * - Placement, with the scan stitch
     - 13:44
     - 6
   * - Tree
     - 13:47
     - 2.5
   * - Global route
     - 13:51
     - 4
   * - Detailed route (8 threads)
     - 14:37
     - 45.5
   * - Fill, GDS and the final report
     - 14:40
     - 3
   * - Views, one Liberty session a corner
     - 14:43
     - 3.5
   * - The project's checks (stage balance, clock, timing, SLVT share, floorplan)
     - 14:46
     - 2.5
   * - Sign-off, scan flush and four-state run
     - 15:01
     - 15

88 minutes in all.

Result
------

::

   SIGNOFF PASS ffe_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record
   figures: bench_cycles=3078 synth_cells=22767 die_area_um2=4740.3 core_area_um2=4447.6
   cell_area_um2=2775.1 wire_length_um=1.1699e+05 power_mw=10.938 period_ns=1
   setup_slack_ns=0.088253 hold_slack_ns=0.018005 ...
   chain 0: scan_in[0] to scan_out[0]: 456 flops, not inverted; ... PASS
   chain 1: scan_in[1] to scan_out[1]: 457 flops, inverted; ... PASS
   SCAN FLUSH PASS
   595 core and 119 control cycles checked, 36 words seen, 0 errors
   FOUR STATE PASS

The figures equal those of ``ffe_tile-bench-1`` (setup +88.3 ps at SS, hold +18.0 ps
at FF, 10.94 mW, 4,740.3 um2), and the 13 figures that ``--record`` wrote left
``runs/signoff.csv`` unchanged. The tile's netlist, abstract and sign-off figures are
therefore reproduced from committed files (the GDS was not compared). Its views differ from the earlier ones only by the input transition limit: the
Liberty files are the same line for line without the ``max_transition`` lines, and the
LEF and netlist are the same.
