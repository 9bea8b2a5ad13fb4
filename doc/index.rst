Goldfinch-RDP
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   eco_counter_clear
