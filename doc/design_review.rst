Design review
=============

The plan was reviewed before design work, by reading it against the requirements
only, with each fault shown by a concrete failing case. Rows DR-1 to DR-11 are the
result of that review. Rows DR-12 to DR-15 were found afterwards by working further
cases through the plan. Rows DR-16 to DR-19 come from the review of the first routed
top and the first full sign-off runs (``moldavite_ffe-route-1``, ``moldavite_ffe-eco-1``).
Rows DR-20 and DR-21 come from the full run and flat timing of the rebuilt top
(``moldavite_ffe-route-2``), rows DR-22 and DR-23 from the clean rebuild's global
route (``moldavite_ffe-clean-1``), rows DR-24 to DR-26 from that rebuild's sign-off
and its ECO (``moldavite_ffe-clean-1``, fixed in ``moldavite_ffe-clean-2``), and row
DR-27 from the first sign-off run of ``moldavite_ffe-clean-2``. Every row held for the plan and is fixed in the design as
described in :doc:`spec` and :doc:`interface`. Bench run names refer to the
``+test=`` plusargs of ``tb/moldavite_ffe_tb.sv``, and model tests to
``model/test_ffe_model.py`` (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Words A, bubble, B. With the stage valid behind the closed clock gate, the valid
       stays 1 in the bubble, so ``mul`` takes A twice and A leaves twice with
       ``dec_valid`` high, about one word in six at 83% valid.
     - high
     - Valid bits are clocked every cycle with a synchronous reset. Only data
       registers are gated, each by the valid of the stage before.
     - Bench runs ``workload`` (425 valid cycles in 512) and ``bubbles`` (single and
       long bubbles), each word checked once and in order. Model ``StreamTest``.
   * - DR-2
     - Thresholds switch in the cycle the digit selects load, so up to three words
       (192 symbols) already past ``mul`` are sliced with new thresholds against
       outputs of the old coefficients.
     - medium
     - A commit marker follows the first word filtered with the new digits, and the
       slicer values switch when it arrives.
     - Bench run ``commit``, changing coefficients and thresholds together in
       traffic. Model ``CommitTest`` at every commit offset.
   * - DR-3
     - The history had no reset. The first word after start-up read samples -8 to -1
       from power-up contents, so symbols 0 to 7 were X in four-state simulation and
       differed between gate-level starts.
     - medium
     - The history resets to zero with the core reset.
     - Bench check of the first word after each core reset. Icarus four-state run with
       no X on ``dec_valid``, ``dec_symbols`` or ``dec_err_sign`` after reset.
   * - DR-4
     - Tile 2 reads samples 8 to 23, and 8 to 15 arrive with row 0. Every row
       boundary carries N-1 samples that both rows read, besides the history.
     - low
     - The specification gives each row's sample range. ``mul`` copies of those samples are
       placed in both rows, and rows 0 and 3 get corridors at the north margin and the
       south band.
     - Top global route with no channel overflow, and the layout picture of the
       channels.
   * - DR-5
     - Firmware writes ``COMMIT`` while ``rst_n`` is held low. Under the first rule
       ``cfg_ack`` waited for the core to leave reset, which need not happen while
       firmware waits.
     - high
     - Commit and capture start are accepted at once as pending flags. The handshake
       opens only while the core is out of reset and is withdrawn if a core reset comes
       before the acknowledge.
     - Bench run ``core_reset``, which commits during a core reset, checks
       ``cfg_ack`` and then the new set after the reset.
   * - DR-6
     - A core reset between the core's copy and the acknowledge reaching the control
       side left the active set either zero or committed, with nothing to tell which.
       A control reset clearing the shadow set during the copy loaded a mix.
     - medium
     - A sticky core-reset flag tells firmware to commit again. The shadow set has no
       reset. The outcome of each reset at each handshake step is stated.
     - Bench runs ``reset_commit`` and ``reset_capture``, with a core reset and a control
       reset at each step of a commit, a capture start and an SRAM read, in traffic, and
       a transfer in the first cycle after each reset.
   * - DR-7
     - The kit's SRAM model ORs a write into the old word and drives X on ``rd_out``
       when idle, so a second capture reads back as the OR of both.
     - high
     - The project keeps an overwrite model behind ``ffe_capture_ram``, used in every
       simulation. The holding register loads in the cycle after the read.
     - Bench run ``capture``, with two captures of different data read back in full.
   * - DR-8
     - 380 ps to the tile and 180 ps inside make 560 ps, and 588 ps after 5% OCV,
       7 ps under the cap, while the top needs only 260 to 300 ps.
     - high
     - 300 ps to the tile clock pin and 220 ps inside, 546 ps after derate. The cap is
       judged on the derated late arrival.
     - Insertion and skew script on flat timing of both routed netlists at SS.
   * - DR-9
     - At about 1.7 W/mm\ :sup:`2`, a top grid fed from bumps 50 um apart drops 2.4 to
       2.7% and a block's own grid 0.2 to 0.3%, so a 2% share for the top fails where
       3% overall passes.
     - medium
     - 2.5% for the top grid and 0.5% inside the tile, locked in the limits.
     - ``signoff`` check ``ir`` at both levels, the top fed at its bump points.
   * - DR-10
     - The plan's own widths give about 4,300 flops, 3,450 hold buffers and 5,800
       slicer cells, about 20,000 cells for the top against the estimate of 15,000.
     - medium
     - The specification carries the breakdown. The locked ceiling is 30,000, and the
       planned size is corrected from the first synthesis.
     - Cell count by unit from the first top synthesis, recorded in ``runs/``.
   * - DR-11
     - At 100 to 150 ps a 4:2 level, three tile stages arrive at about 530 to 560 ps
       each, half the period, which adds a stage of flops without need.
     - medium
     - Two tile stages, cut where ten rows remain, with the cut as the parameter
       ``STAGE_CUT``. A third stage only if restructuring cannot bring a stage within
       5% of the period at SS. The latency is six cycles.
     - Stage-balance script on the placed tile at SS. Latency figure from the bench.
   * - DR-12
     - Firmware writes set A and ``COMMIT``, which is accepted as pending while the
       core is in reset, then writes ``COEFF[0]`` to ``COEFF[3]`` of set B. Shadow
       writes waited only while a handshake was open, so the commit after the reset
       loads half of B.
     - high
     - Shadow writes wait from the acceptance of a commit until it completes, also
       while the core is in reset or the request is withdrawn.
     - Bench run ``core_reset``.
   * - DR-13
     - The marker moved only with valid words. A commit before the link starts leaves
       it waiting, firmware writes new thresholds after the acknowledge, and those load
       when samples begin.
     - medium
     - The marker is clocked every cycle, and thresholds and levels are copied into
       staged core registers in the cycle the digit selects load.
     - Bench run ``commit``. Model
       ``test_commit_before_traffic_keeps_committed_thresholds``.
   * - DR-14
     - The sticky core-reset status could be lost, by a control reset before firmware
       read it or by a core reset shorter than a ``cfg_clk`` period.
     - medium
     - The flag is kept in the core domain, set by every core reset, cleared only by a
       ``CLEAR_RESET_FLAG`` handshake and read through a synchronizer. A clear still
       pending when a core reset ends completes without clearing.
     - Bench run ``core_reset`` (a 1.5 ns core reset, a control reset right after a
       core reset, and a clear pending across a core reset).
   * - DR-15
     - The history's synchronous reset was blocked by its own clock gate while traffic
       paused. With x[63] = 63 left in the history and c[1] = 127 committed after the
       reset, y[0] of the next word is 31 instead of 0.
     - high
     - The synchronized reset is ORed into the enable of every gated register that has
       a synchronous reset.
     - Bench run ``core_reset``. Model ``test_history_cleared_while_paused``.
   * - DR-16
     - A core reset sampled on the edge at which a word enters T1. The T1 registers take
       the word, since their gate follows ``mul_valid``, while ``t1_valid`` is cleared,
       so T2 must keep its previous word. With ``t1_valid`` held at 1, T2 loads the new
       word and ``eq_data`` changes in a cycle in which no word reaches T2. The top
       bench cannot see it, because the top loads ``eq_data`` only on a valid word.
     - medium
     - No design change. The tile has its own bench at its ports
       (``tb/ffe_tile_tb.sv``), which checks ``eq_data`` against its model in every
       cycle, hold cycles included.
     - Tile bench run ``reset`` and both ``reset_random`` runs. Sign-off's control
       mutants of the tile, 9 of 9 caught (``ffe_tile-bench-1``).
   * - DR-17
     - Function mode holds ``scan_en`` low, and ``repair_design`` skips a constant net,
       so the scan enable tree reached the routed top unrepaired: 122 SE pins at up to
       793 ps against 320 ps.
     - high
     - The enable is repaired at global route with ``scan_en`` free and the flow's
       cell list (``flow/moldavite_ffe/global_route.tcl``).
     - Sign-off's electrical check of the routed top (``moldavite_ffe-route-2``).
   * - DR-18
     - The chains of the north tiles ended about 400 um from their scan-out ports on the
       south edge, which left too little of the ports' half period for the wire
       (``scan_out[10]`` -15.9 ps at SS).
     - medium
     - Each tile chain ends on the top flop nearest its scan-out port
       (``SCAN_TAIL_PORTS``, ``flow/common/scan_stitch.tcl``), so the long wire is a
       flop-to-flop path.
     - Sign-off's output setup at SS and ``make scan-flush-top``
       (``moldavite_ffe-route-2``).
   * - DR-19
     - The top's tree, balanced on trial global-route parasitics, routed about 70 ps
       faster than estimated, while the tiles' latency sits mostly inside their views.
       Flat skew over every core flop was 133.9 ps. The first ECO removed a fixed count
       of delay buffers found by name.
     - high
     - The ECO reads the top's flop arrivals and the tiles' group on extracted wires at
       SS and trims the tile trunk to the middle of the top's range
       (``flow/moldavite_ffe/eco.tcl``).
     - ``make top-checks``, flat clock over both netlists (``moldavite_ffe-route-2``).
   * - DR-20
     - The tile's timing view gives each input's setup and hold as one figure, found with
       a sharp edge at the pin, and set no transition limit there. The top reached
       ``u_tile_1/scan_in[1]`` through 265 um of unbuffered wire at 620 ps; in flat
       timing, which alone showed it, the wire took 205.9 ps and the tile's input buffer
       130.1 ps (-41.4 ps at SS). 155 of 2,848 tile input pins were above 100 ps.
     - high
     - Every input of a view written by the flow carries ``max_transition`` of 100 ps
       (``flow/common/view_limits.tcl``), so that the parent's repair keeps the pins
       where the view holds and sign-off checks them there.
     - Flat timing of the tops rebuilt on the new tile views: PASS in ``release-1``,
       ``release-1.1k`` and ``release-1.2`` (+13.1 and +12.8 ps setup at SS in the
       last two). On ``moldavite_ffe-route-2``, OpenSTA reads the limit from the view and lists the
       155 pins as slew misses.
   * - DR-21
     - The top's ECO repairs on extracted wires and then routes the block again in full,
       since the router cannot route the changed nets alone on a routed top; the reroute
       moved setup by 25 ps, hold at SRAM inputs by 23 ps and slew by 30%, so the full
       run of ``moldavite_ffe-route-2`` missed what the ECO had repaired.
     - high
     - The ECO's margins are sized from those moves: slew 30%, setup 30 ps, hold 15 ps,
       and 30 ps of hold uncertainty at the SRAM clock pins. The ECO acts only on a
       miss: a round whose database misses nothing at its corner changes nothing, and
       with no changed net the router's own result is kept without the reroute.
     - ``moldavite_ffe-eco-2``; the ECO's decision in ``moldavite_ffe-clean-1``.
   * - DR-22
     - The tree builder's four nets under the root each fed 9 to 16 leaf buffers up to
       150 um away. Such a stage is mostly wire: on a trial global route one took
       161.2 ps at FF against 36.0 ps for its neighbour, the balance at SS could not
       even that out at FF, and each new route laid the wires differently. The flow's
       hold repair at global route started from -69.3 ps and did not converge.
     - high
     - Every clock net of the builder's tree is split until its loads lie within 80 um
       of the driver where the floorplan allows (``TOP_CLOCK_NET_REACH``,
       ``flow/moldavite_ffe/clock_balance.tcl``).
     - ``moldavite_ffe-clean-1``, sixth global route: hold repair from -14.4 ps, clock
       skew 45.1 ps.
   * - DR-23
     - The global route stage loads the SDC written after the tree, whose port budgets
       count from the register then nearest the mean clock arrival. The balance at
       global route moves the groups again, so the flow repaired hold against a stale
       reference: 1,900 input paths down to -64.8 ps.
     - medium
     - Global route reads the SDC again after the balance
       (``flow/moldavite_ffe/global_route.tcl``).
     - ``moldavite_ffe-clean-1``, sixth global route.
   * - DR-24
     - The clock balance put a group's first delay buffer (a BUFx4) at one of the
       group's sinks whenever the sinks shared their leaf net with other loads. One such
       buffer at the capture unit drove the core reset synchronizer 80 um away at the
       die's south edge: clock pin slew 83.0 ps at TT against 60 ps, and the late launch
       made the one setup miss (-2.2 ps at SS).
     - high
     - Such sinks get a clock buffer of the tree's size (BUFx16f) at their centre,
       moved beside the tiles where it would land on one, and the delay buffers go ahead
       of it (``flow/moldavite_ffe/clock_balance.tcl``). The balance logs the longest
       clock net reach after it.
     - ``moldavite_ffe-clean-2``: no BUFx4 drives a clock net longer than 30 um after
       the tree (the same net is now driven by a BUFx16f over 71.8 um); sign-off's clock
       check.
   * - DR-25
     - The ECO has no routes for the nets that it makes and estimates them from
       placement. On the routed top the extracted slew at the loads of single BUFx2
       repeaters across a tile column was 2.0 to 2.6 times that estimate (98 ps
       estimated, 257 ps extracted), so a repeater that met the ECO's 30% margin
       broke the 320 ps limit once routed (324.7 ps at
       ``u_multiples/g_copy[2].pos_q[95]/D``).
     - medium
     - The ECO's slew repair leaves out BUFx2 and BUFx3 (``ECO_WEAK_REPEATERS``); its
       hold repair still uses them as delay cells.
     - ``moldavite_ffe-clean-2``: sign-off's electrical check.
   * - DR-26
     - The ECO's round at FF reads the output of the round at SS, in which the changed
       nets have no wires. Extraction gave them no wire at all, so the round read hold
       23.7 ps too low (-33.7 against -10.0 ps) and inserted 4,735 hold buffers, each
       of which the full reroute lays again.
     - medium
     - Each ECO round first estimates every net from placement, and the extracted
       parasitics then replace the estimate on every net with wires
       (``flow/moldavite_ffe/eco.tcl``). On the same database the round inserted 2,482
       hold buffers.
     - ``moldavite_ffe-clean-2``: the ECO's log at FF and hold at FF in sign-off.
   * - DR-27
     - The ECO's FF round repairs hold with a 15 ps margin and the full reroute after it
       moves hold by about that much. With the round no longer over-repairing (DR-26),
       one scan path of 13,982 endpoints, ``u_egress/out_symbols[66]`` to
       ``u_ram_4/write_data_q[55]/SI``, whose capture clock comes 59.5 ps after its
       launch at FF, missed hold by 3.5 ps in sign-off and flat timing.
     - medium
     - A stage after the reroute (``flow/moldavite_ffe/eco_swap.tcl``) swaps an LVT cell
       of each hold path under 2 ps, the launching flop first, to its RVT twin, which has
       the same outline and pins, so that no wire moves; the swapped top must meet setup
       and the limits at SS.
     - ``moldavite_ffe-clean-2``: the swap's log (+4.2 ps at FF), flat timing and
       sign-off's slack check.

Release 1.2: capture stride
---------------------------

Release 1.2 adds the capture stride as an ECO on the routed release 1.1 top. We read
the requirements, the Capture, Resets, Requests that meet and Crossings sections of
:doc:`interface` and :doc:`spec`, and the RTL patch (``eco/capture_stride/rtl.patch``,
applied by ``make eco-sources``) against them, working each case cycle by cycle
through ``ffe_capture``, ``ffe_regs``, ``ffe_handshake`` and ``moldavite_ffe``. Rows
DR-28 to DR-32 are the cases that the plan's own review named, DR-33 to DR-38 the
faults found here, and DR-39 to DR-45 the cases that were worked through and hold.

Besides reading, we ran two things. The release 1.1 bench was built with Verilator on
the patched RTL and run with each of its tests. The patched ``ffe_capture`` was
simulated beside release 1.1's in a throw-away testbench (400,000 cycles at 83% valid,
random starts at least 12 cycles apart, strides 0 to 4, 7 and 255, short core resets and
reads), which compared every output at S = 0 and, at each fall of ``busy``, all five
SRAM images against a model that counts valid words from the marker. It found no
difference, but it is not one of the bench runs and does not cover the control port or
the crossing. The cell figures are those of the ECO's synthesis of the patched top
with the flow's settings. While this section was written, the patch moved the
read-back of ``CAPTURE_STRIDE`` after the register mux, and both forms give the same
read data. The ECO's bench patch did not yet exist, so the runs that it must add
are named by what they do.

