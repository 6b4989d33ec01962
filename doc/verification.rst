Verification
============

The engine is verified at its ports by a self-checking top-level testbench, ``tme_tb``, written from the interface document (sections Operation, Where requests meet, Full lists, credits and claim numbers, APB registers, BIST and Resets). A reference model carries out every accepted operation alone and in acceptance order, and the testbench compares the engine's completions with the model's. The same testbench gives the throughput figure and the power-virus activity.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``tb/tme_tb.sv``
     - Top module ``tme_tb``: the two clocks, the engine as ``dut``, and the drivers of the engine's inputs.
   * - ``tb/tme_sense_if.sv``
     - Interface ``tme_sense_if``: the clocks and the engine's outputs, as the bench reads them.
   * - ``tb/tme_bench.sv``
     - Package ``tme_bench_pkg`` with class ``tme_bench``: link and APB drivers, acceptance monitor, traffic generators, directed cases and runs.
   * - ``tb/tme_ref_model.sv``
     - Package ``tme_ref_model_pkg`` with class ``tme_ref_model``: the reference model and the scoreboard.
   * - ``tb/files.f``
     - File list for both simulators, RTL first. The clock-gate cell model is taken from the ASAP7 platform of the flow installation (``$FLOW_HOME``).

``clk`` has the period given by ``+period_ns`` (1.111 ns by default) and ``apb_clk`` a period of 10 ns, started 3.7 ns late, so that the two drift against each other. The engine's inputs change 100 ps after the edge of their clock and its outputs are sampled at the edge. This keeps the bench free of races against the engine's flops in every simulator. For the same reason the inputs are driven by the top module from values that the class sets, and not through a virtual interface.

Reference model
^^^^^^^^^^^^^^^

The model holds per lane a posted list and an unexpected list, the any-source receives, the stamp count, the descriptors as last written over APB, and the lanes' event counts. It carries out the five operations of the interface document, section Operations, including refusal before any search. The bench feeds it each transfer in the cycle of acceptance, the host operation before the header of the same cycle. Each completion the model predicts is kept with the time of its operation and a short cause.

A completion from the engine is removed from the predicted set when all 160 bits are equal to a predicted one. Otherwise the run fails, and the report lists the predicted completions with the same key: the descriptor index, or the communicator and arrival sequence for ``HEADER_REFUSED``. The engine is idle when both links are drained, every predicted completion has been seen, and 64 more cycles have passed without a completion. A run ends by waiting for idle, which shows any missing completion, and by comparing ``HEADERS_L`` and ``MATCHES_L`` of every lane with the model.

``LIST_FULL`` follows the model exactly only when the engine is idle, because credit and claim-number returns lag. ``HEADER_REFUSED`` is exact in the interface document, but the testbench checks it with the same tolerance as ``LIST_FULL``. Every case that tests a limit of 256 entries or 64 claim numbers therefore lets the engine go idle first, and random traffic keeps its lists far from the limits. The power virus and one directed case run near full lists. There the model accepts an early refusal of a post or header that it had taken, provided the list is within 8 entries of its limit (64 claim numbers for an any-source post), and withdraws that receive or message.

