throughput-t3: spine queues and a shorter claim path
=====================================================

The header-rate runs of throughput-t2 were repeated on the lane with found-entry marks (Matching lane, section Found entries). With them the held runs gave, as the worst of seeds 1 to 8, 1.537 (mix), 1.561 (bucket 3), 1.894 (same key) and 2.068 (high occupancy) cycles a header against the target of 1.5. This record finds what limits each run and changes the top of the engine. The lane is not changed.

Every figure below comes from ``make throughput`` or from the same bench built with ``+define+TME_BENCH_PROBES``, which gives the same header intervals, with the RTL of the working copy and the changes named in each row.

Limiting stage
--------------

The statistics build was run on seeds 1 to 8 of each held run. On the lane with the found-entry marks alone, the head of the dispatch buffer held its header in 0.327 (mix), 0.352 (bucket 3), 0.443 (same key) and 0.472 (high occupancy) of the cycles. The causes, which can overlap, were:

.. list-table:: Shares of the cycles, means over seeds 1 to 8, before the change
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - head header of dispatch not issued because
     - mix
     - bucket 3
     - same key
     - high occupancy
   * - its lane's spine register and skid entry are full
     - 0.149
     - 0.168
     - 0.227
     - 0.214
   * - the host operation of its entry is not done
     - 0.090
     - 0.096
     - 0.165
     - 0.211
   * - that operation loads the same lane
     - 0.116
     - 0.116
     - 0.097
     - 0.085

So a lane that stopped taking transfers held the headers of the other three lanes behind it. A lane stops mostly for claims. In the lanes the commit head waited on a claim decision in 0.248 (mix), 0.246 (same key) and 0.272 (high occupancy) of the lane cycles and on a walk still running in 0.327, 0.282 and 0.314.

A trace of the claims unit on seed 3, with the spine queue of seven entries of attempt 2 below, split the time from a header hit reaching the top to the lane taking the decision. Its mean was 14.2 cycles in the mix, 22.7 in same key and 28.8 in high occupancy. Of these, 2.3 cycles were taken by the hit to reach the candidate table, and 7.9, 16.4 and 20.5 cycles passed until the candidate was the oldest unfinished header of all lanes. In most hits, the last header to hold the oldest report below the candidate was walking in another lane. In same key, 18 of 96 hits waited on an older header that itself waited on a claim. A fixed chain of six registers came after that: the lane's report register, three stages in ``oldest_header``, the registered pick and the ``claim_down`` register. Each stage adds a cycle to every claim, and while the head waits the lane fills.

The same-key run no longer repeats many walks: 252 of 5,156 header walks over seeds 1 to 8, against 42% in throughput-t2. In high occupancy a decision waited 4.2 cycles on average from the ``claim_down`` register to the lane, against 2.0 elsewhere, because decisions are applied only while the fill units are idle.

Changes
-------

- The spine of each lane has a queue of three entries behind its register instead of one skid entry. ``free`` is the empty state of the last entry, and the dispatch-side report of the oldest header takes the first header in the queue.
- A host operation and the header of one dispatch entry can load the same lane in one cycle while the last two queue entries are empty. The operation goes first.
- ``oldest_header`` forms the oldest unfinished header in one register stage after the report registers instead of two.
- The claims unit decides the candidate equal to the oldest header in the cycle in which it finds it, without the pick register.

The order of each lane and the claim rules are unchanged (Claims protocol, sections Spine registers and the order of each lane and Decision rule). A faster oldest report is never younger than the true one, for the reason given there.

Attempts
--------

