throughput-t4: claims decided by key
====================================

Release 1.0 left the header interval open in two held runs, same key at 1.719 and high occupancy at 1.854 cycles a header, worst of seeds 1 to 8 (run throughput-t3). A header candidate waited until it was the oldest unfinished header of all lanes. This record tries the rule of the Claims protocol, section Decision rule, in which a candidate waits only for the older unfinished headers of its own key, first as an ideal and then as built, and measures the lane change proposed for high occupancy.

Every figure comes from ``make throughput`` or from the same bench and script (``scripts/throughput_table.py``) run on a copy of the RTL named in each column. The table gives seed 1, the mean and the worst of seeds 1 to 8, in cycles a header. Sign-off runs seed 1.

Trials
------

Trial 1 put the rule into the claims unit as an ideal, with no regard to timing or area: a record of every header from dispatch with its full 32-bit stamp and full 48-bit key, of any depth, entries leaving as the Claims protocol states, and eligibility formed anew in every cycle from the whole record, the oldest eligible candidate decided at once. Trial 2 kept trial 1 and changed the lane's fill unit so that a merge in progress ends before its next move while a claim decision waits, once it has moved at least one entry and outside urgent compaction, so that the lane takes the decision ahead of the next merge step.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - release 1.0 (throughput-t3)
     - trial 1, ideal rule
     - trial 2, ideal rule and lane change
     - record of 8
     - record of 10
     - record of 12 (as built)
   * - mix
     - 1.354, 1.372, 1.407
     - 1.280, 1.264, 1.281
     - 1.280, 1.264, 1.281
     - 1.254, 1.268, 1.298
     - 1.298, 1.270, 1.298
     - 1.298, 1.270, 1.298
   * - bucket 3
     - 1.416, 1.434, 1.468
     - 1.374, 1.384, 1.410
     - 1.374, 1.384, 1.410
     - 1.384, 1.397, 1.420
     - 1.387, 1.393, 1.415
     - 1.387, 1.393, 1.415
   * - same key
     - 1.636, 1.650, 1.719
     - 1.413, 1.438, 1.481
     - 1.413, 1.438, 1.481
     - 1.470, 1.460, 1.502
     - 1.426, 1.437, 1.496
     - 1.413, 1.438, 1.481
   * - high occupancy
     - 1.615, 1.718, 1.854
     - 1.568, 1.568, 1.714
     - 1.562, 1.542, 1.682
     - 1.568, 1.570, 1.714
     - 1.568, 1.568, 1.714
     - 1.568, 1.568, 1.714
   * - first twelve live entries
     - 1.746, 1.727, 1.766
     - 1.754, 1.712, 1.754
     - 1.754, 1.712, 1.754
     - 1.754, 1.712, 1.754
     - 1.754, 1.712, 1.754
     - 1.754, 1.712, 1.754
   * - any-source receives sharing a tag
     - 2.494, 2.517, 2.594
     - 2.051, 2.064, 2.186
     - 2.051, 2.064, 2.186
     - 2.110, 2.079, 2.125
     - 2.154, 2.082, 2.154
     - 2.154, 2.082, 2.154
   * - non-empty unexpected list
     - 1.590, 1.593, 1.607
     - 1.610, 1.595, 1.610
     - 1.610, 1.595, 1.610
     - 1.610, 1.596, 1.610
     - 1.610, 1.595, 1.610
     - 1.610, 1.595, 1.610

The ideal rule meets the target in the mix, bucket 3 and same key on every seed and takes 0.14 cycles a header off the worst high-occupancy seed, which stays at 1.714. In trial 1 no header decision of the four held runs waited for an older unfinished header of its own key, against 428 of the 1,180 header hits of the run whose any-source receives share a tag. Every claim of the held runs therefore gains the whole wait for older headers of other lanes, which throughput-t3 put at 11.2 cycles (same key) and 8.8 (high occupancy).

The lane change of trial 2 moved the high-occupancy seeds by -0.214 to +0.156 cycles a header, 0.026 on the mean, which lies within the spread of the seeds, and left the worst seed at 1.682. It changes no other run. It was not built, so the lane stays as signed off in release 1.0.

Record depth
------------

The built record holds a fixed number of entries for each lane, and dispatch waits while a lane's list is full. The last three columns are the RTL as built with 8, 10 and 12 entries a lane. At 12 the same-key and high-occupancy runs give the figures of the unbounded record of trial 1, and the mix and bucket 3 differ from trial 1 by at most 0.018 on a seed, because the built claims unit registers eligibility and takes the lanes in turn, where the ideal decided the oldest eligible candidate at once. Both are met either way. At 8 the same-key run reaches 1.502 on seed 7. The record is built with 12 entries a lane, 48 in all (Claims protocol, section Header record). In trial 1 a lane held at most 11 recorded headers in any run.

The high-occupancy run gives the same figures with every record depth and with the ideal. Claims are no longer its limit there, and the lanes are, as the shares below show.

Key hash
--------

