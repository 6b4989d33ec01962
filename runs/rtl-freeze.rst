RTL freeze
==========

The RTL is frozen at commit c2bf663: the lane RTL of that commit and the
top's RTL of 61b5baf, which it leaves unchanged. The last changes before the
freeze came from reports and failing figures:

* sign-off's structure check on lane-008 found the winner's stamp in the
  claims decision unread by every lane, so ``claim_down_data`` lost its 32
  stamp bits (61b5baf);
* the header interval of 1.63 cycles missed the specification's 1.5, so the
  lane starts walks from its input register, one a list a cycle, lets a
  copy's commit hold back only the plans that depend on it, and settles a
  claim win a cycle earlier (c2bf663, 1.43 cycles on the bench's seed);
* the bench's first check judged the links before any reset had acted on
  gate-level registers that start in any state (22fb009, bench only).

Each level's die at the plan's utilization, from the runs on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - utilization
     - run
   * - lane
     - 186.354 x 133.110 (1.4:1)
     - 24,806
     - 54.0% of the core, routed
     - lane-009
   * - engine
     - 542.592 x 339.120 (1.6:1)
     - 184,004
     - from the lane's outline, the strips and the channels
     - engine-004

Later RTL changes need a reason from a report, a review or a failing test,
and a record here.
