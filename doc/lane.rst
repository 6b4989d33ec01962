Matching lane
=============

``match_lane`` holds the posted-receive list and the unexpected-message list of one lane and matches the headers and host operations that dispatch sends it. Every operation that reaches the lane takes a slot of an in-order commit queue. Walks of the two lists run out of order in walk contexts, two for each list, and find for each operation the first matching entry in posting order, its candidate. The commit stage then takes the operations one at a time in arrival order, and only there are entries removed, appended or marked held. An operation whose candidate was removed by an older commit walks again, so the results are those of one operation at a time in arrival order.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - module
     - instance
     - function
   * - ``match_lane``
     - top of the partition
     - input and output registers, result and claim queues, memory test multiplexer, the four macros
   * - ``lane_list``
     - ``g_list[0].u_list`` (posted), ``g_list[1].u_list`` (unexpected)
     - list structure, two walk contexts, compare, macro port, fill unit
   * - ``lane_order``
     - ``u_order``
     - commit queue, walk starts, commit stage, waiting headers, ``claim_oldest``
   * - ``lane_claims``
     - ``u_claims``
     - decisions of the claims unit, copies and held entries, cancel acknowledgements
   * - ``lane_fifo``
     - ``u_match_queue``, ``u_claim_queue``, ``u_claims.u_queue``
     - queues whose first entry is the output register
   * - ``mbist_march``
     - ``u_bist``
     - March C- on the four macros
   * - ``sram_64x256``
     - ``u_posted_lo``, ``u_posted_hi``, ``u_unexpected_lo``, ``u_unexpected_hi``
     - list macros

The package ``lane_pkg`` gives the entry layout, the compare modes and the sizes below.

Lists
-----

A list has 256 entries of 128 bits in a pair of macros. Entries are grouped in buckets, and the buckets of a list are linked in posting order. Within a bucket, slot order is posting order.

.. list-table:: Bucket mapping
   :header-rows: 1
   :widths: 26 37 37

   * - ``ENTRIES_PER_BUCKET``
     - 4 (default)
     - 2
   * - buckets a list
     - 64, 6-bit pointers
     - 128, 7-bit pointers
   * - bucket *b*
     - address *b* of both macros
     - address *b* [6:1] of ``_lo`` (*b* even) or ``_hi`` (*b* odd)
   * - slot *s*
     - ``_lo`` holds slots 0 and 1, ``_hi`` slots 2 and 3
     - slots 0 and 1 of the word
   * - location
     - {*b*, *s*}, 8 bits
     - {*b*, *s*}, 8 bits

Any other setting stops elaboration. Three entries a bucket cannot hold 256 entries in two 64x256 macros.

.. list-table:: Entry layout
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - posted entry
     - unexpected entry
   * - 15:0
     - communicator
     - communicator
   * - 35:16
     - source
     - source
   * - 67:36
     - tag
     - tag
   * - 77:68
     - descriptor index
     - payload handle [23:0] in 91:68
   * - 78
     - any-source copy
     - (payload)
   * - 84:79
     - claim number of a copy
     - (payload)
   * - 123:92
     - unused
     - stamp
   * - 127:124
     - unused
     - unused

Only the used bits (85 posted, 124 unexpected) are registered on the read side.

.. list-table:: List registers (each list)
   :header-rows: 1
   :widths: 26 18 56

   * - register
     - bits
     - meaning
   * - ``valid``
     - 256
     - entry holds a live entry
   * - ``held``
     - 256
     - entry is the search hit of an undecided claim (unexpected list only)
   * - ``next_bucket``, ``next_valid``
     - buckets x (pointer + 1)
     - successor of each bucket
   * - ``head``, ``tail``
     - pointer
     - first and last bucket; after reset the list is bucket 0 alone
   * - ``tail_fill``
     - 3 or 2
     - slots of the tail bucket used so far; appends go to this slot
   * - ``pool``
     - buckets
     - free buckets
   * - ``count``
     - 9
     - live entries; the list is full at 256
   * - ``generation``
     - 4
     - appends so far, modulo 16
   * - ``tail_even``
     - entry
     - even entry of the tail word, written back with an append to the odd slot

