Claims protocol
===============

The top of the engine (``match_engine``) stamps and dispatches headers and host operations to the four lanes, decides every claim on an any-source receive, and turns the results of the lanes and its own into completions. It also holds the descriptor store, the APB register file and the top's BIST. The lanes' side of the protocol is given in the matching lane document, and the ports that both sides share in the interface document, section Lane integration.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``engine_reset``
     - reset synchronizers of both clocks, re-initialization when BIST mode ends
   * - ``dispatch_buffer``
     - registers of the header and host links, two entries in acceptance order
   * - ``header_dispatch``
     - stamp, lane and lane header format
   * - ``host_dispatch``
     - host operation decode, posted-list credits, claim allocation, ``LIST_FULL``, header issue
   * - ``lane_spine``
     - one register and a queue of three entries a lane towards ``hdr_`` and ``op_``, and the lane's recently sent headers
   * - ``claims_unit``
     - claim numbers, searches, header candidates, decisions, claims register file
   * - ``header_record``
     - record of the dispatched headers of each lane with their keys, for the header candidates
   * - ``oldest_header``
     - oldest unfinished header of all lanes, for the cancel unit
   * - ``claim_cancel``
     - any-source cancels
   * - ``completion_unit``
     - merge of results, descriptor read, completion link
   * - ``descriptor_store``
     - four descriptor macros shared by completions, APB and BIST
   * - ``apb_regs``, ``apb_core_port``
     - register file in ``apb_clk`` and its request port in ``clk``
   * - ``lane_counters``
     - ``HEADERS_L`` and ``MATCHES_L``
   * - ``engine_bist``
     - March C- controllers of the five top macros, lane BIST start and results

Dispatch
--------

Link registers
^^^^^^^^^^^^^^

Both links end in one buffer of two entries. An entry holds what the two links delivered in one cycle, a header, a host operation or both. ``hdr_ready`` and ``host_ready`` are registers with the same value, one beside each link's pins. Ready is high only while at most one entry is held, and it falls when an entry is taken and none leaves, so no data enable depends on a valid pin. The lane of each source is hashed as the entry is written.

The head entry is handled in the order of acceptance, its host operation first and then its header, both possibly in one cycle. The entry leaves when both parts are done. Ready is also low until all four lanes have raised ``hdr_ready`` and ``op_ready`` together once after a core reset, while ``CONTROL`` bit 1 selects the ``mbist`` mode, and for one cycle after it, until the re-initializing reset has arrived. ``hdr_ready``, ``host_ready`` and ``cpl_valid`` are driven straight from registers next to their pins. These three registers are also cleared asynchronously by ``rst_n``, so the ports fall as soon as ``rst_n`` falls and not one edge later with the synchronous reset. The synchronous reset holds their inputs at 0 for at least two edges after ``rst_n`` rises, so the release of ``rst_n`` cannot upset them.

Stamp and position
^^^^^^^^^^^^^^^^^^

The stamp of a header is the 16-bit wrap count followed by its arrival sequence. The wrap count increments before a header whose sequence is less than that of the header before it. The count and the previous sequence are 0 after a core reset. Each host operation carries a position, which is the stamp of the last header dispatched before it, or none when no header has been dispatched since the reset. A header of the same entry comes after the host operation, so it is not part of the position.

Host operations
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - operation
     - condition
     - action
   * - ``OP_POST``
     - a credit of the source's lane
     - takes the credit, ``LANE_OP_POST`` to the lane
   * - ``OP_POST``
     - no credit
     - ``LIST_FULL`` from the top, nothing to the lane
   * - ``OP_CANCEL``
     - none
     - ``LANE_OP_CANCEL`` to the source's lane
   * - ``OP_POST_ANY``
     - a credit in every lane, a free claim number and a free search slot
     - takes the four credits and the number, writes the claim entry, ``LANE_OP_COPY`` to every lane
   * - ``OP_POST_ANY``
     - a lane without a credit, or 64 claim numbers in use
     - ``LIST_FULL`` from the top with source 0
   * - ``OP_POST_ANY``
     - all eight search slots in use, a cancel in progress, or the claim pool still settling after the previous allocation
     - waits
   * - ``OP_CANCEL_ANY``
     - the cancel unit idle and its last result gone
     - handed to the cancel unit with its index and position
   * - ``OP_CANCEL_ANY``
     - otherwise
     - waits

