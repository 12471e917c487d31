Allreduce engine
================

The allreduce engine is the two-tree allreduce offload of a 400G NIC, built in ASAP7 as a top level with eight
placed reduction slices.

.. toctree::
   :maxdepth: 2

   plan
   interface
   model
   verification
   integration
   design_review
