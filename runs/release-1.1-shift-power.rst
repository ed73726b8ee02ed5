release-1.1 shift power: scan shift on release 1.1's databases
==============================================================

Release 1.1's notes carried the shift power of release 1.0's databases (19.27 mW,
``release-1-rebuild``). We measured it again on the databases of ``release-1.1k``, the
1.1 release run, with the committed scripts and no change to them::

   make shift-power-tile shift-power-top POWER_DIR=build/power11 \
     POWER_TILE_ODB=.../ffe_tile/.../6_final.odb POWER_TOP_ODB=.../moldavite_ffe/.../6_final.odb \
     POWER_TILE_SPEF=.../ffe_tile_typical.spef POWER_TOP_SPEF=.../moldavite_ffe_typical.spef \
     POWER_TILE_NETLIST=.../ffe_tile.v POWER_TILE_LIB=.../ffe_tile_typical.lib

with every path pointing into the release run's build folder. Both clocks shift at
100 MHz at TT, with scan_en, scan_mode and both resets held as in the shift mode, 701
shifts to fill the longest chain and 200 shifts measured.

The top's report::

   24 chains, 12436 scan flops, longest chain 685; 701 shifts to fill, then 200 shifts (2000 ns) measured
   Total with the blocks by netlist: 17.243 mW (moldavite_ffe 5.508 mW, of which its block macros' Liberty 0.000 mW is replaced by 11.736 mW from their netlists)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0's databases (``release-1-rebuild``)
     - 1.1's databases (this run)
   * - Whole block in shift
     - 19.27 mW
     - 17.24 mW
   * - Top's own cells and SRAMs
     -
     - 5.51 mW (SRAMs 2.00 mW, clock network 0.59 mW)
   * - Eight tiles from their netlists
     -
     - 11.74 mW
   * - One tile alone (``shift-power-tile``)
     -
     - 1.46 mW

The fall follows the 1.1 flow's smaller clock network and fewer hold cells. The run
took 16 minutes for the top, most of it the netlist simulation (669 s). Nothing was
left out; the figure is at TT only, as the scripts measure it.