Credits and claim numbers are taken when the operation is handled at the head of the buffer, before any search, so a post can be refused although a matching message waits. The copies of an any-source post go to the lanes as their spine entries free, in any order between lanes, and the entry stays at the head until all four have gone.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - credit count of lane *L*
   * - ``OP_POST`` to *L* dispatched
     - minus 1
   * - ``OP_POST_ANY`` allocated
     - minus 1 in every lane
   * - result of *L* with posted free set
     - plus 1
   * - ``CU_CANCEL_ACK`` from *L*
     - plus 1

Each count is 256 after a core reset, and up to two returns and one take can meet in one cycle.

Spine registers and the order of each lane
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane has one spine register that drives both its ``hdr_`` and ``op_`` inputs, with ``hdr_valid`` or ``op_valid`` raised according to what it holds, and a queue of three entries behind it. An operation or a header is loaded only while the last queue entry is empty. It goes into the spine register when that register is empty or is being taken by the lane in that cycle and the queue is empty, and into the first free queue entry otherwise. The queue moves up by one entry when the lane takes the spine register. Dispatch therefore looks only at the registered state of the queue, and the lanes' ``hdr_ready`` and ``op_ready`` pins reach only the spine registers. A host operation and a header of one entry load the same lane in one cycle only while the last two queue entries are empty, the operation ahead of the header.

The queue lets a lane that waits, for example on a claim decision, take a few more items, so that it holds the head of the dispatch buffer, and with it the headers of the other lanes, less often.

A header is also loaded only while the claims unit's header record has room for it (``record_room``, see section Header record). The host operation of its entry is handled first as usual. A header that waits for room keeps its entry at the head of the buffer, and the entries behind it wait as well.

The order of each lane equals the acceptance order restricted to that lane for these reasons.

- The buffer hands out entries in acceptance order, and the next entry is not looked at until both parts of the head entry are done.
- Within an entry, the header may go only in the cycle in which the host operation is done or later, and not into a register that the host operation loads in that cycle.
- Every item for a lane passes the lane's queue and single spine register, which pass items to the lane in the order they were loaded, one a cycle.
- A copy is one item in each lane's order. A later item for a lane waits at the head of the buffer behind the entry that holds the copy, so it cannot overtake the copy in any lane.

Because one register serves both buses of a lane, a lane never sees ``hdr_valid`` and ``op_valid`` together.

Recently sent headers
^^^^^^^^^^^^^^^^^^^^^

The claims unit must see every header from its dispatch until it is settled in its lane. A header in a spine register or queue entry is reported by dispatch, the oldest one first. Once the lane takes it, the spine register keeps reporting its stamp for four cycles, which covers the lane's report (at the latest the second edge after the transfer) and the report register in the top. If another header is sent during those cycles the count restarts and the older stamp is kept. A lane's own report is older than any header that dispatch holds for it, so the lane's report is used whenever it is valid.

Claims unit
-----------

Claim life
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - state
     - held in
     - left when
   * - free
     - claim busy bit 0
     - an any-source post is allocated
   * - searching
     - a search slot
     - the fourth ``CU_SEARCH_RESULT`` arrives
   * - posted
     - busy bit 1, decided bit 0
     - a decision is sent
   * - retiring
     - busy and decided bits 1, acknowledgement count
     - the fourth ``CU_CANCEL_ACK`` arrives

The free claim with the lowest number is allocated. After an allocation the pool settles for one cycle, so an any-source post can be allocated at most every second cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - claims register file bits
     - content
   * - 9:0
     - descriptor index of the any-source receive
   * - 41:10
     - tag of the receive
   * - 63:42
     - allocation count, a 22-bit number that increments with every allocation

The register file is written at allocation and read only by the cancel unit. In ``mbist`` mode the top's March C- controller takes both of its ports.

Lane messages
^^^^^^^^^^^^^

The four ``claim_up`` channels are taken one message a cycle. ``claim_up_ready`` is a register that is high for at most one lane, chosen in turn among the lanes that present a message, and the message goes into a queue of two entries. The offer is made only while the queue has room when the lane offered now is counted as taken, so the offer does not depend on that lane's valid. A message is handled at the head of the queue.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - message
     - handling
   * - ``CU_SEARCH_RESULT``
     - marks the lane in the claim's search slot. A hit replaces the slot's best hit when the slot has none or when its stamp is older.
   * - ``CU_HEADER_HIT``
     - enters the lane's candidate table (four entries a lane) with the claim and the older headers of its key found in the header record. It is dropped when the claim is already decided. A hit for a claim not yet decided waits at the head of the queue while the lane's table is full.
   * - ``CU_CANCEL_ACK``
     - returns a credit of the lane and counts the acknowledgement. The fourth frees the claim number.

