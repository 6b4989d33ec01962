Rattler-TME specification
=========================

Rattler-TME is the MPI tag-matching engine of one port of a 400G HPC NIC. It matches incoming message headers against receives posted by the host, keeps the headers that find no receive as unexpected messages, and reports each match as a 160-bit completion that carries the receive's buffer descriptor to the DMA engine. The NIC has one engine per port. The engine is built in ASAP7 and runs at 900 MHz at the SS corner (0.63 V, 100 C).

Headers enter on the west edge and are spread by source rank over four lanes, each of which holds a posted-receive list and an unexpected-message list of 256 entries. A header walks the posted list of its lane and a post walks the unexpected list, and the oldest match in posting order wins. A receive for any source is copied into all four lanes by the claims unit, which decides between the lanes when more than one finds it. What is seen at the ports and registers, and the outcome of each operation, are given in the interface document. This document gives the structure, the budgets and the targets.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 10 34

   * - level
     - module
     - instances
     - sign-off name
     - macros
   * - top
     - ``match_engine``
     - one
     - ``engine``
     - four ``fakeram_256x128`` (descriptors), one ``fakeregfile_64x64`` (claims)
   * - partition
     - ``match_lane``
     - ``u_lane0`` (SW), ``u_lane1`` (SE), ``u_lane2`` (NW), ``u_lane3`` (NE)
     - ``lane``
     - four ``fakeram7_64x256`` (lists)

The lane is hardened once and placed four times. The first estimate put a lane at 21,000 cells with its four macros and the top at 15,000 cells with its five macros, 36,000 unique cells and about 99,000 placed cells. The planned size is now the synthesized one: a lane of 37,000 cells, four of them its macros (run lane-009), and a top of 22,846 cells, nine of them its five macros and the four lanes (run engine-004), 59,846 unique cells. The lane is 1.76 times its estimate and the top 1.52 times. With the routed lane of 45,431 cells (lane-009) and the routed top of 38,727 cells, 15,636 of them buffers (engine-008), the engine held 220,451 placed cells and 21 macros, 2.2 times the first estimate. With the found-entry marks of the lane and the spine queues of the top (commits e45c96b and c7ecbae), the lane synthesizes to 37,887 cells and the top to 26,913, and routed the lane holds 45,671 cells (lane-016) and the top 43,318, 16,321 of them buffers (engine-018), so the engine holds 226,002 placed cells, 2.3 times the first estimate. With a buffer at each long input of the top (engine-020, the layout of release 1.0), the top holds 43,510 cells, 16,543 of them buffers, and the engine 226,194. With the claims decided by key and their header record (commit 5e0ba84), the top synthesizes to 37,703 cells and routed holds 56,197, 18,335 of them buffers (engine-022). On the RTL of commit a871f0a the lane synthesizes to 38,005 cells and routed holds 46,450 (lane-020), and the top, timed against that lane's views, to 36,752 and 55,816, 18,922 of them buffers (engine-023), so the engine holds 241,616 placed cells and 21 macros, 2.4 times the first estimate.

Each SRAM, clock gate and synchronizer is instantiated through a wrapper (``sram_64x256``, ``sram_256x128``, ``regfile_64x64``, ``clock_gate``, ``sync_cell``, ``reset_sync``). The project keeps its own behavioural model of each macro with the pins of its LEF.

Cells by unit
^^^^^^^^^^^^^

The tables give the cells of each unit at synthesis, with every module kept as its own block, so that a unit's cells are those of its own RTL. No optimisation crosses a kept border, so the totals are 7.1% (lane) and 2.8% (top) over the flat netlists that the flow builds. The figures come from ``make -C flow/lane units`` and ``make -C flow/engine units`` on the RTL of commit a871f0a, with the synthesis settings of lane-020 and engine-023.

.. list-table:: Lane
   :header-rows: 1
   :widths: 34 26 12 12 10

   * - unit
     - instance
     - cells
     - registers
     - share
   * - unexpected list (``lane_list``)
     - ``g_list[1].u_list``
     - 12,522
     - 2,375
     - 31%
   * - posted list (``lane_list``)
     - ``g_list[0].u_list``
     - 10,110
     - 1,883
     - 25%
   * - commit queue and commit stage (``lane_order``)
     - ``u_order``
     - 10,112
     - 2,201
     - 25%
   * - claim decisions and held entries (``lane_claims``)
     - ``u_claims``
     - 3,463
     - 834
     - 9%
   * - input registers and memory test multiplexer
     - ``match_lane`` itself
     - 1,785
     - 223
     - 4%
   * - March C- controller (``mbist_march``)
     - ``u_bist``
     - 1,703
     - 22
     - 4%
   * - result queue (``lane_fifo``)
     - ``u_match_queue``
     - 758
     - 248
     - 2%
   * - claim queue (``lane_fifo``)
     - ``u_claim_queue``
     - 264
     - 84
     - 1%
   * - list macros (``sram_64x256``)
     - ``u_posted_lo`` and three more
     - 4
     - 0
     -
   * - all, borders kept
     -
     - 40,721
     - 7,870
     -
   * - flat netlist (lane-020)
     -
     - 38,005
     - 7,870
     -

Registers are a fifth of the lane. The two lists take more than half of its cells. Each holds the valid bits of its 256 entries, the successor of each bucket, the free-bucket pool, two walk contexts with their keys and registered read data, the compare of four entries and the fill unit. The unexpected list also holds the held bits, and its read side registers 124 bits of an entry against the posted list's 85. The commit queue holds, for each of its eight slots, the operation's key and the whole candidate entry, and compares every slot with each removal, move and unlink.

