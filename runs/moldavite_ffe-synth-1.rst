moldavite_ffe synthesis 1: cell count by unit of the frozen RTL
===============================================================

The top's work folder no longer held the ``synth_stat.txt`` of the synthesis that was
placed and routed, and the specification still carried the planned cell tables. Both
levels were therefore synthesized again from the frozen RTL, with ``rtl/`` taken from
commit ``40244ea`` by ``git archive``. It is identical to ``rtl/`` today. ORFS ran its
``synth`` target with the committed settings (``flow/moldavite_ffe/config.mk``,
``flow/ffe_tile/config.mk``, the ``DONT_USE_CELLS`` of ``mk/``), with ``RTL_DIR`` on
that copy and the work folder under ``build/docs-synth``, one core for each level. The
two syntheses ran side by side in 3 min 30 s.

What the tool reported
----------------------

``flow/common/unit_cells.py`` on the top's ``synth_stat.txt``::

   unit                   instances    cells   area_um2   share
   ffe_slicer                    64    13812     1514.4   48.9%
   registers                      -     5158     1504.4   18.3%
   ffe_multiples                  1     2904      205.4   10.3%
   ffe_capture                    1     2425      185.3    8.6%
   ffe_coeff                      1     1447       85.6    5.1%
   ffe_regs                       1      817       71.2    2.9%
   ffe_capture_ram                5      700       41.7    2.5%
   ffe_ingress                    1      450       26.3    1.6%
   moldavite_ffe                  1      215       10.1    0.8%
   ffe_egress                     1      194       11.4    0.7%
   ffe_clock_gate                57       57       14.9    0.2%
   ffe_handshake                  4       36        3.1    0.1%
   ffe_sync                      11       22        1.6    0.1%
   ffe_reset_sync                 2        8        0.5    0.0%
   total                               28245     3676.1
   threshold voltage: LVT 14160 (50.1%), RVT 14085 (49.9%), SLVT 0 (0.0%)

The tile gave 22,767 cells and 2,751.4 um2, the same by unit as ``ffe_tile-synth-1``.
Both netlists equal the ``1_2_yosys.v`` of the flow's own work folders once the
``src`` attributes, which name the RTL's folder, are stripped. The placed and routed
runs of both levels therefore started from the frozen RTL.

``unit_cells.py`` puts every flop under ``registers``. The flops of each module were
counted from the same report, with the module's cells including them:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
     - Inverters
     - Buffers
   * - ``ffe_slicer`` (64)
     - 13,812
     - 0
     - 2,740
     - 573
   * - ``ffe_multiples``
     - 4,752
     - 1,848
     - 1,849
     - 134
   * - ``ffe_capture``
     - 2,847
     - 422
     - 671
     - 862
   * - ``ffe_coeff``
     - 2,453
     - 1,006
     - 1,059
     - 35
   * - ``ffe_capture_ram`` (5)
     - 1,390
     - 690
     - 690
     - 0
   * - ``ffe_regs``
     - 1,135
     - 318
     - 212
     - 72
   * - ``ffe_ingress``
     - 899
     - 449
     - 449
     - 0
   * - ``moldavite_ffe``
     - 413
     - 198
     - 199
     - 8
   * - ``ffe_egress``
     - 387
     - 193
     - 193
     - 0
   * - ``ffe_clock_gate`` (57), ``ffe_handshake`` (4), ``ffe_sync`` (11),
       ``ffe_reset_sync`` (2)
     - 157
     - 34
     - 38
     - 4
   * - Top
     - 28,245
     - 5,158
     - 8,100
     - 1,688
   * - ``ffe_compressor_tree`` (8)
     - 10,952
     - 832
     - 416
     - 352
   * - ``ffe_pp_select`` (288)
     - 10,944
     - 0
     - 288
     - 2,880
   * - ``ffe_prefix_adder`` (8), ``ffe_tile``, ``ffe_clock_gate`` (16)
     - 871
     - 81
     - 97
     - 2
   * - Tile
     - 22,767
     - 913
     - 801
     - 3,234

Diagnosis
---------

The plan's register bits were close. Its flop rows add up to 4,285 bits, and synthesis
kept 4,156 of the same registers, because -x and x share their lowest bit in every
multiple copy (128 fewer). The other 1,002 flops were listed apart or not at all: the
SRAM input registers (690, planned as 640 capture write registers), the control port
beyond the shadow set (176), the history (56), and counters, valids and synchronizers.
The planned cells for each bit of logic were low.

- Every flop is a ``DFFHQNx1`` with an inverter at its output, since ``DFFHQx4``, the
  only rising-edge flop with a true output, is in ``DONT_USE_CELLS``. At the top nearly
  every such inverter stays, since most flops drive a module port.
- Each slicer takes about 216 cells for its seven signed 10-bit compares and the select,
  about 30 a compare. The plan allowed about 13.
- A Booth row select takes 38 cells, 27 for its 9 bits, an inverter, and ten ``BUFx2``
  that ABC put on the digit fanout.
- A compressor tree holds 265 ``MAJx2`` cells and 606 XOR and XNOR cells, so about 265
  full adders against 292 planned, and 470 further cells that the plan did not count.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis of ``40244ea``
   * - Tile cells
     - 16,700
     - 22,767
   * - Top cells
     - 20,000
     - 28,245
   * - Top slicers
     - 5,800
     - 13,812
   * - Top flops
     - 4,300 and 640 capture write registers
     - 5,158
   * - Top hold buffers
     - 3,450
     - none (added by the flow after the clock tree)

The specification's cell tables now hold these figures, the causes and the corrected
plan, with the rates above. Nothing in the RTL or the flow changed.

Not checked here: the cells that placement, the clock tree and the hold repair add
(``moldavite_ffe-route-1`` gives the routed composition), and equivalence of the
netlists with the RTL, which sign-off runs.
