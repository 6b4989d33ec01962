throughput-t2: header-rate runs held to the lane's own buckets
===============================================================

The header-rate target is one header every 1.5 cycles with sources spread evenly and every match within the first three buckets of the lane's posted list, holes included. The workload of run throughput-t1 drew each match from the first twelve live entries, which reaches past the third bucket wherever buckets hold holes, and it was kinder than the target elsewhere: unique tags, one header for each any-source receive, an empty unexpected list, a draining list that never made the fill unit merge, lanes shuffled every four headers, and three definitions of the figure.

The bench now keeps each lane's posted list as buckets in its reference model and places every match in buckets 1 to 3 of that model at the header's acceptance. Four runs are held to the target and print ``header_interval_cycles``. Three more state limits of the engine under figures of their own. The workloads, the window, the list ranges and the failure conditions are given in the specification, section Throughput, Header-rate runs.

All figures below are from the RTL of commit c2bf663, the last change to ``rtl/``, with the bench of this record, built with Verilator 5.046 from ``tb/files.f`` with ``rtl/`` taken from the commit (``git archive``), because the working copy held an unfinished change to the lane.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - run
     - figure
     - workload in short
   * - ``+test=throughput``
     - ``header_interval_cycles``
     - mix, a third of the matches in each of buckets 1 to 3, 768 headers
   * - ``+test=throughput_bucket3``
     - ``header_interval_cycles``
     - every match in bucket 3, buckets 1 and 2 held by receives that no header takes, 768 headers
   * - ``+test=throughput_same_key``
     - ``header_interval_cycles``
     - runs of 4 to 8 headers of one source and tag taking a block of receives in turn, four runs in flight, 768 headers
   * - ``+test=throughput_occupancy``
     - ``header_interval_cycles``
     - lists of 196 to 233 live entries and 50 to 60 buckets in the window, so the fill unit merges, 240 headers
   * - ``+test=throughput_twelve``
     - ``twelve_entries_header_interval_cycles``
     - the workload of throughput-t1
   * - ``+test=throughput_same_tag_any``
     - ``same_tag_any_header_interval_cycles``
     - three headers of three lanes on one tag within a claim round trip, once in sixteen headers, 512 headers
   * - ``+test=throughput_unexpected``
     - ``unexpected_header_interval_cycles``
     - the mix, with 32 messages in every unexpected list that each post walks

Every run of every seed ended in ``BENCH PASS``: every match lay in buckets 1 to 3 of the model (held runs), the bucket, lane and any-source shares were within 0.03, the lists stayed in their stated ranges, and every completion agreed with the reference model. The twelve-entry run gives the figures of throughput-t1 seed for seed (1.793 on seed 1, 1.863 worst). Seed 3 reads 1.784 against 1.779 there, because the figure is now the larger of the accepted and completed intervals.

Figures
-------