At two entries a bucket the same synthesis (``make -C flow/lane units ENTRIES_PER_BUCKET=2``) gives the lane 49,475 cells and 8,752 registers, and almost all of the growth is in the lists, which then hold 128 successors of 7 bits and a pool of 128 buckets each (run lane-units-2). Four entries a bucket therefore comes nearer the first estimate of 21,000 cells, and it is the setting that is laid out and closed.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 26 12 12 10

   * - unit
     - instance
     - cells
     - registers
     - share
   * - claims unit with its register file, cancel unit, oldest-header tracker and header record (``claims_unit``)
     - ``u_claims_unit``
     - 18,744
     - 3,838
     - 50%
   * - spine registers and queues (``lane_spine``), four
     - ``g_spine[0..3].u_spine``
     - 8,944
     - 2,156
     - 24%
   * - completion unit (``completion_unit``)
     - ``u_completion``
     - 3,250
     - 783
     - 9%
   * - dispatch buffer (``dispatch_buffer``)
     - ``u_dispatch_buffer``
     - 1,447
     - 394
     - 4%
   * - event counters (``lane_counters``)
     - ``u_counters``
     - 1,419
     - 268
     - 4%
   * - APB registers (``apb_regs``)
     - ``u_apb_regs``
     - 1,258
     - 317
     - 3%
   * - BIST of the top's macros (``engine_bist``)
     - ``u_bist``
     - 997
     - 95
     - 3%
   * - APB access to the core (``apb_core_port``)
     - ``u_apb_core_port``
     - 647
     - 147
     - 2%
   * - host dispatch (``host_dispatch``)
     - ``u_host_dispatch``
     - 505
     - 110
     - 1%
   * - header dispatch (``header_dispatch``)
     - ``u_header_dispatch``
     - 313
     - 81
     - 1%
   * - descriptor macros (``descriptor_store``)
     - ``u_descriptor_store``
     - 156
     - 0
     -
   * - reset synchronizers (``engine_reset``)
     - ``u_reset``
     - 42
     - 15
     -
   * - ``match_engine`` itself, with the four lanes
     -
     - 57
     - 0
     -
   * - all, borders kept
     -
     - 37,779
     - 8,204
     -
   * - flat netlist (engine-023)
     -
     - 36,752
     - 8,204
     -

The top's figures are those of commit a871f0a (``make -C flow/engine units``), with the header record of the claims by key. Synthesis times the top against the lane's timing views, so its figures move a little with each layout of the lane. The claims unit grew from 9,165 cells and 1,861 registers on commit c7ecbae. Its header record holds 48 entries of 30 bits and its sixteen candidates a mask of 48 bits each, and the record is compared with every hit as it enters the candidate table. The candidates' stamps, 512 register bits, are gone. The top synthesized flat to 26,913 cells before the change (engine-018), to 37,703 after it (engine-022) and to 36,752 against the views of lane-020 (engine-023).

The claims unit and the spine registers take three quarters of the top.

Function
--------

Header dispatch, in the top, computes the lane of each header from its source rank (``lane_of_source``, the exclusive OR of the ten 2-bit pairs of the rank), extends its 16-bit arrival sequence to a 32-bit stamp, and passes it to that lane. Host dispatch sends a post or cancel with a source to the lane of the source, and an any-source post or cancel to the claims unit. Each host operation carries its position, the stamp of the last header accepted before it.

Each lane walks its lists, unlinks the oldest match, appends what found no match, and passes its results to the completion unit. The claims unit holds up to 64 any-source receives in the 64x64 register file and decides which lane's hit takes each one. The completion unit merges the results of the four lanes and of the top, reads the descriptor of the result from one of four 256x128 macros, and sends one completion a cycle. APB, on its own clock, writes and reads descriptors, starts the memory BIST and reads status and event counters.

Pipeline
--------

A header is taken in the west strip, stamped, and put in a queue for its lane. The queues keep acceptance order for each lane and pass at most one transfer a cycle to a lane over its header and operation inputs together, through a spine register. The host link is decoded in the north strip. A post with a source takes a credit of its lane's posted list and joins the lane's queue. An any-source post takes a credit in all four lanes and a claim number, writes the claim entry and is sent to every lane as a copy. A post that cannot take its credits is answered with ``LIST_FULL`` from the top and reaches no lane.

Inside the lane every operation takes a slot of an in-order commit queue on arrival. Walk contexts are given to queued operations oldest first, two contexts a list on alternate cycles. A walk step takes two cycles. In the read cycle the bucket address is applied and the macro output is registered at the macro. In the compare cycle the entries of the bucket are compared with the key under the current valid bits, the first match in posting order is selected, and either the next bucket's address or the end of the walk goes back to the macro. A context is freed when its walk ends, and the operation's result waits in its slot until all older operations of the lane have committed. The commit stage plans the head slot in one cycle and acts in the next, and it plans the next slot during that act unless the act may change what the plan depends on, so it commits up to one operation a cycle in arrival order. It produces results, appends, cancels and search results.

Results leave the lane on ``match_`` to the completion unit in the east strip, which reads the descriptor and presents the completion. A full completion queue holds the lanes' results, which holds their walks, and the dispatch queues then fill and drop ready on the links.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 8 30 14

   * - macro
     - size (um)
     - area (um2)
     - count
     - use
     - wrapper
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 16, four a lane
     - ``u_posted_lo``, ``u_posted_hi``, ``u_unexpected_lo``, ``u_unexpected_hi``
     - ``sram_64x256``
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - descriptors, index bits 9:8 select the macro
     - ``sram_256x128``
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1
     - claims table, one word a claim number
     - ``regfile_64x64``

