moldavite_ffe-power-2: hold cells, balance delay and the ECO's reroute on release-1.1f
======================================================================================

What was run
------------

Trials on the databases of ``release-1.1f`` (``make -j 3 signoff`` of ``9f3baff``),
each in a work folder of its own, on 2026-12-23, beside the release runs
``release-1.1g`` to ``release-1.1k``:

- counts of the routed top's hold cells by what they feed (``6_final.odb``), and its
  power by cell from sign-off's ``power/instances.tsv`` of the hand-run top sign-off;
- the flat hold miss of ``release-1.1f`` read from ``flat_timing_fast.rpt`` and
  sign-off's ``timing/shift/FF/hold.rpt``;
- the scan flush (``scripts/scan_flush.py``) of the tree-stage databases and of the
  routed top;
- the ECO stage, its reroute and the swap stage again from ``5_3_fillcell.odb`` with
  the hold selection (B: ``make top-route`` on a copy, 6 threads) and with the
  selection and the delay cells (C: the same scripts run one by one, 4 threads);
- the tree stage (ORFS ``do-4_1_cts``, 4 to 6 threads) on ``3_place.odb`` with the
  balance built from delay cells;
- the slew mend (``eco_slew.tcl``) on trial B's rerouted top.

Power figures below are sign-off's instance powers at TT from the hand-run sign-off of
``release-1.1f`` (which stopped before its report; no ``power_mw`` was written), summed
by this record's own grouping, so they rank the parts but are not sign-off figures.

Where the top's own power and hold cells went
---------------------------------------------

The top's own cells summed to 18.07 mW (1.1 target: 17.0). Hold cells took 1.64 mW
(8,595 cells), the balance's 855 BUFx2 delay buffers 1.35 mW, the 5,103 scan flops
5.16 mW.

Hold cells by the pins that each chain of them reaches::

   3,351  SI pins only (shift paths)
   2,653  D pins only
   1,579  SI and logic
     622  logic only
     424  SRAM inputs

Of the 5,148 shift hops, 4,617 join two flops on one clock leaf, and carried 3,443 hold
cells; 491 cross leaves (506 cells). A hop on one leaf has about 14.5 ps of hold at FF
without a buffer (``capture_data_q[82]`` to ``[81]`` in ``flat_timing_fast.rpt``). The
ECO's FF round repaired every endpoint under its 15 ps margin: 4,412 endpoints, 5,866
cells added and 11,123 nets to route again. The tree stage had added 2,414, global
route 291.

Flat hold at FF
---------------

The miss was ``scan_in[19]`` to ``u_multiples/g_copy[6].neg_q[80]/SI``, -4.6 ps (the run
record named the worst setup path by mistake). Sign-off read the same path at +2.4 ps.
The port's input delay counts from the clock pin of the flop that ``at_mean_arrival``
picks; flat timing counts the tiles' flops too and picked ``u_ram_1/write_data_q[78]``
(264.6 ps at FF), sign-off ``u_coeff/g_copy[0].dig_sel_q[93]`` (271.6 ps). The scan-in
ports now take the 30 ps port hold uncertainty in the ECO's FF round, as the sample
ports do (commit ``58f4120``).

Scan flush of chain 21
----------------------

Tree-stage databases, flushed with the routed tile's netlist: ``4_1_cts.odb`` of
``release-1.1f`` itself (before the restitch fix) and the tree stage run again with the
fix both gave ``SCAN FLUSH PASS``. The routed top failed chain 21 (684 shifts for 685
flops) and passed all 24 chains once every flop got 20 ps of clock-to-output in the
simulation: the kit's flop models switch in the clock's own time step, so a flop behind
more zero-delay clock gates than the flop before it took the new bit in the same shift.
The flush now simulates so (commit ``4656cee``); ``make scan-flush-bad`` shows it still
fails on a flop whose scan enable is tied low.

ECO hold selection (trial B)
----------------------------

