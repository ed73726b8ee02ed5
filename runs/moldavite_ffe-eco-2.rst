moldavite_ffe ECO 2: margins that cover the full reroute
========================================================

The routed top of ``moldavite_ffe-route-2`` missed sign-off by a few endpoints, each of
which its ECO had repaired with margin before the ECO's full reroute moved it (see that
record's full run): setup -9.1 ps at SS, hold -12.9 ps at FF at an SRAM write enable,
and 26 pins over the slew limit at SS. This run asks two things of that database: can
the ECO's changed nets be routed alone, so that the repaired paths keep their wires;
and, if not, do margins sized from the measured moves carry the repairs through the
full reroute.

Routing the changed nets alone
------------------------------

Two trials on the routed and rerouted database (``5_route.odb`` of route-2), each in a
scratch session, with the ECO's own steps (fill removed, ``global_route
-start_incremental``, repair, legalisation with unchanged cells locked, the wires of the
changed nets destroyed, ``global_route -end_incremental``, ``detailed_route``):

- Hold at FF with a 15 ps margin: 2,949 endpoints below it, 2,049 hold buffers
  (``RSZ-0032``), 2,815 cells added and 7,546 nets to route again. The incremental
  global route stopped::

     [ERROR GRT-0116] Global routing finished with congestion.

- Slew and setup at SS with a 10% slew margin and a 5 ps setup margin: 64 slew
  violations mended with 20 buffers, one setup endpoint by a pin swap, 42 nets to route
  again. The detailed router took up every net of the block again (pin access 5.5
  minutes, then track assignment over 159,269 vertical wires), and read the old wires
  as obstacles::

     Completing 10% with 0 violations.
     Completing 20% with 491295 violations.

  It was stopped after 12 minutes of its first pass. ``moldavite_ffe-eco-1`` had met the
  same with 207 changed nets (521,894 violations at 30%).

With this router, then, the changed nets of a routed top cannot be routed alone, and
the ECO keeps its full reroute. What the reroute moves must be covered by the ECO's
margins instead.

Moves through the full reroute
------------------------------

Measured between the ECO's own figures on extracted wires and the full run after the
reroute (``moldavite_ffe-route-2``):

.. list-table::
   :header-rows: 1

   * - What
     - ECO left
     - After the reroute
     - Move
   * - Setup at SS, ``u_ram_0`` input clock gates
     - at least +15.8 ps
     - -9.1 ps
     - 25 ps
   * - Hold at FF, SRAM inputs
     - at least +10.0 ps
     - -12.9 ps (``u_ram_2/u_sram/we_in``)
     - 23 ps
   * - Hold at FF elsewhere
     - at least +10.0 ps
     - -5.4 ps (``u_ram_2/address_q[0]/SI``)
     - about 15 ps
   * - Slew at SS
     - at most 288 ps (10% margin)
     - 374.8 ps
     - +30%

The new margins (``flow/moldavite_ffe/config.mk``): slew 30%, setup 30 ps, hold 15 ps,
and 30 ps of hold uncertainty at the SRAM clock pins in the FF round, against the SDC's
10 ps, since the SRAM inputs need 50 ps of hold behind a clock that comes later than
their flops' and moved most.

The run
-------

The ECO was run again from the router's result of route-2 (``5_3_fillcell.odb``) with
the committed ECO scripts and the new margins, in a copy of the route-2 work folder
(``/var/cache/moldavite/eco3``, outside the repository), on 6 threads, followed by the
full reroute and the flow's finish. It was run outside make, because the top's stage
stamps would rebuild the top from placement: the stitch script changed after route-2
was placed (it now renames the tile's scan-out nets, which route-2's finish did with
its own rename).

SS round::

   before: setup WNS -20.1 ps, hold WNS -15.3 ps at slow
   ECO: removed clock_delay_cts9647 (BUFx4_ASAP7_75t_L, 28.7 ps) ahead of the tile trunk
   [INFO RSZ-0034] Found 324 slew violations.
   [INFO RSZ-0038] Inserted 321 buffers in 314 nets.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   final |  0 |  2 |  0 |  0 |  1 | +0.0% |  30.601 | ...
   [INFO RSZ-0032] Inserted 37 hold buffers.
   ECO: 357 cells added, 811 nets to route again

FF round::

   ECO: hold uncertainty 30 ps at 5 SRAM clock pins, worst SRAM hold -49.2 ps, was -29.2 ps
   [INFO RSZ-0046] Found 4265 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5088 hold buffers.
   final |  0 | 5088 |  0 | +0.7% |  15.001 |  0.000 | ...
   ECO: 5088 cells added, 9759 nets to route again

It found 4,265 endpoints below its margins, against 943 below 10 ps in route-2's FF
round; the first trial above had already found 2,949 endpoints below 15 ps on the
rerouted database, so most of the rise is the 5 ps of added margin. The 5,088 buffers
add 0.7% of cell area.

The full reroute took 174 minutes on 6 threads (10,418 s with the two rounds; route-2's
took 65 minutes on 12), and left no violation (passes down to 23, 4, 4 and 0). The
flow's finish was then run through its ``do-finish`` and ``do-gds`` steps, since its
make rules would have rebuilt the earlier stages by file dates in the copied folder.

Result
------

