moldavite_ffe route 1: routed top, first full sign-off and flat checks
======================================================================

The final top run (``moldavite_ffe-grt-1``, its global route with hold repaired one
corner a session) was routed in detail with 10 threads, filled and streamed with the
routed tile's GDS. ``signoff run signoff/moldavite_ffe.toml -j 8`` then judged it in
full, and ``make top-checks`` ran the project's checks on it. This record is the state
before the ECO of ``moldavite_ffe-eco-1``.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 10,439
     - 1,266
     - 779
     - 14
     - 0
   * - Minutes
     - 18
     - 28
     - 12
     - 8
     - 3

Detailed route took 69 minutes (72 with pin access), 18 GB at its peak, and left no
violation and no antenna violation. The top holds 37,210 standard cells besides taps and
fill (13,239 logic cells, 5,158 flops, 8,626 repair buffers, 1,860 clock buffers and
inverters, 198 clock gates), the eight tiles and five SRAMs, with 535,668 um of signal
wire. Cells and macros fill 62.6% of the core.

Sign-off
--------

The first full run (54 minutes) gave SIGNOFF FAIL with 24 checks passed::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 23 unread inputs not listed under [[allow]] ...: cfg_addr[0], cfg_addr[1], cfg_wdata[11] ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 122 pins over; worst u_ram_3/u_input_gate/u_icg_16/SE 0.7931 ns (at most 0.32)
   FAIL  slack        34 of 42 items passed
         fail setup/func/SS: -0.020564 ns ... u_coeff/active[18]$_SDFF_PN0_/QN to g_dec[2].symbols_q[15]$_DFF_P_/D; 3 of 13992 endpoints miss
         fail output_setup/func/SS: -0.015854 ns ... u_tile_5/scan_out[0] to scan_out[10]; 4 of 250 endpoints miss
         fail hold/func/FF: -0.012432 ns ... u_multiples/g_copy[4].pos_q[61]$_DFF_P_/QN to u_ingress/in_data[279]$_DFF_P_/SI; 54 of 13970 endpoints miss
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.5174 % (at most 2.5), 17.6 mV at clkbuf_2_0__f_clk (83.862, 129.6)
   OPEN  levels       fail ffe_tile: build/signoff-tile-full/report.json says OPEN
   ERROR record       runs/signoff.csv has no row for moldavite_ffe

Hold also missed at SS (-9.1 ps, 5 endpoints) and TT (-9.8 ps, 19), and the shift mode
repeated the hold and slew items. DRC, LVS, routing, equivalence, crossings, the bench
on both netlists, coverage and mutants passed. DRC ran on 173 of the die's 861 windows,
as sign-off draws them.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing at SS (``scripts/flat_timing.tcl``)
     - setup -20.6 ps (TNS -61.0 ps), hold -9.1 ps: FAIL
   * - Flat timing at FF
     - setup +141.8 ps, hold -14.6 ps (TNS -510.1 ps): FAIL
   * - Flat clock at SS (``scripts/flat_clock.tcl``)
     - top flops 415.5 to 499.2 ps, SRAMs 469.4 to 473.9 ps, tile flops 514.4 to
       549.4 ps, skew 133.9 ps: FAIL
   * - Feeder fanout (``scripts/feeder_fanout.tcl``)
     - 2,656 registers, 6,274 nets, at most 2 loads: PASS
   * - Channels (``scripts/top_channels.tcl``)
     - every plain channel 9.870 um: PASS
   * - SLVT share (``scripts/vt_share.tcl``)
     - stopped on the macros, which it did not know (mended, see below)

Diagnosis
---------

The unread inputs are the control port's ignored address and data bits, which the
interface states. They are now listed under ``[[allow]]``.

The slew misses all lie on the scan enable tree, one net of 64 SE pins driven by a
BUFx24 across the SRAM band. The flow holds ``scan_en`` low from global route on, so
that repair does not chase shift paths, and ``repair_design`` then skips the constant
net. The wire is long enough that the slew is the same at every corner.

The flat clock shows what the flow's clock report did not. At global route the report
gave the top's flops 504.1 to 558.8 ps and the tiles' 525.8 to 560.2 ps. Routed and
extracted, the top's own tree is about 70 ps faster than the trial global-route
parasitics said, while the mean of the tiles' arrivals moved by only 15 ps, since most of their
latency is inside the tile view. The groups were balanced to a point that the top's
flops no longer reach. The tiles' pins are reached at about 352 ps, over the 300 ps
budget, through three delay buffers that the balance put at the root of the tile trunk.
Into the tiles the worst flat setup slack was +91.4 ps at SS and the worst hold -3.7 ps
at FF; out of the tiles hold was +68.4 ps at FF.

The setup misses at SS are one slicer path from the active digit selects and the scan
outputs of the north tiles, whose chains end about 400 um from their pins on the south
edge. The hold misses at FF are inputs and SI pins whose capture flops are clocked late
against the mean arrival that the port budgets count from.

The VSS drop came from the bump plan, which gave VSS 32 bumps against 40 for VDD. With
40 for each rail (``scripts/bump_sources.py``) the same layout drops 2.37% on VSS and
2.26% on VDD (``signoff --only ir``).

Fixes
-----

The ECO of ``moldavite_ffe-eco-1`` removes two of the delay buffers ahead of the tile
trunk (54 ps at SS), so that the tiles' flops come to about 460 to 495 ps, repairs the
scan enable slew with ``scan_en`` free, and repairs setup and hold at SS and then hold at
FF on the routed database. ``scripts/vt_share.tcl`` now counts standard cells only and
lists the macros apart, and ``scripts/flat_design.tcl`` asks parasitics only of drivers
with loads (884 drivers without loads have none: dummy clock loads, spare ties and the
ignored inputs). ``make top-checks`` runs every check before it fails.
