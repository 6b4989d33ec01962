throughput-t6: figures that runs stay within
============================================

The Specification gave the runs stated as limits by the worst of seeds 1 to 8, and the two held runs that miss the target by the worst of seeds 1 to 1000. Neither is a bound on a run of the workload, since other seeds reach higher (below, 1.852 in the twelve-entries run and 2.026 in the high-occupancy run, against 1.754 and 1.885). This record sets one figure for each of those five workloads that runs of it stay within, and checks it on further seeds. Nothing in the RTL or the testbench changed. The runs were made on commit f6f4027, whose RTL is that of a871f0a.

``make throughput-spread`` now runs all seven workloads over seeds 1 to 1000 by default (``build/throughput_spread/table.rst``, 9 min 20 s at 13 jobs). The figures of the four held workloads are those of run throughput-t5 to the last digit. The check ran ``scripts/throughput_table.py`` on the same bench binary over seeds 1001 to 5000 of the five workloads (28 min at 14 jobs).

The figure is the worst of seeds 1 to 1000 plus its distance from the mean of those seeds, rounded up to 0.01. A margin of 10% of the worst was tried first: 2.08 for the high-occupancy run, which seeds 1001 to 5000 reached within 0.054 (2.026 on seed 3778), three quarters of the margin. The spread of that workload is much wider than that of the others (standard deviation 0.094 against 0.009 for the unexpected-list run), so the margin was made to follow the spread. With it, the largest excess of seeds 1001 to 5000 over the worst of 1 to 1000 takes 45% of the margin (high occupancy), and the others take 41% (unexpected list) or less.

.. list-table:: Cycles a header
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - run
     - mean, seeds 1 to 1000
     - worst, seeds 1 to 8
     - worst, seeds 1 to 1000
     - runs stay within
     - worst, seeds 1001 to 5000
     - share of the margin used
   * - same key
     - 1.465
     - 1.502
     - 1.598
     - 1.74
     - 1.616 (seed 2612)
     - 0.14
   * - high occupancy
     - 1.573
     - 1.714
     - 1.885
     - 2.20
     - 2.026 (seed 3778)
     - 0.45
   * - first twelve live entries (limit)
     - 1.711
     - 1.754
     - 1.828
     - 1.95
     - 1.852 (seed 4057)
     - 0.21
   * - any-source receives sharing a tag (limit)
     - 2.103
     - 2.154
     - 2.357
     - 2.62
     - 2.352 (seed 3855)
     - 0
   * - non-empty unexpected list (limit)
     - 1.591
     - 1.610
     - 1.623
     - 1.66
     - 1.636 (seed 2876)
     - 0.41

The mix and bucket 3 stay within 1.5 on every seed of 1 to 1000 (at most 1.364 and 1.478) and get no such figure. The figures stand in the Specification, section Header-rate runs, and the README, ``signoff/pending``, the integration notes and the design review quote them.

Failed runs. Seed 727 of ``+test=throughput_twelve`` fails in the spread, and seed 2303 in the check. The workload finds no receive for header 725 (756) among the first twelve live entries of the lane whose turn it is, because that lane's front holds only any-source copies and holes and the header's group of eight has already taken a copy, so the run stops sending and fails its checks of the header count and the group shares. Its figure (1.728 on seed 727) covers a window that those headers reach and is counted. Seeds 3121, 3683 and 4955 of ``+test=throughput_same_key`` fail the check of the list range in the window (177 to 180 live entries against 176) with figures within 1.74. These are failures of the workload's own rules on seeds that no committed run of the goal uses (sign-off takes seed 1, ``make throughput`` seeds 1 to 8), and the testbench is locked, so they are listed in Verification, section Figures, and not changed.

Not checked: seeds beyond 5000, a second build of the bench, and the figures at other clock periods than 1.111 ns.
