Design review
=============

The design was checked by working concrete cases through it, once before design work started and again after the lane and claims details were settled. Each row gives a case that failed under the design as it then stood, its severity, the fix now in the design, what covers it and its status. A testbench case is named by its run, its task in ``tb/tme_bench.sv`` and the name that it prints when it starts. A model is named by its rule or run in Protocol models, and a layout figure by its run record in ``runs/``.

A row is closed when every run it names has passed. The testbench runs named here passed in the sign-off bench run on the RTL and testbench of commit f1ef793, and the model runs are those of Protocol models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - An any-source search reports unexpected message *U* and leaves it valid. A post with a source for *U* in the same lane one cycle later takes it, and the claims unit then gives *U* to the any-source post as well. *U* completes twice or the any-source post is lost.
     - high
     - The search marks its hit held. A post or search whose candidate is held waits for the decision and then takes the entry if it is still there.
     - Claims model, rules ``SEARCH_WAITS_ON_HELD`` and ``HELD_WAIT``. ``+test=claims``, ``case_r1_held_entry`` ("R1 held entry").
     - closed
   * - R2
     - A header and a post for each other reach one lane together. Both walks end before either append is written, neither finds the other, and both are appended. The pair never matches. A cancel right after a post on a long unexpected list finds nothing, and the post is appended after it.
     - high
     - Entries are removed and appended only at commit, one operation at a time in arrival order. A walk that passed the tail before an append walks again. A cancel walks only as the oldest operation of its lane.
     - ``+test=lists``, ``case_r2_same_cycle`` ("R2 same-cycle post and header", "R2 cancel right behind its post"). The lane model checks the first design's cross-check at commit, not this scheme.
     - closed
   * - R3
     - Two headers of one source wait on the same claim copy and are released by one cancel. The younger has the next compare slot and takes the receive behind the copy, so the source's messages match out of order.
     - high
     - Headers that lose a claim walk again. If two find the same receive, the older commits first and the younger walks again.
     - ``+test=claims``, ``case_r3_cancel_releases_two`` ("R3 two headers behind a cancelled claim"). The lane model checks the first design's ordering rule, not this scheme.
     - closed
   * - R4
     - Unlinks only clear valid bits and appends only fill the tail bucket. After 256 posts and 192 matches, three in every bucket, no bucket is free and the next post is refused with 64 live entries.
     - high
     - Adjacent buckets whose live entries fit in one are merged in spare port cycles. A list is full only at 256 live entries, and an append waits for a merge or compaction.
     - ``+test=lists``, ``case_r4_capacity`` ("R4 capacity after scattered unlinks").
     - closed
   * - R5
     - The completion carried a 128-bit descriptor and an 88-bit result, 216 bits on a 160-bit link.
     - high
     - A fixed 160-bit completion with a 70-bit buffer field.
     - The scoreboard compares all 160 bits of each completion in every run. ``+test=fields``, ``case_r5_fields`` ("R5 completion fields").
     - closed
   * - R6
     - With ages compared on the 16-bit arrival sequence, an unexpected message that waits longer than 32,768 headers (about 55 us) compares wrongly, and an any-source post takes the younger of two matching messages.
     - high
     - Dispatch extends the sequence to a 32-bit stamp, which is stored in unexpected entries and used for all age comparisons. The remaining limit of 2^31 headers is row S4.
     - ``+test=claims``, ``case_r6_stamp_wrap`` ("R6 stamp across a sequence wrap").
     - closed
   * - R7
     - An any-source post is installed in three lanes while the fourth's posted list is full and answers ``LIST_FULL``. The host sees ``LIST_FULL`` and later a match for the same descriptor.
     - high
     - The top keeps credits for every lane's posted list. An any-source post takes a credit in all lanes and a claim number together at its acceptance, before any search, or is refused whole.
     - Claims model, rule ``REFUSE_BEFORE_SEARCH``. ``+test=lists``, ``case_r7_full_lane`` ("R7 any-source post with one lane full") and ``case_claim_limit`` ("claim number limit").
     - closed
   * - R8
     - A header waiting on a claim keeps its walk context for the round trip, and header hits waited for searches of up to 128 cycles, so any-source traffic holds the rate below one header every 1.5 cycles. The assumption that a search hit is always older than a waiting header hit does not hold, because lanes finish headers out of arrival order.
     - high
     - A waiting header keeps only its commit-queue slot. A search hit is decided without waiting for headers, and a header hit once no lane or dispatch holds an older unsettled header.
     - Claims model, rule ``WAIT_FOR_OLDER``. ``+test=claims``, ``case_older_header_queued`` ("older header queued for a stalled lane"). ``+test=throughput``, ``run_throughput`` ("throughput"), with one header in eight matching an any-source receive. The claim order check of the bench's statistics build (``make claim-order``) holds every header decision of the run list to the rule.
     - decision rule closed. Rate open: 1.793 cycles a header against 1.5 (row T1)
   * - R9
     - A hit sent just before a cancel arrives after the claim number has passed to a new any-source post, and wins it without a tag compare.
     - medium
     - Hits and cancel acknowledgements of a lane share one ordered channel, and a number is freed only after all four lanes have acknowledged.
     - Claims model, rule ``FREE_AFTER_ACKS`` and run ``claims_one_number``. ``+test=claims``, ``case_r9_number_reuse`` ("R9 claim number reuse under load").
     - closed
   * - R10
     - With two or three entries a bucket and a bucket at one address of both macros, a list holds only 128 or 192 entries.
     - medium
     - At 2 entries a bucket is one word of one macro (128 buckets, 7-bit pointers). A setting of 3 is not used.
     - ``+test=lists``, ``case_r4_capacity`` and ``case_compaction``, at the default of 4 entries a bucket only, because a run may not override parameters.
     - closed at 4. The setting of 2 has no testbench run and no synthesis record
   * - R11
     - All lane pins, the clock included, were on the north edge, and the tree split at the root. With 5% derates on the unshared paths the top's registers had a 30 ps window of latency to keep flat skew under 100 ps.
     - medium
     - Lane clock pin at the middle of the west edge, a common trunk to an H in the horizontal channel, lane pin spread 15 ps and lane skew 25 ps, top registers balanced to the lanes' mean latency.
     - Run lane-009 for the lane: skew 17.7 ps and mean latency 221 ps at SS in sign-off. Flat clock report of the routed engine (engine-008): insertion 495.6 ps and flat skew 63.5 ps at SS, lane pin spread 0.5 ps.
     - insertion and flat skew met (row C1). Lane register spread 32.2 ps against 25 open (listed as flat-clock)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A list holds 160 live entries in buckets filled 4, 1, 4, 1 and so on. No two adjacent buckets fit in one, the pool is empty, and the next post cannot be appended although 96 entries are free.
     - high
     - Compaction. While an append waits for room below 256 live entries, the oldest entries of a bucket are moved into the free slots of its predecessor, in posting order, along the list until a bucket is free. Walks are held off the buckets being moved.
     - ``+test=lists``, ``case_compaction`` ("compaction of a 4,1,4,1 list"), in which the lane takes 96 more posts and refuses the 257th.
     - fixed, run passed
   * - S2
     - A header loses a claim and must walk again, but both walk contexts are held by younger headers that have finished their walks and wait to commit behind it. No context is freed and the lane stops.
     - high
     - An in-order commit queue. A context is freed as soon as its walk ends, the result waits in the operation's slot, and a header waiting on a claim waits in its slot, so the header that lost always gets a context.
     - ``+test=claims``, ``case_lost_claim_no_hang`` ("lost claim with younger headers waiting").
     - fixed, run passed
   * - S3
     - A header waits on a claim copy. The claim is lost and the copy is removed at once. A younger header of the same source, walking while the older one waits for a context, no longer sees the copy and takes the receive behind it first.
     - high
     - Entries are removed only at commit in arrival order, so the younger header cannot take the receive before the older one commits. The older header walks again, and if both find the same receive, the older takes it and the younger walks again. The copy itself leaves when the decision is applied.
     - ``+test=claims``, ``case_claim_lost_to_older_header`` ("two headers behind a claim lost to an older header" and "copy A then R2 and R3, older header elsewhere").
     - fixed, run passed
   * - S4
     - An unexpected message older than 2^31 headers gives a search hit that compares as younger than a header hit on the copy. The decision then waits for that header's walk indefinitely.
     - high
     - A search hit is decided without waiting for headers, because the search stands for the any-source post, which was accepted before every header that can hit its copies. The hang is removed. Among search hits the comparison still goes wrong beyond 2^31 headers (3.6 s at full rate), a limit stated in the specification.
     - No testbench case. A short run cannot reach 2^31 headers.
     - hang fixed. Misordering beyond 2^31 headers open
   * - S5
     - A header refused at a full unexpected list was answered with ``LIST_FULL`` and no way to tell which message it was, and the status was the same as that of a refused post.
     - medium
     - Status ``HEADER_REFUSED`` (5), with the header's source, tag and payload and the communicator and arrival sequence in the buffer field.
     - ``+test=lists``, ``case_refused_fields`` ("refused header fields"). ``+test=fields``, ``case_r5_fields`` ("R5 completion fields") checks the fields of the other outcomes and sends no refused header.
     - fixed, run passed
   * - S6
     - A header older than a waiting header hit sits in a dispatch queue or spine register and has not yet reached its lane, and no lane reports it. The claims unit awards the receive to the younger header, and the older one then finds it gone.
     - high
     - Dispatch reports to the claims unit the oldest header that it holds for each lane and the lane has not yet accepted, and keeps reporting it until the lane's own report includes it. The decision waits for it as for a lane's oldest header.
     - Claims model, rule ``REPORT_UNTIL_SEEN``. ``+test=claims``, ``case_older_header_queued`` ("older header queued for a stalled lane").
     - fixed, run passed

