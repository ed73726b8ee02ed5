ffe_tile-power-1: tile power at the tree stage
==============================================

What was run
------------

``make tile-signoff TILE_CORES=4 TILE_ROUTE_CORES=6`` on a copy of the tile build of
``release-1-rebuild``, restarted at the clock tree stage with the flow change below
(commit ``ecb429a``), through route, the project's checks and a full sign-off run.

Cause
-----

The tile's 10.94 mW was 6.49 mW of logic, 0.99 mW of clock tree buffers, 1.79 mW of
flops and 1.37 mW of port and repair buffers. Leakage was only 0.016 mW, so a swap from
LVT to RVT saves the dynamic power of the smaller input capacitance, not leakage.
Candidates were judged first on the routed baseline at TT with sign-off's activity:

- BUFx6f clock leaves in place of BUFx12 saved 0.20 mW. BUFx4f saved 0.26 mW but put
  the latest flop at 212 ps against the 220 ps budget, and BUFx6f at every level of the
  tree raised skew to 43 ps and cost 10 ps of hold at FF. Both were rejected.
- The builder's 62 dummy loads cost 0.11 mW.
- ``repair_timing -recover_power 100`` saved only 0.10 mW and halved the setup slack,
  so it was not used.
- Logic with over 150 ps of setup slack moved to RVT, and AO21/AO22 x2 to x1, with setup
  repaired back to 80 ps afterwards, saved 0.17 mW at the tree stage. Without the
  150 ps threshold it saved 0.03 mW more and could not get past 59 ps. Taking the flops
  too stopped at 41.7 ps.
- At FF without hold buffers, 422 endpoints already had 12 to 20 ps of hold, so the
  20 ps margin bought 655 hold buffers for little. The margin is now 12 ps: 4 to 6 ps
  that flat timing at the top reads worse, about 2 ps lost in routing, and 4 ps kept.

Fix
---

In ``flow/ffe_tile/config.mk`` and ``flow/ffe_tile/post_cts.tcl``: clock leaves
BUFx6f, ``-dont_use_dummy_load``, the RVT and x1 recovery with setup repaired to 80 ps,
``HOLD_SLACK_MARGIN`` 12 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1-rebuild``
     - ``ffe_tile-power-1``
   * - ``power_mw``, workload at TT
     - 10.938
     - 10.343
   * - Combinational / sequential / clock (mW)
     - 8.047 / 1.790 / 1.101
     - 7.495 / 2.047 / 0.801
   * - Setup at SS, sign-off
     - +88.3 ps
     - +49.3 ps
   * - Hold at FF, sign-off
     - +18.0 ps
     - +9.8 ps
   * - Stage balance, routed
     - 59.9 ps
     - 9.1 ps
   * - Latest flop / skew (project check)
     - 203.7 / 26.3 ps
     - 196.9 / 27.1 ps
   * - Clock pin slew at TT
     - 23.2 ps
     - 30.0 ps
   * - Placed cells / hold buffers
     - 21,616 / 655
     - 21,071 / 170
   * - IR drop
     - 0.260%
     - 0.238%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks

What is left
------------

The recovery's setup repair upsized 219 flops from SDFHx1 to SDFHx4, which is why the
flops' power rose by 0.26 mW. Keeping the flops out of that repair should win most of
it back; it was not tried. The top was not rebuilt on this tile in this run; the
release run does that.
