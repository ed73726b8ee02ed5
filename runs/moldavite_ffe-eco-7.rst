moldavite_ffe ECO 7: the reset flag ECO on a rebuilt capture stride top
=======================================================================

A development record. The reset flag ECO (``eco/reset_flag``) ran on the rebuilt
capture stride top of ``moldavite_ffe-eco-6`` to see the patch, the route and the
frozen, placement and goal checks before the release run reaches them. That start was
the capture stride ECO's routed top before its repairs after the route
(``build/eco_capture_stride/patch/7_5_route.odb``, whose lines matched ``release-1.2``
up to there), since its last rounds had not run; it is therefore not release 1.2's
final top, and nothing here is a sign-off of the delivered top.

What was run
------------

At commit ``7a471e2``, on 2026-12-25 from 01:57 to 04:59 UTC, with 4 threads at low
priority beside the release run of the same commit::

   make eco-stages ECO_NAME=reset_flag_dev \
     ECO_START=build/eco_capture_stride/patch/7_5_route.odb ECO_CORES=4 ECO_ROUTE_CORES=4

``ECO_NAME`` only names the work folder and the new cells (``eco_reset_flag_dev_*``); the
patch sets are the default ``capture_stride reset_flag``. Then ``signoff run
signoff/moldavite_ffe_reset_flag.toml`` with ``-D eco_results=`` the trial's results and
``-D start_results=`` a folder whose ``6_final.odb`` is the trial's start, with
``--only``, in ``build/signoff-rfdev`` and ``build/signoff-rfdev2``.

Lines
-----

As the stages printed them::

   27 cells created (5 registers), 1 pins rewired
   2 dead cells removed
   chains lengthened: [('scan_in[17]', 2), ('scan_in[19]', 2), ('scan_in[22]', 1)]
   ECO place: 27 new cells
   ECO nets: 37 nets to route, 42 cells new, moved or resized (0 start cells moved)
   ECO repair at slow: setup WNS -3.1 ps, hold WNS 8.7 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: new loads of 0 start nets isolated, setup WNS -3.1 ps (new nets unrouted)
   ECO repair at slow: 0 cells added
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -9.4 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 13 cells added
   ECO nets: 57 nets to route, 64 cells new, moved or resized (0 start cells moved)
   ECO route: 58 nets routed, 4 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS -3.1 ps, hold WNS 16.7 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: setup WNS 158.8 ps, hold WNS 4.8 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: setup WNS -3.1 ps, hold WNS 16.7 ps, 0 slew and 0 capacitance violations
   ECO nets: 57 nets to route, 64 cells new, moved or resized (0 start cells moved)

