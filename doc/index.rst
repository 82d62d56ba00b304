Flathead-PME
============

Flathead-PME masks card numbers and national identifiers in the packets of
one 25GbE port, on their way from the MAC to the traffic manager.

.. toctree::
   :maxdepth: 2

   specification
   clock_gating
   interface
   integration
   match_tracking
   eco_layout
   design_review
   eco
