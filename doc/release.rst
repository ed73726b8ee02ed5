Releases
========

Release 1.1
-----------

Release 1.1 lowers power at 1.0 GHz with the same function, outlines and limits. It is
not cut: its release run ``release-1.1f`` (``runs/release-1.1f.rst``, commit ``9f3baff``)
went through the whole flow, and stopped in the top's own checks before the top's
sign-off. Release 1.0 stays the signed-off release and builds from ``b1781aa``.

What 1.1 changes, on main:

- **Tile power recovery.** BUFx6f clock leaves, no dummy loads, logic with over 150 ps
  of setup slack moved to RVT and to x1 AO21/AO22, and a 12 ps hold margin in place of
  20. The tile measures 10.34 mW against 10.94 mW, with setup +49.3 ps at SS and hold
  +9.8 ps at FF (``ffe_tile-power-1``, equal in ``release-1.1`` and ``release-1.1f``).
- **Top clock tree.** Each gate copy drives its flops through BUFx4 leaves, one for up
  to 16 flops, in place of the builder's gated trees of BUFx24. The balance uses BUFx2
  delay buffers, a target of 490 ps, moves a late group to an earlier net of the tree,
  and balances the sample port groups 20 ps early. At global route the groups are
  balanced to their median arrival. In a placement estimate at TT the tree's cells fall
  from 9.37 to 4.40 mW (``moldavite_ffe-power-1``). Routed, the flat clock reads 537.6 ps
  latest and 76.2 ps of skew (``release-1.1f``).
- **Scan order.** The top's eight chains are stitched again after the tree, one clock
  leaf and branch at a time: 4,617 of 5,108 hops stay on one leaf, and the tree stage
  inserts 2,414 hold buffers against 3,930 in 1.0.
- **Hold repair at the ports.** Every hold repair of the top holds the input port nets,
  so that its buffers go behind each port's input buffer, beside its flop. Buffered at
  the port, each one had legalized the whole placement at global route (70 minutes in
  ``release-1.1``, 1 minute since) and driven the long wire to the input buffer (slew
  misses after the ECO in ``release-1.1b``). The ECO's FF round gives the sample ports'
  467 flops 30 ps of hold uncertainty, as the SRAMs get (``moldavite_ffe-hold-1``,
  ``release-1.1-starts``).
- **Views.** ``make views`` reads the final files and no longer runs the flow's finish.
- **Power account.** ``make power-breakdown-tile`` and ``power-breakdown-top`` split
  sign-off's power by unit and class, and ``make shift-power-tile`` and
  ``shift-power-top`` measure scan shift at 100 MHz. The 1.0 account below is corrected.

Open in 1.1:

- ``release-1.1f`` stopped on the top's flat hold at FF (-4.6 ps, ``scan_in[1]`` into
  tile 0, a shift path) and on the scan flush of chain 21 (one shift early). Sign-off,
  run by hand on that build, failed ``equiv`` and ``gatesim``: bit 7 of SRAM 3's write
  data comes from ``write_data_q[27]`` from the top's tree stage on: the scan restitch
  after the tree moved a scan-out buffer that also fed that bit. The restitch now
  leaves such buffers in place, checked at the tree stage only. The top's 1.1 power,
  clock power and own-cell power have no figure from a passing run.
- Hold cells: 8,595 at the top after the ECO in ``release-1.1f`` against the 2,500 of the
  target; 4,625 with the delay cells HB1xp67 to HB4xp67 in ``release-1.1d``, which
  stopped on two slew misses after the ECO's reroute. Most come from the ECO's FF round.
- The RTL changes that the plan allowed (a narrower T1 cut, slicers that select the
  level before one error compare) were not made, and the tile's flops upsized by its
  setup repair (0.26 mW) were not shielded.

Release 1.0
-----------

Version
~~~~~~~

Moldavite-FFE 1.0 is commit ``b1781aa`` (``b1781aa49b24fdc060286af715b5e9a7910ea509``).
Its figures come from one ``make -j 3 signoff`` of that commit from a clean checkout,
run ``release-1`` (``runs/release-1.rst``). The commits after it change records,
documents and the pending list only; none changes a file that the build reads.

Contents
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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
