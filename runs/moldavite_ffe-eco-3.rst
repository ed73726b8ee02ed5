moldavite_ffe ECO 3: routing only an ECO's nets on the routed top
=================================================================

Release 1.2 is to be an ECO on release 1.1's routed top, in which only the changed
nets are routed and every other net keeps its wires. Two earlier attempts on this top
failed (``moldavite_ffe-eco-1``, ``moldavite_ffe-eco-2``, and the trial in
``moldavite_ffe-clean-1``). These trials find why, and test routing with the guides
of the held nets cleared. They ran outside make, in a scratch work folder
(``/var/cache/moldavite/eco-route-trial``), on release-1.1k's ``6_final.odb``, with 8
threads, one detailed route at a time.

The trial ECO
-------------

A script on the routed top added 194 cells: 110 ``BUFx2_ASAP7_75t_L`` with
``insert_buffer`` on output nets of ``u_capture`` and ``u_regs``, and 42
``SDFHx1_ASAP7_75t_L`` flops, each with an ``AND2x2_ASAP7_75t_L`` on its D pin. Each
flop is clocked from the nearest of the ungated ``clk`` leaves of ``u_capture``, takes
the SE net of a capture flop, and is stitched into the chain ahead of it. Every fill
cell was taken out, the new cells were legalized with every old cell locked (194
moved, at most 3.2 um), and the fill was put back except for the 587 cells under new
cells, whose gaps took 347 new fill cells. That touched 403 nets, 3 of them clock
leaves. No net of the routed top carries a non-default rule: ``global_route.tcl``
takes them off before the first global route.

Cause
-----

Release 1.1's routed top stores global-route guides for 40,422 of its 40,453 nets, and
the incremental global route rewrites only the guides of the nets that it routes
again. The detailed router reads every guide (381,192 in the top's full reroute) and
assigns tracks for all of them. In OpenROAD's source, ``FlexDR::initFromTA`` then adds
the assigned segments to the wires of every net that has guides, whether it is routed
or not, and ``FlexDR::main`` skips the nets with wires (``hasInitialRouting``) only in
its first three passes. A kept net so got a second set of segments beside its own
wires, which is what ``moldavite_ffe-eco-2`` saw as track assignment over 159,269
vertical wires and 491,295 violations at 20% of the first pass. The old method was not
run again here, so this rests on the source and on those counts. Why the trial of
``moldavite_ffe-clean-1`` kept the other nets (5,250 violations after 50 minutes) was
not found.

With the guides of every held net cleared, the router assigned only the listed nets::

   [INFO DRT-0157] Number of guides:     3716
   [INFO DRT-0184] Done with 1568 vertical wires in 8 frboxes and 1238 horizontal wires in 15 frboxes.

Its first two passes still cover the whole die and load every held wire: 7.4 and 6.7
minutes, 18.3 GB, as for a full route. Later passes work only around violations, in
seconds to a minute each.

Two kinds of violation did not mend. Held M2 wires that cross the M2 pins and
obstructions of the new ``SDFHx1`` cells stayed as shorts from the 4th pass on (24 of
the 91 after the 4th pass, each a held net against a new flop), as did a few shorts
between listed and held nets beside old pins::

   violation type: Short
           srcs: net:net489 inst:eco_scan_flop_2
           bbox = (106.2900, 81.3780) - (106.6190, 81.3960) on Layer M2

The router does move held wires in its later passes: after the last trial 146 held
nets had changed wires against ``6_final.odb``, against 44 that the script listed
itself.

Method
------

``flow/moldavite_ffe/eco_route_nets.tcl`` reads ``ECO_ROUTE_ODB`` and the nets named in
``ECO_ROUTE_NETS``, and:

- adds every held net whose wire overlaps a pin or obstruction of a cell on a listed
  net (31 in the trial ECO, all at new ``SDFHx1`` cells, 28 s in Tcl);
- removes the listed nets' wires and clears the guides of every other net;
- global-routes the listed nets alone (``grt::add_net_to_route``);
- routes for five passes, then routes again every net named in the remaining
  violations, with the guides of all other nets cleared once more, since the global
  router writes those of its first round again;
- stops with an error when a listed net has no wire, ``design_is_routed`` fails, or
  violations remain, and writes ``ECO_ROUTE_OUT`` only when clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Method
     - Nets routed
     - Time
     - Violations
     - Held nets changed
   * - Old: every guide kept (``moldavite_ffe-eco-2``)
     - every net
     - stopped after 12 minutes
     - 491,295 at 20% of the first pass
     - not measured
   * - Guides cleared on held nets
     - 403
     - stopped in the 12th pass, about 28 minutes
     - 610, 114, 103, 91, then 86 to 89
     - not measured
   * - Crossing held nets added
     - 434
     - stopped in the 21st pass, about 26 minutes
     - 703, 34, 37, 9, then 8 to 6
     - not measured
   * - Second round on the violations' nets (the script)
     - 434, then 13
     - 36.3 minutes in all
     - 9 after the first round; 37, 12, 20, then 10 to 26, 13 at the end
     - 146 of 40,244

Failed and unchecked
--------------------

- The script does not yet give a clean result on the trial ECO: it stopped with 13
  violations (10 shorts on M2, 3 end-of-line keep-outs), as it must. A full reroute
  (``eco_route.tcl``) stays the ECO's route step until it does.
- Each round costs two passes over the whole die (about 14 minutes and 18 GB), however
  few nets it routes. The scratch session from the DEF with the held nets as special
  wiring, which would load no held net into the router, was not tried.
- Marking the held wires FIXED (``FlexDR::main`` then keeps every full pass
  incremental) was not tried.
- No ``DRT-1231`` was met. Antennas, timing, the filled database's DRC in KLayout and
  sign-off were not run on the trial's result.