The record holds a 12-bit hash of the key (Claims protocol, section Header record). Trial 1 was run again with the same hash in place of the full key, counting the header hits that found an older recorded header with the same hash but none with the same key, so that the hash alone held them. Over seeds 1 to 8:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - run
     - header hits
     - held by a collision alone
     - worst seed, hash against full key
   * - mix
     - 768
     - 11 (1.4%)
     - 1.281 against 1.281
   * - bucket 3
     - 768
     - 9 (1.2%)
     - 1.413 against 1.410
   * - same key
     - 768
     - 0
     - 1.481 against 1.481
   * - high occupancy
     - 240
     - 0
     - 1.714 against 1.714
   * - non-empty unexpected list (stated)
     - 768
     - 7 (0.9%)
     - 1.610 against 1.610

The share stays below 1.5% in every held run, and the figures move by at most 0.003 cycles a header, so the full key would gain nothing measurable for its 1,728 more register bits.

Limiting stage
--------------

The statistics build of the bench (``+define+TME_BENCH_PROBES``, the binary of ``make claim-order`` on commit 57b3641, before the claim order check's record mirror) was run on seeds 1 to 8 of each held run. The table gives the means over the seeds of the shares of the window's cycles, with release 1.0's figures from throughput-t3 where that record gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - share of the cycles
     - mix
     - bucket 3
     - same key
     - high occupancy
   * - head header of dispatch not issued
     - 0.210
     - 0.281
     - 0.302 (0.39)
     - 0.344 (0.39)
   * - because its lane's spine is full
     - 0.150
     - 0.181
     - 0.179 (0.23)
     - 0.233 (0.25)
   * - because the host operation of its entry is not done
     - 0.067
     - 0.108
     - 0.137
     - 0.137
   * - because that operation loads the same lane
     - 0.021
     - 0.025
     - 0.027
     - 0.021
   * - a lane not ready for a transfer
     - 0.383
     - 0.475
     - 0.285
     - 0.326
   * - a lane with both posted-list contexts busy
     - 0.566
     - 0.699
     - 0.430
     - 0.522
   * - a lane's commit head waiting on a walk
     - 0.345
     - 0.385
     - 0.335 (0.27)
     - 0.364 (0.31)
   * - a lane's commit head waiting on a claim decision
     - 0.168
     - 0.167
     - 0.135 (0.26)
     - 0.161 (0.27)

The lane shares are the means over the four lanes, from the bench's notes of each lane's commit head, divided by the window's cycles. A commit head waits on a claim decision in about a sixth of the cycles where it waited in about a quarter. The rest of that wait is the claim path itself, the searches of the claims' copies and, in high occupancy, the lane applying decisions only while its fill unit is idle.

The claim order check of the same build counts, in every held run, no header decision whose hit arrived behind an older unfinished header of its key, and in the same-key run 67 of 96 decisions on seed 1 were made ahead of an older unfinished header of another key, which release 1.0 could not make. In the high-occupancy run the head of dispatch still waits in a third of the cycles, mostly for a full spine, and a lane has both of its posted-list walk contexts busy in half of them. The limit there is the walk rate of the lanes against lists at three quarters of their buckets, where merges run in the window, and the trial of the lane change above shows that taking decisions ahead of the next merge step does not move it beyond the spread of the seeds.

Result
------

``make throughput`` on commit 5e0ba84, the RTL as built, which gives the same figures as commit 57b3641 before the record's words left their clock gates:

::

   throughput                 seed 1    1.298  mean    1.270  worst    1.298  8/8
   throughput_bucket3         seed 1    1.387  mean    1.393  worst    1.415  8/8
   throughput_same_key        seed 1    1.413  mean    1.438  worst    1.481  8/8
   throughput_occupancy       seed 1    1.568  mean    1.568  worst    1.714  8/8
   throughput_twelve          seed 1    1.754  mean    1.712  worst    1.754  8/8
   throughput_same_tag_any    seed 1    2.154  mean    2.082  worst    2.154  8/8
   throughput_unexpected      seed 1    1.610  mean    1.595  worst    1.610  8/8
   FAIL throughput_occupancy: worst 1.714 cycles a header against the goal of 1.5

The mix, bucket 3 and same key now meet the target on every seed. High occupancy does not, at 1.714 on its worst seed and 1.568 on sign-off's seed, so the sign-off goal ``bench_max_header_interval_cycles`` reads 1.568 against 1.5, where it read 1.636 (same key). Of the stated limits, the any-source receives that share a tag gain 0.44 cycles a header on the worst seed, because a copy lost by one lane no longer waits for the oldest header of all lanes. The other two are unchanged within the spread of the seeds.

Not checked
-----------

- Trial 2 was measured in the bench only. Its area, timing and effect on the lane model were not checked, since it was not built.
- The columns for 8 and 10 entries were run on the working copy of the RTL before commit 57b3641 with the record's depth changed, whose record found a hit's entry at the queue head instead of as the message is taken. The column for 12 entries equals ``make throughput`` on commit 57b3641 in every figure.
- The trials' RTL is not in the repository. Trial 1 replaced the claims unit's record and pick with behavioural code, and trial 2 added five lines to the lane's fill unit.
