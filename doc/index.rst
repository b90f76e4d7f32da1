Funicular-LSU
=============

The precise-exception vector load-store unit of one accelerator core, closed in
ASAP7 at 850 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partition
   rebank
   design_review
   testbench
   model
   flow
   scan
