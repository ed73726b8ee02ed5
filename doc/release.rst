Releases
========

Release 1.3
-----------

Version
~~~~~~~
Moldavite-FFE 1.3 is commit ``6965780``. Its figures come from one ``make -j 3 signoff``
of that commit in a fresh worktree, run ``release-1.3`` (``runs/release-1.3.rst``),
which rebuilt release 1.1's tile and top, ran the capture stride ECO on that top with
its routes written from their records (release 1.2's top, wire for wire), ran the reset
flag ECO on the result, and signed off the tile and the delivered top: SIGNOFF PASS on
both (27 and 30 checks).

What changed
~~~~~~~~~~~~
Release 1.3 mends the reset flag. A ``CLEAR_RESET_FLAG`` acknowledged while ``rst_n`` was low, up to a few ns before it
rose, or just before a short core reset, reached the core after it had left reset and
cleared the flag that the reset set, so firmware missed the reset. The core now ignores
a clear that reaches it in its first 24 cycles out of reset. A clear acknowledged before
``rst_n`` rises never clears the flag that the reset set, and one acknowledged 25 ns or
more after it does (:doc:`interface`, Resets; the derivation is in :doc:`spec`,
Crossings).

- The RTL change (a 5-bit count that arms the clear) and the testbench's ``reset_flag``
  run are the patch set ``eco/reset_flag``, applied after ``eco/capture_stride`` by
  ``make eco-sources``. Release 1.1's RTL, testbench and model stay as they are.
- The ``reset_flag`` run sweeps the rise of ``rst_n`` and short resets of 0.3 to 4 ns
  across the clear's crossing, with second clears 0 to 4 ``cfg_clk`` cycles after a
  first, and checks that clears written 23 to 28 ns after a short reset, or as soon as
  ``CORE_IN_RESET`` reads 0, clear the flag. On release 1.2's RTL it fails (76 of its
  points report the flag at 0); on the mend it passes.
- The ECO runs on release 1.2's final top, which ``make signoff`` rebuilds first, with
  the same stages and margins as the capture stride's and its own sign-off
  configuration (``signoff/moldavite_ffe_reset_flag.toml``).
- ``make signoff`` now judges the tile and this top only. Release 1.1's top and the
  capture stride top are built as the starts of the ECOs and are not delivered.
- The capture stride's routes are written from records of a build that routed them
  with release 1.2's settings (``eco/capture_stride/routes``, ``eco_wires.py``), and
  each stage stops unless its input and result equal the recorded ones; on this
  machine each route round on the whole top took 28 to 45 minutes, and routing the
  capture stride's rounds again would keep a release run from ending within a working
  session (``runs/moldavite_ffe-eco-7.rst``, ``runs/release-1.3.rst``).