After the review the patch took the fix of DR-31: the decision side lost its stride
copy, skip count and running flag, and follows a record flag that each written word
carries down the pipeline. DR-29, DR-41 and DR-44 were worked on the reviewed form and
hold by construction in the present one, in which the decision side writes exactly
the words that the sample side wrote. The stride's read data became a kept net that
joins the read data register's input, so that the ECO adds it to release 1.1's read
path with one OR gate a bit. The "Covered by" column gives the bench runs that the
bench patch then added (``stride_capture``, ``stride_long``, ``stride_reset``) and the
ECO's checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - ``in_valid`` to the input gate of ``u_ram_0`` is the top's worst setup path
       (+20.7 ps at SS in release 1.1). A skip count in the SRAM write terms would add
       gates to it.
     - high
     - Holds in the patch. ``sample_write``, ``sample_address``, ``decision_write``,
       ``decision_address`` and the SRAM access, write and address terms are those of
       release 1.1, and the skip test sits in the next state of the active flags. Note
       that ``in_valid`` and ``sample_write`` now also steer the skip count and the
       running flag, so both nets gain loads.
     - ``moldavite_ffe-eco-5``: the routed patch read +0.4 ps there (7 new loads on
       ``in_valid``'s branch ``net9191``); the repair after the route moved them behind
       one buffer, and flat timing at SS read +13.3 ps. In ``release-1.2`` the routed
       patch read -3.1 ps there, the same move took it to +6.5 ps, and the ECO'd top's
       sign-off read +29.2 ps setup at SS, flat timing +12.8 ps.
   * - DR-29
     - After a core reset both stride copies are 0. With S = 3, a decision side that
       reloads from its own old copy at its marker puts word 4a-3 in SRAMs 3 and 4 beside
       word 4a in SRAMs 0 to 2.
     - high
     - Holds in the patch. On ``start_dec`` the decision side reloads from
       ``sample_stride`` and stores it, and a marker on a bubble clears the skip count
       and sets the active flag on either side. The sample copy changes only at a take,
       and two takes are far more than five core edges apart.
     - Bench runs ``stride_capture`` (a restart from stride 3 to 1, the marker on a
       valid word and on a bubble, every address of all five SRAMs compared) and
       ``stride_reset`` (captures after a core reset).
   * - DR-30
     - A reroute of this top moved untouched paths by 15 to 25 ps.
     - high
     - The whole top is timed after the ECO's route at SS and FF with release 1.1's
       margins, and any endpoint is repaired. See DR-35 for the route's conflict with
       the ECO's goals.
     - ``release-1.2``: after the route the ECO timed the whole top at SS (-3.1 ps,
       repaired to +6.5 ps) and at FF (hold -1.2 ps, 8 hold cells); sign-off of the
       ECO'd top +29.2 ps setup at SS and +5.2 ps hold at FF, flat timing +12.8 ps and
       +5.2 ps.
   * - DR-31
     - Five 8-bit registers are 40 flops, and most new scan hops need a hold cell. The
       synthesis of the patched top gives 28,601 cells against 28,245 in release 1.1
       (``ffe_capture`` 3,063 against 2,847, ``ffe_regs`` 1,253 against 1,135), with 42
       more flops. With about one hold cell a new hop that is about 400 cells before
       any repair of DR-30, so the ``cells_added`` goal of 400 is missed.
     - medium
     - Taken: the decision side drops its stride copy, skip count and running flag.
       Instead a record bit, loaded from ``start_in | sample_active``, moves every cycle
       with the start marker (three plain flops), and the bit at stage 5 takes the place
       of ``decision_active`` in a write term of the release 1.1 form. ``busy`` adds
       ``sample_running`` and the record bits in flight. This also pairs the SRAMs by
       construction. With the read-back OR'd in at the register, the ECO's patch on
       release 1.1's top creates 203 cells (28 registers) and removes 11.
     - The ``cells_added`` goal of the ECO's sign-off run.
   * - DR-32
     - A precoding decode on the decision port would make a decision and its error sign
       refer to different levels for the clock-recovery neighbour.
     - medium
     - Not built. The patch touches only ``ffe_capture``, ``ffe_regs`` and the ports
       between them in ``moldavite_ffe``, and the slicers, ``dec`` and ``u_egress``
       are unchanged.
     - Release 1.1 bench runs ``workload``, ``commit`` and ``extremes`` pass on the
       patched RTL. Sign-off's ``equiv`` and ``rtl`` on the ECO's top.
   * - DR-33
     - The ECO's sign-off runs the unchanged release 1.1 bench. Its ``bubbles`` test
       writes a random word to 0x020 as an unlisted address and expects 0, and on the
       patched RTL it reads 0x0000008e (``BENCH FAIL``), so both ``bubbles`` runs fail.
     - medium
     - The bench patch removes 0x020 from the unlisted addresses and checks
       ``CAPTURE_STRIDE`` instead (bits 7 to 0 read back, bits 31 to 8 read 0, 0 after a
       control reset, unchanged by a core reset).
     - Bench run ``bubbles`` on the ECO's copy, which probes 0x028 in place of 0x020,
       and ``stride_capture`` for the register's reset value and read-back.
   * - DR-34
     - The ECO's goals name ``cells_added``, ``cells_moved`` and ``nets_rerouted``,
       which sign-off takes from its ``frozen`` check, but
       ``signoff/moldavite_ffe_capture_stride.toml`` has no ``[frozen]`` table. The
       goals have no figure and fail, and the requirement asks for that table.
     - medium
     - Added: ``[frozen]`` with ``start`` at release 1.1's final top and ``keep`` of
       ports, pins, pin order, outline, placement and clock tree.
     - Sign-off's ``frozen`` and ``goals`` checks on the ECO.
   * - DR-35
     - ``eco_route.tcl`` removes every signal wire when any net changed and routes the top
       again (in ``moldavite_ffe-clean-1`` 627 nets changed and the wires of 44,580 nets
       were removed).
       DR-30 expects exactly that. The goal ``nets_rerouted`` of at most 1,000 then
       cannot be met.
     - high
     - The ECO routes only its touched nets (``eco_route_nets.tcl``), with the guides
       of every held net cleared, since the router lays tracks for every guided net
       (``moldavite_ffe-eco-3``).
     - ``nets_rerouted`` goal on the ECO.
   * - DR-36
     - ``make eco-sources`` copies ``model/`` unchanged, and the patch has no model part,
       so the ECO's design description names a reference model without the stride. A
       model test of an S = 3 capture cannot be written, and the bench has no model to
       check strides against.
     - medium
     - A model patch in ``eco/capture_stride`` adds the stride to ``ffe_model.py`` with
       tests for the marker on a valid word and on a bubble, and for back-to-back starts
       of different strides.
     - ``eco/capture_stride/model.patch`` and its tests, run by ``make eco-check``.
   * - DR-37
     - The interface says that a capture spans 256(S+1) valid words. The last record is
       valid word 255(S+1), so at S = 3 ``CAPTURE_BUSY`` falls after the 1,021st valid
       word. A bench written from the text would fail on correct RTL.
     - low
     - The interface states that the last record is valid word 255(S+1) counted from
       the first, and that ``CAPTURE_BUSY`` falls once it is written.
     - Interface corrected. Bench run ``stride_long`` and the model's tests check
       ``CAPTURE_BUSY`` up to the last record.
   * - DR-38
     - New flops must be scan flops. The patch adds 34 core flops in ``ffe_capture`` and 8
       control flops in ``ffe_regs``. No ECO script yet swaps them to their scan twins
       and stitches them, and sign-off does not judge scan paths.
     - medium
     - The ECO makes every new register a scan flop (``SDFHx1``) and enters it in the
       nearest chain of its clock, at most one more than its share a chain: the 8
       control flops in chain 23, the 20 core flops 4 each in chains 17 to 20 and 22.
     - ``make eco-scan-flush``: the flush of all 24 chains passed on the patched and
       placed top (chains 17 to 22 of 685 to 689 flops).
   * - DR-39
     - Can ``CAPTURE_STRIDE`` change while the core may take a start? The stride write
       waits while ``CAPTURE_PENDING`` is set. A start taken while a stride write waits,
       and a retake after a core reset, all happen before the pending flag clears.
     - high
     - None needed. The request is high only while ``CAPTURE_PENDING`` is set. After
       ``done`` a stride write completes two ``cfg_clk`` edges later at the earliest
       (10 ns), while the core's synchronized request falls within about three core
       cycles. A core reset that clears ``ack_q`` just before ``done`` lets the core take
       again in that window, and it then reads the old, still held stride.
     - Bench runs ``stride_capture`` (a stride write while a start is pending) and
       ``stride_reset`` (a start pending across a core reset, with a stride write
       waiting behind it). A core reset at each step of the handshake is not run.
   * - DR-40
     - A control reset during a pending start clears ``CAPTURE_STRIDE`` and
       ``request_q`` at one ``cfg_clk`` edge, and the core can still take the start for
       about three core cycles while the stride bits change.
     - medium
     - None needed, as the interface allows any stride there. Both sides still agree,
       because the decision side copies the sample side's copy five edges later. A
       stride written after the reset cannot meet the old request, which is gone before
       the first transfer is acknowledged. Sign-off does not judge reset-domain
       crossings, so the bench must.
     - Bench run ``stride_reset`` (a control reset alone in mid-capture, and the first
       transfer after it). A control reset at each step of a pending start is not run.
   * - DR-41
     - Restart while a capture runs with another stride. The sample side takes the new
       stride at the take, five edges before the decision side sees the marker.
     - high
     - None needed. Until ``start_dec`` the decision side finishes the earlier capture
       with its own copy. Every word written by the sample side before the restart is
       ahead of the marker, so the decision side writes it too, and the pairing holds at
       every address.
     - Bench run ``stride_capture``. The throw-away simulation above, with restarts of
       changing stride.
   * - DR-42
     - Last record at address 255 with S above 0, and the fall of ``CAPTURE_BUSY``.
     - medium
     - None needed. The record at 255 clears the running and active flags on both
       sides, and ``busy`` falls one edge after the last decision write, as in release
       1.1. ``busy`` still rises at the take, so it reads 1 no later than
       ``CAPTURE_PENDING`` reads 0.
     - Bench runs ``stride_long`` and ``stride_capture``.
   * - DR-43
     - Capture reads during a capture. ``read_blocked`` uses ``sample_write`` and
       ``decision_write``.
     - low
     - None needed. Both terms are release 1.1's, and a skipped word leaves its group's
       SRAMs free, so with ``adc_valid`` always high a read at S above 0 waits at most
       one cycle.
     - Bench run ``stride_long`` (reads of SRAMs 0 and 3 during a full-rate stride-1
       burst and during a stride-255 burst).
   * - DR-44
     - S = 0 must be release 1.1's capture exactly.
     - high
     - None needed. With both copies at 0, each side's running flag equals its active
       flag in every state, the skip branch never acts, and ``busy`` equals release
       1.1's term.
     - Release 1.1 bench runs ``capture`` and ``reset_capture`` pass on the patched RTL.
       The throw-away simulation above compared every output at S = 0.
   * - DR-45
     - Reset values and read-back of ``CAPTURE_STRIDE``, and its write while
       ``CAPTURE_PENDING`` is set, also across a control reset.
     - medium
     - None needed. The register resets to 0 with the control domain only, reads back
       in bits 7 to 0 with zeros above, and the hold-off uses ``capture_pending``, which
       the control reset clears together with the register, so a waiting write is then
       accepted and loads after the reset.
     - Bench runs ``stride_capture`` and ``stride_reset``.