Each list entry has 128 bits, and each list uses a ``_lo`` and a ``_hi`` macro. The number of entries in a bucket is the parameter ``ENTRIES_PER_BUCKET`` of ``match_lane``. At 4, its default, a bucket is one address of both macros (``_lo`` holds entries 0 and 1, ``_hi`` entries 2 and 3), and a list has 64 buckets with 6-bit pointers. At 2, a bucket is one word of one macro, and a list has 128 buckets with 7-bit pointers. A setting of 3 is not used, because no mapping of 3-entry buckets into two 64x256 macros holds 256 entries. The setting is fixed after the first synthesis to come nearest to 21,000 cells a lane, counting the larger pointer registers at 2, and throughput is counted in buckets at either setting.

Entry valid bits, the next pointer of each bucket, the head and tail of each list, the free-bucket pool, the live-entry count and the held bits of the unexpected entries are registers, so an unlink is a register write and needs no macro cycle. The macros have no write mask, so the even entry of the tail word is kept in a register, and an append writes its word without reading the macro. An entry appended in the two cycles before a compare is left out of that compare and found when the walk is repeated (Matching lane, section Ordering).

Descriptors have 128 bits, of which bits 69:0 are the buffer fields that the completion carries and bits 127:70 are reserved. No reset clears them.

Lane ordering and the claims protocol
-------------------------------------

The rules by which a lane keeps the results of concurrent walks equal to those of one operation at a time are given in Matching lane, section Ordering. Entries are removed, appended and marked held only at commit, in arrival order. An operation whose candidate an older commit removed, or whose list was appended to since its last read, walks again. Cancels start only as the oldest operation of the lane, searches and posts wait at a held entry, and a header waiting on a claim keeps its commit-queue slot, of which there are eight. Merges and compaction run in spare port cycles. The messages between the lanes and the claims unit, and the order in which a claim is decided, applied and retired, are given in Claims protocol. The ports of both are in Interface, section Lane integration.

Stamp
^^^^^

Header dispatch keeps a 16-bit wrap count that it increments whenever a header's arrival sequence is less than that of the header before it, and the stamp is the count followed by the sequence. Unexpected entries store the stamp, and hits carry it. All age comparisons between lanes are made on the stamp as a 32-bit wrapping number, where *a* is older than *b* when *a* - *b* is negative as a signed 32-bit number.

With arrival sequences that increase by one a header, the stamp wraps after 2^32 headers and compares correctly over 2^31 headers, which is 3.58 s at one header every 1.5 cycles at 900 MHz. The 16-bit sequence alone would have served for only 32,768 headers (about 55 us). An unexpected message that has waited for 2^31 headers or more can be compared wrongly against a younger one in another lane, so an any-source post can then take the younger of two matching messages. This is a limit of the engine. It cannot cause a hang, because a search hit is decided against other search hits only and never waits for header hits.

Claim timing
^^^^^^^^^^^^

Without contention a claim may take at most seven cycles from a lane's hit register to the decision register in every lane. A header hit uses all seven (hit register, offer of ``claim_up_ready``, queue head with the header record lookup and the candidate table, pick, ``claim_down`` register, its transfer, decision register in the lane), and the last search result uses six. The cycles are given in Claims protocol, section Claim timing. No cycle is left spare.

A search still running and an older unfinished header of the claim's key, that is, with the claim's communicator and tag, are contention. The decision then waits two cycles for each bucket that remains of that header's walk, and for its lane's report to pass the header (Claims protocol, section Header record). A header that wins a claim is settled in the cycle in which its lane applies the decision, so a decision that waits only for such a header follows that header's decision by a fixed number of cycles (Claims protocol, section Claim timing). Older headers of other keys do not delay the decision. A header waiting on a claim waits in its commit-queue slot and not in a walk context, so the claim's round trip does not reduce the walk rate.

Throughput
----------

The target is one header every 1.5 cycles with sources spread evenly over the lanes and every match within the first three buckets, which gives 600 million headers a second at 900 MHz against the 595 million minimum-size frames a second of a 400G port. The host link adds up to half as many posts.

A header whose match lies in bucket *k* holds a walk context for 2 *k* cycles of read and compare, plus one cycle for its result. Because the context works on alternate cycles, this is rounded up to an even count, 8 cycles at *k* = 3. Two contexts on the posted list let a lane finish one such header every 4 cycles, and four lanes finish one header a cycle. This is 1.5 times the target. Posts walk the unexpected list with its own two contexts and do not take posted-list contexts.

At the target rate a lane receives one header every 6 cycles. Each costs the posted macros at most 3 reads, or 0.5 of their cycles. Posts come at half the header rate, one every 12 cycles a lane, and an append costs one write, or 0.08 of the cycles, because the even entry of the tail word is kept in a register. About 0.42 of the macro cycles is then left for merges and compaction.

Dispatch forwards one header and one host operation a cycle on separate buses.

Header-rate runs
^^^^^^^^^^^^^^^^

The target is measured by testbench runs that place each header's match in the buckets of the reference model. The model keeps each lane's posted list as buckets of four entries, holes included, in the state that the lane would reach if it handled one operation at a time in arrival order (Matching lane, section Ordering). An append takes the next slot of the tail bucket, or slot 0 of a new bucket when the tail is full. A bucket leaves the list when its last entry is removed, except the tail, which stays until its four slots have been used, as the lane keeps its tail and the tail's fill. The model makes no merges, so it never holds an entry nearer the head than the lane does. A receive leaves the model when the header that takes it is accepted, and the bucket that held it at that moment, counted from 1 at the head, is the header's bucket.

