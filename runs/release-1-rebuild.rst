release-1-rebuild: release 1.0 rebuilt as the starting point of 1.1
===================================================================

What was run
------------

On a new machine with an empty ``build/``, ``make -j 3 signoff SIGNOFF_RECORD=`` of
commit ``9658913`` (release 1.0's flow and RTL; records and documents only after
``b1781aa``), 19:53 to 21:46 UTC on 2026-12-22, with other runs beside it from 20:15
on. Both levels gave SIGNOFF PASS (tile 26 checks, top 30 checks, since the top's
``record`` now compares with the rows of ``release-1``). Every figure equals those of
``release-1``. The power scripts of 1.1 (``make power-breakdown-tile``,
``power-breakdown-top``, ``shift-power-tile``, ``shift-power-top``) were then run on its
results.

Power account
-------------

The top's ``power_mw`` of 149.19 mW splits as follows (``power-breakdown-top``):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Eight tiles at their own run's 10.938 mW
     - 87.51
   * - Five SRAMs by their Liberty
     - 14.10
   * - Five SRAMs, the planned 5 mW each that sign-off adds for IR analysis
     - 25.00
   * - The top's own cells
     - 22.59

The release 1.0 documents took the macro power less the SRAMs' Liberty power as the
tiles' share and read 14.06 mW a tile. That was wrong: a tile counts the same 10.94 mW
at both levels.

The top's own cells by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Clock tree buffers (the builder's, 762 of them BUFx24 under the gates)
     - 809
     - 5.48
   * - Clock balance delay buffers (BUFx4)
     - 769
     - 2.09
   * - Clock gates, tree loads, split and tile clock buffers
     - 591
     - 0.88
   * - Sequential
     - 5,158
     - 5.17
   * - Hold buffers (``hold*``)
     - 9,156
     - 1.90
   * - Port and other repair buffers
     - 4,861
     - 2.90
   * - Combinational
     - 21,354
     - 4.17

The clock network is 8.46 mW, equal to sign-off's ``clock_power_mw``. Hold buffers
are counted by name: every cell that a hold repair made is named ``hold`` and a number.
This count is the figure that the 1.1 target of 2,500 hold buffers is held to.

The tile (``power-breakdown-tile``): 10.94 mW, of which combinational 6.49 mW, clock
tree buffers 0.99, sequential 1.79, port and repair buffers 1.37, hold buffers 0.19
(655 cells).

Where the top's hold buffers go
-------------------------------

Traced from each hold buffer to its loads on the top's clock tree database
(``4_cts.odb``, 3,930 hold buffers): 999 loads at the sample port buffers and 685 at
the ``u_ingress`` sample registers, which together are the hold of the sample ports,
542 scan-in pins in ``u_multiples``, 259 in ``u_coeff`` and 189 in ``u_ingress``, and
about 460 SRAM inputs.

Shift power
-----------

With every chain shifting random data at 100 MHz after it is filled (200 shifts at TT,
activity from an Icarus simulation of the final netlists, 99.6% of the top's pins and
100% of the tiles' annotated):

.. list-table::
   :header-rows: 1

   * - Scope
     - mW
   * - One tile alone
     - 1.56
   * - The top's own cells and SRAMs (SRAMs by their Liberty, 2.00 mW)
     - 6.67
   * - Eight tiles inside the top
     - 12.60
   * - Whole block
     - 19.27

What was not run
----------------

Shift power leaves out the capture cycles, glitches and the SRAMs' planned 5 mW.
