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

State
-----

The clean clone keeps the tile's results (signed off) and the top's results up to the
tree, valid for the next run as long as their inputs do not change. Stage times so far:
tile 88 minutes; top synthesis, floorplan, placement and tree 28 minutes.
