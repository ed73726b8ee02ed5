release-1.1: release run of 1.1, stopped at the top's global route
==================================================================

What was run
------------

``make -j 3 signoff`` of commit ``646c919`` in a fresh clone with an empty ``build/``
link, started at 23:36 UTC on 2026-12-22 and stopped at 01:29 UTC, when the time for
this work ran out. A first start at commit ``4353130`` (22:30) had the corner hold at
15 ps with the SRAMs' 30 ps uncertainty; it was stopped at 23:35 in the flow's own hold
repair after global route, for the reason below, and the margin went back to 5 ps.
Nothing else was changed between the two starts.

What it reached
---------------

The tile went through to sign-off, and the top through its clock tree stage, global
route with the flow's hold repair, and into the corner hold at FF, which found 5
endpoints below its 5 ps margin.

Tile::

   23:43:14 Clock insertion PASS: latest 201.0 ps (limit 220 ps), skew 24.4 ps (limit 50 ps)
   23:57:17 SCAN FLUSH PASS
   23:57:22 Stage balance PASS: arrivals spread over 9.1 ps, limit 120 ps
   23:57:34 Clock insertion PASS: latest 196.9 ps (limit 220 ps), skew 27.1 ps (limit 50 ps)
   23:58:02 VT share PASS: SLVT 0.0% of 21071 cells, limit 25%
   00:03:15 PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those of ``ffe_tile-power-1``: ``power_mw`` 10.343, setup +49.3 ps at
SS, hold +9.8 ps at FF, clock pin slew 30.0 ps, IR drop 0.238%, 21,071 placed cells.
Its rows in ``runs/signoff.csv`` come from this run's ``--record``.

Top, clock tree stage (on the tile views of this run)::

   [INFO FLW-9134] Clock tree: 208 groups at 480.1 to 501.1 ps (target 490 ps), 6 delay buffers dropped, 897 added, 2 groups moved to an earlier leaf, 12 rounds.
   [INFO RSZ-0046] Found 872 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2415 hold buffers.
   Clock clk: insertion 513.8 ps, skew 53.0 ps over top flops, SRAMs and tile flops (tile clock path 136.0 to 169.5 ps)
   [INFO FLW-9121] Timing at the slow corner: setup WNS 22.9 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps.
   [INFO FLW-9121] Timing at the fast corner: setup WNS 182.5 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps.

The eight top chains were stitched again by clock leaf: 4,617 of 5,108 hops now stay on
one leaf, against 2,835 before (``FLW-9106`` lines). Release 1.0's tree stage read an
insertion of 558.0 ps and a skew of 42.5 ps with 3,930 hold buffers.

Top, global route::

   [INFO FLW-9134] Clock tree: 208 groups at 503.6 to 534.6 ps (target 513.5031736666666 ps), 29 delay buffers dropped, 35 added, 0 groups moved to an earlier leaf, 4 rounds.
   00:16:12 [INFO RSZ-0046] Found 270 endpoints with hold violations.
   01:26:06 [INFO RSZ-0032] Inserted 296 hold buffers.
   01:27:07 [INFO RSZ-0046] Found 5 endpoints with hold violations.   (corner hold at FF)

Cause of the stop
-----------------

The flow's hold repair after global route took 70 minutes for 270 endpoints, where
release 1.0's took 173 s for 637. Between every ten moves it legalized the whole
placement (``Movements Summary``, about 35,000 cells, one to three minutes each),
which release 1.0's repair never did. Why it does so here was not found. The run could
not have finished detailed route, the ECO, the reroute and the top's sign-off (about
70 minutes more on 1.0's times) before this work had to land, so it was stopped.

What was not run
----------------

The top was not detailed-routed with the 1.1 flow, so none of the top's 1.1 targets
(``power_mw``, ``clock_power_mw``, own cells, hold buffers after the ECO) has a
sign-off figure, and release 1.1 is not cut. The hold buffers before routing already
exceed the 2,500 of the 1.1 target (2,415 at the tree stage and 296 at global route).