In the runs held to the target, every header's bucket is 1, 2 or 3. Each header's lane is drawn at random among the lanes that hold a fitting receive, and a lane that is six headers or more ahead of the least used lane is passed over, so that each lane takes a quarter of the headers. One header in eight takes an any-source receive, at a place drawn at random in each group of eight headers. When no lane holds a fitting receive with a source in the buckets that the run allows, a header takes an any-source receive ahead of its group, at most two groups ahead. A receive with a source carries one of four tags, so that a key recurs in a list, and any-source receives carry tags of their own. Posts come at half the header rate, and one post in eight is an any-source post, because headers take any-source receives and a lane's own receives from the front in the ratio 4 to 7. Each lane serves eight sources, a post with a source goes to a lane drawn at random, passing over a lane that is six posts or more ahead of the least used one (in the same-key run one draw serves a whole block), except in the high-occupancy run, where it goes to the shortest list, and in the runs stated as limits, where it goes to the lanes in turn, and a post is offered only while fewer than half as many posts as headers have been sent. A list therefore loses about one entry for every six headers, and a run is as long as its lists allow. The links are never idle and the completion link never stalls.

A run of *N* headers measures over a window from accepted header *N*/10 to accepted header 9 *N*/10, counted from 0. Its figure ``header_interval_cycles`` is the larger of two intervals: the cycles a header between the first and last accepted header of the window, and the cycles a header between the *N*/10-th and the 9 *N*/10-th matched completion to leave, counted from 0 in the order in which they leave. At each header accepted in the window, the run takes the live entries and buckets of every lane's list in the model, and it prints the fewest and most of them (``mix_window_entries_min`` and the like). The sign-off goal ``bench_max_header_interval_cycles`` takes the worst of the four runs below, and no other run prints ``header_interval_cycles``.

.. list-table:: Runs held to the target
   :header-rows: 1
   :widths: 16 12 24 28 20

   * - run
     - headers, window
     - lists at the start, each lane
     - matches
     - lists in the window, each lane
   * - ``+test=throughput`` (mix)
     - 768, 76 to 691
     - 105 receives and 60 any-source receives, spread evenly
     - in the bucket of 1 to 3 with the fewest matches so far that holds a fitting receive, a third in each
     - 32 to 168 entries, at most 48 buckets
   * - ``+test=throughput_bucket3``
     - 768, 76 to 691
     - 8 receives on a communicator that no header uses (buckets 1 and 2), then as in the mix
     - all in bucket 3
     - 40 to 176 entries, at most 48 buckets
   * - ``+test=throughput_same_key``
     - 768, 76 to 691
     - about 105 receives in blocks of 4 to 8 with one source and one tag, a new tag for each block and the lanes in turn, and 60 any-source receives
     - up to four runs in flight, each the headers of one block's source and tag, which take the block's receives in turn; a header picks at random among the runs whose next receive lies in buckets 1 to 3, and a new run takes the oldest untaken block that starts in buckets 1 to 3 of a lane drawn at random
     - 24 to 176 entries, at most 48 buckets
   * - ``+test=throughput_occupancy``
     - 240, 24 to 216
     - 70 receives with 40 any-source receives among them, then 126 receives
     - as in the mix, a third in each; posts of receives go to the shortest list
     - 193 to 240 entries, 49 to 64 buckets

A list of 193 live entries needs 49 buckets even when fully packed, so in the high-occupancy run the lane's pool never holds more than 15 buckets, a quarter or less, and the fill unit merges through the window. The any-source receives are placed among the first 110 entries of each list, which the headers of the run reach, because the copies consumed at the front would otherwise run out. The lists of the other three runs stay at 48 buckets or fewer in the model, so that their pools stay above a quarter.

A held run fails when a header's bucket is not 1, 2 or 3, when a lane's share of the headers or a bucket share that the table states is off by more than 0.03, when fewer than one header in eight, or more than two headers above that, take an any-source receive, when a list leaves the range of the table in the window, or when a header is not matched. Every completion is checked against the reference model as in every other run.

Three runs state limits of the engine under their own figures, with the same window and figure rule. They are not held to the target and are not in the sign-off list. For them and for the two held runs that miss the target, the table of cycles a header gives the figure that runs of the workload stay within, set at the worst of seeds 1 to 1000 plus its distance from their mean, rounded up to 0.01, because the worst of a set of seeds is no bound on the seeds outside it. Seeds 1001 to 5000 stay within every such figure.

.. list-table:: Runs stated as limits
   :header-rows: 1
   :widths: 24 26 50

   * - run
     - figure
     - workload
   * - ``+test=throughput_twelve``
     - ``twelve_entries_header_interval_cycles``
     - 768 headers. Lists start with 104 receives a lane and 56 any-source receives. The lanes are taken in a fresh random order every four headers. In each group of eight headers, the first header whose lane holds a copy among its first twelve live entries takes it. Every other header takes a receive among the first twelve live entries of its lane regardless of holes, in the group of four of them that is furthest behind its third of that lane's matches. Receives carry unique tags, one post in seven is an any-source post, and posts with a source go to the lanes in turn.
   * - ``+test=throughput_same_tag_any``
     - ``same_tag_any_header_interval_cycles``
     - 512 headers. Any-source receives are posted in threes with one tag. In each group of sixteen headers, three consecutive headers of three lanes carry the tag of the oldest complete three, so that they hit one copy within one claim round trip and take the three receives in turn. The other headers are placed as in the mix, and posts with a source go to the lanes in turn. Lists start with 65 receives a lane and 60 any-source receives.
   * - ``+test=throughput_unexpected``
     - ``unexpected_header_interval_cycles``
     - The mix, with 32 messages a lane in the unexpected lists on a communicator that no post uses, so that every post walks eight buckets of the unexpected list before it appends, and with posts with a source sent to the lanes in turn.