Only endpoints under 5 ps get repaired, with 10 ps more hold uncertainty at their clock
pins, so that they keep the 15 ps margin (``ECO_HOLD_SELECT``)::

   Hold uncertainty 30 ps at 475 flops on the listed ports, worst hold there -34.6 ps, was -14.6 ps; 16 block inputs left out
   Hold selection: 1167 endpoints under 5 ps, 487 clock pins take 10 ps more hold uncertainty, 0 endpoints without a clock pin
   ECO: 3056 cells added, 5607 nets to route again
   ECO swap: hold WNS 2.2 ps at fast before
   ECO swap: 0 cells swapped, setup WNS 8.2 ps at slow, 3 slew and 0 capacitance violations

The routed top held 5,762 hold cells (``release-1.1f``: 8,595). The first start of the
trial stopped in the port hold uncertainty, which walked from the tile chains' scan-in
ports into a tile; block inputs are now left out.

The three slew misses were the far loads of ``in_data[139]``, driven by an INVx2 in
``u_ingress`` (321.5 ps, limit 320). The same loads read 253 ps on the router's own
result before the ECO and 275.5 ps in ``release-1.1f``: the reroute after the ECO
removes every wire and lays this net differently each time.

Selection with delay cells (trial C)
------------------------------------

As B, with HB1xp67 to HB4xp67 free in the ECO's hold repair::

   ECO: 1267 cells added, 2531 nets to route again
   ECO swap: hold WNS 2.9 ps at fast before
   ECO swap: 0 cells swapped, setup WNS 7.8 ps at slow, 3 slew and 0 capacitance violations

3,973 hold cells: the 2,705 BUFx2 of the tree stage and global route, which this trial
did not run again, and 1,268 HB4xp67.

Balance delay from delay cells
------------------------------

HB4xp67 gives about 72 ps at SS for 0.91 uW at TT, BUFx2 22 ps for 1.33 uW (each into a
BUFx2, from the kit's Liberty; HB1xp67 24 ps for 0.74 uW). The tree stage on
``release-1.1f``'s placement:

.. list-table::
   :header-rows: 1

   * - Balance cells
     - Result
   * - BUFx2, 30 ps a step (``release-1.1f``'s flow, with the restitch fix)
     - 208 groups at 480.1 to 501.1 ps, 882 BUFx2; 2,412 hold buffers
   * - HB4xp67 of 75 ps, then BUFx2
     - 208 groups at 480.1 to 501.2 ps, 112 HB4xp67 and 437 BUFx2; 2,604 hold buffers
   * - HB4xp67, then HB1xp67
     - 208 groups at 460.3 to 515.9 ps after 12 rounds: the balance did not settle

The first start of the delay cells counted 105 groups: the group finder took only
cells named BUF* as buffers, and now takes HB* too. The flow keeps HB4xp67 with BUFx2
(commit ``e8f5722``).

Slew mend after the reroute
---------------------------

On trial B's rerouted top, ``repair_design`` stopped with EST-0104 (inconsistent
parasitics state) when the placement estimate was read before the extracted
parasitics, as the ECO does on the router's own result; with the extracted
parasitics alone it put 4 buffers on 4 nets. Routing only the changed nets, with every
other wire kept, reached 487,038 violations at 20% of the router's first pass, so the
mend routes the top again as the ECO's reroute does. The whole step, run twice on
trial B's rerouted top (6 threads, beside a release run)::

   ECO slew: 3 slew and 0 capacitance violations at slow after the reroute
   ECO slew: 4 cells added, 8 nets changed
   ECO slew: top routed again in .../5_route.odb           (28 min 45 s)
   ECO slew: 0 slew and 0 capacitance violations at slow after the reroute
   ECO slew: nothing missed, the rerouted top is kept

What followed
-------------

Commits ``58f4120`` (scan-in port hold), ``424c200`` (restitch data load check),
``4656cee`` (flush), ``e8f5722`` (hold selection, balance delay cells), ``5c85a70``
(slew mend, delay cells for hold) and ``8cce914`` (40 ps of port hold uncertainty, after
``release-1.1h``) went into the release runs; see ``release-1.1-starts``.