The two removed cells are ``_395_`` (OA21x2) and ``_393_`` (INVx1), the names that the
configuration's ``[frozen]`` except list gives. The -3.1 ps at SS is the start's own
path: the patch hung no new load on a start net of it (``0 start nets isolated``), and
in ``release-1.2`` the capture stride's own repair after the route took that path
(``in_valid`` to ``u_ram_0``'s input gates) from -3.1 to +6.5 ps, a round that this
start had not had.

Sign-off items on the trial
---------------------------

``build/signoff-rfdev`` (``--only lock,design,frozen,structure,crossings,equiv,placement,routing,power,goals``)::

   PASS  structure    7 of 7 items passed, 90 s
   PASS  crossings    9 of 9 items passed, 125 s
   PASS  placement    4 of 4 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  frozen       7 of 7 items passed, 234 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 5 changes
   ERROR power        0 of 1 items passed, 766 s
           error run: macro.report: there is no file build/signoff-tile-full/report.json
   PASS  routing      6 of 6 items passed, 826 s

The trial's build had no tile sign-off run, so power could not count the tiles, and the
goals that read power or the bench failed for want of their figures. The figures that
the goals read from the layout: ``cells_added`` 40 (goal at most 100), ``cells_moved`` 0
(goal 0), ``cells_removed`` 2, ``nets_rerouted`` 76 (goal at most 500), router
violations 0.

``build/signoff-rfdev2`` (``--only lock,frozen,power,slack,goals``), with the tile's
``report.json`` copied from the release run's tile sign-off::

   PASS  frozen       7 of 7 items passed, 177 s
   FAIL  slack        41 of 42 items passed, 332 s
           fail setup/func/SS: -0.003125 ns (at least 0), u_ingress/in_valid$_SDFF_PN0_/QN to u_ram_0/u_input_gate/u_icg_16/ENA; 3 of 14066 endpoints miss, by 0.008792 ns in all
   PASS  power        4 of 4 items passed, 482 s
   figures: power_mw=56.354 period_ns=1 setup_slack_ns=-0.003125 hold_slack_ns=0.004814 own_cells_power_mw=17.26

The setup miss is the start's path named above. Power counted the eight tiles at 0 mW
(``power/instances.tsv``) and only the SRAMs as macros (``macro_power_mw`` 39.09), with
the tile report taken from another build's folder, so ``power_mw`` here is not the
top's. The own cells read 17.26 mW, against 17.25 mW on release 1.2's top; with the
tiles at their run's 10.343 mW the top would read about 139.10 mW (goal at most 139.5).
That sum is arithmetic, not a sign-off figure. Hold at FF read +4.8 ps.

The release run that was stopped
--------------------------------

Beside the trial, ``make -j 3 signoff`` of ``7a471e2`` ran in a fresh worktree with an
empty ``build/`` link from 01:57 (log stamps in UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Minutes
   * - tile, synthesis to sign-off (``SIGNOFF PASS ffe_tile: 27 passed``, power 10.343
       mW, setup +49.3 ps, hold +9.8 ps, as in ``release-1.2``)
     - 02:44 (sign-off later, beside the top)
     - 47
   * - release 1.1's top, synthesis to GDS, with the lines of ``release-1.1k``
     - 05:12
     - 148
   * - capture stride: patch, placement and the repairs before the route, with the lines
       of ``release-1.2``
     - 05:24
     - 12
   * - capture stride, first round of the first route (347 nets): pin access 5
       minutes, the router's passes 0 and 1 19.5 and 19.1 minutes, 2.4 CPU hours each
     - stopped at 06:13, in pass 3
     - 49

On this machine every round of a route on the whole top costs about 45 minutes on 8
threads, whatever the number of nets, and the two ECOs have nine rounds between them
(six in release 1.2's capture stride, two or three in the reset flag's). The run was
projected to end after eight hours and was stopped.

Recorded routes
---------------

``flow/moldavite_ffe/eco_wires.py`` records the wires that a route changed and writes
them again. On the first route of the rebuilt capture stride (input
``7_4_fast.odb``, output ``7_5_route.odb``, both from the development build of
``moldavite_ffe-eco-6``, whose route printed ``release-1.2``'s lines)::

   ECO wires: 402 nets recorded, 334 listed          (record, 68 s)
   ECO wires: 402 recorded nets written, 334 listed  (apply on 7_4_fast.odb, 44 s)

Every signal net's raw wire data and every instance's master, place, orientation and
pin connections equal the route's output after the apply (the script's own digest
comparison). The parasitics that ``eco_extract.tcl`` extracts from the written
database equal those extracted from the routed one, line for line but the date
(70,588,836 bytes each). The fresh release worktree's own ``7_4_fast.odb``, built from
nothing this session, has the record's input digests for placement, connectivity and
wires, so a clean build reaches the same route input. Through make
(``build/eco_cs_replaytest``, the capture stride's ``7_5_route.odb`` target from its
``7_4_fast.odb``) the written top equalled the routed one, in 79 s.

The apply stops on a wrong input, as seen:

::

   apply to 7_5_route.odb (already routed):          ECO wires: the input's wires differ from the record's
   apply with the list of another stage (22 nets):   ECO wires: the nets to route differ from the record's (22 against 334)
   apply after a patch with both patch sets:         ECO wires: the nets to route differ from the record's (367 against 334)

The third came from a make run that rebuilt the patch with the reset flag's patch set
as well, by mistake; the record refused it. Making the record twice gives the same file
(the gzip header carries no time).

Python's wire decoder does not return a RECT's offsets (``getRect`` takes them as
output arguments, which the binding does not wrap), so ``eco_wires.py`` reads them from
the raw wire data, in order; the digest comparison after the apply shows that the
order holds.

The development build then ran the capture stride's repair after the route with
release 1.2's settings (``make eco-capture-stride``, from 06:13) and printed its lines::

   ECO repair at slow: setup WNS -3.1 ps, hold WNS 10.9 ps, 0 slew and 0 capacitance violations
   ECO repair: 7 new loads of net9191 behind eco_capture_stride_iso_1
   ECO repair at slow: new loads of 1 start nets isolated, setup WNS 6.5 ps (new nets unrouted)
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -1.2 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 8 cells added

That route's record is ``eco_route_post_slow.json.gz`` (``ECO wires: 2 nets recorded,
2 listed``). The build went on to the end, at 08:34, with the rest of release 1.2's
lines::

   ECO route: 16 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.3 ps, 0 slew and 0 capacitance violations
   ECO nets: 347 nets to route, 309 cells new, moved or resized (0 start cells moved)

The route after the repair at FF is recorded in ``eco_route_post_fast.json.gz``
(``ECO wires: 17 nets recorded, 16 listed``); the last repair at SS added no cell and
routed nothing, so it has no record. ``make ci`` in a clean clone of ``a3ba9b1`` with an empty HOME passed its 9
steps in about 18 minutes beside that build.

With the three records in the tree (``5357aab``), the capture stride's stages ran again
from release 1.1's rebuilt top in a folder of their own (``make eco-capture-stride
ECO_WORK=...``, 8 threads, the patched netlist copied from the routed build), from 08:36
to 09:07 UTC: 31 minutes, with every route written from its record
(``ECO wires: 402``, ``2`` and ``17 recorded nets written``) and every line of
``release-1.2`` printed again, to ``ECO nets: 347 nets to route, 309 cells new, moved or
resized (0 start cells moved)``. Its ``6_final.odb`` equals the routed build's in every
instance's master, place, orientation and pins and in every signal net's raw wire, and
its ``6_final.spef`` equals the routed build's but for the date line.

What it decided
---------------

The patch, the frozen except list, the route and the repairs work on the capture stride
top as they did on release 1.1's, and the layout goals hold with room. A release run
does not fit in a session on this machine while the capture stride, which is released
and frozen, is routed again in every build, so its routes are written from records
made from a build that routed them, and are checked against them. The capture stride's
routes after its repairs ran again in the development build with release 1.2's
settings, to be recorded too.