A lane has at most four header hits undecided at once (Matching lane, section Claims). An entry is removed when its claim is decided, before the lane applies the decision, so a table never holds more entries than its lane counts as undecided, and a hit for a claim not yet decided always finds a free entry.

Header record
^^^^^^^^^^^^^

The key of a header is its communicator and tag. A header and a receive match only when both are equal, since there is no wildcard tag, so a header that hits a copy of claim *c* has the key of *c*. A candidate of *c* therefore has to wait only for the older unfinished headers of that key, and the header record (``u_record``) shows which of them exist. A header is unfinished from its dispatch until its lane has settled it (Matching lane, section Claims).

The record keeps one list of twelve entries for each lane, 48 entries in all, in dispatch order. A header is appended to its lane's list in the cycle in which it is loaded into the lane's spine register or queue. The entry receives the value of an 8-bit order count, which advances with every header dispatched. The key is held as a 12-bit hash of the 48-bit key, with the communicator in bits 47:32 and the tag in bits 31:0, in which key bit *i* is added by exclusive OR into hash bit *i* mod 12.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - header record entry
     - bits
     - content
   * - valid
     - 1
     - the entry holds a header
   * - low stamp
     - 8
     - stamp bits 7:0 of the header
   * - key hash
     - 12
     - communicator and tag of the header, folded
   * - order count
     - 8
     - the order count at the header's dispatch
   * - after cancel
     - 1
     - the header was dispatched in the cycle in which an any-source cancel was handed over or while the cancel unit was active

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - register of each lane
     - bits
     - content
   * - head, tail
     - 4 each
     - oldest entry and next free entry of the list
   * - count
     - 4
     - entries held
   * - taken count
     - 4
     - entries held whose headers the lane has taken
   * - shadow count
     - 3
     - set to 4 when the lane takes a header, then counted down to 0
   * - report
     - 9
     - the lane's ``claim_oldest_valid`` and bits 7:0 of its ``claim_oldest_stamp``, registered as in the oldest-header logic

When the lane takes a header from its spine register, the oldest entry of the lane that is not yet taken counts as taken. Only a taken entry can leave, because the lane reports a header only once it has taken it. The head entry of a lane leaves when it is taken and either of these holds:

- The registered report is valid and its low stamp bits differ from the head's. The report then shows a younger header of the lane, because the older ones have left and the entries of a lane have distinct low stamp bits.
- The report is invalid and four cycles have passed since the lane last took a header. This is the spine register's shadow time (section Recently sent headers), which covers the report's lag from the transfer edge through the lane's report, at the latest on the second edge after the transfer, to the report register.

A lane's report never passes a header that is not settled, so no entry leaves early. At most one entry of each lane leaves a cycle, and entries leave in order, so a finished header behind an older unfinished header of its lane stays recorded, which only adds waiting. The leaving entries are decided from the registered reports and are registered in turn (``leaving``). They clear the candidates' masks in the next cycle.

A message's own entry is found in the cycle in which the claims unit takes it from its lane, by the lane and the low 8 bits of the stamp, and the entry's order count, key hash and after-cancel mark go into the message queue with the message. The entry cannot leave or change before the message is handled, because its header waits on the claim and is not settled. When a ``CU_HEADER_HIT`` is at the head of the queue, the older entries are those whose order count is behind that of the hit's entry, and the candidate's mask is the set of older entries, in every lane, with the same key hash. The mask is written with the candidate, and its bits clear as those entries leave. No entry joins a mask later, because every header dispatched after the hit's own is younger. Finding the entry a cycle early keeps the compare with all 48 entries and the test of the whole mask within the cycle in which the candidate is written.

Dispatch loads a header only while the record has room for it (``record_room``). Room is lacking while

- the list of the header's lane holds twelve entries,
- an entry of that lane has the same low stamp bits as the header, so that a hit always finds exactly one entry, or
- the order count is 124 or more ahead of the count of the oldest recorded header. This test is registered, so it shows the record of the cycle before.