An append goes to slot ``tail_fill`` of the tail bucket, or to slot 0 of a bucket taken from the pool when the tail is full. Its valid bit is set in the commit cycle and the macro word is written in the next cycle, with top priority on the list's port. The macros have no write mask. An append to an even slot writes its word with the odd slot empty, and an append to an odd slot writes ``tail_even`` with it, so an append never reads the macro.

Walks
-----

Each list has two walk contexts. A context holds the operation's slot number, its key (communicator, source, tag, index), its compare mode, the bucket it stands at, the successor of that bucket, the list generation at its last read and the found entries of the bucket it reads next (see Found entries).

.. list-table:: Compare modes
   :header-rows: 1
   :widths: 18 22 60

   * - mode
     - used by
     - an entry matches when
   * - match
     - header (posted list), post (unexpected list)
     - communicator and tag are equal, and the source is equal or the entry is an any-source copy
   * - search
     - any-source copy (unexpected list)
     - communicator and tag are equal
   * - cancel
     - cancel (posted list)
     - the entry is not a copy and its index is equal

.. list-table:: Context states
   :header-rows: 1
   :widths: 16 84

   * - state
     - action
   * - idle
     - free for a walk start
   * - request
     - asks for the port to read its bucket (the list head for a walk from the start)
   * - wait
     - the macro output is registered; the successor of the bucket, the compare key and the found entries of the bucket are taken
   * - compare
     - the entries are compared under the current valid bits less the found entries; with no match the successor is read in the same cycle if the port allows

A walk step is a read cycle and a compare cycle. The read of the successor is issued in the compare cycle whatever the compare finds, so the port address never waits for the compare, and a read that follows a match is dropped. The two contexts alternate on the port, which can be read every cycle. A walk ends at the first match (its candidate) or after the tail bucket without one. A bucket that is neither the tail nor locked is passed over when it has no live entries, or when every live entry is found and the other context holds no older walk that may want the same entries: the read goes to its successor instead. Such a bucket gains no entries, so nothing is missed.

.. list-table:: Port priority (each list, one operation a cycle)
   :header-rows: 1
   :widths: 8 92

   * - order
     - operation
   * - 1
     - append write of the previous commit, or the write of a fill move
   * - 2
     - read for a claim decision
   * - 3
     - fill read, while an append is waiting for room
   * - 4
     - read of the successor by a context in its compare cycle
   * - 5
     - read by a context in the request state
   * - 6
     - fill read otherwise

Read data is registered in the cycle after a read and used only by the owner of that read.

Found entries
-------------