Cycles a header over seeds 1 to 8, as seed 1, mean and worst. Each row keeps the rows above it unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - attempt
     - mix
     - bucket 3
     - same key
     - high occupancy
   * - found-entry marks only
     - 1.485, 1.488, 1.537
     - 1.527, 1.544, 1.561
     - 1.850, 1.804, 1.894
     - 1.870, 1.958, 2.068
   * - 1: spine queue of 3 entries
     - 1.398, 1.412, 1.455
     - 1.528, 1.490, 1.528
     - 1.782, 1.729, 1.857
     - 1.698, 1.942, 2.193
   * - 2: spine queue of 7 entries
     - 1.364, 1.392, 1.437
     - 1.481, 1.467, 1.488
     - 1.722, 1.718, 1.810
     - 1.568, 1.846, 2.068
   * - 3: on 2, the lane's claim sequencer takes the next decision as the acknowledgement leaves (not kept)
     - 1.364, 1.392, 1.437
     - 1.481, 1.467, 1.488
     - 1.722, 1.718, 1.810
     - 1.844, 1.883, 1.958
   * - 4: on 2, one register stage less in ``oldest_header``
     - 1.374, 1.375, 1.398
     - 1.426, 1.433, 1.455
     - 1.691, 1.664, 1.714
     - 1.750, 1.858, 2.073
   * - 5: on 4, decision in the cycle of the pick
     - 1.387, 1.362, 1.390
     - 1.415, 1.423, 1.434
     - 1.533, 1.643, 1.725
     - 1.630, 1.772, 1.974
   * - 6: on 5, lane result queue of four entries (not kept)
     - 1.328, 1.357, 1.424
     - 1.431, 1.426, 1.444
     - 1.603, 1.624, 1.771
     - 1.703, 1.735, 1.974
   * - 7: 5 with a spine queue of 3 entries
     - 1.353, 1.374, 1.416
     - 1.439, 1.447, 1.460
     - 1.715, 1.686, 1.833
     - 1.833, 1.837, 1.880
   * - 8: 5 with a spine queue of 5 entries
     - 1.369, 1.357, 1.374
     - 1.423, 1.434, 1.470
     - 1.761, 1.667, 1.761
     - 1.849, 1.702, 1.849
   * - 9: on 5, operation and header into one lane together
     - 1.346, 1.331, 1.369
     - 1.415, 1.417, 1.433
     - 1.714, 1.651, 1.745
     - 1.734, 1.708, 1.859
   * - 10: 9 with a spine queue of 3 entries (kept)
     - 1.354, 1.372, 1.407
     - 1.416, 1.434, 1.468
     - 1.636, 1.650, 1.719
     - 1.615, 1.718, 1.854
   * - 11: on 10, a header passes the host operation of its entry when that operation waits only for other lanes (not kept)
     - 1.348, 1.368, 1.408
     - 1.410, 1.438, 1.468
     - 1.678, 1.653, 1.694
     - 1.646, 1.725, 1.911

Attempts 3 and 6 change the lane and were dropped, because their gains lie within the spread of the seeds. Deeper spine queues gain little once the claim path is shorter, so three entries were kept. Attempt 11 cut the share of cycles in which the head header waits for its host operation from 0.170 to 0.030 (same key) and from 0.154 to 0.041 (high occupancy), but the header stall share stayed at 0.39 in both, because the lanes' spines were then full instead.

Result
------

``make throughput`` with the kept changes:

::

   throughput                 seed 1    1.354  mean    1.372  worst    1.407  8/8
   throughput_bucket3         seed 1    1.416  mean    1.434  worst    1.468  8/8
   throughput_same_key        seed 1    1.636  mean    1.650  worst    1.719  8/8
   throughput_occupancy       seed 1    1.615  mean    1.718  worst    1.854  8/8
   throughput_twelve          seed 1    1.746  mean    1.727  worst    1.766  8/8
   throughput_same_tag_any    seed 1    2.494  mean    2.517  worst    2.594  8/8
   throughput_unexpected      seed 1    1.590  mean    1.593  worst    1.607  8/8
   FAIL throughput_same_key: worst 1.719 cycles a header against the goal of 1.5
   FAIL throughput_occupancy: worst 1.854 cycles a header against the goal of 1.5

The mix and bucket 3 meet the target on every seed. Same key and high occupancy do not. In both, the head header of dispatch is held in 0.39 of the cycles, 0.23 and 0.25 of them because its lane's spine is full. The lanes are the limit there. Their commit heads wait on claims in 0.26 and 0.27 of the lane cycles and on walks in 0.27 and 0.31. After the change the trace of seed 2 gives a mean of 16.4 cycles (same key) and 15.1 (high occupancy) from a hit reaching the top to its decision in the lane, 11.2 and 8.8 of them waiting for older headers, most of them walking in other lanes or waiting on claims of their own. The rest of the claim path is fixed by registers at the lane boundary, and the wait for older headers comes from the rule that a claim goes to the oldest unfinished header of all lanes.

``signoff run signoff/engine.toml --only design,bench`` passed on the changed RTL with the bench of the working copy: design 14 of 14, bench 15 of 15, every run ending in ``BENCH PASS``. The sign-off figure ``bench_max_header_interval_cycles`` is that of same key on seed 1, 1.636.

Not checked
-----------

- The timing of the top was not run through layout. The oldest-header compare now starts at the report registers and at the dispatch-side reports, which pass the new priority select over the queue entries, and it ends at the oldest register. The decision now follows the candidate compare in the same cycle and drives the ``claim_down`` registers, the candidate entries and the claim states of all 64 claims.
- The cells of the top were only counted at synthesis (see below). Each spine gains two entries of 124 bits.
- The claim-path figures come from a trace of the claims unit that was written for this record and is not in the repository.
- Attempts 3 and 6, which change the lane, were not checked for area or timing.