.. list-table:: Cycles a header (run throughput-t6, RTL of commit a871f0a)
   :header-rows: 1
   :widths: 24 10 10 10 11 11 10 14

   * - run
     - seed 1 (sign-off)
     - worst of seeds 1 to 8
     - mean of seeds 1 to 1000
     - 99th percentile
     - worst of seeds 1 to 1000
     - seeds over 1.5
     - runs stay within
   * - ``+test=throughput`` (mix)
     - 1.325
     - 1.325
     - 1.298
     - 1.343
     - 1.364
     - 0
     -
   * - ``+test=throughput_bucket3``
     - 1.395
     - 1.449
     - 1.412
     - 1.457
     - 1.478
     - 0
     -
   * - ``+test=throughput_same_key``
     - 1.460
     - 1.502
     - 1.465
     - 1.563
     - 1.598
     - 181
     - 1.74
   * - ``+test=throughput_occupancy``
     - 1.568
     - 1.714
     - 1.573
     - 1.812
     - 1.885
     - 743
     - 2.20
   * - ``+test=throughput_twelve`` (limit)
     - 1.754
     - 1.754
     - 1.711
     - 1.772
     - 1.828
     - 1000
     - 1.95
   * - ``+test=throughput_same_tag_any`` (limit)
     - 2.154
     - 2.154
     - 2.103
     - 2.264
     - 2.357
     - 1000
     - 2.62
   * - ``+test=throughput_unexpected`` (limit)
     - 1.610
     - 1.610
     - 1.591
     - 1.615
     - 1.623
     - 1000
     - 1.66

The mix and bucket 3 meet the target on every seed of 1 to 1000. The same-key run misses it on the worst of seeds 1 to 8 (1.502, seed 2) and on 181 of 1000 seeds, and the high-occupancy run misses it on sign-off's seed (1.568) and on 743 of 1000 seeds, with 1.885 the worst of 1000. Both misses are listed as open. A claim waits only for the older unfinished headers of its own key (Claims protocol, section Decision rule), and no claim of the held runs on seed 1 waited for one. The high-occupancy figure is the same with an ideal claims unit, so the lanes are its limit. A lane's commit head there waits on a walk in about 0.36 of the cycles and on a claim decision in 0.16, and both of its posted-list walk contexts are busy in 0.52. In the same-key run the lanes' commit heads wait on walks in 0.29 to 0.37 of the cycles on seed 2, and the blocks' lanes, drawn at random, load the lanes unevenly in parts of the window. With posts to the lanes in turn the same RTL gave 1.481 as the worst same-key seed of 1 to 8 (run throughput-t4).

Walk-cycle budget
^^^^^^^^^^^^^^^^^

A walk step is fixed at two cycles, so both cycles must close at 1111 ps less the 33 ps setup uncertainty, 1078 ps. In the read cycle the macro's clock-to-output of 218 ps becomes 240 ps with the 10% derate of a macro that has a typical view only, which leaves 838 ps to register the data at the macro. The compare cycle starts at that register and ends at the macro's address pins with a setup of 50 ps (55 ps derated). About 970 ps remain for two crossings of the 88 um column between the macros, the compare of four entries against the key, the first-match select, and the next-pointer and address multiplexers (first estimate, resting on the typical-only macro model). The routed lane of run lane-016 meets setup at SS with 37.2 ps to spare in sign-off (lane-009: 39.0 ps). Paths at the macros remain estimates, because the macros have a typical view only.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 40

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1111 ps (``func``, ``mbist``), 10 ns (``shift``)
     - all matching logic, every macro, BIST
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns in every mode
     - APB register file and test control

The two clocks are asynchronous. Uncertainty is 33 ps for setup and 8 ps for hold on both. Derates are 5% early and late on cells and nets, and 10% on the macros, which have a typical view only. Hold is checked at SS and FF. Crossings between the domains use ``sync_cell`` for single bits and a request and acknowledge handshake with data held stable for the APB accesses to core registers.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 16 30

   * - mode
     - ``scan_en``
     - ``test_mode``
     - BIST select
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1111 ps, ``apb_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk`` 10 ns, ``apb_clk`` 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1111 ps, ``apb_clk`` 10 ns

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously and released through the two-stage ``reset_sync`` in its own clock. All other registers have a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. The lanes receive the synchronized core reset on their ``rst_n`` pin.

A core reset alone empties both lists of every lane, the claims table and all queues, returns every credit and claim number, and clears the stamp count and the event counters. Operations and completions in flight are lost, and descriptors keep their contents. The links stay not ready until the lists are initialized. The APB registers keep their values, and an APB access to core state during the reset completes at once with ``apb_pslverr`` set.

An APB reset alone returns the APB registers to their defaults and abandons a transfer in progress, while matching goes on. If BIST select was set, the engine leaves the ``mbist`` mode and initializes its lists as after a core reset.

In the ``mbist`` mode the links are not ready. Each lane has a March C- controller for its four macros and the top has one for its five, all running at 900 MHz and started by one register write. Full scan uses ``SDFHx*`` flops, which have only an inverted output, so chains invert. There is one clock domain a chain, no chain is longer than 1,500 flops, and no chain ends on the first stage of a synchronizer. The engine has 40 chains: eight in each lane, seven in the top's ``clk`` domain and one in the ``apb_clk`` domain. Clock gates are ``ICGx1`` cells behind ``clock_gate`` with the test enable tied to ``scan_en``, and an APB control bit keeps all gated clocks running. The gates stop the clocks of idle units, in the manner of the hierarchical clock gating of "Low power architecture and design techniques for mobile handset LSI Medity M2", Section IV.A.