The depth of twelve entries a lane is about what a lane and its spine can hold at once, eight commit-queue slots (Matching lane, section Commit queue) and four spine places. Finished headers stay recorded during the report's lag and behind older unfinished headers of their lane, so a full list can still stop dispatch. In run throughput-t4, with posts to the lanes in turn, record depths of 8, 10 and 12 gave a worst interval in the same-key run of 1.502, 1.496 and 1.481 cycles a header over seeds 1 to 8, and a depth of 12 gave the figures of an unbounded record in every run held to the target.

Equal keys always have equal hashes, so a hash collision makes a candidate wait for a header of another key and never changes a result. A candidate is compared with at most 47 other entries, and two different keys spread evenly share a 12-bit hash once in 4096 cases, so fewer than 1.2% of the candidates wait for a false older header. Keys that differ only in bits *i* and *i* + 12, or in another set of bits that cancels in the fold, always share a hash.

The 8-bit order count gives the age of two entries by the sign of their difference while they are fewer than 128 headers apart. The limit of 124 leaves room for the header dispatched while the registered test catches up, so every pair of recorded headers stays within that range. With arrival sequences that increase by one a header, the window also keeps the recorded headers within 125 sequence numbers, and the low stamp bits of a lane's entries then never clash.

Oldest unfinished header
^^^^^^^^^^^^^^^^^^^^^^^^

The oldest unfinished header *g* is used only by the cancel unit. It is the oldest of the lanes' ``claim_oldest_stamp`` reports and the headers that dispatch still holds, taken per lane as described in section Recently sent headers. It is formed in one register stage after the report registers, so it lags the lanes by two cycles. A stale *g* is never younger than the true one, because no header can become older than the headers already counted, and a header is counted from dispatch on without a gap. The header candidates do not use *g*.

Decision rule
^^^^^^^^^^^^^

At most one decision is made a cycle, and only while no lane's ``claim_down`` skid entry is full. A decision is written in one cycle to each lane's ``claim_down`` register, or to its skid entry where the register is full and not being taken, so every lane receives the decisions in the same order. The decision logic looks only at the registered state of the skid entries, and each lane's ``claim_down_ready`` pin reaches only that lane's two registers.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - priority
     - case
     - decision
   * - 1
     - all four search results of a claim are in and one of them is a hit
     - ``CD_WON_SEARCH`` to the oldest hit's lane, ``CD_LOST`` to the others
   * - 2
     - the cancel unit's target claim is posted and every header up to the cancel's position has finished
     - ``CD_LOST`` to every lane, ``CANCELLED`` from the top
   * - 3
     - an eligible header candidate
     - ``CD_WON_HEADER`` to its lane, ``CD_LOST`` to the others
   * - none
     - all four search results are in and none is a hit
     - the claim becomes posted, with no message to the lanes

A header candidate is eligible when

- its mask is empty, that is, no older unfinished header of its key is recorded,
- its claim is posted, that is, the claim's search is complete,
- it is not blocked by a cancel in progress (section Any-source cancel), and
- its claim is not decided.

Eligibility is a register of each candidate (``candidate_eligible``), so the pick starts from flops. It is written with the candidate from the record lookup, and afterwards it is formed every cycle from the candidate's state, with the mask taken without the entries leaving in that cycle so that it does not wait for the mask register. A claim decided in that cycle or the one before, whose candidates are not yet removed, clears it. Among the eligible candidates the pick takes the lanes in turn, starting with the lane after that of the last header decision, and within a lane the lowest table entry. The pick is decided in the same cycle unless a decision of priority 1 or 2 takes the cycle. All candidates of a decided claim are removed. A ``CU_HEADER_HIT`` handled in the cycle of its claim's decision is written not eligible and removed one cycle later.

A header can take an any-source receive only when it has the receive's key, so the headers that could still take claim *c* ahead of a candidate are the older unfinished headers of that key. The candidate waits while any of them is recorded, and when none is, it is the oldest header that takes the receive, which is the outcome given in Interface, section Where requests meet. Every header waiting on a claim has the claim's key, and the mask of a younger one holds the older one, so the winner in its lane is the oldest header of that lane waiting on the claim. Headers of other keys do not delay the decision. A lane can therefore receive ``CD_WON_HEADER`` for a header while an older header of another key still walks in the lane (Matching lane, section Claims). A search hit does not wait for headers, because the search stands for the any-source post, which was accepted before every header that can hit its copies.

