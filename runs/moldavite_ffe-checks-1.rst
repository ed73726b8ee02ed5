moldavite_ffe checks 1: the project's checks on the routed top and on bad copies
================================================================================

``make top-checks`` ran the project's checks on the routed top of
``moldavite_ffe-eco-1``, and ``make top-checks-bad`` ran each of them again on a copy
made bad on purpose (``tests/cases/top_bad_layout.tcl``,
``tests/cases/top_bad_netlist.py``). Flat timing and the flat clock read both routed
netlists, with the top's SPEF and the tile's SPEF read once for each of the eight copies.

Routed top
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS
     - setup -329.2 ps (TNS -680.8 ps), hold +11.0 ps: FAIL (barred delay cells, see
       ``moldavite_ffe-eco-1``)
   * - Flat timing at FF
     - setup +147.5 ps, hold -0.4 ps (TNS -0.6 ps): FAIL
   * - Flat clock at SS
     - latest flop 498.7 ps (limit 595 ps), skew 84.9 ps over 12,124 clock pins (limit
       100 ps): PASS
   * - Feeder fanout
     - 2,656 registers, 6,324 nets, at most 2 loads (limit 24): PASS
   * - SLVT share
     - 0 of 37,397 standard cells (LVT 38.7%, RVT 61.3%), 13 macros apart: PASS
   * - Channels
     - every plain channel between tiles 9.870 um (limit 10 um), cells 62.6% of the
       core with the macros: PASS
   * - Top floorplan check
     - die 2:1, tile orientations, SRAMs facing across 15 um, pin edges, keep-outs,
       signals on M1 to M7, the eight top chains on one clock each: PASS

Bad copies
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad copy
     - Tool line
   * - Flat clock
     - the H-tree buffer ``tile_clock_h1`` swapped for a BUFx2
     - ``FAIL skew 127.8 ps is over 100 ps``
   * - Feeder fanout
     - 30 digit-select pins of ``u_tile_1`` joined to bit 0 of ``u_tile_0``
     - ``FAIL dig_sel[0] (from u_coeff/g_copy[0].dig_sel_q[0]$_DFF_P_) drives 31 loads``
   * - SLVT share
     - every third standard cell swapped for its SLVT twin
     - ``VT share FAIL: SLVT 33.3% of 37397 cells, limit 25%``
   * - Channels
     - the northmost west tile moved 15 um north
     - ``FAIL channel between u_tile_2 and u_tile_0 is 24.870 um, over 10 um``
   * - Top floorplan check
     - the first east tile turned from MY to R0
     - ``FAIL u_tile_1 in the east column is R0, not MY``, and cells in its new keep-out
   * - Flat timing
     - an empty tile SPEF
     - ``Error: ... empty.spef line 1, syntax error`` (the check cannot run, so it fails)

Flat timing also failed on the netlist with the weak H-tree buffer, but it fails on the
good netlist too, so that run shows nothing. It is to be repeated on the routed top of
the mended ECO.
