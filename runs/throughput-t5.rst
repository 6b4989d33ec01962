throughput-t5: posts to lanes drawn at random
=============================================

The locked testbench now sends each post with a source of the mix, bucket-3 and same-key runs to a lane drawn at random, passing over a lane that is six posts or more ahead of the least used one, as the lanes of the headers are drawn. In the same-key run one draw serves a whole block of receives. Before, these posts went to the lanes in turn, which the Specification did not state. The high-occupancy run still posts to the shortest list, and the runs stated as limits still post in turn. This record gives the header interval of the RTL of commit a871f0a under that bench, over seeds 1 to 8 as the goal counts them and over seeds 1 to 1000 to show the spread. The RTL of the top is that of run throughput-t4. The lane differs only in its test mode, which no header-rate run enters.

Figures come from ``make throughput`` (seeds 1 to 8) and ``make throughput-spread`` (seeds 1 to 1000), both with ``scripts/throughput_table.py``, in cycles a header.

.. list-table:: Seeds 1 to 8
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - run
     - seed 1 (sign-off)
     - mean
     - worst
     - throughput-t4, worst
   * - mix
     - 1.325
     - 1.300
     - 1.325
     - 1.298
   * - bucket 3
     - 1.395
     - 1.413
     - 1.449
     - 1.415
   * - same key
     - 1.460
     - 1.456
     - 1.502 (seed 2)
     - 1.481
   * - high occupancy
     - 1.568
     - 1.568
     - 1.714
     - 1.714
   * - first twelve live entries (limit)
     - 1.754
     - 1.712
     - 1.754
     - 1.754
   * - any-source receives sharing a tag (limit)
     - 2.154
     - 2.082
     - 2.154
     - 2.154
   * - non-empty unexpected list (limit)
     - 1.610
     - 1.595
     - 1.610
     - 1.610

.. list-table:: Seeds 1 to 1000
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - run
     - mean
     - 99th percentile
     - worst
     - seeds over 1.5
     - standard deviation
   * - mix
     - 1.298
     - 1.343
     - 1.364
     - 0
     -
   * - bucket 3
     - 1.412
     - 1.457
     - 1.478
     - 0
     -
   * - same key
     - 1.465
     - 1.563
     - 1.598 (seed 358)
     - 181
     - 0.039
   * - high occupancy
     - 1.573
     - 1.812
     - 1.885 (seed 746)
     - 743
     - 0.094

The mix and bucket 3 meet 1.5 on every one of the 1000 seeds. The same-key run misses it on seed 2 of the first eight by 0.002, and on 181 of 1000 seeds. The high-occupancy run misses it on six of the first eight seeds and on 743 of 1000. Its worst of seeds 1 to 8, 1.714, is not a bound: 1.885 is the worst of 1000, and the 99th percentile is 1.812.

On seed 2 of the same-key run the statistics build gives the limits of the window of 920 cycles. Each lane's commit head waits on a walk in 266 to 341 cycles and on a claim decision in 67 to 173, and both posted-list contexts of a lane are busy in 316 to 397. Drawn at random, the lanes of the blocks spread the same-key runs in flight unevenly over the lanes, so the busiest lane sets the rate in parts of the window. Nothing in the claims unit limits the run (no header decision waited on an older header of its key in any held run of seed 1, ``make claim-order`` on a871f0a), so a gain would have to come from the lanes' walk and commit rate, which this round leaves unchanged.

Results: the same-key and high-occupancy misses are listed in ``signoff/pending`` (``header-rate-same-key`` and the goal row), in the README and in the Specification, section Header-rate runs. The figures above were not checked on a second build, and runs of other seeds than 1 to 1000 were not made.