Any-source cancel
^^^^^^^^^^^^^^^^^

The cancel unit reads all 64 claim entries in turn and chooses, among the claims that are busy and not decided and have the cancel's index, the one with the oldest allocation count. No claim is allocated while a cancel is in progress, so the counts are compared by their distance below the current count. The scan takes 66 cycles.

With a target found, the cancel waits until the target is no longer searching and every header at or before the cancel's position has finished, that is, until *g* is younger than the position or there is no unfinished header. It is then decided with priority 2. If the target is decided first, by its own search or by a header at or before the position, the cancel scans again and takes the next oldest claim with its index, or completes as ``NOT_FOUND`` when there is none.

While the cancel unit is active, that is, from the cycle after the handover until the cancel is decided or its ``NOT_FOUND`` result is written, a candidate whose header is younger than the cancel's position is not eligible. These are the headers whose record entries carry the after-cancel mark. The position is the stamp of the last header dispatched before the cancel, and a header of the cancel's own entry comes after it, so the headers dispatched in the cycle of the handover or later are exactly those younger than the position. A message takes the mark from the record when the claims unit takes it, and the candidate copies it from the message. The marks in the record, in the message queue and in the candidate table are cleared in a cycle in which no cancel is handed over or active. A new cancel is handed over only after the last one's result has left, so at least one such cycle lies between two cancels and no mark survives from one cancel to the next. A mark that survived would block a candidate older than the next cancel's position while that cancel waits for the candidate's header to finish, and neither would be decided. The block is applied to each candidate before the pick, so a header at or before the position is decided as usual, and a header after it waits for the cancel.

This gives the sequential outcome. A header before the cancel wins against it as the older candidate, and a header after it finds the receive cancelled. The position is compared with *g* and not with the candidates, so a header that is still walking before the cancel keeps it waiting.

Retirement
^^^^^^^^^^

Each lane applies a decision, removes its copy, releases or removes its held entry, and acknowledges with ``CU_CANCEL_ACK`` on the same channel as its hits. A hit for a decided claim can only come from a header that hit the copy before the decision reached its lane, and it arrives before that lane's acknowledgement. It is dropped, and the lane resumes the header itself. The claim number and the four credits return only with the fourth acknowledgement, so no message of one claim can count for the next claim on its number.

Claim timing
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - header hit
     - last search result
   * - 1
     - hit register in the lane
     - result register in the lane
   * - 2
     - ``claim_up_ready`` offered to the lane, record entry found
     - ``claim_up_ready`` offered to the lane
   * - 3
     - message at the queue head, compare with the record, candidate written with its eligibility
     - message at the queue head, slot complete
   * - 4
     - pick, decision into the ``claim_down`` registers
     - decision into the ``claim_down`` registers
   * - 5
     - ``claim_down`` register taken by the lane
     - ``claim_down`` register taken by the lane
   * - 6
     - decision register in the lane
     - decision register in the lane

These are the cycles without contention. A lane whose previous message was just taken keeps the offer when no other lane presents a message, and then saves cycle 2. The decision is delayed by a search of the claim still running, an older unfinished header of the claim's key, a cancel in progress when the candidate is younger than the cancel's position, a full ``claim_down`` register, another message at the queue head, or another decision that takes the cycle. Headers of other keys do not delay it.

An older header of the claim's key that wins a claim of its own holds the decision for the cycles below, counted from the cycle in which its own ``CD_WON_HEADER`` is in its lane's decision register. Its lane finds the winner as it takes the decision and applies it in the next cycle, in which the header is settled (Matching lane, section Claims).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - decision behind an older header of its key that wins
   * - 1
     - the older header's decision in the decision register of its lane, taken by ``lane_claims``
   * - 2
     - decision applied, older header settled
   * - 3
     - that lane's ``claim_oldest_stamp`` past the older header
   * - 4
     - report register of the header record, the older header's entry leaving
   * - 5
     - ``leaving`` register, the candidate's eligibility formed without the leaving entry
   * - 6
     - candidate eligible, pick, decision into the ``claim_down`` registers
   * - 7
     - ``claim_down`` register taken by the younger header's lane
   * - 8
     - decision register in the lane

The younger header's decision therefore reaches its lane seven cycles after the older one's. When both headers are in one otherwise idle lane and ``cpl_ready`` stays high, each result follows its decision by the same number of cycles (Matching lane, section Latency and rate) and takes the same path through the top, so the younger header's completion leaves exactly seven cycles after the older one's.

