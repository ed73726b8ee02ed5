moldavite_ffe clean 2: the top rebuilt from the tree with three fixes
=====================================================================

The top's part of ``make signoff`` taken up again in the clean clone of
``moldavite_ffe-clean-1`` (``/var/cache/moldavite/clean/main``), from the tree stage,
with the fixes for the three misses that that run's sign-off left. Synthesis, floorplan
and placement were kept by the stage stamps, since none of their settings or scripts
changed; the tile's routed database, views and sign-off run are those of
``moldavite_ffe-clean-1`` (tile SIGNOFF PASS, ``build/signoff-tile-full``). Each stage
ran as its own ``make`` target: ``make top-cts``, ``make top-grt``, ``make top-drt
TOP_ROUTE_CORES=10``, ``make top-route TOP_ROUTE_CORES=12``, then the checks, the
views and the sign-off run.

Causes and fixes
----------------

Three fixes, each from a cause read in ``moldavite_ffe-clean-1``:

1. Clock pin slew 83.0 ps at TT at ``u_core_reset_sync/stage[1]/CLK`` (commit
   ``ad79be8``). In clean-1's tree the leaf buffer ``clkbuf_leaf_33_clk`` fed the
   capture unit's five flops, the synchronizer 60 um south of it, a clock gate's delay
   chain and a dummy load. The six flops form one group of the balance; since their net
   has other loads, the group's entry pins are the flops themselves, and the balance
   put its first BUFx4 delay buffer at one of them (103.9, 81.0) to drive all six,
   the synchronizer at (99.8, 1.6) 80 um away. Now such sinks get a BUFx16f at their
   centre (moved beside the tiles where it would land on one), and the delay buffers go
   ahead of it. On this run's tree (``4_cts.odb``) the same net is driven by
   ``clock_delay_cts10445``, a BUFx16f, over 71.8 um, and no BUFx4 drives a clock net
   longer than 30 um (read by a scratch script over every clock net).
2. Slew 324.7 ps at ``u_multiples/g_copy[2].pos_q[95]/D`` (commit ``6871e7e``). Read
   on clean-1's final database at SS with extracted wires: the pin lies on the net of
   ``wire16707``, a BUFx2 that the ECO's slew repair put at (10, 300) to drive three
   loads up to 90 um away across the tile column, 29.1 fF of wire. Before the ECO the
   net was driven by a BUFx6f at 288.5 ps. Comparing the extracted slew with the
   placement estimate at all 1,810 pins above 180 ps (547 read before a script error):
   median ratio 1.17, 90th percentile 1.63, and 2.0 to 2.6 at the loads of the ECO's
   single BUFx2 repeaters across a tile column (``g_dec[4].symbols_q[6]/D``: 98.2 ps
   estimated, 256.8 ps extracted). The ECO has no routes for the nets it makes and
   estimates them from placement, so no margin covers that. The ECO's slew repair now
   leaves out BUFx2 and BUFx3 (``ECO_WEAK_REPEATERS``). On clean-1's routed database
   the changed round inserted 252 buffers and resized 50 cells, against 289 and 14.
3. The FF round of the ECO over-repairing (commit ``c6537a4``), listed as a weakness in
   clean-1. Read on the SS round's output of clean-1 (a scratch session, FF): with
   the stock extraction the nets whose wires the SS round removed carry no wire
   capacitance and hold reads -33.7 ps; with every net first estimated from placement
   and the extracted parasitics read over it, the same nets carry their estimated wire
   and hold reads -10.0 ps. The ECO now opens its database that way; its FF round on
   clean-1's database then inserted 2,482 hold buffers, against 4,735.

The tree and global route
-------------------------

The tree (10.5 minutes)::

   [INFO FLW-9138] Clock tree: 8 clock nets split by 13 buffers for a reach of 80 um; longest reach now 120.8 um (clknet_2_2_0_clk).
   [INFO FLW-9134] Clock tree: 210 groups at 520.1 to 545.5 ps (target 530 ps), 235 delay buffers dropped, 1236 added, 12 rounds.
   [INFO FLW-9139] Clock tree: longest reach from a clock driver to a load after the balance 120.8 um (clknet_2_2_0_clk).
   [INFO FLW-9121] Timing at the slow corner: setup WNS 24.1 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 166.6 ps, TNS 0.0 ps, hold WNS 1.8 ps, TNS 0.0 ps.

