moldavite_ffe scan 1: flush of the 24 top chains
================================================

``make scan-flush-top`` writes the top netlist from a database with the chains stitched,
reads the tile's own netlist for each of the eight copies and the SRAM model, and shifts
a pattern through every chain in Icarus with ``scan_en`` and ``scan_mode`` high, both
resets released and both clocks pulsed at every shift (10 ns). This run used the clock
tree database of the final top run (``4_cts.odb``), with the routed tile's netlist. The
top then had 220,842 cells and 12,436 scan flops.

Run length
----------

The script first ran as many cycles as there are scan flops, plus 144, so that a chain
cut short still had room to show its real delay. At the top that is 12,580 cycles at
0.76 s a cycle, and the run stopped at the script's 30 minute limit after 2,378 cycles.
A chain now passes only when its trace finds no fault and its delay equals the traced
length and polarity, so the run follows the longest traced chain plus 144 cycles. The
pattern starts with ``0011`` repeated and runs at least 128 random bits past the longest
chain, so a wrong delay cannot match by chance. Flops on no chain are still counted.

.. list-table::
   :header-rows: 1

   * - Run length
     - Cycles
     - Time
     - Verdict
   * - every scan flop and 144
     - 12,580
     - stopped after 1,818 s
     - FAIL (time-out)
   * - longest chain and 144
     - 832
     - 7.0 to 8.5 min
     - PASS

Chains
------

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Polarity at ``scan_out``
     - Clock
   * - 0, 2, 4 to 14 (tile ``scan_in[0]``)
     - 456
     - not inverted
     - ``clk``
   * - 1, 3, 5 to 15 (tile ``scan_in[1]``)
     - 457
     - inverted
     - ``clk``
   * - 16
     - 688
     - not inverted
     - ``clk``
   * - 17 to 22
     - 687
     - inverted
     - ``clk``
   * - 23
     - 322
     - not inverted
     - ``cfg_clk``

Chains 2k and 2k+1 stay inside ``u_tile_k``. No chain mixes clocks. The 26 synchronizer
flops (22 ``DFFHQNx1`` in the handshakes and status synchronizers, 4 ``DFFASRHQNx1`` in
the two reset synchronizers) are the only flops without scan and lie on no chain.

Checks seen to fail
-------------------

Two broken netlists, kept under ``build/checks/scan_flush_top_broken``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Tool lines
   * - ``u_tile_3`` with its two ``scan_in`` bits swapped, and chain 23 cut at its
       161st flop by tying ``SI`` low
     - ``chain 6: ... leaves on scan_out[7], expected scan_out[6] ... FAIL``,
       ``chain 23: ... chain ends after flop u_regs/g_coeff[5].coeff_q[2]$_DFF_P_ ... FAIL``,
       ``162 scan flops are on no chain: FAIL``
   * - ``scan_en`` of ``u_tile_3`` tied low (the trace cannot see it, the simulation inside
       the tile netlist does)
     - ``chain 6: ... 456 flops, not inverted; pattern not seen within 704 cycles: FAIL``

The flush checks connections, order, polarity and that ``scan_en``, ``scan_mode`` and the
clock gates let the shift through. It has no delays: shift timing is left to sign-off's
``shift`` mode.

On the routed top of ``moldavite_ffe-eco-1`` (``make scan-flush-top``) all 24 chains
passed again with the same lengths and polarities, in 540 s of simulation.
