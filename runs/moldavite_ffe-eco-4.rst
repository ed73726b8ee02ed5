moldavite_ffe ECO 4: the capture stride on release 1.1's routed top
===================================================================

Release 1.2 adds the capture stride (``CAPTURE_STRIDE``) as a functional ECO on the
final top of ``release-1.1k``. This record covers the first runs of the ECO's make
stages on that database, in the build folder of this checkout, with the start, the
tile views and the tile's sign-off report taken from ``release-1.1k``'s build::

   make eco-route TILE_VIEWS=.../ffe_tile/views ECO_START=.../6_final.odb TOP_RESULTS=...

It is a trial: release 1.2 is cut only from one clean ``make signoff``, which rebuilds
that start itself.

Patch
-----

The patched RTL is synthesized by the top's own flow. ``eco_patch.py`` compares it with
the start endpoint by endpoint (register next states, clock gate enables, macro inputs,
output ports) on random signatures, and proves every endpoint of the changed units that
looks unchanged, and every net that it reuses, with z3::

   12 changed and 28 new registers, 2261 endpoints of the changed units proved unchanged
   round 0: 167 gates to copy, 38 nets reused, 0 of them not equal, 8 registers joined by an OR term
   203 cells created (28 registers), 12 pins rewired
   11 dead cells removed

The changed registers are ``busy``, ``decision_active`` and ``sample_active`` of
``u_capture``, and ``ack_q`` and ``cfg_rdata[7:0]`` of ``u_regs``. Three attempts
brought the patch down:

.. list-table::
   :header-rows: 1

   * - Patch
     - Gates copied
     - Cells created
     - Cells removed
   * - Full cones of the changed registers
     - 578
     - 620
     - 268 (48 of them clock load cells, see below)
   * - Read-back after the register mux, decision side following a record flag
     - 520, then 344
     - 562, then 375
     - 251, then 168
   * - Read data of the stride as a kept net, joined by an OR gate a bit
     - 167
     - 203
     - 11

ABC maps ``ffe_regs`` anew for any change in it, so the read mux of the resynthesized
netlist shared almost no net with release 1.1's, and copying ``cfg_rdata``'s cones took
272 gates. With the stride's read data kept as a net of its own, each bit's new next
state is proved to be the old one OR'd with that net, and the patch adds one OR gate a
bit. The first sweep removed every cell whose output drove nothing, and so took 48 of
the clock tree's load cells (``clkload*``) that the frozen check then reported; the
sweep now starts from the rewired pins only.

The 28 new registers are scan flops (``SDFHx1``) on the clock leaf of the nearest
ungated register of their clock, each entered in the nearest chain of its clock with at
most one more than its share: 8 in chain 23 (``cfg_clk``) and 4 each in chains 17 to
20 and 22. The scan flush of all 24 chains passed on the placed patch (chains of 685 to
689 flops).

Placement and frozen figures
----------------------------

The new cells start at the mean of the cells they connect, the fillers within 4 um are
taken out, the legalizer moves only the new cells, and each filler that no new cell
covers goes back under its own name::

   ECO place: 3809 fillers taken out within 4 um
   max displacement           23.7 u
   ECO place: 2900 fillers put back, 39 one-site fillers in the gaps beside new cells

Sign-off's ``frozen`` check on the placed patch (before any route) gave
``cells_added`` 203, ``cells_removed`` 11 after the sweep's fix, ``cells_moved`` 0 and
``cells_resized`` 0; the one-site fillers are not counted.

Repair before the route
-----------------------

The placed patch timed at SS with placement estimates on the new nets and extracted
parasitics on the rest::

   ECO repair at slow: setup WNS 10.0 ps, hold WNS -6.0 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: setup WNS 161.2 ps, hold WNS -9.3 ps, 0 slew and 0 capacitance violations

The hold misses are new scan hops (``u_capture/sample_skip[7]/SI`` -5.96 ps at SS). At
SS the repair found no buffer within the setup margin (``RSZ-0064``); at FF it added
23 hold cells, five of them placed inside a tile's or SRAM's halo, which the legalizer
could not reach (``DPL-0036``) until the placement step moved them to their driver.

Two traps were met on the way and are fixed in the scripts:

- A session that extracts parasitics and then writes the database leaves every net's
  wires ordered, and the router then took the ordered wires of held nets for open
  ones: 484,161 violations at 20% of its first pass. The repair now reads a SPEF
  extracted in a session of its own (``eco_extract.tcl``).
