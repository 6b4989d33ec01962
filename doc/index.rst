Rattler-TME
===========

Rattler-TME is the MPI tag-matching engine of one port of a 400G HPC NIC, built in ASAP7 at 900 MHz. The top level, ``match_engine``, holds four copies of the hardened lane ``match_lane``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   lane
   claims
   models
   verification
   design_review
   constraints
   flow
   floorplan
   integration