The longest reach is an upper net of the builder's tree that the split leaves between
tiles (no rows to put a buffer in); it drives BUFx16f leaf buffers.

Global route (23 minutes, 28 with its reports): no overflow; the balance on the trial
route left the groups at 514.7 to 546.9 ps; the flow repaired 194 slew misses with
the 20% margin and hold at 637 endpoints (658 buffers)::

   Clock clk: insertion 547.4 ps, skew 46.3 ps over top flops, SRAMs and tile flops (tile clock path 142.1 to 175.9 ps)
   [INFO FLW-9121] Timing at the slow corner: setup WNS 25.5 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 176.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps.

against setup +16.3 ps and hold +5.5 and +4.7 ps in clean-1's sixth global route.

Detailed route
--------------

41 minutes on 10 threads (clean-1: 61.5 on 8), peak 21.5 GB, 533,779 um of wire.
Violations after each pass: 9,153, 1,090, 695, 9, 2, 2, 0.

ECO and reroute
---------------

The ECO's round at SS read the router's result with extracted wires::

   before: setup WNS 4.6 ps, hold WNS -29.9 ps at slow
   ECO: top flops 447.7 to 500.8 ps, tile group 480.6 ps, +6.3 ps from the middle
   ECO at slow: setup WNS 4.6 ps, hold WNS -29.9 ps, 11 slew and 0 capacitance violations, 0 tile trim buffers
   [INFO RSZ-0034] Found 285 slew violations.
   [INFO RSZ-0039] Resized 48 instances.
   [INFO RSZ-0038] Inserted 253 buffers in 244 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   ECO: 286 cells added, 663 nets to route again

and the round at FF, with the changed nets now estimated::

   before: setup WNS 199.4 ps, hold WNS -9.7 ps at fast
   ECO: hold uncertainty 30 ps at 5 SRAM clock pins, worst SRAM hold -29.7 ps, was -9.7 ps
   [INFO RSZ-0046] Found 4264 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2655 hold buffers.
   ECO: 4529 cells added, 8916 nets to route again

(clean-1: hold -33.8 ps read, 4,735 hold buffers).

Reroute: 46 minutes on 12 threads (``ECO route: 9579 nets changed; wires of 34598
nets removed``), violations after each pass 9,920, 1,193, 833, 24, 4, 1, 1, 0; the
stage with finish took 48 minutes.

The project's checks and the first sign-off run
-----------------------------------------------

