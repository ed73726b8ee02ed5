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

Fourth attempt
--------------

Started at 16:35 from the route stage, with the tree's results kept by the stamps. Its
outcome is given below as far as it went in the session.