Closure review
--------------

The rows below come from the routed engine and its sign-off runs, and from
the throughput workload of the testbench. Each names the run records that
give its figures. T1 carries the rate of row R8 and C1 the flat clock of row
R11. The whole sign-off run of the closing layout (engine-018, started at
commit a01cebf) gave SIGNOFF OPEN, with 28 checks passed and only the goal on
the worst header interval open. The release sign-off of release 1.0
(engine-021) gave SIGNOFF FAIL under the release bars for the same goal, with
29 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The throughput run matched only up to entry 7, in the second bucket, and counted fill and drain, so its 1.43 cycles a header said nothing of the third bucket.
     - high
     - The workload spreads its matches a third in each of the first three buckets and measures between the 10% and 90% headers (commit 1ff7ac7).
     - ``+test=throughput``, ``run_throughput`` ("throughput"). Run throughput-t1, with seeds 1 to 8.
     - open: 1.793 cycles a header against 1.5, after three attempts
   * - C1
     - The top's clock gates hung on each region's tree beside the flops, so every gated flop came a gate and a tree after the free ones. Insertion reached 651.2 ps and flat skew 216.5 ps at SS (engine-004).
     - high
     - Each region's free flops, clock gates and memories on roots of their own, balanced to each other and to the lanes, and trimmed on the extracted wires in the ECO round.
     - Flat clock report of engine-008 and engine-018 (``scripts/clock_report.tcl``, record engine-005-clock). The whole sign-off runs of engine-008 and engine-018.
     - fixed: 495.6 ps and 63.5 ps on engine-008, 509.3 ps and 84.3 ps on engine-018. Lane register spread 20.2 ps at SS on engine-018 (32.2 before), with the macro clocks balanced in the lane (lane-016). Trunk and H 280.7 ps against the plan's 250 open on engine-018
   * - C2
     - Clock slew reached 168.4 ps at TT against 60 ps on 396 clock pins, at the ``BUFx4`` delay cells of the leaf balance (engine-004).
     - medium
     - Delay cells sized for the one to three pins that they drive, and the leaf balance removed.
     - Sign-off's clocks check in the whole runs of engine-008 and engine-018.
     - fixed: 28.6 ps at TT on engine-018 (27.4 on engine-008), no clock pin over 60 ps; port-register skew 13.3 ps at SS against 55.6
   * - C3
     - Sixteen header inputs missed setup by up to 16.7 ps at SS. Their capture flops were clocked at 451 ps against the 537 ps mean from which the port budgets count (engine-004).
     - high
     - The regions balanced to the lanes' registers, which puts the top's registers at 456.8 to 475.1 ps at SS (engine-008).
     - Sign-off's slack check in the whole runs of engine-008 and engine-018.
     - fixed: setup +66.9 ps at SS, hold +10.6 ps, every mode (engine-018)
   * - B1
     - The routed top held 11,973 hold buffers, placed against the spread of its clock.
     - medium
     - The clock balance of C1.
     - ``scripts/repair_buffers.tcl`` on the final databases of engine-004 and engine-008.
     - fixed: 3,652 hold buffers, leading mostly to scan inputs
   * - P1
     - Sign-off brings each lane's current into the top's grid on the lane's M6 pins at its centre line, 0.6 to 4.8 um from the nearest M7 strap. The top's drop reached 2.00% on VDD and 1.84% on VSS against 1.8% (engine-004).
     - high
     - M7 straps of the lanes' own with a pair on each lane's centre line, and M8 and M9 1.92 um wide at a 6 um pitch.
     - Run engine-ir-grid, the new grid spliced into engine-004. The whole sign-off runs of engine-008 and engine-018.
     - fixed: 0.771% on VDD and 1.047% on VSS in the whole run of engine-018, 1.33% and 1.67% with the lane at 1.25 times the load
   * - L1
     - The lvs check found 972 n-wells inside the lanes without a tap. Sign-off knows a tap only by a master of the top's database, which held the RVT tap, and the lanes' taps are LVT.
     - high
     - The top uses the lane's LVT tap master.
     - Run engine-lvs-wells, a copy of engine-004 with LVT taps. The whole sign-off runs of engine-008 and engine-018.
     - fixed: 0 untied n-wells in both whole runs
   * - X1
     - The timing exceptions of both levels stood in their constraint files without one list of their modes, endpoints and reasons.
     - low
     - Every exception listed with its modes, endpoints and reason.
     - Timing constraints, section Exceptions.
     - listed, with the endpoint counts of engine-004 and lane-009
   * - A1
     - An APB reset while a descriptor write waits in the request and acknowledge handshake clears the held descriptor index and data, which the core may still be using, so the write could go to descriptor 0. Found by reasoning and not simulated.
     - medium
     - None in the RTL. The core takes the held index and data within five ``clk`` cycles of the request edge (5.6 ns), and the APB reset can clear them only at the next ``apb_clk`` edge, 10 ns after it, so the write is made whole or not at all and no other descriptor changes. The interface states the clock ratio that this needs.
     - ``+test=resets``, ``case_apb_reset_descriptor_write`` ("APB reset in each cycle of a descriptor write"), with the reset in each of 56 cycles of the handshake. It passes in every trial at the specified clocks. Run by hand with ``clk`` slowed to 2.5 ns or 3.0 ns, it fails with descriptor 0 overwritten by zeros, which shows the case can fail.
     - closed at the specified clocks; reached when five ``clk`` periods exceed one ``apb_clk`` period