Progress
^^^^^^^^

The decision rule cannot deadlock. The proof is by induction over the acceptance order. Let *h* be the oldest unfinished header of the engine, and assume that every operation accepted before *h* ends. It is shown that *h* finishes.

Every operation that *h* can wait for in its lane is older than *h*: the copy that *h* hit, the search of that copy's claim in every lane, and the commits ahead of *h* in its lane. These end by the assumption, so when *h* hits a copy of claim *c*, all four search results of *c* arrive. If one of them is a hit, *c* is decided with priority 1.

Otherwise *h* becomes a candidate of *c*, and its mask holds only older headers of its key. Every older header has finished, because *h* is the oldest unfinished header, and so *h* is also the oldest unfinished header of its key. The entries of the record leave on the lanes' reports alone. A lane's report never passes a header that is not finished, so no entry leaves early, and the entry of a finished header leaves once every older header of its lane has finished, which again depends only on older operations. Every entry in the mask of *h* therefore leaves, and the mask becomes empty.

A cancel blocks *h* only when *h* is younger than the cancel's position. The cancel then waits for its target's search, an older operation, and for the headers up to its position, which are older than *h* and have finished. It is then decided with priority 2. If its target is decided first, it scans again, and since no claim is allocated while a cancel is in progress, it runs out of targets after at most 64 scans. The block ends with the cancel.

The candidate of *h* is then eligible and stays eligible until *c* is decided. Every decision needs a claim whose search is complete, and the search of a copy behind *h* in its lane cannot complete while *h* waits, because the lane commits in order. The claims that can be decided before *c* are therefore among those whose copies the lane of *h* had already committed, at most 64, and each is decided once. A decision is made in every cycle in which one is possible and the lanes take the ``claim_down`` registers, so *c* is decided. If *h* loses, it resumes its walk and either ends it or hits the next copy, of which there are at most 64, so *h* finishes and the oldest unfinished header moves on.

The blocking rules do not break this. A candidate waits only for older headers of its key, the cancel only for headers up to its position, and a candidate waits for a cancel only when it is younger than the cancel's position, whose own wait is for older headers. A full candidate table holds only headers that are waiting on claims in that lane, and the lane keeps one place for its oldest header (Matching lane, section Claims). The record's waits, a full search-slot set and a cancel in progress stop only dispatch at the head of the buffer. A header that waits for record room is younger than every recorded header, whose entries leave as shown above, and no operation in the lanes waits for a later header or host operation.

Limits
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - claims, posted or retiring
     - 64
   * - any-source searches in flight
     - 8, further any-source posts wait
   * - header candidates
     - 4 a lane
   * - cancels in progress
     - 1, further any-source posts and cancels wait
   * - headers in the header record
     - 12 a lane, further headers of the lane wait at dispatch
   * - low stamp bits of the recorded headers of a lane
     - distinct, a header whose stamp bits 7:0 equal those of a recorded header of its lane waits at dispatch
   * - span of the recorded headers
     - dispatch waits while the oldest recorded header is 124 or more headers behind the order count
   * - key hash
     - 12 bits, a collision adds waiting and never changes a result
   * - age of a search hit
     - compared correctly over 2^31 headers
   * - age of two receives with one index
     - compared correctly while the older has waited fewer than 2^22 any-source posts

Completion unit
---------------

The completion unit takes results from the four lanes, refused posts from host dispatch, and results of any-source cancels from the cancel unit. ``match_ready`` is a register that is high for at most one lane, chosen in turn among the lanes that present a result, and lane results go through a queue of two entries. As for the claim messages, the offer counts the lane offered now as taken. The offered lane's result is written into the queue whether or not its valid is high, and only the queue count looks at the valid pins, so they reach no data enable. The queue head and the two result registers of the top are served in turn, one result a cycle.