Sign-off on the trial's database with ``-D top_results=...``, every check but the
RTL-level ones that the ECO cannot change (design, bench, coverage, mutants, rtl) and
DRC; the project's checks with ``make top-checks TOP_WORK=...``; and the scan flush.

.. list-table::
   :header-rows: 1

   * - Check
     - ``moldavite_ffe-route-2``
     - This run
   * - Setup at SS (sign-off)
     - -9.1 ps, 1 endpoint
     - -33.3 ps, 6 endpoints (TNS -94.3 ps), ``u_coeff/active[14]`` to
       ``g_dec[2].symbols_q[6]``
   * - Hold at FF (sign-off)
     - -12.9 ps at ``u_ram_2/u_sram/we_in``, 2 endpoints
     - -1.5 ps at ``u_ingress/in_data[337]`` from ``adc_data[337]``, 1 endpoint; every
       SRAM input met
   * - Slew (sign-off)
     - 26 pins at SS, worst 374.8 ps; 1 at TT
     - 22 pins at SS, worst 358.2 ps; 2 at TT and FF (``g_dec[4]`` clock gate enables,
       322.5 ps)
   * - Flat timing at SS
     - -41.4 ps
     - -39.8 ps (the same tile input; then ``g_dec[2].symbols_q[6]`` -33.3 ps and
       ``u_ram_0/u_input_gate/u_icg_18/ENA`` -27.9 ps)
   * - Flat timing at FF
     - hold -12.9 ps
     - hold -11.0 ps at ``u_ingress/in_data[337]``
   * - Flat clock
     - 513.7 ps, skew 70.2 ps
     - 520.4 ps, skew 78.3 ps: PASS
   * - LVS, routing, IR, grid, gate simulation, SDC, clocks, levels
     - pass (IR: VDD 1.60%, VSS 1.75%)
     - pass (IR: VDD 1.56%, VSS 1.73%)
   * - Power (sign-off, workload activity)
     - 148.9 mW
     - 149.6 mW
   * - Scan flush, 24 chains
     - pass
     - pass
   * - SLVT share, channels, feeder fanout
     - pass
     - pass (0.0% of 43,716 cells, 9.87 um, 2 loads)

Sign-off's own line::

   SIGNOFF FAIL moldavite_ffe (not signed off): 20 passed; failed: goals; open: slack,
   electrical; not run: design, bench, coverage, mutants, rtl, frozen, antenna, drc,
   rebuilt, faults, record

``goals`` fails only because the bench, which measures the throughput and latency
goals, was left out of this run.

The SRAM hold uncertainty did its work: no SRAM input misses hold, against 23 ps lost
at ``we_in`` before. Setup and slew did not hold. The ECO's SS round had left setup at
+30.6 ps and every slew within 224 ps, and the reroute took
``u_ram_0/u_input_gate/u_icg_18/ENA`` from at least +30.6 ps to -27.9 ps (flat) and the
net ``net16106`` (``wire16114``, a BUFx2, to ``g_dec[2].symbols_q[6]/D``) to a 309 ps
transition and 84.6 ps of wire delay. That net has two pins 73.6 um apart
(half-perimeter) but carries 31.3 fF, some 170 um of wire at the kit's 0.15 to
0.19 fF/um, a route of more than twice its span (its length before the reroute was
not measured; its transition then was within 224 ps). On the same
database 1,107 signal nets span more than 100 um and 63 more than 150 um, most driven by
BUFx3 to BUFx6f repeaters. A net driven by a weak repeater changes its delay by tens of
picoseconds with the detour that the router gives it, and a margin does not bound
that.

Conclusion
----------

This is the third attempt at the top's setup, hold and slew misses, after
``moldavite_ffe-route-1`` with ``moldavite_ffe-eco-1`` (setup -20.6 ps, hold -12.4 ps,
122 slew pins) and ``moldavite_ffe-route-2`` (setup -9.1 ps, hold -12.9 ps, 26 slew
pins). Each repaired its misses on extracted wires, and each full reroute that the
router forces after an ECO moved the long nets again. The best figures: setup -9.1 ps
(route-2), hold -1.5 ps (this run), 22 slew pins at SS (this run). What limits them is
the long and detoured nets driven by weak repeaters across the tile columns, whose
delay the reroute does not keep. The next steps: let the reroute route the nets of
critical paths first (``global_route -critical_nets_percentage``), bound the length of
repaired nets where they are made (``repair_design -max_wire_length`` in the
placement, the global-route repair and the ECO), and find the congestion that made the
detour, so that no path hangs on one long wire. The clean rebuild (``moldavite_ffe-clean-1``) was not yet at its ECO when this was
written.

Hand-off views of the trial
---------------------------

The top's view scripts, which ``make top-views`` runs, were run by hand on this
database (one session for SPEF, netlists, abstract and SDC, then one session a corner
for the Liberty views, side by side), for the first time on a top: 142 seconds.
``scripts/view_ports.py`` then compared the abstract with the netlist::

   View: max_transition 100 ps on 535 input pins and buses of .../moldavite_ffe_slow.lib
   View ports PASS: moldavite_ffe, 779 ports, 779 signal pins, 0 differences

Each corner's view has its own clock-to-output, for example ``dec_valid`` at the
smallest load: 571.2 ps (slow), 443.5 ps (typical), 368.3 ps (fast).

This database is a trial outside the stage stamps, and is not the one to hand off.
