throughput-t1: the header rate with matches in three buckets
============================================================

The bench's ``+test=throughput`` of the RTL freeze sent 384 headers, its
deepest match was entry 7 (the second bucket), and its figure counted fill
and drain. It gave 1.43 cycles a header on the sign-off seed and 1.50 on the
mean of its seeds, which says nothing about the third bucket (design review,
T1). The specification's target is one header per 1.5 cycles with sources
spread evenly and every match within the first three buckets.

Workload
--------

The workload was rewritten (commit 1ff7ac7). Each lane starts with 160
posted entries, 56 of them copies of any-source receives spread through the
list. Each header matches one of the first twelve live entries of its lane,
in whichever of the three buckets has had the fewest matches, so that each
bucket takes a third; one header in eight matches a copy, and posts come at
half the header rate. The figure is the interval between the 10% and 90%
points of the 768 accepted headers, the steady state. The run fails if a
share is off by more than 0.03, a match lies past entry 12, or the
any-source count is not one in eight. Longer runs are not possible with this
mix: a list loses one entry every eight headers at half-rate posts, and the
64 claim numbers cap the copies a list can hold, so some seeds ran out of a
fitting entry from about 880 headers on.

::

   FIGURE header_interval_cycles 1.793
   FIGURE throughput_bucket1_share 0.333
   FIGURE throughput_bucket2_share 0.333
   FIGURE throughput_bucket3_share 0.333
   fail bench_header_interval_cycles: 1.793 (at most 1.5)

.. list-table:: Cycles a header, seeds 1 to 8 (seed 1 is sign-off's)
   :header-rows: 1

   * - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - mean
     - worst
   * - 1.793
     - 1.811
     - 1.779
     - 1.863
     - 1.785
     - 1.780
     - 1.790
     - 1.789
     - 1.799
     - 1.863

Limiting stage
--------------

A statistics build of the bench (``+define+TME_BENCH_PROBES``, which reads
internal signals and is not the sign-off bench) counted, on seed 1 over the
window of 1,103 cycles: posted walks read 5.0 buckets on average, 304 of 616
of them six or more, although every match lies within twelve live entries.
A matched entry stays valid until its header commits, 20 to 40 cycles after
acceptance, and a bucket leaves the list only when it is empty, so the front
buckets hold holes. Both posted walk contexts were busy 68 to 81% of cycles,
the commit queue held six or more of its eight slots 50 to 88% of cycles,
and ``hdr_ready`` was low 44.2% of cycles.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - seed 1
     - mean, worst
     - result
   * - workload over the first twelve live entries (committed)
     - 1.793
     - 1.799, 1.863
     - walks read 5.0 buckets on average
   * - merge rule of the lane list: fifteen variants, from merging whenever a
       pair fits to merging only while both contexts are idle (scratch copies
       of ``lane_list.sv``, not committed)
     - 1.789 best
     - 1.797, 1.824 best
     - merging always gave 2.394; each move locks two front buckets for about
       five cycles and holds claim decisions, and walks still read 4.2
       buckets
   * - workload by physical bucket, the bench tracking each list's buckets
       (not committed)
     - 1.307 or 2.805
     - 2.54 to 2.86
     - counting a match's entry gone at acceptance gives 1.307, but 252 of
       768 walks read four to six buckets; counting it present until its
       header completes keeps every walk within three buckets, and the bench
       then waits 1,300 to 1,600 cycles for a free entry in the first three

The target stays open (``signoff/pending``). A merge that moves a whole
bucket in three macro cycles, or locking only from the source read to the
write, are the changes left; either reaches into the commit queue and the
claims logic of the lane, and neither was built.
