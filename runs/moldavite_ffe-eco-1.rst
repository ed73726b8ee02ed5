moldavite_ffe ECO 1: tile trunk, scan enable slew, setup and hold on the routed top
===================================================================================

The ECO stage (``flow/moldavite_ffe/eco.tcl``, ``eco_route.tcl``) starts from the
router's result of ``moldavite_ffe-route-1`` (``5_3_fillcell.odb``). It opens the block
at SS with parasitics extracted from its wires, removes two delay buffers ahead of the
tile trunk, repairs slew with ``scan_en`` free, then setup and hold, and repeats hold
alone in a session at FF. The repaired block is routed again and finished as before.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Changes
     - After, as the round saw it
   * - SS
     - setup -20.6 ps, hold -9.1 ps
     - ``clock_delay_cts9274`` and ``clock_delay_cts9275`` removed; 100 slew misses
       repaired with 62 buffers and 10 resized cells; 9 setup endpoints repaired by 10
       resized cells; 15 hold buffers
     - setup +17.0 ps, hold +5.4 ps
   * - FF
     - hold -15.1 ps, 113 endpoints (new nets not yet routed)
     - 86 hold buffers
     - hold +5.0 ps

In all, 189 buffers were added and two clock buffers removed, for 37,397 cells.

Detailed routing of the ECO
---------------------------

The first attempt removed only the wires of the 207 changed nets and called the
detailed router. The router took up every net of the block again, with track assignment
over all 153,763 vertical wires, and read the old wires as obstacles::

   Completing 30% with 521894 violations.

It was stopped. The route round now removes every signal wire (38,408 nets) and routes
the block again from its guides. That took 68.5 minutes on 12 threads, with 10,718,
1,269, 736, 11 and 0 violations after its five passes, and 536,014 um of wire.

Flat checks of the repaired top
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``moldavite_ffe-route-1``
     - After this ECO
   * - Flat clock at SS, top flops
     - 415.5 to 499.2 ps
     - 413.8 to 496.7 ps
   * - Flat clock at SS, tile flops
     - 514.4 to 549.4 ps
     - 463.5 to 498.7 ps
   * - Skew over 12,124 clock pins
     - 133.9 ps: FAIL
     - 84.9 ps: PASS
   * - Flat setup at SS
     - -20.6 ps
     - -329.2 ps (TNS -680.8 ps): FAIL
   * - Flat hold at SS / FF
     - -9.1 / -14.6 ps
     - +11.0 / -0.4 ps
   * - Feeder fanout
     - 2 loads
     - 2 loads: PASS

The tile trunk change did what the diagnosis of ``moldavite_ffe-route-1`` predicted. The
setup result did not. Its worst path ends in a ``HB1xp67`` delay cell that the slew
repair had put in as a long-wire repeater (``wire15433``), driving 33.7 fF with an
807 ps slew::

   1   33.7  807.5  315.4 1485.5 ^ wire15433/Y (HB1xp67_ASAP7_75t_R)
                                 -329.2   slack (VIOLATED)

The ECO's sessions read the Liberty files without the flow's ``DONT_USE_CELLS``, which
bars the ``*xp*`` cells, so repair used them: 136 ``HB4xp67`` and 51 ``HB1xp67`` cells in
the repaired netlist, against 9 ``HB4xp67`` before (put in by the hold repair after
global route, which opens its session the same way). Every session opened at one corner
(``flow/common/built_corner.tcl``) now applies ``DONT_USE_CELLS``, and the ECO was run
again from the router's result as ``moldavite_ffe-eco-2``.

Sign-off of the repaired top
----------------------------

``signoff run signoff/moldavite_ffe.toml -j 8 --record`` on this database was stopped
after 87 minutes, with DRC at 56 of its 173 windows, so that this state could land. It
wrote no verdict and no row in ``runs/signoff.csv``. Of the checks that finished, it
passed
structure (with the ignored control-port bits listed), IR (VDD 2.24%, VSS 2.35% with 40
bumps a rail), clocks, crossings, equivalence, the bench on both netlists, placement,
grid and routing, and failed these::

   FAIL  slack        38 of 42 items passed
         fail setup/func/SS: -0.32918 ns ... u_coeff/active[3]$_SDFF_PN0_/QN to g_dec[4].symbols_q[6]$_DFF_P_/D; 4 of 13992 endpoints miss
         fail output_setup/func/SS: -0.10326 ns ... u_tile_2/scan_out[0] to scan_out[4]; 1 of 250 endpoints miss
         fail hold/func/FF: -0.000366 ns ... u_capture/delay_mul[44]$_DFF_P_/QN to u_capture/delay_t1[44]$_DFF_P_/D; 3 of 13970 endpoints miss
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 192 pins over; worst g_dec[4].symbols_q[6]$_DFF_P_/D 0.8369 ns (at most 0.32)
         fail capacitance/func/SS: 18 pins over; worst load_slew15438/Y 39.89 fF (at most 23.04)
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 8 cells differ between the GDS and the database: u_tile_1 (ffe_tile) is not at its place in the GDS ...

The slack and electrical items are those of the barred delay cells. Hold at FF came
within 0.4 ps. The LVS item is not in the layout. The block had been routed under
another work folder and its results moved, and ORFS's KLayout technology file names the
LEF files by paths relative to the DEF's folder. After the move the tile's LEF was not
found when the GDS was merged, so the mirrored east tiles were streamed at the wrong
origin. The technology file is now written afresh before the GDS of
``moldavite_ffe-eco-2`` is merged.
