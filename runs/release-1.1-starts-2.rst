release-1.1g to release-1.1j: four more starts of the 1.1 release run, stopped by hand or by the top's checks
=============================================================================================================

What was run
------------

Each is ``make -j 3 signoff`` from a fresh clone with an empty ``build/`` link, on
2026-12-23, on 15 cores, beside the trials of ``moldavite_ffe-power-2``.

==================  ============  ======================================================
Run                 Commit        Change over ``release-1.1f``
==================  ============  ======================================================
``release-1.1g``    ``58f4120``   restitch fix; scan-in ports' flops take the port hold
                                  uncertainty in the ECO's FF round
``release-1.1h``    ``e8f5722``   and the restitch's data load check, the flush's
                                  clock-to-output, the ECO's hold selection, the balance
                                  from HB4xp67 and BUFx2, block inputs left out of the
                                  port hold uncertainty
``release-1.1i``    ``5c85a70``   and the slew mend after the reroute, delay cells for
                                  hold repair
``release-1.1j``    ``8cce914``   and 40 ps of hold uncertainty at the port flops in the
                                  ECO's FF round
==================  ============  ======================================================

What each reached
-----------------

``release-1.1g`` was stopped by hand during the top's floorplan, once trial B of
``moldavite_ffe-power-2`` had shown that its port hold uncertainty stops on the tile
chains' scan-in ports (``port_hold_uncertainty: u_tile_6 has no CLK pin``), which the
ECO's FF round would have met. Its tile had passed sign-off.

``release-1.1h`` ran the whole top flow and its checks (lines as the flow prints them)::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   Clock clk: insertion 513.8 ps, skew 52.6 ps over top flops, SRAMs and tile flops (tile clock path 136.0 to 169.5 ps)
   Clock clk: insertion 532.6 ps, skew 50.7 ps over top flops, SRAMs and tile flops (tile clock path 136.0 to 169.5 ps)
   ECO at slow: setup WNS -15.0 ps, hold WNS -10.4 ps, 25 slew and 0 capacitance violations, 1 tile trim buffers
   ECO: 188 cells added, 431 nets to route again
   ECO at fast: setup WNS 178.3 ps, hold WNS -15.5 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   Hold uncertainty 30 ps at 475 flops on the listed ports, worst hold there -15.6 ps, was 4.4 ps; 16 block inputs left out
   Hold selection: 912 endpoints under 5 ps, 498 clock pins take 10 ps more hold uncertainty, 0 endpoints without a clock pin
   ECO: 2328 cells added, 4220 nets to route again
   ECO swap: 0 cells swapped, hold WNS 2.6 ps at fast after
   ECO swap: 0 cells swapped, setup WNS 12.8 ps at slow, 0 slew and 0 capacitance violations
   Flat timing at slow: setup WNS 14.0 ps, TNS 0.0 ps, hold WNS 13.6 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 182.9 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.2 ps
   Flat clock PASS: latest 526.6 ps (limit 595 ps), skew 77.7 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 37866 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   SCAN FLUSH PASS
   Top checks FAIL: flat_timing_fast

Both scan flushes passed. The routed top held 5,343 hold cells (``release-1.1f``: 8,595)
and 37,866 cells (41,450); its balance held 110 HB4xp67 and 445 BUFx2. The flat hold
misses were the sample port paths ``adc_data[322]`` to ``u_ingress/in_data[322]/D``
(-1.0 ps) and ``in_data[55]/D`` (-0.1 ps): in the top's own timing the worst hold at FF
was 2.6 ps, and flat timing measures the port budget from another reference flop
(``u_ram_2/write_data_q[11]``). The run was stopped with its views and top sign-off
unstarted, so it has no power figure. The next start gives the port flops 40 ps of hold
uncertainty in the ECO's FF round (commit ``8cce914``).

``release-1.1i`` was stopped by hand in the top's global route when ``release-1.1h`` had
shown the flat hold miss at the sample ports, which it would have met too. Its tree
stage, with the delay cells free for hold, inserted 1,213 hold cells (``release-1.1h``, with
BUFx2: 2,604). Its balance at global route
ended after its 6 rounds with the groups at 496.3 to 558.5 ps (``release-1.1h``: 499.7
to 533.2 ps), the latest ``u_ram_0/write_data_q[6]``'s::

   [INFO FLW-9134] Clock tree: 208 groups at 480.1 to 501.2 ps (target 490 ps), 9 delay buffers dropped, 567 added, 2 groups moved to an earlier leaf, 12 rounds.
   [INFO RSZ-0032] Inserted 1213 hold buffers.
   [INFO FLW-9134] Clock tree: 208 groups at 496.3 to 558.5 ps (target 512.0411573529412 ps), 75 delay buffers dropped, 79 added, 0 groups moved to an earlier leaf, 6 rounds.

``release-1.1j`` went through the ECO, its reroute, one round of the slew mend, and
stopped in the swap stage's check at SS::

   ECO at fast: setup WNS 200.8 ps, hold WNS -7.0 ps, 0 slew and 0 capacitance violations, 0 tile trim buffers
   Hold uncertainty 40 ps at 475 flops on the listed ports, worst hold there -26.3 ps, was 3.7 ps; 16 block inputs left out
   Hold selection: 1007 endpoints under 5 ps, 474 clock pins take 10 ps more hold uncertainty, 0 endpoints without a clock pin
   ECO: 1102 cells added, 2201 nets to route again
   ECO slew: 6 slew and 0 capacitance violations at slow after the reroute
   ECO slew: 3 cells added, 4 nets changed
   ECO slew: 0 slew and 0 capacitance violations at slow after the reroute
   ECO swap: 0 cells swapped, hold WNS 3.0 ps at fast after
   ECO swap: 0 cells swapped, setup WNS -30.4 ps at slow, 0 slew and 0 capacitance violations

The slew mend did its work. The setup miss was the sample port path ``adc_data[0]`` to
``u_ingress/in_data[0]/D``: its hold repair at FF had put four HB4xp67 behind the input
buffer, 446 ps at SS, where ``release-1.1h`` (BUFx2, 30 ps) left every sample port
path at least 176.9 ps of setup at SS. The FF round sees only the fast corner, so it
cannot weigh the delay cells' slow delay. The next start (``release-1.1k``, commit
``c16252c``) keeps BUFx2 for hold, as ``release-1.1h`` did, with the 40 ps and the
slew mend.
