moldavite_ffe clean 1: the top in the clean rebuild
===================================================

The top's part of ``make signoff`` from the clean clone of ``ffe_tile-clean-1``
(``/var/cache/moldavite/clean/main``), on the tile views that run wrote, which carry the
100 ps input transition limit. It was run as ``make top-grt`` and then ``make
top-drt`` (8 flow threads on 8 pinned cores), so that the ECO, which was being changed
beside it (``moldavite_ffe-eco-2``), could be taken up from the router's result. When a
stage failed, the fix was committed, pulled into the clone, and the stage stamps
restarted the run from the changed stage.

Synthesis, floorplan, placement and the tree
---------------------------------------------

At commit ``a3f5720``, from the flow's log files: synthesis 15:01 to 15:03,
floorplan and grid to 15:05, placement with the scan stitch to 15:16, the tree to
15:29 (13 minutes; 36 in ``moldavite_ffe-route-2``).

Global route, first attempt: a router fault
-------------------------------------------

After the flow's repair at global route, the router's incremental update stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (159, 154) usage=65534 limit=3300
   Error: global_route.tcl, 121 GRT-0228

A usage of 65534 on a 16-bit counter is an underflow, not congestion. The tree builder
gives 364 clock nets a non-default rule (double spacing), and the installed global
router refunds an NDR net's rip-up with a different cost from the one it charged, a
known fault of its 2D NDR accounting. The run of ``moldavite_ffe-route-2`` passed the
same step by chance; here the tile pins' new transition limit made the repair insert
other buffers. Fix (``72a44de``): ``flow/moldavite_ffe/global_route.tcl`` takes the
rules off the clock nets before the first global route, and the clock nets are routed
at the default width and spacing.

Second attempt: a repeater inside a tile
----------------------------------------

::

   Global route: non-default rule taken off 364 clock nets
   [INFO RSZ-0034] Found 57 slew violations.
   [INFO RSZ-0038] Inserted 90 buffers in 57 nets.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire16203
   [ERROR DPL-0036] Detailed placement failed.