Checks in every cycle
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - check
   * - No port takes a transfer while its domain is in reset.
     - ``hdr_ready``, ``host_ready`` and ``cpl_valid`` are not 1 at any ``clk`` edge while ``rst_n`` is low.
   * - No control output is unknown after reset.
     - ``hdr_ready``, ``host_ready`` and ``cpl_valid`` are known at every edge after the first reset, ``cpl_data`` while ``cpl_valid`` is high, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` when sampled.
   * - A completion stays until taken.
     - While ``cpl_valid`` is high and ``cpl_ready`` low, ``cpl_valid`` and ``cpl_data`` hold at the next edge.
   * - The links stay closed in the ``mbist`` mode.
     - ``hdr_ready`` and ``host_ready`` are low from 40 cycles after ``CONTROL`` bit 1 is set until it is cleared.
   * - The engine makes progress.
     - A run fails when no transfer and no completion has happened for 20,000 cycles while work waits, and at 400 us of simulated time (``+watchdog_ns``).

Stimulus rules
^^^^^^^^^^^^^^

Arrival sequences rise by one for each header, from a value that depends on the seed, except in the stamp and refused-header cases. Every descriptor is written before a receive names it, and is rewritten only while no receive and no predicted completion uses it. Fields that an operation ignores (the source of ``OP_POST_ANY``, communicator and tag of the cancels) and idle link data in the random runs carry random values. Sources are chosen per lane with ``tme_pkg::lane_of_source``. Every process of the bench draws from its own random stream, and only one draw is made in a statement, so that a run offers the same transfers in both simulators for as long as the engine behaves alike in them.

Runs
----

Each run is one plusargs entry, to which ``+period_ns`` is added.

.. list-table::
   :header-rows: 1
   :widths: 17 33 30 20

   * - run
     - drives
     - checks
     - review rows
   * - ``+test=throughput``
     - Every posted list prefilled to 160 entries, 104 receives with a source and the copies of 56 any-source receives, the copies spread evenly through each list. Then 768 headers at full rate, the lanes in a new random order every four headers. Each header matches one of the first twelve entries of its lane (three buckets of four), in the bucket of that lane whose count of matches is lowest. In every eight headers the first whose lane holds a copy among its first twelve entries matches that any-source receive. Posts at half the header rate, every seventh an any-source post while fewer than 60 wait, the others to the lanes in turn. ``cpl_ready`` high.
     - Every completion. Fails unless all 768 headers matched, exactly one in eight matched an any-source receive, no match lay beyond entry 12 and each bucket took a third of the matches within 0.03. Prints the figures below.
     - R8
   * - ``+test=virus``
     - Every unexpected list filled to 256 and every posted list to 244. Then 4,000 cycles of headers and posts at full rate that walk the whole lists with tags alternating between 0x5555_5555 and 0xAAAA_AAAA, any-source posts that search all four full unexpected lists, and any-source cancels. Posts take the lanes in turn on a count of their own, up to 246 entries a list, and an any-source post is sent only while every list has room for its copy.
     - Every completion. Prints the window as ``virus_window_start_ns`` and ``virus_window_end_ns``, and its transfer counts.
     - activity for the IR analysis
   * - ``+test=lists``
     - Directed cases on list order and capacity (table below). Two of them assert ``rst_n`` with the engine idle before each round, which starts the lanes' list scans in a known phase.
     - As stated per case, every completion, counters.
     - R2, R4, R7, R10, S1, S5
   * - ``+test=claims``
     - Directed cases on any-source receives and claims (table below).
     - As stated per case, every completion, counters.
     - R1, R3, R6, R8, R9, S2, S3, S6
   * - ``+test=fields``
     - Register map, then walking ones and zeros through every completion field over all four descriptor macros.
     - Register values, unmapped and unaligned addresses, read-only and write-only behaviour, descriptor read-back, every completion bit.
     - R5
   * - ``+test=core_reset``
     - Random traffic with ``cpl_ready`` stalls, then ``rst_n`` asserted 0.2 ns after an edge, twice. Header and host transfers are held valid through the reset, so they are offered in the first cycle after it. In the second round a descriptor command is waiting for the core when the reset comes. Then two more resets with the engine idle, each released within 1.5 ns after an ``apb_clk`` edge and followed at once by a read of ``STATUS``.
     - Links closed in reset, ready again within 503 cycles, in-flight completions dropped and nothing else, ``STATUS`` bit 0, ``apb_pslverr`` with ``apb_prdata`` 0 for core registers during the reset and for the waiting access, descriptors kept, counters cleared. ``STATUS`` bit 0 is still 1 for a read whose setup falls on the first or the second ``apb_clk`` edge after ``rst_n`` rises, and 0 for the next read, because the reset reaches ``apb_clk`` through a two-stage synchronizer.
     - reset requirement
   * - ``+test=apb_reset``
     - Random traffic, then ``apb_rst_n`` asserted during a descriptor command, twice. The first APB access starts in the first ``apb_clk`` cycle after the reset ends.
     - That access completes with ``CONTROL`` at 0, the APB registers at their reset values, matching unaffected, and the abandoned descriptor holds either its old or its new value.
     - reset requirement
   * - ``+test=bist``
     - Traffic, then ``CONTROL`` bit 1, ``BIST_START``, polling ``BIST_DONE`` while a header is held on the link, then ``CONTROL`` bit 1 cleared, descriptors rewritten and traffic again.
     - Links closed in the ``mbist`` mode, ``BIST_DONE`` 0x1F, ``BIST_FAIL`` 0 on all 21 bits, ``STATUS``, lists and counters cleared on leaving, the held header taken only afterwards.
     - BIST requirement
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 4,200 random operations of all five kinds over 12 sources and a small key space, with idle cycles on both links, ``cpl_ready`` low in 30% of cycles and for bursts of 100 to 400 cycles, and descriptor rewrites and register reads over APB meanwhile. Then 500 more at full rate on both links, 85% of them in lane 0, with lists of up to 120 entries before most headers and posts are aimed at a waiting entry, and ``cpl_ready`` low in 3% of cycles.
     - Every completion, counters.
     - R5, R9

Directed cases
^^^^^^^^^^^^^^

Each case prints its name when it starts. Each also checks that the model itself gave the outcome that the case was written for, so a case that no longer tests its point fails as a case setup error.

.. list-table::
   :header-rows: 1
   :widths: 28 12 48 12

   * - case
     - run
     - what it does
     - row
   * - R1 held entry
     - claims
     - A message waits in a lane behind 0, 8 or 40 others. An any-source post for it and a post with its source follow back to back, also with the message in two lanes and with the two posts swapped.
     - R1
   * - R2 same-cycle post and header
     - lists
     - A header and a post for each other, with 60 entries in both lists of the lane, accepted in one cycle (repeated until they are) and one or two cycles apart in both orders.
     - R2
   * - R2 cancel right behind its post
     - lists
     - A post and its cancel back to back while the unexpected list holds 200 entries.
     - R2
   * - R3 two headers behind a cancelled claim
     - claims
     - Any-source receive A, then two receives of one source. An any-source cancel of A and the first header in one cycle (and one or two cycles apart), the second header next.
     - R3
   * - two headers behind a claim lost to an older header
     - claims
     - As R3, but A is won by an older header of another lane whose walk passes 40 entries first.
     - R3, S3
   * - copy A then R2 and R3, older header elsewhere
     - claims
     - The second review's case: A, R2 and R3 for one source and tag, H1 and H2 of that source, an older header of another lane wins A. H1 must take R2 and H2 R3. Four younger headers follow.
     - S3
   * - lost claim with younger headers waiting
     - claims
     - A header loses its claim while ten younger headers of its lane have ended their walks (matches in the first bucket) or walk to the unexpected list.
     - S2
   * - older header queued for a stalled lane
     - claims
     - 12 or 24 headers that walk 121 entries stall one lane. An older header for that lane follows, then a younger header of another lane that hits the same copy at once.
     - S6, R8
   * - oldest header ahead of younger ones in its lane
     - claims
     - An any-source receive behind 120 receives in lane 0. A header of lane 0 that walks to it, a header of lane 1 that takes it at once, then six younger headers of lane 0 that walk the same list, and in a second round one more header of lane 0 between the first two. The first header of lane 0 must take the receive.
     - S6
   * - copies waiting for a held place
     - claims
     - Twelve, then ten any-source posts back to back, each for its own message in lane 0, so that more searches hold entries than the lane has held places. In the second round a header of lane 0 follows each post. Each post must take its message.
     - R1, R9
   * - four undecided hits of one lane
     - claims
     - Three any-source receives at the front of lane 0's posted list and a fourth behind 150 receives. The oldest of four headers of lane 0 walks to the fourth copy while the other three hit the front copies and wait on it, so the lane holds four undecided hits. Each header must take its own receive. In the second round one more any-source receive gives the fourth copy another claim number.
     - (interface, Rules between top and lane)
   * - R6 stamp across a sequence wrap
     - claims
     - A message waits in one lane while sequences jump by 0x4000 through a wrap. A younger message with a larger sequence waits in another lane. Two any-source posts must take them oldest first. Four rounds with the lanes changed, the last two after an extra wrap, so that the wrap count also passes from even to odd, and with an odd or even number of headers before the first message.
     - R6
   * - R7 any-source post with one lane full
     - lists
     - One posted list full, an any-source post refused, headers in the other lanes prove that no copy was placed, then one entry freed and the copy takes it.
     - R7
   * - claim number limit
     - lists
     - 64 any-source receives, the 65th refused, one cancelled, the number used again.
     - R7
   * - R4 capacity after scattered unlinks
     - lists
     - 256 posts, 192 headers take three of every four, 192 more posts must all be taken, the 257th refused. Sixteen of the new posts repeat the key of an older receive, and headers then check posting order.
     - R4, R10
   * - compaction of a 4,1,4,1 list
     - lists
     - 256 posts, 96 headers take the first three entries of every second bucket, 96 more posts must be taken, the 257th refused, then all 256 are matched in reverse order with repeated keys.
     - S1, R10
   * - refused header fields
     - lists
     - A full unexpected list, headers with extreme communicator and sequence values are refused, one message is taken and the next header appended.
     - S5
   * - full unexpected list freed by an any-source post
     - lists
     - On a full unexpected list an any-source post takes a message and a header of that lane is accepted in the same cycle. The header may be appended or refused early.
     - (interface, Full lists)
   * - walks restarted across merges
     - lists
     - A 4,1,4,1 posted list of 120 receives in lane 0 whose full buckets each begin with two receives of one key. 48 headers for that key back to back with posts in between, so that younger headers find a receive that an older one takes while its bucket merges. Every header must take a receive in posting order.
     - (interface, Merges and compaction against walks)
   * - posts restarted across merges
     - lists
     - The same on the unexpected list of lane 1: 120 messages whose full buckets each begin with two messages of one key, 48 posts for that key back to back with headers in between, then posts for the other messages. After the lists are drained, a post for every key that was used must be appended, so no merge has brought back a message that a post took.
     - (interface, Merges and compaction against walks)
   * - post for a message that a merge is moving
     - lists
     - Four rounds, each after a core reset, with the burst three cycles later each round. Every unexpected list holds 196 messages in 49 buckets, so merges are allowed, and its second bucket is cut to one message. A post takes the last message of the full first bucket, which lets the two buckets merge. Posts for a message 40 buckets deep, for the message of the second bucket and for the last message follow at once, so that two long walks hold off the merge while the post for the moving message waits to commit. Posts for the two taken keys must then be appended.
     - (interface, Merges and compaction against walks)
   * - posts holding messages that compaction moves
     - lists
     - A 4,1,4,1 unexpected list of 160 messages in lane 0 with no free bucket. 80 appended headers alternate with 80 posts for waiting messages. Every post must take its message, and after the lists are drained a post for each of the 80 taken keys must be appended.
     - S1
   * - append after packing an odd tail
     - lists
     - A full posted list in lane 0, then its last one or three receives taken, so that the next post finds no free bucket and the tail is cut back to an odd count. The post, then every receive, is taken by a header.
     - S1, R10
   * - empty buckets unlinked under walks
     - lists
     - 120 receives in lane 0. The second to ninth buckets are emptied one after another while headers take receives from the end of the list and posts are appended. Then every receive left is taken.
     - (interface, Merges and compaction against walks)
   * - every list full, compacted and refused
     - lists
     - All eight lists filled to 256 entries, one entry taken from the middle of each, so that the next append finds no free bucket and waits for a compaction. That append must be made and the next post or header refused. Then every entry is taken in posting order.
     - R4, R10, S1
   * - post behind an emptied tail
     - lists
     - Twelve rounds, each after a core reset. Every posted list holds 20 receives in five buckets, and the four of the fifth bucket are taken. The scan keeps to the first four buckets, so the emptied tail keeps its full fill count. A post then opens a new bucket, one cycle later each round, so that the append falls once in every cycle of the scan's twelve-cycle loop, and a header must take it.
     - (interface, Merges and compaction against walks)
   * - R9 claim number reuse under load
     - claims
     - 160 any-source posts back to back, each with headers from two lanes, an any-source cancel before or after a header, or a post and header pair in between.
     - R9
   * - R5 completion fields
     - fields
     - 70 descriptors with a single one or zero in bits 69:0 and random upper bits, read back over APB, and pairs whose communicator, source, tag and payload walk a one or a zero, plus cancels and refusals with walking index and source.
     - R5
   * - register map
     - fields
     - ``ID``, unmapped and unaligned addresses, writes to read-only registers, reads of write-only ones, unnamed bits, ``DESC_COMMAND`` with neither and both bits, ``BIST_START`` outside the ``mbist`` mode, traffic with the clock-gate override.
     - (interface, APB registers)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - FIGURE line
     - run
     - meaning
   * - ``header_interval_cycles``
     - throughput
     - Cycles per header between the acceptance of header 76 and that of header 691 (10% and 90% of the run), divided by the 615 headers between them. It is the steady rate of the link, without the fill and drain of the engine. The target is 1.5 or less. The run does not fail on it.
   * - ``header_completion_interval_cycles``
     - throughput
     - The same on the completions of the run in the order they leave the engine.
   * - ``header_interval_with_fill_cycles``
     - throughput
     - Cycles from the first accepted header to the last completion, divided by 768.
   * - ``throughput_deepest_match_entry``
     - throughput
     - The deepest position, counted from 1 at the head among the live entries of its lane (copies counted), at which a header of the run matched.
   * - ``throughput_deepest_bucket``, ``throughput_bucket1_share`` to ``throughput_bucket3_share``
     - throughput
     - The deepest bucket of four live entries that a match reached, and the share of the matches in each.
   * - ``virus_window_start_ns``, ``virus_window_end_ns``
     - virus
     - The window of the power workload in simulated time.
   * - ``virus_window_headers``, ``virus_window_host_operations``, ``virus_window_completions``
     - virus
     - Transfers in the window.
   * - ``cycles``
     - every run
     - ``clk`` cycles of the run.

The positions are those of the reference model, in live entries. A bucket of the engine can also hold the gaps left by removed entries until the lane's scan packs it, so a walk may read more buckets than the position shows. The statistics build below counts the buckets read.

The throughput run is as long as its mix allows. Posts come at half the header rate, so every list loses one entry for each eight headers, and an any-source receive counts in every list. For one header in eight to find a copy among the first twelve entries of its lane, copies must make up about 4/11 of the entries that reach the head, and the 64 claim numbers bound the copies in a list. Lists of 160 entries with 56 copies end the run with about 30 entries a lane. A trial of the mix on the list contents alone, without the engine, left a header of some seeds without a fitting entry in runs of 880 headers or more.

Engine statistics
^^^^^^^^^^^^^^^^^

Sign-off builds the bench without looking inside the engine. Built with ``+define+TME_BENCH_PROBES``, the top module copies internal strobes and stalls into ``tme_sense_if``, and the throughput and virus runs add the figures below, sampled at every falling edge of ``clk`` in the window of the run's figures. Without the define the runs print a note instead.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - FIGURE line
     - run
     - meaning
   * - ``throughput_window_cycles``
     - throughput
     - Cycles in the window of ``header_interval_cycles``.
   * - ``throughput_header_stall_share``
     - throughput
     - Share of the cycles with ``hdr_valid`` high and ``hdr_ready`` low.
   * - ``throughput_dispatch_full_share``
     - throughput
     - Share of the cycles in which both entries of the dispatch buffer are held.
   * - ``throughput_dispatch_header_wait_share``, ``throughput_dispatch_wait_spine_share``, ``throughput_dispatch_wait_host_share``, ``throughput_dispatch_wait_same_lane_share``
     - throughput
     - Share of the cycles in which the head header of dispatch is not issued, and of those in which its lane's spine register and skid entry are full, the host operation of its entry is not done, or that operation loads the same lane (the reasons can overlap).
   * - ``throughput_lane_not_ready_share``, ``throughput_lane_contexts_full_share``
     - throughput
     - Mean over the lanes of the share of cycles with the lane's input not ready, and with both posted-list walk contexts busy.
   * - ``throughput_posted_compares_per_walk``
     - throughput
     - Mean over the lanes of the posted-list compare cycles per walk end, which is the buckets a walk reads.
   * - ``virus_window_cycles``
     - virus
     - Cycles in the virus window.
   * - ``virus_list_macro_share_mean``, ``virus_list_macro_share_min``
     - virus
     - Share of the cycles with the chip enable of a list macro (``fakeram7_64x256``) asserted, the mean and the lowest over the 16.
   * - ``virus_descriptor_macro0_share`` to ``virus_descriptor_macro3_share``, ``virus_descriptor_macro_share_mean``, ``virus_descriptor_macro_share_min``
     - virus
     - The same for each descriptor macro (``fakeram_256x128``), with their mean and lowest.
   * - ``virus_claims_regfile_share``
     - virus
     - Share of the cycles in which the claims register file (``fakeregfile_64x64``) is read or written.

On the RTL of commit b7fa9f7, the sign-off bench run of ``+test=throughput`` (seed 1) measures 1.793 cycles a header, and seeds 1 to 8 of the same run in Verilator give a mean of 1.799 and a worst of 1.863, so the target is not met. In the statistics build of seed 1, posted-list walks read 5.0 buckets on average for matches that all lie within twelve live entries, no entry was moved by a merge in the window, and both posted-list contexts of a lane were busy in 75% of the cycles. The virus window of the same build and RTL accesses a list macro in 0.850 of its cycles on average (0.792 at the lowest), a descriptor macro in 0.009 (one read for each completion, 212 in the window) and the claims register file in 0.293.

The throughput run also prints, for each lane, the cycles in which its commit queue held six slots or more, the state of the oldest slot while it did not commit, the stalls of its match and claim channels, and the posted-list walks by buckets read. The virus run prints each list macro's share.

Not covered
-----------

The following are not checked by the testbench.

- R11 is a clock-tree finding with no behaviour at the ports. It is covered by the flat timing run after clock tree synthesis.
- Ages beyond 2^31 headers (S4) are not simulated, because they need 2^31 headers. The stamp case reaches a 16-bit distance beyond 2^15 with sequence jumps instead of 32,768 real headers, which the stamp rule of the interface document treats alike.
- Only the default ``ENTRIES_PER_BUCKET`` is simulated, because a run may not override parameters. The capacity cases cover R10 at the chosen setting only.
- A macro fault is never injected, so the BIST run shows that BIST completes and passes, not that it finds a fault.
- Scan and the ``shift`` mode are not driven (``scan_en``, ``test_mode`` and ``scan_in`` are held at 0).
- The free order of a descriptor rewrite against a completion in flight, a second ``BIST_START`` during a run, and an APB reset in the ``mbist`` mode are not exercised.
- In the power virus the posted lists stay at 244 to 247 entries, below the margin in which an early refusal would be accepted.
- The throughput run places its matches by live entries and cannot see from the ports how many buckets a walk reads. Only the statistics build counts them.
- The cases "post behind an emptied tail" and "post for a message that a merge is moving" meet their race only in some phases of the lanes' list scan. A core reset fixes the phase and the rounds step through the scan's twelve-cycle loop over four buckets. If that loop changes, the cases can pass without meeting the race, and nothing at the ports shows it.

Running
-------

The sign-off command builds the bench in Verilator and runs each plusargs entry of the engine's design description. By hand, from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -f tb/files.f --top-module tme_tb -Mdir build/bench/obj -o tb -j 4
   build/bench/obj/tb +test=claims +period_ns=1.111

The statistics build adds ``+define+TME_BENCH_PROBES`` to the first command. The four-state simulator takes the same file list with ``--top tme_tb`` (see tools/). A run passes when its last line is ``BENCH PASS``. Each error line gives the simulated time, the case and the expected and seen completion. ``+trace`` adds a line for every accepted transfer and every completion, and ``+watchdog_ns=N`` changes the time limit.