Cycles a header, ``scripts/throughput_table.py --bench build/h_work/obj_head/tb --seeds 1-8`` (seed 1 is sign-off's).

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 7 7 7 7 7 7 8 8

   * - run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - mean
     - worst
   * - mix
     - 1.566
     - 1.467
     - 1.559
     - 1.548
     - 1.551
     - 1.483
     - 1.525
     - 1.564
     - 1.533
     - 1.566
   * - bucket 3
     - 1.593
     - 1.563
     - 1.587
     - 1.551
     - 1.610
     - 1.603
     - 1.602
     - 1.574
     - 1.585
     - 1.610
   * - same key
     - 2.665
     - 2.774
     - 2.698
     - 2.776
     - 2.722
     - 2.650
     - 2.681
     - 2.693
     - 2.707
     - 2.776
   * - high occupancy
     - 2.099
     - 2.083
     - 2.125
     - 2.354
     - 2.328
     - 2.047
     - 2.172
     - 2.292
     - 2.188
     - 2.354
   * - twelve entries (limit)
     - 1.793
     - 1.811
     - 1.784
     - 1.863
     - 1.792
     - 1.797
     - 1.790
     - 1.789
     - 1.802
     - 1.863
   * - same tag, any source (limit)
     - 2.809
     - 2.726
     - 2.958
     - 2.936
     - 2.932
     - 2.848
     - 2.824
     - 2.941
     - 2.872
     - 2.958
   * - unexpected list (limit)
     - 1.681
     - 1.637
     - 1.683
     - 1.652
     - 1.724
     - 1.678
     - 1.673
     - 1.701
     - 1.679
     - 1.724

::

   throughput                 seed 1    1.566  mean    1.533  worst    1.566  8/8
   throughput_bucket3         seed 1    1.593  mean    1.585  worst    1.610  8/8
   throughput_same_key        seed 1    2.665  mean    2.707  worst    2.776  8/8
   throughput_occupancy       seed 1    2.099  mean    2.188  worst    2.354  8/8
   FAIL throughput: worst 1.566 cycles a header against the goal of 1.5

The sign-off goal ``bench_max_header_interval_cycles`` reads 2.665 on these runs (the same-key run of seed 1), against 1.5.

Statistics
----------

The statistics build (``+define+TME_BENCH_PROBES``) counts, in each run's window, the posted-list walks of headers, the walks that read more than three buckets and the walks that were repeated. A repeat is read from the slot that returns to the queued state and the state it left: a slot that was done had its candidate taken by an older commit (or, if the plan was redone, its list appended to), a slot that waited on a claim lost it, and a slot whose walk ended went back because its candidate was removed or its copy decided as the walk ended. A first walk over three buckets is set against a second copy of the model in which a header's receive leaves only when the lane commits the header. If the walk read no more buckets than that copy's bucket of the receive at its first compare, it is counted as reading behind receives of headers not yet committed. If the rest is made up by compares of buckets without a live entry, it is counted as reading emptied buckets. These walks are in the figures. Sums over seeds 1 to 8:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 12 10 10 10 10

   * - run
     - header walks
     - buckets a walk
     - over three buckets
     - behind uncommitted receives
     - emptied buckets
     - other
     - repeated
     - repeated, candidate taken
   * - mix
     - 5,042
     - 2.84
     - 1,607
     - 1,094
     - 495
     - 18
     - 108
     - 74
   * - bucket 3
     - 5,002
     - 3.65
     - 3,228
     - 3,116
     - 90
     - 22
     - 75
     - 53
   * - same key
     - 8,455
     - 1.97
     - 868
     - 732
     - 97
     - 39
     - 3,516
     - 2,991
   * - high occupancy
     - 1,575
     - 2.53
     - 328
     - 259
     - 61
     - 8
     - 47
     - 33
   * - twelve entries
     - 4,929
     - 5.15
     - 3,572
     - 3,450
     - 122
     - 0
     - 0
     - 0
   * - same tag, any source
     - 3,964
     - 2.69
     - 1,270
     - 1,094
     - 163
     - 13
     - 696
     - 78
   * - unexpected list
     - 5,138
     - 2.87
     - 1,744
     - 1,323
     - 389
     - 32
     - 206
     - 180

The repeats not in the last column ended their walk on a receive removed or a copy decided meanwhile (34, 22, 525, 14, 0, 595 and 26 in the order of the table), and 23 in the same-tag run found their copy removed by a decision. No repeat was read as a lost claim in any run, so that class is not seen working. Walks over three buckets that were themselves repeats number 2 (mix), 1 (high occupancy), 4 (same tag) and 7 (unexpected list), and they are in the "other" column.

The share of cycles in the window with ``hdr_ready`` low was 0.346 (mix), 0.368 (bucket 3), 0.629 (same key), 0.531 (high occupancy), 0.444 (twelve entries), 0.649 (same tag) and 0.402 (unexpected list), as means over the seeds. Both posted-list contexts of a lane were busy in 0.430, 0.580, 0.259, 0.373, 0.762, 0.213 and 0.380 of the cycles. In seed 1 the commit head of a lane waited on a claim decision in 0.247 (mix), 0.224 (bucket 3), 0.275 (same key) and 0.305 (high occupancy) of the lane cycles, and on a finished walk in 0.108, 0.119, 0.089 and 0.142. The high-occupancy run moved 52 to 76 entries in its window in each seed, and no other run moved any.

What limits each run
--------------------

- Mix. A third of the header walks read four or five buckets, two thirds of them behind receives that older headers had taken but not yet committed, and a third through buckets that had been emptied but not yet unlinked. With the claim round trip, which holds the lane's commit head for a quarter of its cycles, the lanes fall short of the 1.5 cycles on six seeds of eight (1.467 to 1.566).
- Bucket 3. Every match lies in bucket 3, and the bucket that a header emptied stays in the lane until the header commits, so 65% of the walks read four buckets and both posted-list contexts are busy 58% of the cycles.
- Same key. Younger headers of a key find the receive that the oldest one has found, and walk again when it commits: 42% of the header walks are repeats, 85% of them for this cause, and ``hdr_ready`` is low 63% of the cycles. This is the case that hiding a found entry from younger walks addresses. The working copy's lane, which holds that change unfinished, gave 1.850 on seed 1 in a partial sign-off run (see below), against 2.665 here. That is not a measurement of the change.
- High occupancy. Walks are about as long as in the mix, but the commit head waits longer on claims and on finished walks, and entries are moved in the window. Lane section Claims says that decisions are applied only while both fill units are idle, and the commit stage does not act in a locked bucket, which fits these waits. The cause is not isolated by a separate run.
- Twelve entries (limit). As in throughput-t1, walks read 5.2 buckets on average, 97% of the long ones behind uncommitted receives.
- Same tag, any source (limit). The second and third headers of each burst meet a copy that the first one claims. 595 of their repeats began when the walk ended on a decided copy, and ``hdr_ready`` is low 65% of the cycles.
- Unexpected list (limit). Each post walks eight buckets of the unexpected list and holds the in-order commit behind it, which costs about 0.15 cycles a header against the mix.

Sign-off run list
-----------------

The plusargs of both design descriptions are now the four held runs, ``virus``, ``lists``, ``claims``, ``resets``, ``bist`` and ``random`` with seeds 1 and 2, eleven runs. ``signoff run signoff/engine.toml --only design,bench`` on the working copy (whose lane RTL held the unfinished change) passed all of them. Verilator's wall times were 30.6 s in all, 4.7 s of them for the four held runs, against the limit of 40 s. The machine was shared, and ``lists`` (7.1 s), ``claims`` (6.1 s) and ``resets`` (4.5 s) take most of the time. An earlier pass on a busier machine, before the high-occupancy run took its final form, took 35.6 s. On that lane the held runs of seed 1 gave 1.485 (mix), 1.527 (bucket 3), 1.850 (same key) and 1.870 (high occupancy).

The table script was seen to fail on a bad input: with the figure line removed from the mix log of seed 1 and the same-tag figure of seed 3 replaced by -1.000, it reported ``FAIL throughput seed 1: no figure header_interval_cycles`` and ``FAIL throughput_same_tag_any seed 3: no figure same_tag_any_header_interval_cycles`` and exited with 1.

Not checked
-----------

- The list ranges hold on seeds 1 to 8. The high-occupancy run's fewest entries were 196 against its floor of 193, which leaves little margin for other seeds.
- The model keeps an emptied tail until its slots are used up, while the lane may reset the fill of an empty tail earlier. That makes the model stricter than the lane, never kinder.
- The statistics classes rest on signals inside the lane and on the commit copy of the model. Their split was not checked against a waveform, and the lost-claim class was never seen.
- Only the default four entries a bucket was run.