The scan-enable repair at global route (which, with ``scan_en`` free, repairs every
slew miss, now including the tile pins' 100 ps limit) put a repeater inside a tile's
outline, and the hook legalized with the placer's default limit of 27 um, while the
flow's placement allows 60 um (``DETAIL_PLACEMENT_ARGS``) for exactly that reason.
Fix (``c0f219c``): the hooks legalize with the flow's limit.

Third attempt: a variable that ORFS erases
------------------------------------------

::

   Error: global_route.tcl, 121 can't read "::env(DETAIL_PLACEMENT_ARGS)": no such variable

ORFS erases the settings of other stages before global route. Fix (``b99ed4b``): the
hooks read the limit as ``TOP_LEGALIZE_ARGS``, which the stage stamps of the route and
ECO stages include.

Fourth attempt: stopped, not converging
---------------------------------------

Started at 16:35 from the route stage, with the tree's results kept by the stamps. The
hook's steps passed: the rules came off, the clock groups were balanced on the trial
global route, and the scan-enable repair was legalized::

   Global route: non-default rule taken off 364 clock nets
   [INFO FLW-9134] Clock tree: 209 groups at 519.6 to 546.2 ps (target 530 ps), 388 delay buffers dropped, 176 added, 6 rounds.
   Total Placement Failures:          0

But the slew check after that repair still listed about 50 pins over 320 ps on the
trial global route, up to 442.5 ps, most of them in ``u_multiples`` (``pos_q`` D pins
and the gates before them), and four clock leaf buffers' inputs up to 360.9 ps
(``clkbuf_leaf_23_clk/A``). The flow's own repair then reached hold repair with a
worst hold slack of -51.6 ps at ``u_egress/out_symbols[89]/SI`` and added about one
buffer a minute, each followed by a legalization of the whole block. It was stopped at
17:53, 78 minutes into the stage (route-2's whole global-route stage took 29).

What differs from ``moldavite_ffe-route-2``'s global route is the tile views' input
limit, which adds repeaters on the nets into the tiles, and the clock nets' default
spacing. The slews in ``u_multiples``, where the multiples fan out to all eight tiles,
may come from local congestion in its part of the spine; the same area gave the long,
detoured nets of ``moldavite_ffe-eco-2``. Route-2's global route had no overflow on
any layer (M3 the fullest, at 25.7% of its resource), so what to look for is a local
hotspot. Its congestion map and the clock leaves' routes are the first things to read
in the next attempt, before the stage is run again.

Cause of the hold repair that did not converge
-----------------------------------------------

Read on the tree stage's database of the fourth attempt, in a session of its own that
repeated the hook's first steps (rules off, trial global route, balance) and reported
hold at FF with both corners loaded, as the flow's repair sees it:

- Before the balance, the worst hold path was the one that the repair later started
  from: ``u_ram_4/write_data_q[71]`` to ``u_egress/out_symbols[89]/SI``, -70.7 ps. Its
  capture clock passes ``clkbuf_leaf_28_clk``, whose stage took 161.2 ps at FF, against
  36.0 ps for ``clkbuf_leaf_25_clk`` on the launch side. The leaf buffer's own net is
  short (eight loads within 23 um); the delay is the wire before it.
- After the balance the worst was -24.6 ps (``u_ram_2/u_sram/wd_in[44]``), again behind
  a slow leaf stage (``clkbuf_leaf_42_clk``, 101.5 ps at FF, against 33.0 ps).
- The builder's four nets under the root each fed 9 to 16 leaf buffers spread over up
  to 190 by 130 um: ``clknet_2_1_0_clk`` ran from its driver at (118, 140) to leaves on
  the east edge strip at x = 192 to 194 and y = 104 to 216, ``clknet_2_2_0_clk`` to the
  west strip at x = 5 to 9. Such a stage is mostly wire. The balance works at SS, where
  it evens the groups out with delay buffers, but a wire shrinks less than a buffer
  from SS to FF, so the groups behind long wires come late at FF; and the trial route
  that the balance reads lays those wires differently from the next global route, so
  the repair started from -69.3 ps although the balance had left -24.6 ps.

The slow repair itself (about 70 s a buffer, against 1.6 s in route-2's global route,
with a legalization of the whole block every few buffers) was not explained further.

Fifth attempt: long clock nets split, slew margin at global route
-----------------------------------------------------------------

Two changes, at commits ``5b9d515`` and ``8940d80``:

- After the tree, every net of the builder's tree is split until its loads lie within
  80 um (Manhattan) of the driver, where the floorplan allows: the far loads are
  grouped by side, and each group gets a BUFx16f 80 um along the way to its centre,
  moved out of the macros and of the channels between the tiles, which hold no rows
  (``TOP_CLOCK_NET_REACH``, ``flow/moldavite_ffe/clock_balance.tcl``). 80 um is about
  the crossing from the spine to an edge strip past a tile. The first try with the
  resizer's ``insert_buffer`` stopped the tree stage with ``EST-0104`` (inconsistent
  parasitics state); the buffers are now made in the database.
- Global route repairs slew and capacitance with a 20% margin
  (``TOP_GRT_SLEW_MARGIN``).

The tree stage then logged::

   [INFO FLW-9138] Clock tree: 8 clock nets split by 13 buffers for a reach of 80 um; longest reach now 120.8 um (clknet_2_2_0_clk).
   [INFO FLW-9134] Clock tree: 210 groups at 520.1 to 545.5 ps (target 530 ps), 226 delay buffers dropped, 1223 added, 12 rounds.
   [INFO RSZ-0032] Inserted 3936 hold buffers.
   [INFO FLW-9121] Timing at the slow corner: setup WNS 19.1 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 166.6 ps, TNS 0.0 ps, hold WNS 1.8 ps, TNS 0.0 ps.

(4,718 hold buffers in the fourth attempt's tree stage.) At global route the balance
dropped 386 delay buffers and added 151, and the slew check after the repair listed
five pins over 320 ps, the worst at 343.3 ps (``u_multiples/g_copy[4].pos_q[82]/D``),
against about 50 up to 442.5 ps in the fourth attempt. But the flow's hold repair met
1,900 endpoints, down to -64.8 ps at ``u_ingress/in_data[238]/D``, an input port path.
Cause: the stage loads the SDC written after the tree, whose port budgets count from
the register then nearest the mean clock arrival (``-reference_pin
u_ram_4/write_data_q[16]``); the balance at global route moved the groups again, so
the reference was no longer near the mean. The run was stopped by hand, and global
route now reads the SDC again after the balance (commit ``d08e56c``).

Sixth attempt: global route with the SDC read again
----------------------------------------------------

Global route reads the SDC again after the balance (commit ``d08e56c``), so that the
port budgets count from the balanced tree's mean. Started at 19:15 from the route
stage, ended at 19:49 (``make top-grt``, 2,076 s, with the placed and tree reports
that ``make`` runs again)::

   [INFO FLW-9134] Clock tree: 210 groups at 513.7 to 545.8 ps (target 530 ps), 386 delay buffers dropped, 151 added, 6 rounds.
   [INFO RSZ-0046] Found 637 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -14.371 | -1488.192 | u_coeff/g_copy[4].dig_sel_q[49]$_DFF_P_/SI
         640 |       0 |     673 |            0 |    +0.1% |   0.363 |   0.000 | u_coeff/g_copy[5].dig_sel_q[51]$_DFF_P_/SI

The flow's hold repair started from -14.4 ps (against -69.3 ps in the fourth attempt)
and finished in about five minutes with 673 buffers. The corner rounds then found::

   worst slack min 4.71     (FF)
   worst slack min 5.46     (SS)

and the stage's reports, one corner a session on global-route parasitics::

   [INFO FLW-9121] Timing at the slow corner: setup WNS 16.3 ps, TNS 0.0 ps, hold WNS 5.5 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 189.7 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps.
   Clock clk: insertion 546.0 ps, skew 45.1 ps over top flops, SRAMs and tile flops (tile clock path 142.1 to 175.9 ps)

with no slew or capacitance violation at SS, and no overflow on any layer (15.68% of
the routing resource used). This is the first global route of the top that met
setup, hold, slew and capacitance at once, and detailed routing was started from it.

Trial: routing only the changed nets
------------------------------------

Beside it, on the routed database of ``moldavite_ffe-eco-2`` (6 threads, a scratch
session, ``/var/cache/moldavite/diag/eco_incr.tcl``): fillers removed, a slew repair at
a 45% margin (239 buffers, 460 changed nets whose wires were destroyed), incremental
global route, then ``detailed_route``. The router kept the other nets' wires (its first
three passes skip nets that are already routed), unlike the earlier trials, but its
first pass took 50 minutes and ended with 5,250 violations; the second had reached
4,088 at 30% when the trial was stopped to free memory for the clean run's detailed
route. A full reroute takes about 75 minutes on 12 threads, so the ECO keeps it. The
ECO now acts only on a miss instead (commit ``25cf992``): a round whose database misses
nothing at its corner changes nothing, and with no changed net the router's result is
kept without the reroute. On the eco-2 database the SS round found setup -33.3 ps and
22 slew pins and changed 387 nets; the route step was seen to stop on a missing count
file and on unrouted nets, and to keep a routed database when nothing changed.

Detailed route
--------------

``make top-drt`` with 8 router threads, 19:52 to 20:56 (61.5 minutes in the router,
the rest in the placed, tree and global-route reports that ``make`` writes again).
Violations after each pass: 9,443, 1,192, 758, 14, 1, 1, 0.

Read on the router's result at FF alone with extracted wires (a scratch session with
``flow/common/corner_timing.tcl``): setup +188.6 ps, hold -15.4 ps (TNS -176.9 ps), the
worst at an input port, ``adc_data[337]`` to ``u_ingress/in_data[337]/D``, whose flop is
clocked 42 ps after the register that the port budget counts from
(``u_coeff/active[33]``).