A walk passes over the entries that older operations of the lane have found and will take. An entry counts as found for the walks of slots younger than the slot that holds it as its candidate, when that slot is done and is not a copy (a header's receive, a post's message, a cancel's receive), or when it is the claim copy of a header in the claim state. A search only marks its hit held at commit, so its candidate stays in sight. Older walks, such as a cancel's or that of an older header walking again, see the entry as before.

The marks are not kept per entry. They are formed from the candidate locations of the commit queue, compared against the bucket being read and filtered by slot age, and a mark ends with its slot's state when the slot is sent back to walk again or commits.

.. list-table:: Found-entry registers (each list)
   :header-rows: 1
   :widths: 34 16 50

   * - register
     - bits
     - meaning
   * - ``compare_hidden``
     - entries a bucket
     - found entries of the bucket in the read data, formed in the read cycle and registered with the macro output
   * - ``compare_bypass``
     - 1
     - the other context's compare in the read cycle was on the same bucket, for an older slot, and not a search
   * - ``found_valid``, ``found_slot_number``, ``found_at``
     - 1 + 3 + 8
     - find of the last compare cycle, which the commit queue shows one cycle later
   * - ``context_hidden``
     - 2 x entries a bucket
     - found entries of the bucket that each context reads next, for passing it over

The mask of a bucket being read is formed from the candidates in the queue and from the find of the previous cycle. A find in the read cycle itself, by the other context, reaches the compare through ``found_at`` and ``compare_bypass``, so the compare cycle gains one gate on each valid bit and nothing else.

A context keeps the found entries of the bucket it reads next, taken in each read cycle for the successor, and at the start of a walk from the head for the head. A walk that starts from a restart position reads its first bucket. A kept mask misses the finds made after it was formed, which costs only a read. It is cleared while the fill unit is active and when a bucket is unlinked, because a move can put another entry into a found slot, and the tail gets none, because an emptied tail takes appends from slot 0 again.

A found bucket is not passed over while the other context holds an older walk that may want the same entries, a cancel or a walk whose tag agrees in its low eight bits. A younger walk that passed such a walk would take the entry that the older walk then finds, and each later commit would send one more younger operation back to walk again. The test is a guess at the key, and a wrong guess costs a read or a repeated walk, never a result.

Commit queue
------------

The queue has eight slots, written at its tail on arrival and committed at its head. Dispatch sends at most one transfer a cycle over ``hdr_`` and ``op_``, so one slot is written a cycle. ``hdr_ready`` and ``op_ready`` are one register, high while the queue has room for the transfer now possible, the one in the input register and one more.

.. list-table:: Slot fields
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - kind
     - header, post, copy or cancel
   * - key, extra
     - communicator, source, tag and index; payload and stamp of a header, claim number of a copy
   * - state
     - see the table of slot states
   * - candidate, location, held
     - data and location of the candidate, and whether it is held
   * - position
     - bucket at which a repeated walk starts
   * - generation
     - list generation at the last read of the walk
   * - hit pending
     - a ``CU_HEADER_HIT`` is still to be sent

.. list-table:: Slot states
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning
   * - queued
     - waits for a walk context
   * - walk
     - its walk is running
   * - done
     - its walk ended, with or without a candidate
   * - claim
     - a header whose candidate is an any-source copy, waiting for the claim's decision
   * - won
     - a header that won its claim

Each list starts at most one walk a cycle. Each cycle the oldest queued slot of each list is found and registered, and it is checked again when it is used in the next cycle. An arrival starts its walk from the input register, in the cycle in which it takes its slot, when no slot of its list is queued or registered for a start. A slot that goes back to queued in that cycle starts after it. The order of starts does not change a result, because entries are removed and appended only at commit (ordering rules 1 and 2). A cancel is chosen only when it is the oldest slot of the queue, and it never starts from the input register.

The commit stage plans from the head slot in one cycle and carries the plan out in the next, when the result queue, the list's port, its locks and its decoders allow. Only the commit of the head slot changes the state that its plan depends on, so a plan stays right while it waits. While the head slot acts, the next slot is planned, and its act follows in the next cycle, so one operation can commit a cycle. The next slot is not planned while the act in progress may change what its plan depends on:

.. list-table:: Plans held back during an act
   :header-rows: 1
   :widths: 22 78

   * - act
     - next slot not planned when
   * - removal
     - its candidate is the entry removed, or it is a header without a candidate and the removal is from the unexpected list
   * - append
     - it has no candidate and walked the list appended to, or it appends to that list itself
   * - copy
     - it has no candidate and walked the posted list, it appends to the posted list itself, or its candidate is the entry marked held

A copy's act appends to the posted list and marks its candidate held, so it holds back the plans that an append to the posted list holds back, and a post or copy whose candidate is the marked entry. A header that wins its claim is planned in the cycle in which the decision is applied.

.. list-table:: Commit actions
   :header-rows: 1
   :widths: 14 26 60

   * - kind
     - walk end
     - action
   * - header
     - won
     - result ``MATCHED`` with the copy's index and the header's source, tag and payload
   * - header
     - candidate
     - remove it from the posted list, result ``MATCHED`` with ``posted_free`` set
   * - header
     - none
     - append to the unexpected list, or result ``HEADER_REFUSED`` when it holds 256 entries and none is held
   * - post
     - candidate
     - wait while it is held, then remove it, result ``MATCHED`` with the post's index and the message's source, tag and payload, and ``posted_free`` set to return the post's credit
   * - post
     - none
     - append to the posted list
   * - copy
     - candidate
     - wait while it is held, mark it held, send ``CU_SEARCH_RESULT`` with its stamp, append the copy
   * - copy
     - none
     - send ``CU_SEARCH_RESULT`` without a hit, append the copy
   * - cancel
     - candidate
     - remove it, result ``CANCELLED`` with the receive's source and tag and ``posted_free`` set
   * - cancel
     - none
     - result ``NOT_FOUND``

An operation without a candidate whose list generation has moved since its last read walks again from the bucket it read last, and commits after that walk. ``HEADER_REFUSED`` carries {communicator, arrival sequence} in its extra field.

Ordering
--------

The lane gives each operation the outcome it would have if the lane handled one operation at a time in arrival order. The rules below make it so.

1. Entries are removed, appended and marked held only at commit, in arrival order. A walk only finds a candidate.
2. When a commit removes an entry, every later slot whose candidate is that entry goes back to queued and walks again from the candidate's bucket. The entries before the candidate did not match when the walk passed them, or were found by older operations (rule 8), and cannot match later, because an entry is added only at the tail.
3. A walk sees a snapshot. A read returns the entries written before it, the successor of a bucket is taken in the cycle after its read, and an entry appended in the two cycles before a compare is left out of that compare because its word may not be in the read data. Appends go to the tail, so a walk that passed the tail without a candidate has missed only entries appended after its last read. Those are found by rule 4.
4. The generation of a list counts its appends. An operation without a candidate whose list has seen an append since its last read walks again from its last bucket. At most seven older operations commit between that read and the commit, so four bits suffice.
5. A cancel walks only as the oldest operation of the lane. Every older post has then appended and no later one has.
6. A post or a search whose candidate is held waits at commit until the claim is decided, then takes the entry if it is still there, or walks again.
7. A header refused for a full unexpected list waits while any entry of that list is held, because a held entry can still go to an any-source post.
8. A walk passes over the entries found by older operations of its list (see Found entries). Each of them is removed at the finder's commit or leaves with a claim decision, and a finder goes back to queued only when its candidate is removed or taken over by rule 9. An operation handled after the finder would never see the entry, and a bucket whose live entries are all found gains no entries while it is not the tail.
9. A slot whose candidate an older done slot also holds, neither of them a copy, goes back to queued at once and walks again from the candidate's bucket. The walks that its mark hid are younger than the older slot too, so the entry stays hidden from them.

Rule 2 also orders headers of one source behind a claim. Two headers waiting on one copy that lose the claim walk again, and if both find the same receive, the older commits first and takes it.

Claims
------

A header whose candidate is an any-source copy enters the claim state and sends ``CU_HEADER_HIT`` with the copy's claim number and its stamp. The copy leaves every lane whether the claim is won or lost, so it is a found entry for the lane's younger headers, which walk past it. The hit goes to the claim queue in the cycle after the compare when no other hit waits. Every slot can wait on a claim. The claims unit keeps four undecided hits of a lane, so the lane has at most three hits of waiting headers undecided and keeps the fourth place for its oldest header, whose hit the next decision may wait for. The other waiting headers send their hits as decisions free places, oldest first.

.. list-table:: Claim state in ``lane_claims``
   :header-rows: 1
   :widths: 26 20 54

   * - register
     - size
     - meaning
   * - ``copy_present``
     - 64
     - the claim's copy is in the posted list
   * - ``copy_location``
     - 64 x 8
     - location of the copy, updated when the fill unit moves it
   * - held places
     - 8 x (1 + 6 + 8)
     - claim and location of each held entry; a copy whose search hit waits at commit while all eight are used
   * - decision queue
     - 2 x 40
     - decisions from ``claim_down``

Decisions are applied one at a time, and only while both fill units are idle, which they stay until the decision is done. A decision that finds the queue empty and the sequencer idle is taken straight from the input register.

.. list-table:: Decision handling
   :header-rows: 1
   :widths: 20 80

   * - outcome
     - handling
   * - ``CD_WON_HEADER``
     - the oldest header of the lane waiting on the claim goes to won, the others walk again from the copy's bucket; the copy is removed
   * - ``CD_WON_SEARCH``
     - the waiting headers walk again; the copy is removed; the copy's word and the held entry's word are read, the result ``MATCHED`` is sent with the copy's index and the message's source, tag and payload, and the held entry is removed
   * - ``CD_LOST``
     - the waiting headers walk again; the copy is removed and the held entry, if any, is released

The winner of ``CD_WON_HEADER`` is identified by its place in the queue and not by the stamp in the decision. The key of a header is its communicator and tag, and every header waiting on a claim has the key of the claim's copy. The claims unit decides a header only when no older header with that key is left unsettled in any lane (Claims protocol, section Decision rule), and a waiting header is not settled, so the winner is the oldest header of its lane waiting on that claim. Headers of other keys do not hold the decision back. A decision can therefore arrive for a header while an older header of another key still walks in the lane. The winner then goes to won, and its result waits in its slot until the older operations have committed, as every result does.

The copy leaves when the decision is applied. A header whose walk found the copy in that cycle or the cycle before walks on when its walk end is applied, without a hit. A hit still waiting to be sent when the decision is applied is dropped, so every hit for a claim is sent before its decision is applied. ``CU_CANCEL_ACK`` is sent after the decision is applied, on the same queue as the hits and the search results, and therefore follows every hit of the claim. A won search's ``MATCHED`` result goes ahead of the commit stage's result in the result queue.

``claim_oldest_stamp`` is the stamp of the oldest header of the lane that is not settled, taken from the queue or else from the header input register, and ``claim_oldest_valid`` says that there is one. A settled header can no longer reach a claim copy before it commits. A walk that ended is not enough, because an older commit can take its candidate or append behind its walk and send it walking again.

.. list-table:: Settled headers
   :header-rows: 1
   :widths: 26 74

   * - header state
     - settled when
   * - won
     - always, and from the cycle in which its decision is applied
   * - done, with a candidate
     - every older header of the lane is settled, none of them has the same candidate, and no older cancel is in the queue
   * - done, without a candidate
     - its list generation is current and no older post or copy is in the queue
   * - queued, walk, claim
     - never

A settled header stays settled until it commits. The winner of a ``CD_WON_HEADER`` is found in the cycle in which ``lane_claims`` takes the decision, so that it counts as settled in the cycle in which the decision is applied, one cycle before it is in the won state. The settled marks are registered, so a header counts for a cycle longer than it needs to, and a header accepted at a clock edge counts from the following edge on.

Fill unit
---------

Matches leave holes, so a list could run out of buckets with far fewer than 256 live entries. The fill unit moves entries toward the head of the list in spare port cycles. It scans the list from the head. For each bucket *P* and its successor *Q* it looks up *Q*, registers a view of both, decides and acts, four cycles for a step that acts and three for one that does not.

.. list-table:: Scan actions
   :header-rows: 1
   :widths: 22 78

   * - action
     - condition
   * - unlink head
     - *P* is the head, empty and not the tail
   * - unlink successor
     - *Q* is empty and not the tail, and was not the tail when viewed
   * - merge
     - the pool is down to a quarter of the buckets, and *P* and *Q* hold at most ``ENTRIES_PER_BUCKET`` live entries between them
   * - compact
     - the tail is full, the pool is empty and the list holds fewer than 256 entries (urgent), whether or not an append waits, and *P* has a free slot
   * - pack the tail
     - urgent, and the tail has holes below its fill
   * - reset the fill
     - the tail is empty

A merge or compaction first packs *P* by moving its entries down into its holes, then moves the oldest entries of *Q* into the free slots of *P* until *P* is full or *Q* is empty. An empty *Q* is unlinked and returned to the pool, and if *Q* was the tail, *P* becomes the tail. A move reads the source word and the target word, and the target word is written with the moved entry in the cycle it arrives. Slot order stays posting order, and the entries of *Q* stay behind those of *P*. Outside urgent compaction the scan covers only the buckets of the first sixteen entries (four buckets at four entries a bucket, eight at two), where matches leave empty buckets behind, so merges are made there too.

During a merge or compaction *P* and *Q* are locked. Contexts do not read a locked bucket, and the commit stage does not remove, mark or append in one. A merge starts only when no context stands at *P* or *Q* or is about to read them, and no bucket with a held entry is moved. An empty successor is unlinked under a context that is only about to read it, which then goes to the successor of the unlinked bucket instead.

Moves and unlinks are reported to the commit queue and to ``lane_claims`` a cycle after they happen. Candidate locations, restart positions and copy locations follow them. A walk does not start in the cycle of a move or unlink, nor in the cycle in which the scan decides on a pair whose registered view allows an action, because the new context is not yet counted as a reference there.

With 255 live entries and one hole at the head, an append needs every entry moved once, one at a time through the list. In the worst case the scan first laps the list at three cycles a bucket, and then each pair takes a step of four cycles, a move of five cycles an entry and six cycles to finish and look at *P* again. The append therefore waits up to 2,104 cycles at four entries a bucket and 2,936 at two, longer by the time for which claim decisions hold the scan meanwhile, and operations behind it in the commit queue wait as long. This is the price of the bucket structure at that occupancy.

Latency and rate
----------------

.. list-table:: Latencies without contention
   :header-rows: 1
   :widths: 60 40

   * - from
     - to, cycles
   * - transfer on ``hdr_`` or ``op_`` of an operation with a result
     - its result in the ``match_`` output register, 7 when the walk reads one bucket and starts from the input register
   * - each further bucket of a walk
     - 2 more
   * - compare that finds a claim copy
     - ``CU_HEADER_HIT`` in the ``claim_up`` output register, 1
   * - transfer of ``CD_WON_HEADER``
     - the winner's result in the ``match_`` output register, 3

Cycles are counted from the clock edge of the transfer, or the edge that ends the compare cycle, to the edge that loads the output register.

A list port reads one bucket a cycle, and each context reads at most every second cycle. The commit stage takes one operation a cycle while the plans allow it (see the table of plans held back). Appends, moves and claim reads take turns with walks on the port.

Input, output, reset and test
-----------------------------

Every input is registered at its pin, and every output is a register. ``hdr_ready``, ``op_ready`` and ``claim_down_ready`` are registers that count the transfer already possible in their cycle. ``match_ready`` and ``claim_up_ready`` move the output queues.

``rst_n`` is used synchronously. While it is low, all valid and ready outputs and ``claim_oldest_valid`` are low after the first clock edge. After it rises, both lists are one empty bucket with all others in the pool, and ``hdr_ready`` and ``op_ready`` are high from the first clock edge at which ``rst_n`` is high.

``bist_start`` starts March C- on the four macros, and the controller drives them until it raises ``bist_done``. The test overwrites the macros, so from ``bist_start`` until ``rst_n`` is low at a clock edge the lane takes no transfer, and ``hdr_ready`` and ``op_ready`` are low from the third cycle after the one with ``bist_start`` until then. ``bist_fail`` names ``posted_lo``, ``posted_hi``, ``unexpected_lo`` and ``unexpected_hi``.

Clock gates, each a ``clock_gate`` with its test enable on ``scan_en``, stop the clocks of the registers that are loaded only now and then: the registered read data, the compare keys, the context keys, the append and move entries, the even tail entry and the commit queue fields that are written once a walk. ``scan_out`` is low in the RTL, and the chains are stitched in the layout.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - handling in the lane
   * - R1
     - A search marks its hit held at commit. A post or search whose candidate is held waits at commit for the decision (ordering rule 6). Held entries are never moved.
   * - R2
     - Removal and append happen only at commit in arrival order, so of a header and a post for each other the later one to commit finds the other. A walk that passed the tail before the append is sent to walk again from its last bucket by the generation check (ordering rules 3 and 4). A cancel walks only as the oldest operation (ordering rule 5), so a post committed just before it is in the list.
   * - R3
     - Headers that lose a claim walk again. If two of them find the same receive, the younger walks again (ordering rules 2 and 9), so receives go to headers of one source in arrival order.
   * - R4
     - Merges and compaction keep the list able to hold 256 entries. An append that finds no room waits for compaction, which gives the fill unit port priority. A list left at 4, 1, 4, 1 live entries a bucket with the pool empty takes 96 more posts.
   * - R8
     - A header waiting on a claim keeps only its queue slot, not a walk context. ``claim_oldest`` reports the oldest header that is not settled.
   * - R9
     - Search results, header hits and cancel acknowledgements leave on one queue. A hit is sent before its claim's decision is applied or not at all, and the acknowledgement is sent after, so it follows every hit of the claim.
   * - R10
     - At two entries a bucket a bucket is one word of one macro, 128 buckets a list.

A header hit of the lane and the cancel that ends its claim are ordered by the claims protocol document. The lane's side is its single queue on ``claim_up``.
