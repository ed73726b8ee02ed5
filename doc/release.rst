Release 1.0
===========

Version
-------

Moldavite-FFE 1.0 is commit ``b1781aa`` (``b1781aa49b24fdc060286af715b5e9a7910ea509``).
Its figures come from one ``make -j 3 signoff`` of that commit from a clean checkout,
run ``release-1`` (``runs/release-1.rst``). The commits after it change records,
documents and the pending list only; none changes a file that the build reads.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen at ``40244ea``
     - ``rtl/``
   * - Constraints by level and mode (``func``, ``shift``)
     - ``constraints/``
   * - Flow settings, floorplans, grids, scan stitch, clock balance, ECO and swap
       stages
     - ``flow/``, ``mk/``, ``Makefile``
   * - Testbenches of both levels and the reference model
     - ``tb/``, ``model/``, ``tests/``
   * - The project's checks
     - ``scripts/``
   * - Sign-off configurations, the specification's limits and the pending list
     - ``signoff/``
   * - Specification, interface, design review, integration notes, this note
     - ``doc/``
   * - Run records and ``runs/signoff.csv``
     - ``runs/``

The hand-off views (GDS with the tiles merged into the top, LEF, Liberty at SS, TT and
FF, netlists with and without physical cells, SPEF by corner and SDC by mode) are built
by ``make signoff`` (or ``make views``) into ``build/ffe_tile/views`` and
``build/moldavite_ffe/views``; they are not committed. They are described in
:doc:`integration`.

Sign-off
--------

From run ``release-1`` (``runs/release-1.rst``): one uninterrupted ``make -j 3 signoff``
of ``b1781aa`` from a clean checkout, 1 hour 44 minutes on 15 cores, then ``signoff run
--release`` on both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ffe_tile``
     - ``moldavite_ffe``
   * - ``signoff run`` (``--record``)
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, 1.0 GHz
     - +88.3 ps
     - +30.5 ps (flat over both netlists: +21.7 ps)
   * - Hold at FF
     - +18.0 ps
     - +4.5 ps (flat: +4.2 ps)
   * - Clock insertion and skew at SS
     - 203.7 ps latest flop, 26.3 ps skew
     - 520.1 ps latest flop, 71.8 ps skew over all 12,124 flops and SRAMs, flat
   * - Clock pin slew, worst
     - 23.2 ps
     - 47.6 ps
   * - Power on the workload run at TT
     - 10.94 mW
     - 149.19 mW
   * - Static IR drop, worst rail
     - 0.260%
     - 1.73% (VSS); VDD 1.52%
   * - Die
     - 68.85 by 68.85 um, 4,740.3 um2
     - 201.744 by 403.488 um, 81,401 um2
   * - Placed cells
     - 21,616
     - 42,698 (with the eight tiles, 215,626)
   * - Router violations after the last route
     - 0
     - 0
   * - Scan flush
     - 2 chains, PASS
     - 24 chains, PASS
   * - The project's checks (stage balance, clock insertion, floorplan, SLVT share;
       at the top flat timing at SS and FF, flat clock, feeder fanout, channels)
     - PASS
     - PASS

Known misses and limits
-----------------------

No item of either level's sign-off is open or waived. What follows limits the figures
or is left undone.

- **DRC is sampled.** Sign-off runs the kit's deck on the windows that ``signoff`` draws
  (173 of the top's 861 in ``release-1``), not on the whole die, and leaves
  out the markers of the 18 rules that the kit's stock blocks break too (87,252 markers
  at the top), as the requirements allow for ASAP7.
- **LVS is a trace, not a deck.** The kit has no LVS deck. Sign-off traces the GDS's
  metal and vias to the cells' pins and takes the tiles and SRAMs by their pins; the
  flow's own ``make lvs`` does not run as installed.
- **SRAMs are black boxes.** The five SRAMs enter the layout by their LEF and the timing
  by the kit's ``fakeram_256x128`` Liberty, which has a typical view only; at SS and FF
  its delays are derated by 10% each way, so SRAM paths there are estimates. The SRAMs
  have no layout, and the merged GDS holds none.
- **Power and IR drop are estimates.** The top's power counts each tile as a macro at
  its own run's power and each SRAM by its Liberty plus the 5 mW that the IR analysis
  plans for it; the bumps are a planned map, not the chip's.
- **Shift-mode power is not measured.**
- **The power account was misread.** This list first said that the top counts 14.06 mW
  a tile. The top's macro power (126.60 mW) holds the tiles at 10.94 mW each, the SRAMs'
  Liberty power (14.10 mW) and the planned 5 mW a SRAM (25.00 mW), so a tile counts
  the same at both levels (corrected in release 1.1).
- **The clock at FF is measured by hand.** ``make top-checks`` runs the flat clock check
  at SS; its run at FF, quoted in :doc:`integration`, is a command run by hand, not a
  make target.
- **The ECO reroutes the whole top.** After the ECO the router takes up every net
  again from its guides, with every signal wire removed; a metal-only ECO that keeps
  the untouched wires was tried and took longer (see ``flow/moldavite_ffe/eco_route.tcl``).
- **``make views`` on its own calls the flow's finish step again** and rewrites the
  tile's GDS, so that the top's levels check then finds no tile run that judged it
  (``signoff/pending``, ``views_rebuild``). Inside ``make signoff`` the views are
  written once, before sign-off.