ECO and reroute
---------------

``make top-route`` with 12 router threads, 20:57 to 21:55 (58 minutes, with the reports
again, the ECO's two rounds, the full reroute and finish). The ECO's own lines::

   before: setup WNS 14.6 ps, hold WNS -17.0 ps at slow
   ECO: top flops 463.1 to 513.9 ps, tile group 487.4 ps, -1.1 ps from the middle
   ECO at slow: setup WNS 14.6 ps, hold WNS -17.0 ps, 11 slew and 0 capacitance violations, 0 tile trim buffers
   ECO: 327 cells added, 686 nets to route again
   before: setup WNS 190.0 ps, hold WNS -33.8 ps at fast
   ECO: hold uncertainty 30 ps at 5 SRAM clock pins, worst SRAM hold -39.0 ps, was -19.0 ps
   [INFO RSZ-0032] Inserted 4735 hold buffers.
   ECO: 5049 cells added, 9754 nets to route again
   ECO route: 10440 nets changed; wires of 34637 nets removed

The routed clock came out faster than global route had it (top flops at 463.1 to
513.9 ps at SS on extracted wires, against 507.7 to 546.0 ps), and the tile trunk
needed no trim (-1.1 ps from the middle). The FF round's -33.8 ps is read on the SS
round's output, in which the 686 changed nets had no wires yet; on the router's own
result the same corner read -15.4 ps. The FF round therefore repairs more hold than
the routed database needs (4,735 buffers with the 15 ps margin): a weakness of the ECO,
listed. The reroute's passes: 10,237, 1,194, 712, 14, 5, 5, 0 violations.

The project's checks, scan flush and views
-------------------------------------------

On the final database (``make top-checks``, ``make scan-flush-top``, ``make views``)::

   Flat timing at slow: setup WNS -2.2 ps, TNS -2.2 ps, hold WNS 29.2 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 178.4 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps
   Flat clock PASS: latest 523.2 ps (limit 595 ps), skew 58.4 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 43444 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   Top checks FAIL: flat_timing_slow
   SCAN FLUSH PASS

The views were built (``make views``, 27 minutes, the LEF's pins matching the
netlist's ports at both levels). The first pass of the checks was run beside ``make
views``, which deletes and writes the tile's views again, and four of its checks
stopped on a missing tile view; they were run again afterwards with the figures above.
``make views`` also had ORFS run the tile's finish again, which wrote the tile's GDS
anew: see the sign-off below.

Sign-off
--------

``signoff run signoff/moldavite_ffe.toml -j 8 --record`` (51 minutes), the second
start; the first was stopped when ``make views`` rewrote the tile views under it. The
second start's lines::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_multiples/g_copy[2].pos_q[95]$_DFF_P_/D 0.3247 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.00217 ns (at least 0), u_core_reset_sync/stage[1]$_DFF_PN0_/QN to u_multiples/u_history_gate/u_icg_1/ENA; 1 of 14004 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 83.026 ps (at most 60), u_core_reset_sync/stage[1]$_DFF_PN0_/CLK; 1 of 5158 pins over
   PASS  lvs          7 of 7 items passed           (0 shorts, 0 of 44913 nets open)
   PASS  ir           2 of 2 items passed           (VDD 1.3284 %, VSS 1.6573 %, at most 2.5)
   PASS  drc          3 of 3 items passed           (173 of 861 windows; 86963 stock markers in 18 rules)
   FAIL  levels       0 of 1 items passed
           fail ffe_tile: no run of its own has judged this GDS
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row moldavite_ffe:record: remove the row
   SIGNOFF FAIL moldavite_ffe (not signed off): 24 passed; failed: clocks, levels, record; open: slack, electrical

Hold is met at every corner (+3.6 ps at FF, +16.2 ps at TT, +29.2 ps at SS), setup at
TT and FF by 136.2 and 186.6 ps, and the port registers lie within 27.7 ps of the mean
arrival at SS (limit 50). ``levels`` failed because the tile's GDS had been written
again by ``make views`` after the tile's own sign-off (same database, new file), so no
tile run had judged it; for the same reason the top's power left the tiles out (61.7
mW, against 148.9 mW in ``moldavite_ffe-route-2``, whose tile power was 8 times
10.94 mW). ``record`` asked for the pending row of the missing record to go, which it
did. The tile's sign-off was then run again on the GDS as it now is (SIGNOFF PASS, 26
checks, the same figures, 18 minutes), and the top's after it (44 minutes, ``-j 10``),
whose result is the run's::

   PASS  levels       1 of 1 items passed
   PASS  power        4 of 4 items passed         (149.18 mW)
   FAIL  clocks       14 of 16 items passed       (83.026 ps at u_core_reset_sync/stage[1]$_DFF_PN0_/CLK)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row moldavite_ffe:record: remove the row
   SIGNOFF FAIL moldavite_ffe (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

with every other figure as in the second start. The clone's checkout still held the
pending list from before this record (with the ``record`` row, and without a row for the
clock pin slew), which the repository's list now corrects: the rows it recorded are in
``runs/signoff.csv``, and the clock pin slew is listed as ``moldavite_ffe:clocks``.

.. list-table:: Worst slack of the top timed with the tile's Liberty views (sign-off) and flat over both netlists (``make top-checks``), in ps
   :header-rows: 1

   * - Corner
     - Setup, sign-off
     - Setup, flat
     - Hold, sign-off
     - Hold, flat
   * - SS
     - -2.2
     - -2.2
     - +29.2
     - +29.2
   * - FF
     - +186.6
     - +178.4
     - +3.6
     - +3.6

The two agree at the worst setup and the worst hold; the flat setup at FF is 8.2 ps
lower, a difference that was not analysed (setup at FF has 178 ps to spare).

Two of the three misses have one cause. The core reset
synchronizer's second stage, ``u_core_reset_sync/stage[1]``, lies at the die's south
edge (99.8, 1.6 um). The tree builder grouped it with five capture-unit flops 80 um
north, and the group's last delay buffer, a BUFx4 at (103.9, 81.0), drives all six: the
flop's clock comes late and slow (83.0 ps at TT), and its output, the synchronized
reset, crosses the die to the history clock gate in the north, where setup misses by
2.2 ps. The split of long clock nets runs before the balance, with a reach of 80 um,
and this net lay at its limit. The slew pin is on a multiples net that the ECO's full
reroute laid again.

Trial: a second ECO round
-------------------------

On a copy of the final database (``/var/cache/moldavite/eco4``, 6 threads), the ECO's
two rounds and full reroute were run once more, with the routed top as their start::

   ECO at slow: setup WNS -2.2 ps, hold WNS 24.9 ps, 1 slew and 0 capacitance violations, 0 tile trim buffers
   ECO: 132 cells added, 269 nets to route again
   ECO at fast: setup WNS 195.3 ps, hold WNS -20.4 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   [INFO RSZ-0032] Inserted 183 hold buffers.
   ECO route: 627 nets changed; wires of 44580 nets removed

and then timed one corner a session on extracted wires::

   [INFO FLW-9121] Timing at the slow corner: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 30.0 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 196.3 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps.
   place8124/A                           320.00  321.66   -1.66 (VIOLATED)
   u_multiples/_2892_/C                  320.00  321.20   -1.20 (VIOLATED)

The second round met setup and hold but its reroute left two other pins just over the
slew limit, and it cannot touch the clock pin slew at the reset synchronizer, which is
a clock net. It was not signed off and is not the flow. It confirms the pattern of the
earlier runs: the full reroute after any ECO moves slews and slacks by a few percent,
so repeated rounds trade one small miss for another.

State
-----

Stage times, from the flow's logs and ``/var/cache/moldavite/clean/times.txt``: tile 88
minutes (earlier, ``ffe_tile-clean-1``); top synthesis to placement 15 (earlier); tree 9
(the rerun at 18:44); global route 35 with the reports that ``make`` writes again;
detailed route 66; ECO, reroute and finish 58; checks, scan flush and views about 30,
side by side; sign-off 51, and 44 for its third start after the tile's 18.
