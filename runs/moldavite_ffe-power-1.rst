moldavite_ffe-power-1: top clock tree, scan order and hold for power
====================================================================

What was run
------------

Trials of the top's clock tree stage, and of global route, on the placed top of
``release-1-rebuild`` (``3_place.odb``, tiles by the views of 1.0), each stage run
alone in a work folder of its own (``do-4_1_cts``, ``do-5_1_grt`` and the corner hold
sessions) on 4 to 6 threads. Power was estimated at TT on placement parasitics with
``report_power`` and an input activity of 0.2, which ranks the tree's cells but is not
sign-off's figure. Detailed route was not run in these trials. The scan order was
developed on ``release-1-rebuild``'s ``4_cts.odb`` and then run inside the stage.

Cause
-----

In ``release-1-rebuild`` the top's clock network took 8.46 mW of its own cells' 22.59.
The tree builder gave every gated net a tree of its own with BUFx24 at each level (762
BUFx24, 4.6 mW at TT), for groups of 2 to 68 flops inside one 40 um gate region. The
balance then brought every group to 530 ps with 769 BUFx4 delay buffers (2.1 mW),
because the builder's own arrivals spread from 292 to 517 ps (tree stage, delay
buffers removed)::

   Clock tree: 210 groups at 520.1 to 545.5 ps (target 530 ps), 235 delay buffers dropped, 1236 added, 12 rounds.

The chains had been stitched by placement before the tree, so 2,470 of 5,108 shift hops
crossed between leaves, and 1,376 of the tree stage's 3,930 hold buffers served them.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result at the tree stage
   * - 1
     - Gate leaves: each gate copy drives up to 6 flops itself and more through one
       BUFx4 for each cluster of up to 16; the builder makes only the trees of clk and
       cfg_clk (``-clk_nets``); target 490 ps
     - clock cells 9.37 to 4.88 mW; 735 BUFx4 delay buffers (2.0 mW); groups 474 to
       560 ps, a gate copy of the history register 70 ps late behind a split buffer
       that brought its clock back 78 um
   * - 2
     - BUFx2 delay buffers, 30 ps a step; a late group fed one net higher
     - delay buffers 2.0 to 1.53 mW (921 cells), clock cells 4.41 mW; history group still
       558 ps
   * - 3
     - Feeding higher allowed to 120 um
     - groups 480 to 522 ps
   * - 4
     - Global route balanced to the fixed target
     - the routed tree read every group late; the balance dropped 443 delay buffers and
       spread the groups from 362 to 681 ps. Global route now balances to the median
       arrival and never moves a group, and the placer runs once before the balance,
       since ``insert_buffer`` stopped with a floating-point fault in
       ``dpl::Opendp::pointOffMacro`` when it had not
   * - 5
     - Sample port groups balanced 20 ps early; a late group moved to the nearest
       ungated leaf that is earlier
     - no such leaf within 80 um; history group 560 ps
   * - 6
     - A late group moved to the nearest net of the tree (not only ungated leaves);
       scan chains stitched again by leaf and branch after the balance
     - groups 480.0 to 502.3 ps; hold buffers 2,618 (3,930 in
       ``release-1-rebuild``); at global route 499.0 to 551.6 ps around a median of
       514 ps, the latest being sample port groups, whose figure counts the 20 ps
       advance

The scan order, on ``release-1-rebuild``'s ``4_cts.odb`` at FF on placement parasitics
with ``scan_en`` free (5,108 shift endpoints):

.. list-table::
   :header-rows: 1

   * - Order
     - Hops on one leaf
     - Worst shift hold
     - Below 0
     - Hold buffers to repair
   * - By placement (1.0)
     - 2,638
     - -46.0 ps
     - 769
     - 1,492
   * - By leaf and branch
     - 4,490
     - -32.3 ps
     - 53
     - 140

Trial 6 is the configuration of the release run. Its tree stage still inserted 2,618
hold buffers, of which 967 loads lie at the sample port buffers, 553 at the
``u_ingress`` sample registers and 659 in the SRAM wrappers (``u_ram_*``). The 20 ps
advance of the sample port groups took 240 of them off. The hold of the sample ports (no minimum
input delay) is now the largest user of hold buffers.

At global route the flow's repair added 666 hold buffers, and the corner hold session
at FF, with a 15 ps margin and the SRAMs' 30 ps uncertainty, found 3,688 endpoints below
the margin::

   Hold uncertainty 30 ps at 5 SRAM clock pins, worst SRAM hold -14.9 ps, was 5.1 ps
   [INFO RSZ-0046] Found 3688 endpoints with hold violations.

Most shift hops on one leaf have 12 to 15 ps of hold at FF, inside that margin. The
margin was the ECO's own, which in ``release-1-rebuild`` added 4,529 cells after
detailed route and routed 34,598 nets again, and it was meant to leave the ECO nothing
to repair. It went into the first start of the release run. There the flow's own hold
repair on global-route parasitics, at 5 ps, ran a full legalization of about 35,000
cells every ten moves and inserted 74 buffers for 270 endpoints in 21 minutes::

   23:14:00 [INFO RSZ-0046] Found 270 endpoints with hold violations.
   23:15:06 Movements Summary
   23:32:52        50 |       0 |      74 |            0 |    +0.0% |  -3.495 | -155.844 | u_ingress/in_data[316]$_DFF_P_/D

At that rate the corner hold at 15 ps would have taken hours, so that start was stopped
and the corner hold went back to 1.0's 5 ps without the SRAMs' uncertainty. Why the
repair legalizes every ten moves here, and did not in ``release-1-rebuild`` (658 hold
buffers in 173 s), was not found.

What was not run
----------------

Detailed route, the ECO and sign-off were not run on these trials; the release run
``release-1.1`` is the first to take the changes to GDS. The trials ran beside other
runs, so their times are not given.