Floorplan
---------

The sizes below were first derived from the first estimate of the cell counts and are kept as the derivation. The measured sizes follow each derivation. Utilization counts standard cells, taps and macros over the core area, as the placement check counts it.

Lane
^^^^

A lane has four ``fakeram7_64x256`` of 1,556.1 um2 each, 6,224 um2 in all, and about 3,000 um2 of cells (21,000 cells at an average of 0.14 um2). At 54% utilization this needs 9,224 / 0.54 = 17,080 um2. At the aspect ratio of 1.4:1 the side lengths are 154.6 um and 110.5 um, rounded to 155 x 111 um (17,205 um2, 53.6%).

The posted pair lies in the south half and the unexpected pair in the north half. In each pair the ``_lo`` macro sits at the west edge mirrored (MY) so that its pins face east, and the ``_hi`` macro sits at the east edge in R0 with its pins facing west. The macros' 523 signal pins lie on one 46.8 um edge on M4. Between the two pin edges a column of 155 - 2 x 33.25 = 88.5 um holds the walkers, so the compare sits between the two edges it reads and no wire of the walk crosses a macro. The two pairs stand 2 x 46.8 = 93.6 um tall, which leaves 17.4 um of the height for the edge keep-outs and the gap between the pairs.

Every signal pin is on the north edge, and the clock pin is at the middle of the west edge. The lane has 482 signal pins, which on 155 um are 0.32 um apart on average, or 6.7 tracks of M5 (48 nm pitch).