On that database (``make top-checks``, ``make scan-flush-top``, ``make top-views``,
and ``signoff run signoff/moldavite_ffe.toml -j 8 --record``, side by side)::

   Flat timing at slow: setup WNS 21.7 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 191.3 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -3.5 ps
   Flat clock PASS: latest 520.1 ps (limit 595 ps), skew 71.8 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 42698 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS

   PASS  electrical   13 of 13 items passed, 458 s
   FAIL  slack        40 of 42 items passed, 464 s
           fail hold/func/FF: -0.003488 ns (at least 0), u_egress/out_symbols[66]$_DFF_P_/QN to u_ram_4/write_data_q[55]$_DFF_P_/SI; 1 of 13982 endpoints miss, by 0.003488 ns in all
           fail hold/shift/FF: -0.003488 ns (at least 0), u_egress/out_symbols[66]$_DFF_P_/QN to u_ram_4/write_data_q[55]$_DFF_P_/SI; 1 of 12912 endpoints miss, by 0.003488 ns in all
   PASS  clocks       16 of 16 items passed, 805 s
   SIGNOFF FAIL moldavite_ffe (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The three misses of clean-1 are gone: no slew or capacitance miss at any corner (worst
slew 77.9 ps at a tile input, against the tile views' 100 ps), the worst clock pin slew
at TT 47.6 ps (``u_capture_handshake/u_ack_sync/stage[0]/CLK``), and setup at SS
+30.5 ps. Scan flush passed and the views were built with the LEF's pins matching the
netlist's ports. One hold endpoint of 13,982 missed at FF by 3.5 ps, in sign-off and in
flat timing alike: the scan path from ``u_egress/out_symbols[66]`` to
``u_ram_4/write_data_q[55]/SI``, through two hold buffers that the ECO's FF round had
put there with its 15 ps margin. The capture flop's clock comes 59.5 ps after the
launching flop's at FF (324.4 against 264.9 ps): the two lie on branches that the
balance evens out at SS, and the capture branch has a long split net
(``clock_split_11``, 81.2 ps at FF) that shrinks less from SS to FF than the cells do.
The full reroute then moved the path by more than the margin. With the FF round no
longer over-repairing (fix 3 above), no spare buffer happened to cover it.

The swap stage
--------------

Fix (commit ``051c0d6``): a stage after the ECO's reroute, ``eco_swap.tcl``, one corner
a session with extracted wires. At FF it swaps, for each hold endpoint under
``ECO_SWAP_HOLD_MARGIN`` (2 ps), the first LVT cell of its data path, launching flop
first, to the RVT cell of the same name. ASAP7's LVT and RVT cells have the same
outline and pins (their LEFs differ only in the threshold implant layer), so no wire
moves and nothing is routed again. At SS the swapped top must meet setup and the slew
and capacitance limits, or the stage fails. Its extraction read the miss as sign-off
did (-3.49 ps)::

   ECO swap: hold WNS -3.5 ps at fast before
   ECO swap: u_egress/out_symbols[66]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_ram_4/write_data_q[55]$_DFF_P_/SI at -3.5 ps
   ECO swap: 1 cells swapped, hold WNS 4.2 ps at fast after
   ECO swap: u_egress/out_symbols[66]$_DFF_P_ now SDFHx1_ASAP7_75t_R, worst setup slack at its output 326.0 ps
   ECO swap: 1 cells swapped, setup WNS 30.5 ps at slow, 0 slew and 0 capacitance violations

The stage writes ``5_route.odb`` again, and finish follows. Taken up again alone (its
stamp lies among the finish stage's results), it runs on a database that it has
already swapped and finds nothing to do.

A GDS that lost two wires, and the swap made apart
--------------------------------------------------

The first version of the stage made the swap in the FF session, which had extracted
the wires, and wrote ``5_route.odb`` from there. The second sign-off run on the result
failed LVS::

   FAIL  lvs          6 of 7 items passed, 909 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 2.856 294.183 um, on M2 at 118.554 326.115 um

and slack passed. The database still held a 3 nm M2 segment at (2.850, 294.183)
beside ``u_ingress/in_data[153]``, which the sign-off export of the run before had
written as ``NEW M2 ( 2850 294183 ) ( 2853 * 0 )``; the DEF that finish wrote from the
swapped database, and so the GDS, had it no more, and the net's wire came out in
another order. Extraction had stored its segments in the database and reordered the
wires before the write. That run was stopped before its DRC. Fix (commits ``7d3e079``
and ``f4f11a7``): the swaps are chosen at FF, made in a session of their own that reads
the database without timing or extraction and swaps the masters by odb, and checked at
SS.

The ECO's database before the swap was gone, since the first version had written over
it. Rerunning the ECO and its reroute would have taken 50 minutes and laid every wire
anew. It was taken back instead from the first sign-off run's export of its final
database (``build/signoff-top-full/layout/final.odb`` of that run, read and written
without extraction; finish had only copied ``5_route.odb`` to ``6_1_fill.odb`` and
written ``6_final.odb`` before its own extraction). The export renames objects whose
names hold an escaped slash; the 1,374 such instances and nets (the gate trees' buffers
and nets) were given back their names from the swapped database. The netlist of that
export differs from the swapped database's netlist in the swapped flop alone, and the
taken-back database holds the flop as LVT and the same 687 escaped instance names. This is a
step by hand, listed in ``signoff/pending`` (``clean_rebuild``); a fresh ``make
signoff`` does not need it. The fixed stage then ran on it::

   ECO swap: hold WNS -3.5 ps at fast before
   ECO swap: u_egress/out_symbols[66]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_ram_4/write_data_q[55]$_DFF_P_/SI at -3.5 ps
   ECO swap: 1 cells swapped, hold WNS 4.2 ps at fast after
   ECO swap: u_egress/out_symbols[66]$_DFF_P_ now SDFHx1_ASAP7_75t_R
   ECO swap: 1 swaps in .../5_route.odb
   ECO swap: u_egress/out_symbols[66]$_DFF_P_ now SDFHx1_ASAP7_75t_R, worst setup slack at its output 326.0 ps
   ECO swap: 1 cells swapped, setup WNS 30.5 ps at slow, 0 slew and 0 capacitance violations

The project's checks, scan flush and views on the final database
-----------------------------------------------------------------

``make top-checks``, ``make scan-flush-top`` and ``make top-views -o top-route`` side
by side (14 minutes)::

   Flat timing at slow: setup WNS 21.7 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 191.3 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
   top    4820 flops: earliest  448.3 ps, mean  480.3 ps, latest  503.3 ps
   tiles  7304 flops: earliest  489.0 ps, mean  499.9 ps, latest  520.1 ps
   srams     5 flops: earliest  463.6 ps, mean  475.3 ps, latest  487.4 ps
   Flat clock PASS: latest 520.1 ps (limit 595 ps), skew 71.8 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 42698 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   Top checks PASS

Scan flush passed on all 24 chains; the views were built and the LEF's pins match the
netlist's ports. The flat clock script, run by hand with the FF libraries on the same
netlists and parasitics, gave the earliest flop at 290.8 ps
(``u_ram_3/address_q[0]``), the latest at 332.7 ps (``u_ram_1/write_data_q[72]``) and a
skew of 41.9 ps.

Sign-off
--------

``signoff run signoff/moldavite_ffe.toml -j 8 --record`` on the final database (55
minutes, beside the two release runs)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 2086 s
   figures: ... power_mw=149.19 period_ns=1 setup_slack_ns=0.030503 hold_slack_ns=0.004455 ...
   SIGNOFF PASS moldavite_ffe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Worst setup +30.5 ps at SS (``u_ingress/in_valid`` to ``u_ram_0/u_input_gate/u_icg_6/ENA``);
worst hold +4.5 ps at FF (``adc_data[336]`` to ``u_ingress/in_data[336]``), +12.6 ps at
TT and +20.4 ps at SS; clock pin slew at TT at most 47.6 ps; port registers within 30.3,
21.5 and 18.6 ps of the mean arrival of 448.0, 346.3 and 288.7 ps at SS, TT and FF; IR
drop VDD 1.52%, VSS 1.73%; LVS 0 shorts and 0 opens of 44,167 nets; DRC pass on 173 of
861 windows with 87,252 markers in the 18 rules that stock blocks break too; power
149.2 mW on the workload run at TT (126.6 mW of it in the tiles and SRAMs, counted by
their own figures). The lock check is not applicable in the clone, which has no copy of
the specification's lock; it passes in the repository (``make lock``, CI). The rows of
``runs/signoff.csv`` for the top are this run's.

State
-----

Both levels give SIGNOFF PASS. Commits of the flow: ``ad79be8`` (tree), ``6871e7e`` and
``c6537a4`` (ECO), ``051c0d6``, ``7d3e079`` and ``f4f11a7`` (swap stage). Stage times in
``/var/cache/moldavite/clean/times.txt``: tree 14 minutes with its reports, global route
28, detailed route 47 (10 threads), ECO, reroute and finish 48 (12 threads), swap stage
and finish 14 (after one failed start on a name lookup), checks, scan flush and views
14, sign-off 55. What was not done as asked: the stages ran one ``make`` target at a
time rather than as one ``make signoff``, and one database was taken back by hand
(above); both stand in ``signoff/pending``.

Release runs
------------

``signoff run --release`` on both levels, beside the sign-off run, on the same
databases: the tile ``SIGNOFF PASS ffe_tile: 27 passed`` (27 minutes, 4 cores), the
top ``SIGNOFF PASS moldavite_ffe: 29 passed`` (80 minutes, 5 cores), its record check
finding every figure equal to the rows that the sign-off run wrote. Release 1.0 is
still not cut, since its figures are to come from one uninterrupted ``make signoff``.
