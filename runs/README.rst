Runs
====

Each row is a run that decided something. Timing is at SS for setup and at FF for hold,
in function mode with the SDC as signed off, unless the record says otherwise. The
record of each run gives the tool's lines, the diagnosis and the change that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``ffe_tile-synth-1``
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 22,767 (cells)
   * - ``ffe_tile-taps-1``
     - tile
     - synthesis at 7 to 11 taps
     -
     -
     -
     -
     -
     - 17,815 to 27,703 (cells)
   * - ``ffe_tile-ci-1``
     - tile
     - global placement and CI checks
     -
     -
     -
     -
     -
     - 4,740 (die)
   * - ``ffe_tile-place-1``
     - tile
     - detailed placement
     - +88.0
     - 0
     - +38.8 (SS, ideal clock)
     -
     -
     - 4,740 (die)
   * - ``ffe_tile-cts-1``
     - tile
     - clock tree
     - +54.8
     - 0
     - +20.0
     -
     -
     - 4,740 (die)
   * - ``ffe_tile-route-1``
     - tile
     - routed, GDS
     - +34.9
     - 0
     - +16.4
     - 0
     - 0
     - 4,740 (die)
   * - ``ffe_tile-cts-2``
     - tile
     - global route, scratch trial
     - +87.2
     - 0
     - +20.0
     - 0
     -
     - 4,740 (die)
   * - ``ffe_tile-route-2``
     - tile
     - routed, GDS, sign-off OPEN
     - +84.7 (sign-off +88.3)
     - 0
     - +18.0
     - 0
     - 0
     - 4,740 (die)
   * - ``ffe_tile-bench-1``
     - tile
     - routed, sign-off PASS with the tile's own bench
     - +84.7 (sign-off +88.3)
     - 0
     - +18.0
     - 0
     - 0
     - 4,740 (die)
   * - ``moldavite_ffe-floorplan``
     - top
     - floorplan bring-up on stand-in views
     -
     -
     -
     -
     -
     -
   * - ``moldavite_ffe-place-trial``
     - top
     - detailed placement on views of the placed tile
     - +27.9
     - 0
     - +14.8 (SS, ideal clock)
     - 0 (trial global route)
     -
     - 81,404 (die)
   * - ``moldavite_ffe-cts-1``
     - top
     - clock tree on the routed tile's views
     - -23.1
     - -50.1
     - +3.8
     -
     -
     - 81,404 (die), 5,148 (cells)
   * - ``moldavite_ffe-grt-1``
     - top
     - global route, clock balanced again on routed wires
     - -12.4
     - -14.4
     - -24.0
     - 0
     -
     - 81,404 (die), 5,189 (cells)
   * - ``moldavite_ffe-scan-1``
     - top
     - scan flush of the 24 chains on the clock tree database
     -
     -
     -
     -
     -
     - 12,436 scan flops
   * - ``moldavite_ffe-route-1``
     - top
     - routed, GDS, sign-off FAIL
     - -20.6
     - -40.8
     - -12.4
     - 0
     - 0
     - 81,401 (die), 37,210 (cells)
   * - ``moldavite_ffe-eco-1``
     - top
     - ECO on the routed top, routed again, GDS, sign-off stopped in DRC
     - -329.2
     - -559.7
     - -0.4
     - 0
     - 0
     - 81,401 (die), 37,397 (cells)
   * - ``moldavite_ffe-checks-1``
     - top
     - project checks on the routed top and on bad copies
     - -329.2 (flat)
     - -680.8 (flat)
     - -0.4 (flat)
     -
     -
     -
   * - ``moldavite_ffe-synth-1``
     - top and tile
     - synthesis of ``40244ea``, cells by unit
     -
     -
     -
     -
     -
     - 3,676 top, 2,751 tile (28,245 and 22,767 cells)
   * - ``moldavite_ffe-route-2``
     - top
     - rebuilt from the floorplan, routed, ECO, rerouted; full sign-off run
     - -9.1 (sign-off); -41.4 (flat)
     - -9.1 (sign-off)
     - -12.9 (sign-off and flat)
     - 0
     - 0 (router); DRC pass (sign-off)
     - 81,401 (die)
   * - ``ffe_tile-clean-1``
     - tile
     - clean checkout to sign-off
     - +88.3
     - 0
     - +18.0
     - 0
     - DRC pass
     - 4,740 (die)
   * - ``moldavite_ffe-eco-2``
     - top
     - ECO of route-2 again with wider margins, rerouted; sign-off without DRC
     - -33.3 (sign-off); -39.8 (flat)
     - -94.3 (sign-off)
     - -1.5 (sign-off); -11.0 (flat)
     - 0
     - 0 (router)
     - 81,401 (die), 43,716 (cells)
   * - ``moldavite_ffe-clean-1``
     - top
     - clean checkout to GDS with the ECO, the project's checks, scan flush, views and
       full sign-off (SIGNOFF FAIL: clock pin slew at one flop; slack and slew open)
     - -2.2 (sign-off and flat)
     - -2.2
     - +3.6 (sign-off and flat)
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 81,401 (die), 43,444 (cells)
   * - ``moldavite_ffe-clean-2``
     - top
     - the clean clone again from the tree, with the clock buffer at leaf groups, the
       ECO without weak repeaters and estimating unrouted nets, and the swap stage;
       the project's checks, scan flush, views and full sign-off (SIGNOFF PASS)
     - +30.5 (sign-off); +21.7 (flat)
     - 0
     - +4.5 (sign-off); +4.2 (flat)
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 81,401 (die), 42,698 (cells)
   * - ``release-1``
     - tile
     - one uninterrupted ``make -j 3 signoff`` of ``b1781aa`` from a clean checkout:
       GDS, views, the project's checks, scan flush, sign-off (SIGNOFF PASS) and
       ``--release`` (SIGNOFF PASS)
     - +88.3
     - 0
     - +18.0
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 4,740.3 (die), 21,616 (cells)
   * - ``release-1``
     - top
     - the same run: GDS with the ECO and swap stage, views, the project's checks, scan
       flush of 24 chains, sign-off (SIGNOFF PASS) and ``--release`` (SIGNOFF PASS)
     - +30.5 (sign-off); +21.7 (flat)
     - 0
     - +4.5 (sign-off); +4.2 (flat)
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 81,401 (die), 42,698 (cells)
   * - ``release-1-rebuild``
     - both
     - ``make -j 3 signoff`` of ``9658913`` (release 1.0) on a new machine, the start of
       1.1: SIGNOFF PASS at both levels, every figure equal to ``release-1``; power
       account and shift power measured on it
     - +88.3 (tile); +30.5 (top)
     - 0
     - +18.0 (tile); +4.5 (top)
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 4,740.3 and 81,401 (die)
   * - ``ffe_tile-power-1``
     - tile
     - from the tree stage: BUFx6f leaves, no dummy loads, RVT and x1 recovery, 12 ps
       hold margin; sign-off (SIGNOFF PASS, 10.34 mW)
     - +49.3
     - 0
     - +9.8
     - 0 (global route)
     - 0 (router); sign-off DRC pass
     - 4,740.3 (die), 21,071 (cells)
   * - ``moldavite_ffe-power-1``
     - top
     - trials of the clock tree stage and global route: gate leaves, BUFx2 delay,
       scan order by clock leaf; no detailed route
     -
     -
     -
     -
     -
     - 81,401 (die)
   * - ``release-1.1``
     - both
     - ``make -j 3 signoff`` of ``646c919``: tile to SIGNOFF PASS (10.34 mW); top through
       the tree stage and global route, stopped before detailed route
     - +49.3 (tile); +22.9 (top, tree stage)
     - 0
     - +9.8 (tile); +4.2 (top, tree stage, FF)
     -
     - 0 (tile router); tile sign-off DRC pass
     - 4,740.3 (tile die), 21,071 (tile cells)
   * - ``moldavite_ffe-hold-1``
     - top
     - trials of hold repair on ``release-1.1``'s databases: port nets held (123 s to
       5 s for the corner hold), delay cells at the tree stage (2,420 BUFx2 to 1,083
       HB4xp67)
     -
     -
     - +5.0 (tree stage and corner hold, FF)
     -
     -
     - 81,401 (die)
   * - ``release-1.1b``
     - both
     - ``make -j 3 signoff`` of ``62f32de``: tile SIGNOFF PASS; top through the ECO,
       stopped by the swap stage's check (2 slew misses at SS)
     - +12.3 (top, after the ECO)
     - 0
     - +2.7 (top, after the swap)
     -
     - 0 (tile router); tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1c``
     - both
     - ``make -j 3 signoff`` of ``22aaa1a``: tile SIGNOFF PASS; top stopped by hand in
       the hold repair at global route (-57.0 ps)
     - +23.9 (top, tree stage)
     - 0
     - -57.0 (top, global route, before repair)
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1d``
     - both
     - ``make -j 3 signoff`` of ``881fd4b``: tile SIGNOFF PASS; top through the ECO,
       stopped by the swap stage's check (2 slew misses at SS); 4,625 hold cells
     - +6.5 (top, after the ECO)
     - 0
     - +4.9 (top, after the ECO)
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1e``
     - both
     - ``make -j 3 signoff`` of ``add4d56``: tile SIGNOFF PASS; top through the ECO,
       stopped by the swap stage (hold -9.4 ps at a sample port flop); 7,292 hold cells
     -
     -
     - -8.6 (top, after the ECO)
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1f``
     - both
     - ``make -j 3 signoff`` of ``9f3baff``: tile SIGNOFF PASS; top to GDS and its
       checks; stopped on flat hold at FF (-4.6 ps) and the scan flush of chain 21
     - +5.6 (top, after the swap stage); +5.0 (flat, SS)
     - 0
     - -4.6 (flat, FF)
     -
     - tile sign-off DRC pass
     - 81,401 (die), 8,595 hold cells
   * - ``moldavite_ffe-power-2``
     - top
     - trials on ``release-1.1f``'s databases: ECO hold selection (5,762 hold cells),
       with delay cells (3,973), balance from HB4xp67 (112 HB4xp67, 437 BUFx2), slew
       mend after the reroute (3 misses mended in one round)
     - +8.2 (top, after the ECO, trial B)
     - 0
     - +2.2 (top, after the ECO, trial B)
     -
     -
     - 81,401 (die)
   * - ``release-1.1g``
     - both
     - ``make -j 3 signoff`` of ``58f4120``: tile SIGNOFF PASS; stopped by hand at the
       top's floorplan
     -
     -
     -
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1h``
     - both
     - ``make -j 3 signoff`` of ``e8f5722``: tile SIGNOFF PASS; top to GDS and its
       checks; both flushes pass; stopped on flat hold at FF (-1.0 ps, sample port)
     - +12.8 (top, after the swap stage); +14.0 (flat, SS)
     - 0
     - -1.0 (flat, FF)
     -
     - tile sign-off DRC pass
     - 81,401 (die), 5,343 hold cells
   * - ``release-1.1i``
     - both
     - ``make -j 3 signoff`` of ``5c85a70``: tile SIGNOFF PASS; top tree stage with
       1,213 hold cells; stopped by hand in global route
     -
     -
     -
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1j``
     - both
     - ``make -j 3 signoff`` of ``8cce914``: tile SIGNOFF PASS; top through the ECO and
       one slew mend; stopped by the swap stage's check (setup -30.4 ps at a sample port
       path behind four HB4xp67)
     - -30.4 (top, after the slew mend)
     -
     - +3.0 (top, after the slew mend)
     -
     - tile sign-off DRC pass
     - 81,401 (die)
   * - ``release-1.1k``
     - both
     - ``make -j 3 signoff`` of ``c16252c``: SIGNOFF PASS at both levels, every project
       check, both flushes and the four-state run pass; release 1.1
     - +20.7 (top, sign-off); +13.1 (flat, SS); +49.3 (tile)
     - 0
     - +4.0 (top, sign-off and flat, FF); +9.8 (tile)
     -
     - 0 on sign-off's windows, both levels
     - 81,401 (die), 6,153 hold cells, 139.05 mW
   * - ``release-1.1-shift-power``
     - both
     - ``make shift-power-tile shift-power-top`` on ``release-1.1k``'s databases:
       17.24 mW in scan shift at 100 MHz for the whole block (1.0's: 19.27 mW)
     -
     -
     -
     -
     -
     -
   * - ``moldavite_ffe-eco-3``
     - top
     - trial ECO of 194 cells on ``release-1.1k``'s top, routed alone: cause of the
       earlier failures found (guides on every net), 13 violations left
     -
     -
     -
     -
     - 13 (route of the listed nets)
     -
   * - ``moldavite_ffe-eco-4``
     - top
     - capture stride ECO on ``release-1.1k``'s top: patch (203 cells created, 11
       removed, no start cell moved), repair before the route, route of 367 nets alone
       in two rounds; frozen and equiv pass (226 cells added, 371 nets rerouted); the
       repair after the route stopped (RSZ-0074)
     - -2.6 (SS, routed ECO, before repair)
     -
     - +7.9 (SS, routed ECO)
     -
     - 0 (route of the touched nets)
     - 226 cells added
   * - ``moldavite_ffe-eco-5``
     - top
     - capture stride ECO on the rebuilt 1.1 top to its finish: new loads on in_valid's
       branch moved behind one buffer after the route (the resizer's rebuffering stops
       with RSZ-0074 here), hold at FF repaired, project checks and scan flush pass;
       sign-off's parasitics and port_buffers checks failed (new names without escaped
       brackets, logic on port nets), fixed in the patch; the second run from the fixed
       patch failed only port_buffers (cfg_addr[2] to [5]) and record; the third run,
       from the patch that keeps every port's loads, printed the release run's lines
       and was stopped
     - +9.6 (SS, repair session); flat +13.3; second run flat +10.3
     -
     - +3.3 (flat, FF)
     -
     - 0 (route of the touched nets)
     - 237 cells added
   * - ``release-1.2``
     - both, and the ECO'd top
     - release run of 1.2 (commit ``e861e7f``): release 1.1 rebuilt exactly and signed
       off at both levels, the capture stride ECO on its top (234 cells added, 0 moved,
       400 nets rerouted, ``power_mw`` 139.09); SIGNOFF PASS on all three
     - +29.2 (sign-off, SS); flat +12.8
     - 0
     - +5.2 (sign-off and flat, FF)
     -
     - 0 (sign-off's windows)
     - 234 cells added
   * - ``moldavite_ffe-eco-6``
     - top
     - reset flag mend: the ``reset_flag`` bench run fails on release 1.2's RTL (76
       points) and passes on the mend; ``make eco-check`` PASS (96.7% of mutants, one
       equivalent survivor); release 1.2's start rebuilt with its lines; the mend's
       stages as a trial on release 1.1's rebuilt top (27 patch cells, 2 removed, no
       start cell moved)
     - +10.0 (trial, repair session at SS)
     -
     - see record
     -
     - 0 (route of the touched nets)
     - see record
   * - ``moldavite_ffe-eco-7``
     - top
     - reset flag ECO on the rebuilt capture stride top before its repairs after the
       route: 27 patch cells and 13 hold cells, ``_393_`` and ``_395_`` removed, no start
       cell moved, 76 nets rerouted; ``frozen``, ``placement``, ``routing``, ``equiv``,
       ``structure`` and ``crossings`` PASS on it; the release run of ``7a471e2``
       stopped in the capture stride's first route (about 45 minutes a round on this
       machine), and that route recorded and written again wire for wire
     - -3.1 (the start's own path; sign-off)
     -
     - +4.8 (sign-off)
     -
     - 0 (route of the touched nets)
     - see record
   * - ``moldavite_ffe-eco-8``
     - top
     - reset flag ECO on the development build's capture stride final top, beside the
       release run: 27 patch cells and 4 hold cells, ``_393_`` and ``_395_`` removed, no
       start cell moved, 45 nets rerouted, one route of 42 nets in two rounds; the
       project's checks, scan flush and views PASS; sign-off 26 checks passed, and
       ``power``, ``ir``, ``levels``, ``goals`` and ``record`` failed for want of the tile's
       sign-off report and a ``--record`` run
     - +25.0 (sign-off); flat +12.8
     -
     - +4.7 (sign-off and flat)
     -
     - 0 (sign-off's windows)
     - 31 cells added
   * - ``release-1.3``
     - tile and the delivered top
     - release run of 1.3 (commit ``6965780``): the tile and release 1.1's top rebuilt,
       the capture stride ECO with its recorded routes, the reset flag ECO on its result
       (31 cells added, 2 removed, 0 moved, 45 nets rerouted, ``power_mw`` 139.10);
       SIGNOFF PASS on the tile (27 checks) and on the delivered top (30 checks)
     - +25.0 (sign-off, SS); flat +12.8
     - 0
     - +4.3 (sign-off and flat, FF)
     -
     - 0 (sign-off's windows)
     - 31 cells added
   * - ``moldavite_ffe-eco-9``
     - top
     - the reset flag ECO's route recorded from ``release-1.3``'s build (43 nets) and
       written again from the capture stride's final top in a second worktree: final
       top equal to the release run's in placement, connectivity, every wire, SPEF,
       netlist and GDS (but for its dates), in 21 minutes instead of 78
     - +6.5 (repair session, SS)
     -
     - +16.9 (repair session, SS)
     -
     - 0 (written from the record)
     - 31 cells added
