moldavite_ffe ECO 9: the reset flag ECO's route recorded from the release run and written again
================================================================================================

A development record. After ``release-1.3``, the reset flag ECO's route was recorded
from that run's build, as the capture stride's routes were (``moldavite_ffe-eco-7``),
so that a later release run writes it in place of routing it.

What was run
------------

At commit ``6965780``, in the release run's worktree, on 2026-12-25::

   make eco-record-routes ECO_NAME=reset_flag                        41 s

   ECO wires: 43 nets recorded, 41 listed
   eco_route_post_slow: no nets to route, nothing recorded
   eco_route_post_fast: no nets to route, nothing recorded
   eco_route_last_slow: no nets to route, nothing recorded

The record, ``eco/reset_flag/routes/eco_route.json.gz``, holds the wires of the 43 nets
that the route changed (the 41 listed, the held net that crossed a new cell, and one
more whose wire the router changed) and the digests of its input (``7_4_fast.odb``) and
output (``7_5_route.odb``).

Then, in a second worktree of ``6965780`` with the record copied in, whose ``build/``
linked the release run's tile, release 1.1's top and capture stride top, from 16:07 to
16:28 with 6 threads (beside CI)::

   make eco-stages ECO_CORES=6

It printed the release run's lines, with the route's two rounds replaced by::

   ECO wires: 43 recorded nets written, 41 listed

and took 21 minutes, where the release run's reset flag stages took 78.

Result
------

The final top of the replay and the release run's were compared by ``eco_wires.py``'s
digests (every instance's master, place, orientation and pin connections, and every
signal net's raw wire), by their SPEF, netlist and SDC with the SPEF's date line left
out, and by their GDS with the date fields of its 185 library and structure headers
set to zero::

   layout  5d230bde751a5619...  equal
   wires   c181e58552b57807...  equal
   6_final.spef, 6_final.v, 6_final.sdc  equal
   6_final.gds  equal but for the header dates

So a release run from a commit that holds the record builds release 1.3's top wire for
wire, without the router's whole-die passes. The record was not taken through
``make signoff`` end to end; the sign-off run of the written top is not repeated here,
since its databases equal the signed-off ones.