- A third global route in one session stopped with ``GRT-0226`` and an assertion in
  FastRoute; each route round now runs in its own session.

Sign-off's checks on the placed patch
-------------------------------------

With the repaired, placed patch (``7_4_fast.odb``) as the final database and the
ECO's synthesis as ``files.synth``, two of sign-off's checks were run alone::

   PASS  frozen       7 of 7 items passed, 109 s
           note: placement: frozen.except allows 11 changes
           note: clock_tree: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed, 36 s
           note: compared only with scan_en = 0, scan_mode = 0

Figures of the frozen check: ``cells_added`` 226 (203 of the patch and 23 hold cells),
``cells_removed`` 11, ``cells_moved`` 0, ``cells_resized`` 0. The patched database is
thus proved equal, register by register, to the synthesis of the patched RTL before
any wire is drawn.

Route
-----

See ``moldavite_ffe-eco-3`` for the method. On the repaired patch, 341 nets were listed
(nets with one terminal, such as the unread ``cfg_addr[0]``, have nothing to route)
and 14 held nets that cross a new cell's pins were added. Each round runs in a session
of its own::

   round 1: ECO route: 355 nets to route, 40313 nets held
            [INFO DRT-0199]   Number of violations = 927.   (first pass, then 64, 35, 14, 10)
            ECO route: 355 nets routed, 10 violations left on 12 nets
   round 2: ECO route: 12 nets to route, 40656 nets held
            [INFO DRT-0199]   Number of violations = 56.  (then ... 1, 0)
            ECO route: 12 nets routed, 0 violations left on 0 nets

The route of the touched nets alone thus came out clean in two rounds, about 35 minutes
on 8 threads beside CI. Sign-off's ``frozen`` and ``equiv`` checks on the routed
database::

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  frozen       7 of 7 items passed, 90 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO target
     - Routed ECO (``7_5_route.odb``)
   * - ``cells_added``
     - at most 400
     - 226
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     -
     - 11 (listed under ``[frozen]`` ``except``)
   * - ``nets_rerouted``
     - at most 1,000
     - 371

Timing after the route
----------------------

The repair after the route timed the whole top at SS on extracted wires::

   ECO repair at slow: setup WNS -2.6 ps, hold WNS 7.9 ps, 0 slew and 0 capacitance violations
   u_ram_0/u_input_gate/u_icg_16/ENA (ICGx4_ASAP7_75t_L) 1324.51 1327.08   -2.57 (VIOLATED)

This is the path that the plan's review named first (DR-28): the new sample side reads
``in_valid``, and the patch's loads on that net slow the top's slowest path, to
``u_ram_0``'s input gates, by a few picoseconds. The write terms themselves are
unchanged. Nine endpoints missed at SS. The repair, which may only add buffers there
(for example to take the new loads off the critical branch), stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress/_899_/Y' and net 'in_valid' at grid (85215, 254505): found route to 1 pins, expected 3

because the route step had cleared the guides of every held net, ``in_valid`` among
them, and the repair had started an incremental global route. The repair was changed
to use no global route and started again from the routed database. It then stopped in
its first move with a crash in the same place, reached from the setup repair's
rebuffering::

   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
   6# rsz::BufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

So the resizer builds its buffer trees from global routes whenever the database holds
any, and on this database those of the held nets are gone. The next attempt is to give
the repair the guides of the start for the held nets (a copy of the database before
the route, with the routed nets' guides), or to take the new loads off ``in_valid``'s
critical branch by a buffer that the ECO places itself, as its patch step places the
new cells.

Not yet run
-----------

The repair after the route at SS and FF, its route, the finish, sign-off of the ECO'd
top as a whole, the project's flat timing, clock, fanout, Vt, channel and floorplan
checks on it, its scan flush after the route, its hand-off views and its power were
not reached in this trial; setup at SS (-2.6 ps before the repair) and hold at FF after
the route, and the power target of 139.5 mW, therefore have no figure yet. The RTL,
bench, coverage and mutants of the patched copy pass (``make eco-check``, and
``signoff --only lock,design,bench,coverage,mutants``: 15 of 15 bench items, line and
branch coverage 100%, 30 of 30 and 20 of 20 mutants caught), as does the four-state
run.
