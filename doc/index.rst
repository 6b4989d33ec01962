Rattler-TME
===========

Rattler-TME is the MPI tag-matching engine of one port of a 400G HPC NIC, built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   lane
   claims
   constraints
   flow
   design_review
