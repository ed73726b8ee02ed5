Moldavite-FFE
=============

Moldavite-FFE is the feed-forward equalizer of one PAM4 receive lane, built in ASAP7 at
1.0 GHz as eight hardened tiles and a top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   release