A result that needs a descriptor reads it when it is served. Its index bits 9:8 select the macro and bits 7:0 the word. In the next cycle the read data is added to the result, and it is held in a register if the result has to wait for the output. The beat then goes into the output register, which drives ``cpl_valid`` and ``cpl_data``, or into one skid register behind it. A result is served only while the descriptor stage will be free, so ``cpl_ready`` controls only the output and skid registers. When ``cpl_ready`` stays low the skid register and the descriptor stage fill, the queue fills, the lanes' results wait, and the lanes stop.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - status
     - source
     - buffer field, bits 69:0
   * - ``MATCHED``
     - lane
     - descriptor bits 69:0
   * - ``CANCELLED``
     - lane or cancel unit
     - descriptor bits 69:0
   * - ``NOT_FOUND``
     - lane or cancel unit
     - 0
   * - ``HEADER_REFUSED``
     - lane
     - extra field of the result, communicator in 31:16 and sequence in 15:0
   * - ``LIST_FULL``
     - host dispatch
     - 0

Completions leave in the order in which results are served. The unit counts ``MATCHED`` results of each lane for ``MATCHES_L`` and returns a credit for each result with posted free set. ``HEADERS_L`` counts headers taken by lane *L* from its spine register, one cycle after the transfer, since the lanes' ready pins are registered before the counters.

Descriptor store
----------------

The four ``sram_256x128`` macros (``u_desc0`` to ``u_desc3``) are read by the completion unit and read or written by the register interface. A register access takes the port for one cycle, in which the completion unit serves no result. In ``mbist`` mode the top's March C- controller drives all four macros with the same sequence and compares each one's read data. Descriptor accesses over APB in ``mbist`` mode have no defined effect.

APB crossing
------------

The APB register file runs in ``apb_clk``. Registers in that domain complete without wait states, with ``apb_pready`` registered in the cycle of the setup phase. A register of the core domain is reached through a four-phase request and acknowledge handshake.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - signal
     - direction
     - crossing
   * - request
     - to ``clk``
     - ``sync_cell``
   * - request code and command
     - to ``clk``
     - held while the request is high, sampled once in ``clk``
   * - ``DESC_INDEX``, ``DESC_DATA0`` to ``DESC_DATA3``
     - to ``clk``
     - held, since APB waits for the acknowledge, and used in ``clk`` only while the request is high
   * - acknowledge
     - to ``apb_clk``
     - ``sync_cell``
   * - response, 128 bits
     - to ``apb_clk``
     - held from before the acknowledge rises until the next request, sampled once in ``apb_clk``
   * - ``CONTROL`` bits 0 and 1
     - to ``clk``
     - ``sync_cell`` each, static in use
   * - ``rst_n``
     - to ``apb_clk``
     - ``reset_sync`` in ``apb_clk``, ``STATUS`` bit 0
   * - BIST done and fail summaries
     - to ``apb_clk``
     - ``sync_cell`` each, ``STATUS`` bits 1 and 2

An access to a core register starts only when the acknowledge of any earlier access has fallen, which matters after an APB reset abandoned a transfer. The request code selects a descriptor command, a BIST start, or the read of ``BIST_DONE``, ``BIST_FAIL`` or a counter. The core side samples the code, performs the access, writes the response register, raises the acknowledge, and lowers it when the request has fallen. A descriptor command with both bits set writes and then reads. A write to a read-only core register, a read of a write-only one, a descriptor command with no bit set and a ``BIST_START`` write outside ``mbist`` mode complete in the APB domain without a handshake.

``apb_pslverr`` is 1 only for an access to a core register while ``STATUS`` bit 0 shows the core in reset, either at the start of the access or while it waits for the acknowledge, and then for every access to a core address, a read of a write-only one or a write of a read-only one included. An access that finds the core in reset at its start completes without wait states, and one that is waiting completes within two ``apb_clk`` cycles of ``rst_n`` falling. Bit 0 comes from a second reset synchronizer, clocked by ``apb_clk`` and reset by ``rst_n`` itself, so it is set as soon as ``rst_n`` falls and cleared on the second ``apb_clk`` edge after ``rst_n`` rises, by which time the core is out of reset. The re-initialization when ``mbist`` mode ends does not show in bit 0. An access made then waits for it and completes normally. A transfer whose setup cycle fell in the APB reset or its synchronizer starts at its access phase and completes normally.

Resets and modes
----------------

The core reset is released through ``reset_sync`` and one register, which drives the top's logic and, in four copies, the lanes' ``rst_n``. When ``CONTROL`` bit 1 falls, including by an APB reset, the core domain is held in reset for five cycles from the cycle after the synchronized bit falls, so that the lists are initialized again after BIST. The top's March C- controllers run on a clock that is gated off outside ``mbist`` mode and reset, and every gated clock of the top runs while ``CONTROL`` bit 0 is set or ``scan_en`` is high.
