moldavite_ffe GRT 1: congestion, timing and the clock on routed wires
=====================================================================

Global route (``5_1_grt``) follows the tree of ``moldavite_ffe-cts-1``. Timing is at SS
and FF in sessions with one corner loaded (``flow/common/corner_timing.tcl``), in
function mode as signed off, with global-route parasitics. Clock figures are late
arrivals at SS with the SDC's derate, tile flops as the tile pin plus the tile's own
clock path (``flow/moldavite_ffe/clock_report.tcl``).

Congestion
----------

Every run met no overflow on any layer after the router's extra iterations, with the
clock trees, about 1,000 delay buffers and 2,000 to 4,600 hold buffers added since the
trial route of the placement::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069892        189441           17.71%             0 /  0 /  0
   M3             1333186        348635           26.15%             0 /  0 /  0
   M4             1008316        126310           12.53%             0 /  0 /  0
   M5             1037651        171365           16.51%             0 /  0 /  0
   M6              727944         67204            9.23%             0 /  0 /  0
   M7              746966         35192            4.71%             0 /  0 /  0
   Total          5923955        938147           15.84%             0 /  0 /  0

Repair with scan_en free
------------------------

In the first run the flow's repair after global route read the SDC of the tree step,
with ``scan_en`` free, and chased the ``scan_en`` paths into the SE pins of the
``cfg_clk`` flops, which only the one-period bound of the crossings times. After
1,084 iterations it still stood at -338.7 ps and was stopped::

   1084* | 5 | 51 | 54 | 15 | 0 | +0.0% | -338.660 | -52177.4 | -966577.6 | 4830 | u_regs/g_coeff\[4\].coeff_q\[5\]$_DFF_P_/SE

The global-route hook (``flow/moldavite_ffe/global_route.tcl``) now holds ``scan_en``
low, so the flow times function mode from global route on. Hold on the SI pins is
still repaired, since their hold checks do not depend on SE.

Clock on routed wires
---------------------

Balanced on the M5 estimate alone (``top-grt-2``), the tree came out slower and less
even once routed:

::

   Clock top   4820 pins: earliest  553.4 ps, mean  580.5 ps, latest  638.2 ps
   Clock clk: insertion 638.2 ps, skew 87.1 ps over top flops, SRAMs and tile flops

The hook therefore runs a trial global route and balances the groups again on its
parasitics, in up to six rounds of global route, before the flow routes for good and
repairs. Two faults of that step were found and mended on the way. Feeding late groups
higher up the builder's tree overloaded its nets (abandoned, see
``moldavite_ffe-cts-1``). The delay buffers are created in the scope of their loads
(``g_dec[0].u_gate/clock_delay_cts9276``), so a late group did not find its own buffers
by name and kept them: ``top-grt-4`` ended at 594.5 ps.

.. list-table::
   :header-rows: 1

   * - Run, global-route parasitics
     - Top flops
     - Tile flops
     - Insertion
     - Skew
   * - ``top-grt-2``, balanced on the estimate only
     - 553.4 to 638.2 ps
     - 551.1 to 585.6 ps
     - 638.2 ps
     - 87.1 ps
   * - ``top-grt-4``, balanced again, own buffers not found
     - 503.8 to 594.5 ps
     - 525.8 to 560.2 ps
     - 594.5 ps
     - 90.7 ps
   * - scratch trial of the mended hook on the tree of ``top-cts-5``
     - 513.2 to 567.5 ps
     - 528 to 562 ps
     - 567.5 ps
     - 54.3 ps
   * - ``final``, the mended hook and hold one corner a session
     - 504.1 to 558.8 ps
     - 525.8 to 560.2 ps
     - 560.2 ps
     - 56.1 ps

Timing
------

.. list-table::
   :header-rows: 1

   * - Run, global-route parasitics
     - Setup WNS, TNS at SS
     - Hold WNS at SS
     - Hold WNS, TNS at FF
   * - ``top-grt-4``
     - -12.4 ps, -14.4 ps
     - -14.0 ps
     - -24.0 ps, -111.8 ps
   * - ``final``
     - -2.3 ps, -2.3 ps
     - +5.3 ps
     - +5.0 ps, 0

In ``top-grt-4`` the setup misses were the scan outputs of the tiles of rows 0 and 1
(``scan_out[3]``, ``scan_out[5]``), which run from the chain ends of the north tiles to
their pins on the south edge. The hold misses were scan inputs of SRAM write registers
and sample registers in the west band, left although the flow's own repair (589
buffers, 24 minutes) ended at +5.0 ps. That repair sees both corners in one session,
where the port budgets count from one register chosen for both corners. Sign-off times
each corner alone: at FF the groups with many delay buffers come in earlier than those
with long wires, the mean moves, and ``scan_in[21]`` to its first flop missed by
24.0 ps against a reference 61 ps before the capturing flop. Hold is now repaired once
more one corner a session after global route (``flow/moldavite_ffe/corner_hold.tcl``):
in the final run it found 9 endpoints at FF and none at SS.

The final run (``build/moldavite_ffe/final``, the committed flow from the placement of
``top-cts-5`` on) was routed in detail from this database, and ``top-grt-4`` was routed
as well to bring up the rest of the flow.