Header-rate review
------------------

The rows below come from a reading of the header-rate target and its workload after closure (specification, section Throughput). Their runs are make throughput over seeds 1 to 8 on the RTL of commit c7ecbae, with the figures as the worst seed and the mean, and the records throughput-t2 (workloads) and throughput-t3 (limiting stages and attempts).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T2
     - The workload of T1 was kinder than the target: unique tags, one header for each any-source receive, an empty unexpected list, a draining list that never made the fill unit merge, lanes shuffled every four headers, and three definitions of the figure. Matches drawn from the first twelve live entries also reached past the third bucket where buckets held holes.
     - high
     - Each lane's posted list kept as buckets in the reference model, holes included and without merges, with every match in its buckets 1 to 3 at acceptance. Lanes drawn at random with an even share, four tags, posts at half rate, one figure (the larger of the accepted and completed intervals) over a window whose lists are stated. Four runs held to the target, three stated as limits.
     - ``+test=throughput``, ``throughput_bucket3``, ``throughput_same_key`` and ``throughput_occupancy`` in sign-off's run list, the goal ``bench_max_header_interval_cycles``, and make throughput. Runs throughput-t2 and throughput-t3.
     - workloads in place, posts with a source to lanes drawn at random since the bench of commit 24bec33; mix met at 1.325 (1.300 mean) over seeds 1 to 8 and at most 1.364 over seeds 1 to 1000 on commit a871f0a (run throughput-t5); goal open through T3 and T5
   * - T3
     - Eight headers of one source with the same communicator and tag, each to take the next of eight receives. Each younger header found receive 1 while header 1 waited 20 to 40 cycles to commit, and all walked again after each commit, so the lane served one header a commit.
     - high
     - Found-entry marks in the lane (commit e45c96b): an entry found by an older operation is hidden from younger walks, a bucket of found entries is passed over, and a younger slot holding an older slot's candidate walks again at once. Lane model extended first. Spine queues and a claim path two cycles shorter in the top (commit c7ecbae).
     - ``+test=throughput_same_key``. Lane model, configurations with a same-key run and an older cancel. ``+test=claims``, "same-key runs", "cancel older than the header that found its receive", "walks past found and emptied buckets" and "claim copy found by an older header".
     - open: 1.502 (1.456 mean) over seeds 1 to 8, 1.598 worst and 181 seeds over 1.5 of 1000, with posts to lanes drawn at random, and runs stay within 1.74 (run throughput-t6); 1.481 with posts in turn (throughput-t4), 1.719 with the spine queues and the shorter claim path (throughput-t3)
   * - T4
     - Every match in the third bucket costs each walk the plan's worst budget, which a third in each bucket does not show.
     - high
     - A run with every match in the third bucket held to the target. The spine queues of commit c7ecbae end the head-of-line stall of the dispatch buffer that limited it.
     - ``+test=throughput_bucket3``
     - met: 1.449 (1.413 mean) over seeds 1 to 8, at most 1.478 over seeds 1 to 1000 (run throughput-t5)
   * - T5
     - A list above three quarters of its buckets with holes in its front buckets makes the fill unit merge in the window, and each move holds two front buckets and the claim decisions.
     - high
     - A run that keeps every list at 49 to 64 buckets (193 live entries or more), held to the target.
     - ``+test=throughput_occupancy``
     - open: 1.714 (1.568 mean) over seeds 1 to 8 against 1.5, and 1.885 worst, 1.812 at the 99th percentile and 743 seeds over 1.5 of 1000, with runs within 2.20 (run throughput-t6), the same with an ideal claims unit (throughput-t4), so the lanes are the limit; four attempts (marks 2.068, spine queues and shorter claim path 1.854, claims decided by key 1.714, and the lane taking decisions ahead of the next merge step 1.682 in a trial, not built); the two merge changes (whole-bucket move, lock from the source read to the write) not built
   * - T6
     - Eight any-source receives with one tag, hit by headers of several lanes within one claim round trip. All but one lane lose each copy and walk again, so the burst is served at one header a claim.
     - medium
     - A copy found by a header is hidden from the lane's younger headers (commit e45c96b). The rate of this pattern is stated in the specification as a limit.
     - ``+test=throughput_same_tag_any``, figure ``same_tag_any_header_interval_cycles``
     - stated: runs stay within 2.62, with 2.357 the worst and 2.103 the mean of seeds 1 to 1000 (run throughput-t6)
   * - T7
     - Posts at half rate against a non-empty unexpected list walk about fifteen buckets each, and the in-order commit holds headers that have found their match behind them.
     - medium
     - The rate is stated in the specification as a limit. A header that has found its match is not let past older posts at commit.
     - ``+test=throughput_unexpected``, figure ``unexpected_header_interval_cycles``
     - stated: runs stay within 1.66, with 1.623 the worst and 1.591 the mean of seeds 1 to 1000 (run throughput-t6)