Figures
~~~~~~~
From ``release-1.3`` (sign-off of the delivered top, and the project's checks on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release-1.2``)
     - ECO target
     - Release 1.3
   * - sign-off of the delivered top, locked limits
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - ``cells_moved`` / ``cells_added``
     - 0 / 234 (its own ECO)
     - 0 / at most 100
     - 0 / 31 (2 removed)
   * - ``nets_rerouted``
     - 400 (its own ECO)
     - at most 500
     - 45
   * - setup at SS / hold at FF, sign-off
     - +29.2 / +5.2 ps
     - not negative
     - +25.0 / +4.3 ps
   * - setup at SS / hold at FF, flat
     - +12.8 / +5.2 ps
     - not negative
     - +12.8 / +4.3 ps
   * - ``power_mw``, same workload
     - 139.09 mW
     - at most 139.5 mW
     - 139.10 mW
   * - latency, throughput
     - 6 cycles, 64 a cycle
     - unchanged
     - 6 cycles, 64 a cycle
   * - flat clock insertion / skew
     - 528.8 / 80.0 ps
     - (at most 595 / 100 ps)
     - 528.8 / 80.0 ps

The ECO added 27 patch cells (the hold-off count's five registers among them) and 4
hold cells, and removed the two gates of ``clear_armed``'s old next state; its repairs
after the route found nothing to mend. The flat clock, feeder fanout, SLVT share,
channels and floorplan checks, the scan flush of all 24 chains (the five new flops in
chains 17, 19 and 22), the four-state run on the patched RTL and ``make eco-check``
(16 bench items, 100% line and branch coverage, 96.7% of mutants killed) pass.
``make eco-image`` draws the nets that the ECO routed and its new cells
(``doc/images/moldavite_ffe_eco_reset_flag.png`` and ``..._zoom.png``).

What limits the figures
~~~~~~~~~~~~~~~~~~~~~~~
- Sign-off's worst setup path, +25.0 ps, runs from the core reset synchronizer's second
  stage to a clock gate's enable in ``u_multiples``; the core reset now also resets the
  hold-off count. The flat read (+12.8 ps) is unchanged from release 1.2.
- One mutant survives: a count that starts at 8, a hold-off of 16 cycles, which the
  project's tests at the port clocks do not tell from 24 in RTL simulation; 24 leaves
  room for metastable synchronizer stages (``runs/moldavite_ffe-eco-6.rst``).
- The top's own cells read 17.26 mW (1.1 target 17.0, pending), and the hold cells are
  release 1.1's 6,153 plus the two ECOs' 30 and 4.
- Shift power of the delivered top and ``signoff run --release`` were not run.
- At commit ``6965780`` the reset flag ECO's route is not recorded, so that commit
  routes its 42 nets again (two rounds, 39 and 28 minutes on 14 threads in
  ``release-1.3``). On main after 1.3 it has a record from this run's build
  (``runs/moldavite_ffe-eco-9.rst``).

Release 1.2
-----------

Version
~~~~~~~
Moldavite-FFE 1.2 is commit ``e861e7f``. Its figures come from one ``make -j 3 signoff``
of that commit in a fresh worktree, run ``release-1.2`` (``runs/release-1.2.rst``),
which rebuilt release 1.1's tile and top with release 1.1's figures exactly, signed
them off, ran the ECO on that top and signed the ECO'd top off: SIGNOFF PASS on all
three (27, 29 and 30 checks).

What changed
~~~~~~~~~~~~
Release 1.2 adds the capture stride: ``CAPTURE_STRIDE`` at 0x020, with which a capture
records every (S+1)-th valid word (:doc:`interface`). It is made as a functional ECO on
release 1.1's final top, which ``make signoff`` rebuilds from this checkout first.

- The RTL change, the testbench runs and the model are patches in
  ``eco/capture_stride``, applied to a copy by ``make eco-sources``. The decision side
  follows a record flag that each written word carries, and the SRAM write terms are
  release 1.1's. Release 1.1's bubbles run probed 0x020 as an unused address and now
  probes 0x028. A design review by an engineer who did not write the change is rows
  DR-28 to DR-45 of :doc:`design_review`.
- ``make eco-check`` (in CI) runs the patched model's tests, the four-state run and
  signoff's lock, design, bench, coverage and mutant checks on the patched copy; all
  pass (15 bench items, 100% line and branch coverage).
- The ECO's stages: synthesis of the patched RTL by the top's flow, the patch
  (``eco_patch.py``: the changed registers' cones, with every reused net proved by z3,
  port inputs taken from the start's input buffers), placement of the new cells with
  every start cell locked, timing repair at SS and FF before and after the route with
  release 1.1's ECO margins, a route of the touched nets alone
  (``eco_route_nets.tcl``), and the flow's own finish.
- The router's failure in earlier ECOs was traced to the guides that the database
  keeps for every net (``moldavite_ffe-eco-3``); with them cleared on held nets, the
  touched nets route alone (``moldavite_ffe-eco-4``; in ``release-1.2`` 347 nets in
  three rounds to no violation).
- The repair after the route cannot use the resizer's rebuffering on this database
  (``RSZ-0074``, also after a fresh global route of every net). Where a path falls under
  5 ps at SS, the ECO moves the patch's new loads of each start net on it behind one
  buffer; in ``release-1.2`` that took the new sample side's 7 loads off ``in_valid``'s
  branch to ``u_ram_0``'s input gates (the path of DR-28), from -3.1 to +6.5 ps in the
  repair session.
- The development runs of ``moldavite_ffe-eco-5`` found two faults that sign-off
  caught and the project's checks did not: new register names without the database's
  escaped brackets (``parasitics``, ``power``), and new loads hung on port nets in place
  of their input buffers (``port_buffers``). Both are fixed in ``eco_patch.py``; a
  comparison of every port's loads in the start and the patch now shows no change.

Figures
~~~~~~~
From ``release-1.2`` (sign-off of the ECO'd top, and the project's checks on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1k``)
     - ECO target
     - Release 1.2
   * - sign-off of the ECO'd top, locked limits
     - n/a
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - ``cells_moved`` / ``cells_added``
     - n/a
     - 0 / at most 400
     - 0 / 234 (11 removed)
   * - ``nets_rerouted``
     - n/a
     - at most 1,000
     - 400
   * - setup at SS / hold at FF, sign-off
     - +20.7 / +4.0 ps
     - not negative
     - +29.2 / +5.2 ps
   * - setup at SS / hold at FF, flat
     - +13.1 / +4.0 ps
     - not negative
     - +12.8 / +5.2 ps
   * - ``power_mw``, same workload
     - 139.05 mW
     - at most 139.5 mW
     - 139.09 mW
   * - latency, throughput
     - 6 cycles, 64 a cycle
     - unchanged
     - 6 cycles, 64 a cycle
   * - flat clock insertion / skew
     - 526.5 / 79.8 ps
     - (at most 595 / 100 ps)
     - 528.8 / 80.0 ps

The flat clock, feeder fanout, SLVT share, channels and floorplan checks, the scan flush
of all 24 chains (28 new flops in six of them) and the four-state run on the patched
RTL pass. ``make eco-image`` draws the nets that the ECO routed and its new cells
(``doc/images/moldavite_ffe_eco_capture_stride.png`` and ``..._zoom.png``).

What limits the figures
~~~~~~~~~~~~~~~~~~~~~~~
- The flat setup slack (+12.8 ps) is the tightest read of the ECO'd top; sign-off
  (+29.2 ps) times the tiles by their views.
- The top's own cells read 17.25 mW (1.1: 17.21 mW against the 1.1 target of 17.0,
  pending), and the hold cells stay release 1.1's 6,153 plus the ECO's 30.
- Shift power of the ECO'd top and ``signoff run --release`` were not run.
- Every route of a few nets on this top costs 15 to 25 minutes, since the router
  prepares the whole die, so the ECO's stages take about two hours.

Release 1.1
-----------

Version
~~~~~~~

Moldavite-FFE 1.1 is commit ``c16252c``. Its figures come from one ``make -j 3 signoff``
of that commit from a clean checkout, run ``release-1.1k`` (``runs/release-1.1k.rst``):
``SIGNOFF PASS ffe_tile: 27 passed`` and ``SIGNOFF PASS moldavite_ffe: 29 passed``, with
the project's checks, both scan flushes and the four-state run passing. The commits
after it change records, documents and the pending list only. Release 1.1 lowers power
at 1.0 GHz with the same RTL (unchanged since ``40244ea``), outlines and locked limits.
Release 1.0 builds from ``b1781aa``.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``release-1``)
     - 1.1 target
     - 1.1 (``release-1.1k``)
   * - Top ``power_mw``, workload run at TT
     - 149.19 mW
     - at most 141 mW
     - 139.05 mW
   * - Top's own cells (``power_mw`` less ``macro_power_mw``)
     - 22.59 mW
     - at most 17.0 mW
     - 17.21 mW, missed
   * - Top ``clock_power_mw``
     - 8.46 mW
     - at most 5.5 mW
     - 3.90 mW
   * - Hold cells at the top
     - 9,156
     - at most 2,500
     - 6,153, missed
   * - Tile ``power_mw``
     - 10.94 mW
     - at most 10.4 mW
     - 10.34 mW

The top's ``macro_power_mw`` of 121.84 mW is the eight tiles at their own run's
10.343 mW, the five SRAMs by their Liberty (14.10 mW) and the 5 mW a SRAM that the IR
analysis plans (25.00 mW). The two missed targets stand in ``signoff/pending`` with
their three attempts and causes.

What 1.1 changes
~~~~~~~~~~~~~~~~

- **Tile power recovery.** BUFx6f clock leaves, no dummy loads, logic with over 150 ps
  of setup slack moved to RVT and to x1 AO21/AO22, and a 12 ps hold margin in place of
  20: 10.34 mW, setup +49.3 ps at SS, hold +9.8 ps at FF (``ffe_tile-power-1``).
- **Top clock tree.** Each gate copy drives its flops through BUFx4 leaves, one for up
  to 16 flops, in place of the builder's gated trees of BUFx24. The balance is built
  from HB4xp67 delay cells of about 75 ps at SS and trimmed with BUFx2, to a target of
  490 ps; a late group moves to an earlier net of the tree, and the sample port groups
  are balanced 20 ps early. The clock network takes 3.90 mW, its delay cells 0.98 mW
  (``moldavite_ffe-power-1``, ``moldavite_ffe-power-2``).
- **Scan order.** The 24 top chains are stitched again after the tree, one clock leaf
  and branch at a time, and the restitch checks that every data load of a chain flop
  still hangs on that flop (6,252 loads). ``make scan-reorder-bad`` runs it on its own
  database and on a forked chain, mixed clocks and a moved data load.
- **Hold at the top.** Every hold repair holds the input port nets, so its buffers go
  behind each port's input buffer. The ECO repairs hold only at endpoints under 5 ps,
  and gives them 10 ps more hold uncertainty so that they keep 15 ps against the
  reroute; the sample and scan-in ports' flops take 40 ps of hold uncertainty and the
  SRAMs 30 ps, since flat timing measures the port budget from another reference flop
  than the top's own timing does (``release-1.1f``, ``release-1.1h``).
- **Slew after the reroute.** The ECO's reroute lays some long nets differently each
  time; ``eco_slew.tcl`` reads the rerouted top at SS and, when a limit is missed,
  repairs and routes again (``moldavite_ffe-power-2``, ``release-1.1j``).
- **Scan flush.** The flush gives every flop and latch 20 ps of clock-to-output, so a
  flop behind more zero-delay clock gates no longer takes the new bit in the same
  shift; ``make scan-flush-bad`` shows that it fails on a flop whose scan enable is
  tied low.
- **Views.** ``make views`` reads the final files and no longer runs the flow's finish.
- **Power account.** ``make power-breakdown-tile`` and ``power-breakdown-top`` split
  sign-off's power by unit and class, and ``make shift-power-tile`` and
  ``shift-power-top`` measure scan shift at 100 MHz (19.27 mW for the whole block on
  1.0's databases, ``release-1-rebuild``; not measured on 1.1's).

How 1.1 was reached
~~~~~~~~~~~~~~~~~~~

Ten starts of the release run came before ``release-1.1k`` (``release-1.1``,
``release-1.1b`` to ``release-1.1j``; ``runs/release-1.1-starts.rst``,
``runs/release-1.1f.rst``, ``runs/release-1.1-starts-2.rst``). They found the restitch
moving a data load into SRAM 3 (``equiv`` and ``gatesim`` failed by hand on
``release-1.1f``), the flush's race, the flat hold misses at the ports, slew misses
after the ECO's reroute, and the delay cells' cost to the sample ports' setup and to the
balance at global route.

Open after 1.1
~~~~~~~~~~~~~~

- The hold-cell and own-cell targets, as above.
- The RTL changes that the plan allowed (a narrower T1 cut, slicers that select the
  level before one error compare) were not made: each needs a design review by someone
  who did not write it. The tile's flops upsized by its setup repair (0.26 mW) were not
  shielded.
- Shift power was measured on 1.1's databases after the release: 17.24 mW for the
  whole block at 100 MHz and TT, against 19.27 mW on 1.0's
  (``release-1.1-shift-power``).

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
