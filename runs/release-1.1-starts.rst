release-1.1b to release-1.1e: four starts of the 1.1 release run, each stopped by the ECO's swap stage or by hand
==================================================================================================================

What was run
------------

Each is ``make -j 3 signoff`` from a fresh clone with an empty ``build/`` link, on
2026-12-23, on 15 cores. ``release-1.1c`` ran beside ``release-1.1b``, and
``release-1.1e`` beside ``release-1.1d``.

==================  ============  ======================================================
Run                 Commit        Change over the one before
==================  ============  ======================================================
``release-1.1b``    ``62f32de``   input port nets held during the hold repairs at global
                                  route (``moldavite_ffe-hold-1``)
``release-1.1c``    ``22aaa1a``   delay cells HB1xp67 to HB4xp67 free in the top's hold
                                  repairs
``release-1.1d``    ``881fd4b``   port nets held in every hold repair, delay cells free
``release-1.1e``    ``add4d56``   as ``release-1.1d`` with BUFx2 in place of the delay cells
==================  ============  ======================================================

What each reached
-----------------

Every start took the tile to ``SIGNOFF PASS ffe_tile: 27 passed`` with the figures of
``release-1.1`` (``power_mw`` 10.343). The top (lines as the flow prints them):

``release-1.1b``::

   02:51:00 Clock clk: insertion 537.9 ps, skew 54.2 ps over top flops, SRAMs and tile flops
   03:05:49 ECO at slow: setup WNS -18.0 ps, hold WNS -23.3 ps, 16 slew and 0 capacitance violations, 1 tile trim buffers
   03:06:42 ECO at fast: setup WNS 183.1 ps, hold WNS -16.5 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   03:21:49 ECO swap: 1 cells swapped, hold WNS 2.7 ps at fast after
   03:22:38 ECO swap: 1 cells swapped, setup WNS 12.3 ps at slow, 2 slew and 0 capacitance violations
   03:22:38 Error: eco_swap.tcl, 152 ECO swap: the swapped top misses setup or a limit at slow

The flow's hold repair at global route took 58 s for 299 buffers (``release-1.1``: 70
minutes). The two slew misses were at input buffers that a hold buffer at the port
drove (``moldavite_ffe-hold-1``).

``release-1.1c`` was stopped by hand at 03:43 in the flow's hold repair at global route,
which met 416 endpoints down to -57.0 ps after the slew repair had resized the delay
cells at the ports (``moldavite_ffe-hold-1``).

``release-1.1d``::

   04:36:56 Clock clk: insertion 558.2 ps, skew 74.9 ps over top flops, SRAMs and tile flops
   04:59:19 ECO at slow: setup WNS -13.6 ps, hold WNS 13.2 ps, 10 slew and 0 capacitance violations, 1 tile trim buffers
   05:00:15 ECO at fast: setup WNS 176.8 ps, hold WNS -11.5 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   05:23:39 ECO swap: 0 cells swapped, hold WNS 4.9 ps at fast after
   05:24:24 ECO swap: 0 cells swapped, setup WNS 6.5 ps at slow, 2 slew and 0 capacitance violations
   05:24:24 Error: eco_swap.tcl, 152 ECO swap: the swapped top misses setup or a limit at slow

The two pins were ``u_ram_0/_163_/A`` (363.1 ps, driven by the BUFx2 ``place9209``
18.6 um away) and ``u_multiples/g_copy[2].pos_q[95]/D`` (334.5 ps), neither behind a
delay cell or a port. The routed database held 4,625 hold cells (4,370 ``HB4xp67``,
255 ``BUFx2``).

``release-1.1e``::

   04:35:05 Clock clk: insertion 537.6 ps, skew 54.1 ps over top flops, SRAMs and tile flops
   04:57:15 ECO at slow: setup WNS -24.8 ps, hold WNS 4.5 ps, 12 slew and 0 capacitance violations, 0 tile trim buffers
   04:58:21 ECO at fast: setup WNS 213.9 ps, hold WNS -10.8 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   05:21:47 ECO swap: hold WNS -8.6 ps at fast before
   05:21:48 Error: eco_swap.tcl, 152 ECO swap: no LVT cell left to swap on the hold path to u_ingress/in_data[322]$_DFF_P_/D (-9.4 ps)

The ECO's FF round had repaired hold to its 15 ps margin; the full reroute then moved
the sample port path by 24 ps, and the swap stage found only the capturing flop in LVT.
The routed database held 7,292 hold cells, all ``BUFx2`` (2,705 before the ECO).

Hold cells counted here are the instances named ``hold`` and a number, in each run's
``5_route.odb``. The resizer's own line ``Inserted N hold buffers`` of the ECO's FF
round read 670 in ``release-1.1e`` where the database gained 4,587; the counts here come
from the databases.

What followed
-------------

- The port nets are held in every hold repair (``release-1.1d`` on); no slew miss at a
  port since.
- The sample ports' flops take 30 ps of hold uncertainty in the ECO's FF round
  (``ECO_PORT_HOLD_UNCERTAINTY``, commit ``9f3baff``), as the SRAMs do, for the 24 ps
  that the reroute moved.
- The delay cells gave fewer hold cells after the ECO (4,625 against 7,292), but the
  slew misses of ``release-1.1d`` could not be told apart from their effect in the time
  left, so the next release run keeps BUFx2. The delay cells stay a candidate for the
  hold-cell target.
- Two of four starts stopped on slew at SS after the ECO's full reroute, at pins whose
  driver the ECO's slow round had passed; the reroute moves slew as it moves hold.