Claims-by-key review
--------------------

The rows below come from a reading of the change by which a claim is decided against the older headers of its own key (Claims protocol, section Decision rule), checked against the claims protocol and lane documents and the top's RTL before the change was built. The runs named are those of the RTL of commits 57b3641 and 5e0ba84, which differ only in the clocking of the record's words.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The record of headers sent to a lane had no rule for the lag of the lane's report. An idle lane takes header *X* of claim *c*'s key and reports nothing for two cycles. If an idle report let *X* leave, *X* would be decided for nobody and a younger header of another lane would win *c*; if it let nothing leave, *X*'s entry would stay after *X* commits and every later hit on *c* would wait for ever.
     - high
     - An entry leaves on a valid report of its lane that shows a younger header, or on an invalid report once four cycles, the spine's shadow time, have passed since the lane last took a header (Claims protocol, section Header record).
     - Claims model, cover "candidate held back by a header in its lane's shadow" and fault run ``RECORD_SHADOW`` (Protocol models). The claim order check over every run of the engine's list (Verification, section Claim order check). A bench case cannot be added, because the bench is held unchanged for this release.
     - closed
   * - K2
     - A key class of three or four bits does not separate the held runs' keys, so a quarter to a half of the claims would share a class with a busy key and keep the old wait.
     - high
     - A 12-bit hash of the 48-bit key (communicator and tag) in each record entry. Equal keys always compare equal, and a collision only adds waiting.
     - Run throughput-t4, section Key hash: header hits held by a collision alone 1.4% (mix), 1.2% (bucket 3), none in same key and high occupancy, figures within 0.003 cycles a header of the full key.
     - closed
   * - K3
     - With candidates of several keys eligible in one cycle, a cancel's block applied after the pick can hang: a pick that keeps choosing the younger candidate *B*, which the cancel blocks, while the cancel waits for the older candidate *A*. A block formed from the engine-wide oldest header lets a header younger than the cancel win its target.
     - high
     - The block is applied to each candidate before the pick, from the after-cancel mark of the candidate's own record entry, which marks exactly the headers younger than the cancel's position. The pick takes only eligible candidates, the lanes in turn.
     - Claims model, cover "two candidates of different keys eligible around a cancel" and fault runs ``BLOCK_BEFORE_PICK`` (deadlock) and ``BLOCK_FROM_CANDIDATE`` (data). The claim order check's cancel rules over every run.
     - closed
   * - K4
     - A per-class oldest stamp would cost about 2,600 cells a class and send 256 to 512 bits a lane across the crossing of the north strip and the vertical channel.
     - high
     - Eligibility kept per candidate as a mask of the 48 record entries, formed once when the hit enters the candidate table and cleared as entries leave. Nothing but the lanes' reports and the spine's take strobes crosses from the lanes.
     - Cells by unit at synthesis (``make -C flow/engine units``): the claims unit 18,744 cells against 9,165, the top 37,779 with borders kept against 28,251 (Specification, section Cells by unit, commit a871f0a). Global route of engine-022 and engine-023 against engine-021.
     - closed; the top grew by about 10,000 cells at synthesis (37,703 on engine-022 and 36,752 on engine-023 against 26,913 flat); global route 4 edges over and 2 of no capacity carrying a net each on engine-022 and 1 and 1 on engine-023, against 2 and 1 on engine-021, each routed with no violation
   * - K5
     - Deciding among sixteen candidates in the cycle of the compare would add about eight cell levels to a path that ends at the 64 claim states, the candidate entries and the ``claim_down`` registers.
     - medium
     - Eligibility is a register of each candidate, formed at insertion and every cycle after, so the pick starts from flops. The record's leaving is registered ahead of the masks, and a hit's own entry is found as its message is taken, a cycle before the compare.
     - The top's placed timing at SS with ideal clocks (run engine-022): worst slack into the eligibility registers +123.9 ps, the masks +129.5 ps, the record +85.5 ps, the message queue +71.9 ps (the top's worst placed path), the ``claim_down`` registers +186.8 ps.
     - closed
