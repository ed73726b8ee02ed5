moldavite_ffe ECO 8: the reset flag ECO on the capture stride's final top, ahead of the release run
===================================================================================================

A development record. The reset flag ECO (``eco/reset_flag``) ran on the development
build's capture stride final top, the one that printed all of ``release-1.2``'s lines
and that the recorded routes rebuild wire for wire (``moldavite_ffe-eco-7``), to see
its stages, the delivered top's checks and its sign-off items before the release run of
the same commit reached them. Nothing here is a sign-off: the release run
``release-1.3`` is.

What was run
------------

At commit ``6965780``, on 2026-12-25, in a worktree whose ``build/`` held links to the
development build's tile, release 1.1's top and capture stride top, at low priority
beside the release run::

   make eco-stages ECO_CORES=4 ECO_ROUTE_CORES=4                    10:30 to 13:20
   make eco-checks eco-scan-flush eco-views TOP_CORES=4             13:32 to 13:58
   signoff run signoff/moldavite_ffe_reset_flag.toml -j 4 \
     --out build/signoff-reset_flag-prev                            13:58 to 15:25

Lines
-----

As the stages printed them (fillers' lines left out)::

   38912 cells in the start database, 28711 in the resynthesized netlist
   27 cells created (5 registers), 1 pins rewired
   2 dead cells removed
   chains lengthened: [('scan_in[17]', 2), ('scan_in[19]', 2), ('scan_in[22]', 1)]
   ECO place: 27 new cells
   ECO nets: 37 nets to route, 42 cells new, moved or resized (0 start cells moved)
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 8.7 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added
   ECO repair at fast: setup WNS 158.7 ps, hold WNS -9.5 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 4 cells added
   ECO nets: 41 nets to route, 49 cells new, moved or resized (0 start cells moved)
   ECO route: 1 held nets cross a cell of a listed net and are routed again
   ECO route: 42 nets to route, 40663 nets held
   ECO route: 42 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets to route, 40703 nets held
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.8 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: setup WNS 158.7 ps, hold WNS 4.7 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: setup WNS 6.5 ps, hold WNS 16.8 ps, 0 slew and 0 capacitance violations
   ECO nets: 41 nets to route, 49 cells new, moved or resized (0 start cells moved)

On the final capture stride top the start's own path already has +6.5 ps, so the
-3.1 ps of ``moldavite_ffe-eco-7`` does not return; the repairs after the route add
nothing, and one route of two rounds serves.

Checks and sign-off items
-------------------------

The project's checks (``make eco-checks eco-scan-flush eco-views``) all passed::

   Flat timing at slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 16.8 ps, TNS 0.0 ps
   Flat timing at fast: setup WNS 179.2 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps
   Flat clock PASS: latest 528.8 ps (limit 595 ps), skew 80.0 ps (limit 100 ps)
   Feeder fanout PASS: at most 2 loads (limit 24)
   VT share PASS: SLVT 0.0% of 38928 cells, limit 25%
   Channels PASS: widest 9.870 um (limit 10 um)
   Top floorplan check PASS
   SCAN FLUSH PASS
   View ports PASS: moldavite_ffe, 779 ports, 779 signal pins, 0 differences

The sign-off run ended ``SIGNOFF FAIL moldavite_ffe_reset_flag (not signed off): 26
passed; failed: power, ir, levels, goals, record``. Every check that reads the layout,
the netlist or the bench passed, among them ``frozen``, ``placement``, ``routing``,
``equiv``, ``rtl``, ``lvs``, ``slack`` (42 items), ``electrical``, ``crossings``,
``gatesim`` (24 items), ``mutants`` and ``drc`` (173 windows). The five that failed
did so for want of their inputs, not on the design: this build had no tile sign-off
folder, so ``power``, ``ir`` and ``levels`` stopped with ``there is no file
build/signoff-tile-full/report.json`` and the goals on power had no figure, and
``record`` wants the configuration's row in ``runs/signoff.csv``, which only a run with
``--record`` writes. The figures that it did measure: setup +25.0 ps at SS (sign-off;
``u_core_reset_sync/stage[1]`` to ``u_multiples/u_history_gate/u_icg_1/ENA``; release
1.2 read +29.2 ps, and the core reset now also resets the hold-off count), hold +4.7 ps at FF, ``cells_added`` 31,
``cells_moved`` 0, ``cells_removed`` 2 (``_393_`` and ``_395_``), ``nets_rerouted`` 45,
router violations 0, 38,928 placed cells. The surviving mutant is the one that
``moldavite_ffe-eco-6`` names (bit 3 of the hold-off count's reset value).

What it decided
---------------

The release run of the same commit would meet no fault of the ECO's own in these
checks, so it was left to run. Its reset flag ECO printed the same lines up to the
route; after the route, routed on 14 threads where this one had 4, its repairs read
hold +16.9 ps at SS and +4.3 ps at FF (``release-1.3``).