The floorplan step sized the lane by the same rule from its netlist, with the cells grown by the 11% that repair, the clock tree and hold buffers add (Lane implementation flow, section Floorplan). In run lane-009 the 37,000 synthesized cells gave a die of 186.354 x 133.110 um, and the routed lane of 45,431 cells (6,736 um2) filled 54.0% of its core. The lane is 20% wider than the estimate. That outline is frozen. With the found-entry marks the lane synthesizes to 37,887 cells, the rule would ask for 134.059 um of height, and the lane keeps its outline instead: the placed lane fills 53.1% of its core (the project's floorplan check) and the routed lane of 45,671 cells (6,858.5 um2) 54.5% (run lane-016).

Top
^^^

The four lanes stand in a 2 x 2 block, all in R0, with 12 um channels, which is the widest channel allowed. The block is 2 x 155 + 12 = 322 um wide and 2 x 111 + 12 = 234 um tall. A west strip 25 um wide holds header dispatch next to the header pins. A north strip 35 um tall holds host dispatch, the claims unit, the APB block and the spine registers of the lane traffic. The register file (28 um tall) fits in it with 7 um to spare. An east strip holds the four descriptor macros in two columns that face each other (2 x 16.72 = 33.4 um wide, 2 x 84.0 = 168 um tall against 234 um) and the completion unit between them, next to the completion pins. This gives a die of 25 + 322 + 83 = 430 um by 234 + 35 = 269 um, a ratio of 1.60:1 and 115,670 um2, with the east strip 83 um wide.

The top's own cells take about 2,140 um2 (15,000 cells at 0.14 um2) and its macros 5,852 um2. Outside the lanes (68,820 um2) the top has 46,850 um2, of which its own logic uses 17%. With the lanes counted as macros the die is 66% utilized.

The engine floorplan derives the die from the lane's abstract by the rules of Engine floorplan, section Sizes. On the abstract of run lane-016, whose outline is that of lane-009, run engine-018 has a die of 542.592 x 339.120 um (1.6:1) with channels of 11.934 um (vertical) and 11.610 um (horizontal), a west strip of 25.056 um, a north strip of 56.970 um and an east strip of 128.574 um. The north strip is wider than the plan's 35 um because every wire between the west and east halves crosses it or the horizontal channel (run engine-003).

The north lanes' pins face the north strip directly. The south lanes' pins face the centre channel and reach the north strip on M7 over the north lanes, which route only up to M6. The 482 signals of a south lane need 20% of the 2,421 M7 tracks (64 nm pitch) over a lane's width, and the rest carry the top grid's M7 straps. No top signal crosses a lane horizontally.

The header link has 130 pins at the north end of the west edge, the host link and APB 213 pins on the north edge, the completion link 162 pins on the east edge, and the 82 test pins lie on the south edge. The clock and core reset enter at the southwest corner.

Layers and power grid
^^^^^^^^^^^^^^^^^^^^^

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top grid has M7, M8 and M9 straps and reaches the lanes' M6 pins through M7 straps of its own over each lane (Engine floorplan, section Power grid). VDD and VSS bumps alternate on a 50 um grid over the whole top in a checkerboard and feed the M9 straps. At this pitch the estimated die has about 45 bump sites, about 22 of each supply, and a lane lies under about six of them. The die of the engine floorplan has 77 bumps, 39 VDD and 38 VSS, on 11 x 7 sites of a grid centred on the die.

Clock tree
----------

The clock enters at the southwest corner from the PLL beside the SerDes. A common trunk runs from the corner up the west strip to the horizontal channel and along it to the centre of an H. The H's four equal branches reach the lane clock pins at the middle of the lanes' west edges, the west ones in the west strip and the east ones in the vertical channel. The top's registers are tapped from the centre of the H. In each strip the free flops, the clock gates and the memories hang on roots of their own, which are balanced to each other and to the lanes' mean register latency (Engine floorplan, section Clock).

With the lanes' west edges at x = 25 um and x = 192 um and their pins at y = 55.5 um and y = 178.5 um, the centre of the H lies in the horizontal channel at (108.5, 117) um. Each branch is 83.5 + 61.5 = 145 um long, and the trunk from the corner is 117 + 108.5 = 225.5 um (first estimate, on the estimated die).

.. list-table::
   :header-rows: 1
   :widths: 40 14

   * - budget at SS with derates
     - ps
   * - trunk and H to the lane pins
     - 250
   * - lane tree
     - 250
   * - spread of the four lane pins
     - 15
   * - skew inside a lane
     - 25

Insertion delay is 250 + 250 = 500 ps against the limit of 595 ps, a margin of 95 ps. Pessimism removal cancels the derate of the trunk, which all registers share. Between registers of two lanes the unshared path is a branch of the H and the lane tree. If the 250 ps of trunk and H divide as their wire lengths, the branch has 98 ps, and the unshared 348 ps give 10% or 35 ps between the late and the early derate. The skew is then 15 + 25 + 35 = 75 ps against the limit of 100 ps, which leaves 25 ps for the top's registers around the lanes' mean latency (first estimate).

The routed lane of run lane-016, whose macro clock pins are balanced to its registers (Lane implementation flow, section Clock tree), measures a mean register latency of 204.6 ps at SS with derates against its 250 ps and a skew of 15.0 ps against its 25 ps in sign-off, and a spread of 16.2 ps between its registers at SS in the flow's own report (lane-009: 221 ps and 17.7 ps in sign-off, 30.3 ps in the flow). On the routed top of run engine-018 the flat report reads the lane tree at 217.6 ps, the skew inside a lane at 20.2 ps, an insertion delay of 509.3 ps and a flat skew of 84.3 ps at SS, all within their limits. The trunk and H read 280.7 ps to the lane pins, over their 250 ps. The top's north strip holds the spine queues, and its latest registers come near 490 ps, so the balance delays both legs of the H until the lanes' registers meet them. On engine-004, where the clock gates hung on the region trees beside the flops, the report read 394.3 ps for the trunk and H, 651.2 ps of insertion and 216.5 ps of flat skew.

The lanes farthest from the corner are fed through the longest wire, and the buffers of the vertical channel sit beside the macros that draw the most current in the power-virus load. Their drop is a known risk of the IR sign-off.

IR budget
---------

The target is a static drop of at most 3% per rail at 1.25 times the power-virus load. Static drop is linear in current, so this is 2.4% at the load itself. It is shared as 0.6% inside a lane and 1.8% at the top, because the drops of the two levels add. At the 0.7 V of the typical corner at which the drop is computed, these are 16.8 mV in all, 4.2 mV in a lane and 12.6 mV at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 14

   * - macros in the power-virus load
     - mW each
     - count
     - mW
     - mA at 0.7 V
   * - ``fakeram7_64x256`` (one lane)
     - 3.0
     - 4
     - 12.0
     - 17.1
   * - ``fakeram_256x128``
     - 3.5
     - 4
     - 14.0
     - 20.0
   * - ``fakeregfile_64x64``
     - 1.5
     - 1
     - 1.5
     - 2.1
   * - engine, all 21 macros
     -
     - 21
     - 63.5
     - 90.7

The macro current of a lane alone would drop the lane's 4.2 mV across 0.25 ohm, which bounds the effective resistance of the lane grid before the current of its cells is added. Sign-off adds to each macro's Liberty power the difference to these figures in the power-virus run.

Power-virus stimulus
^^^^^^^^^^^^^^^^^^^^

The testbench run ``+test=virus`` is the power-virus load, and the same run on the final netlists gives the activity that the hand-off carries (``make handoff``). It starts after the reset sequence of every bench run and has two parts.

- Fill. Each lane receives 256 headers on communicator ``0x0F0F`` and 244 posts on communicator ``0xF0F0``, with sources of its own lane and tags alternating between ``0x55555555`` and ``0xAAAAAAAA``, so that no header matches and every unexpected list holds 256 entries and every posted list 244. The bench waits until the engine is idle and checks both counts against its reference model.
- Window. For 4,000 cycles (the figures ``virus_window_start_ns`` and ``virus_window_end_ns``), headers arrive on every cycle that ``hdr_ready`` allows, on communicator ``0x5AA5``, the lanes taken in turn and each lane's tags alternating, so that most headers walk the lane's whole posted list and are then refused at its full unexpected list, and the rest match a post of the window with their tag. The host link is kept busy as well: one operation in sixteen is an any-source post on communicator ``0xA55A`` while fewer than four are open, one in sixteen cancels the oldest of them, and the rest are posts on communicator ``0x5AA5`` to the lanes in turn, each while its posted list holds 245 entries or fewer, so that the posts walk the full unexpected list and are appended. The completion link never stalls.

Every list macro is read by each walk step, so its share of accessed cycles is close to one. The descriptors are read once for each completion, and the claims register file is used by any-source posts, cancels and their decisions, which the function cannot raise further. On the RTL of commit b7fa9f7 (statistics build, seed 1, Verification, section Engine statistics), the shares of cycles with a macro accessed in the window are:

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - macro class
     - share, mean
     - share, lowest
     - power in sign-off
   * - ``fakeram7_64x256`` (16)
     - 0.850
     - 0.792
     - 3.0 mW each
   * - ``fakeram_256x128`` (4)
     - 0.009
     - 0.007
     - 3.5 mW each
   * - ``fakeregfile_64x64``
     - 0.293
     -
     - Liberty's 4.97 mW (above 1.5)

The figures of the specification stand for a macro accessed on every cycle. Sign-off gives each macro that power whatever its share in the run, so the drop that it computes covers the lower shares of the descriptors and the claims register file, and the lists' 0.79 to 0.85. The claims register file's Liberty power in the run is above the specification's 1.5 mW and is kept as Liberty gives it. Every macro power rests on the platform's typical-only views, so the power and the drop are estimates.

Vt mix
------

At most 35% of the cells of each level are SLVT. Synthesis starts from the higher threshold cells and uses SLVT only where a path needs it, as in the leakage-optimized multi-Vt flow of "Leakage Mitigation Techniques in Smartphone SoCs", slide 18, and "Low power architecture and design techniques for mobile handset LSI Medity M2", Section IV.B.

Verification
------------

The claims protocol and the lane's walk pipeline are model-checked in Murphi before their RTL. One model covers the messages between two lanes and the claims unit with two headers, two any-source posts, two claim numbers and a specific post. The other follows one lane list cycle by cycle with two buckets of two entries, both contexts, a held context, the commit stage with a post and a header in the same cycle, a merge and a held entry. The models check the following rules. Each rule is a constant of its model, so that the model can also be run without it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - model
     - rule
   * - claims
     - A header at a copy sends its hit even when no claim-wait register is free and its context stands at the copy.
   * - claims
     - Dispatch keeps reporting a header until the lane's report that the claims unit sees includes it.
   * - claims
     - A search whose first match is an entry held for another claim waits for that decision.
   * - claims
     - An any-source cancel waits for every header up to and including its position.
   * - claims
     - Credits and claim numbers are taken before any search, and a claim number is freed only after all four acknowledgements.
   * - lane
     - A context never compares a bucket ahead of an older context at the same or an earlier bucket.
   * - lane
     - The commit stage cross-checks against entries committed since the walk began, and walks compare the append register.
   * - lane
     - A walk whose first match is a held entry waits for the decision.
   * - lane
     - A claim copy stays visible until every header waiting on it has resumed, and waiting headers resume in arrival order.
   * - lane
     - Walks are held off the buckets of a merge or compaction.

The lane model checks the lane's own scheme cycle by cycle: walks only find, entries leave at commit in arrival order, found entries are hidden from younger walks with the read-cycle bypass, found buckets are passed over, and a younger slot that holds an older slot's candidate walks again at once (Protocol models, section Lane model). The skip guard on an older walk of the other context is left out of the model, because it only turns a skip into a read.

The reference model of the testbench is a SystemVerilog class that carries out the operations one at a time as Interface, section Operation, states. The testbench compares the completions with it as a set and checks the lanes' event counters when the engine is idle (Verification). The cases that cover the design review are listed in Design review.

Targets
-------

The figures come from the whole sign-off runs lane-020 and engine-023 (commit a871f0a's RTL) and the project's own checks on their layouts, unless a row names another run. Neither level is released.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - target
     - limit
     - measured
   * - clock
     - 900 MHz at SS, 0.63 V, 100 C, setup uncertainty 33 ps, hold 8 ps
     - lane: met in sign-off, setup +40.4 ps at SS. Engine: met in sign-off, setup +33.1 ps at SS
   * - setup and hold
     - met in every mode at SS and FF after the last grid change
     - lane: met in every mode, hold +9.9 ps. Engine: met in every mode in sign-off, hold +13.5 ps; flat between registers setup +35.0 ps at SS, hold +13.4 ps at FF
   * - header interval (held runs)
     - 1.5 cycles or less
     - sign-off's seed: mix 1.325, bucket 3 1.395, same key 1.460 met, high occupancy 1.568 not met. Worst of seeds 1 to 8: mix 1.325 and bucket 3 1.449 met, same key 1.502 and high occupancy 1.714 not met. Worst of seeds 1 to 1000: 1.364, 1.478, 1.598 and 1.885, and the figures that runs stay within in section Header-rate runs (run throughput-t6)
   * - insertion delay
     - 595 ps or less
     - lane 200.9 ps mean at SS. Flat 526.6 ps at SS
   * - clock skew
     - 100 ps or less
     - inside the lane 20.0 ps in sign-off, 20.0 ps flat. Flat 80.6 ps at SS
   * - SLVT cells
     - 35% or less at each level
     - lane 12.1%, top 6.3%
   * - static IR drop at the power-virus load
     - 0.6% per rail in a lane, 1.8% at the top (3% at 1.25 times the load)
     - lane 0.269% VDD and 0.267% VSS; top 0.774% VDD and 1.070% VSS with the four lanes' current; both levels at 1.25 times the load 1.30% and 1.67%. Estimates, on typical-only macro views
   * - cells
     - lane 37,000 planned (21,000 first estimated), top 22,846 planned (15,000 first estimated); sign-off's size check allows 1.5 times 42,000 and 30,000
     - lane 38,001 synthesized, 46,450 placed. Top 36,752 synthesized (36,734 as sign-off counts it), 55,816 placed
   * - lane utilization
     - 54%, 155 x 111 um (first estimate)
     - 54.8% routed, 186.354 x 133.110 um frozen
   * - top die
     - 430 x 269 um (first estimate)
     - 542.592 x 339.120 um
   * - channels between lanes
     - 12 um or less
     - 11.934 um vertical, 11.610 um horizontal
   * - port budgets
     - header 500 ps, host 445 ps, completion 555 ps, APB 4 ns
     - lane: met, port-register skew 12.4 ps. Engine: met in sign-off, port-register skew 9.0 ps at SS against 55.6
