Protocol models
===============

Two Murphi models check the claims protocol and the walk pipeline of a lane. The claims model follows the messages between two lanes and the claims unit, and the lane model follows one lane cycle by cycle. Both compare the engine with the sequential semantics of the specification, in which every accepted operation is handled alone and in acceptance order. ``make -C model`` runs them with Rumur outside CI. The generated C is compiled with ``-O2 -mcx16`` and the verifiers run on four threads. Each run prints ``PASS`` or ``FAIL`` with its state count and time, and leaves its source, verifier and log in ``build/models``. ``make -C model check`` runs the two models, and ``make -C model`` adds the fault runs described under Rules. Most of the time goes into generating and compiling verifiers. The times of the runs are given with each model.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - property
     - check
   * - ownership
     - A message or a receive is matched at most once, an any-source receive completes at most once, and in the lane model no entry is taken twice in one cycle, a valid slot holds one entry and every candidate is a live entry of its list. At quiescence every receive that the reference completed has completed, so an any-source receive completes exactly once.
   * - data
     - Every completion, refusal and cancel result is compared with the reference when it is produced. At quiescence the posted and unexpected entries, the open any-source receives and every cancel result equal the reference.
   * - order
     - An invariant that does not use the reference: two messages of one source that both match two receives are paired with them in posting order. In the lane model, a walk end gives up its candidate only in a cycle in which the entry leaves the list or is marked held, or while an older walk end of its list holds the same entry.
   * - deadlock
     - Claims model: the only state without a successor is quiescence (Rumur's stuck-state check, with an idle rule enabled only at quiescence). Lane model: every reachable state can reach quiescence (a liveness property, since the clock always ticks).
   * - messages
     - A message that the receiving state does not expect stops the run. This covers a search result for a claim that is not open, a hit for a free claim number or for an earlier claim on the same number, an acknowledgement before the decision, and a decision for a lane that holds no copy, no held entry or no waiting winner.

Quiescence is reached when every operation has been accepted and committed, the channels are empty and no claim can still be decided.

Claims model
------------

``model/claims.m`` holds two lanes, the claims unit, header and host dispatch, and one ordered channel each way for each lane. A lane is abstract. It commits its operations in arrival order, but header walks advance one posted entry at a time and can reach copies out of order, so that a younger header can hit while an older one is still walking. A younger header compares an entry only behind every older header of its lane that is still walking. A copy's search and the specific post walk the unexpected list under the same rule. The claims unit sees each lane's ``claim_oldest`` through a register that is updated after an arbitrary delay, and dispatch reports the headers it holds.

The claims unit decides a header candidate by its key, the pair of communicator and tag, which the model folds into the tag. A candidate is decided once no header that is older than it and has its key is in the record, and a search hit waits for no header. The record holds every header from its acceptance until it leaves, in dispatch order for each lane. An entry leaves on a sampled ``claim_oldest`` of its lane that is valid and younger than it, or on a sampled report that is invalid once the lane's shadow has passed. Only headers that the lane has taken can leave, and a valid report leaves the headers behind it recorded, so a finished header behind an older unfinished one of its lane stays in the record.

The shadow is the time for which the spine register keeps reporting a header after the lane takes it. The model has no cycles, and it gives the shadow the same end as the report of ``REPORT_UNTIL_SEEN``. A taken header is in its lane's shadow until a sample of ``claim_oldest`` has been taken after the lane took it. Samples come after an arbitrary delay, so the lane's report can lag the take by any time, and the shadow covers that lag, as the four cycles of the top are meant to.

The any-source cancel still waits until *g*, the oldest of the sampled reports and of the headers that dispatch reports, is younger than its position. While it is in progress, a candidate whose own stamp is younger than the position is not eligible. This block applies to the candidates of every claim, not only to the cancel's target, and it is applied to each candidate before the pick. Any eligible candidate of any claim can be decided in a step, so the runs cover every pick order. The model checks the record in the step of the decision. This stands for the top's registered eligibility, because the record gains entries only younger than every candidate, so a candidate that was eligible a cycle before is still eligible.

Commit c7ecbae took two register stages off the claim path, the per-lane register of the oldest-header report and the register between the pick of the candidate and its decision. Neither changes what the messages can do, so the model was run again unchanged at the time. Its sampled ``claim_oldest`` takes any delay, the shorter one included, and at any time relative to the hits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - lanes
     - 2
   * - headers
     - 2, each in either lane (the first in lane 0 by symmetry when there is no specific post) with tag 0 or 1, which stands for the key
   * - any-source posts
     - 2 (tag of the first fixed to 0 by symmetry)
   * - specific post
     - 1, in lane 0
   * - any-source cancel
     - 1, for either any-source post
   * - claim numbers
     - 2, allocated lowest first, so the second post reuses a freed number
   * - claim-wait registers
     - 1 a lane, so that two headers can exhaust them
   * - channel depth
     - 3 each way

An early version with all six operations in one run had passed 139 million states after 30 minutes without finishing, so the model runs in three configurations.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - run
     - operations
     - states
     - time
   * - ``claims_concurrent``
     - 2 headers, 2 any-source posts, cancel, 2 numbers
     - 4,242,020
     - 71 s
   * - ``claims_post``
     - 2 headers, 1 any-source post, specific post, cancel
     - 2,460,815
     - 33 s
   * - ``claims_one_number``
     - as ``claims_concurrent`` with 1 claim number
     - 664,468
     - 8 s

Headers of both keys are in flight in every run. Each run must reach the covers below, apart from the last, which needs two claim numbers and two any-source posts and is reached in ``claims_concurrent``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cover
     - state
   * - ``header decided past an older header of another key``
     - A candidate is decided while an older header of the other key is unfinished or still in dispatch.
   * - ``candidate held back by an older header of its key walking``
     - The older header walks and is its lane's sampled report.
   * - ``candidate held back by a header in dispatch``
     - The older header of the key has not yet been taken by its lane.
   * - ``candidate held back by a header in its lane's shadow``
     - The lane was idle when its report was sampled, has since taken a header of the claim's key, and its sampled report is still invalid.
   * - ``finished header kept behind an older unfinished one of its lane``
     - A finished header stays recorded because an older header of its lane is unfinished.
   * - ``record entry leaves on a valid report``, ``record entry leaves on an invalid report``
     - Both ways out of the record are taken.
   * - ``cancel held back by the dispatch report``
     - Every sampled report is at or beyond the cancel's position, and a header that dispatch still reports keeps the cancel waiting.
   * - ``two candidates of different keys eligible around a cancel``
     - Header A has hit the copy of claim T and header B, of the other key, that of claim U. Both are eligible by key, and an any-source cancel in progress was accepted between them, so A can be decided and B is blocked.

Lane model
----------

``model/lane.m`` follows one lane clock by clock with both lists, in the scheme of Matching lane, section Ordering. A walk only finds a candidate, and entries are removed, appended and marked held at commit in arrival order. A list has two buckets of two entries, with valid bits, next pointers, head, tail, tail fill, free pool and the append generation in registers and the entries in one single-ported macro. Each list has two walk contexts, which read on alternate cycles and compare in the cycle after their read under the valid bits of that cycle. The lane has an in-order commit queue that commits one operation a cycle, an append register for each list that is written by read-modify-write and compared by walks in its slot until then, held bits and a merge unit. The claims unit is reduced to what the lane sees of it. It applies the decision rule of the claims protocol to this lane's search result and hits, and to one candidate of another lane (a header or an any-source cancel) placed at a chosen position among this lane's headers, or to a search hit in another lane.

An operation keeps its candidate in its queue slot from its walk end until it commits or walks again. A header whose candidate is a claim copy keeps it while it waits on the claim. A walk does not see an entry that is the candidate of an older operation of its list (the found-entry mask), so a run of operations with one key finds successive entries. The context takes the mask of its bucket in the read cycle from the registered candidates, and the compare adds the candidate that the other context found in the read cycle (the bypass). A bucket that is not the tail, is not locked and holds only removed or masked entries is passed over, and the context reads its successor in the same cycle. The lane does not pass a found bucket while the other context holds an older walk that may want the same entries. The model leaves this guard out, because it only turns a pass into a read.

A removal at commit sends every later operation with the same candidate back to walk from the candidate's bucket. A walk end whose candidate an older walk end of its list also holds, neither of them a copy, goes back in the next cycle without waiting for the older commit (ordering rule 9), and walks again from that bucket. An operation without a candidate whose list has seen an append since its last read walks again from that bucket, or from the head when the list was empty. A claim decision removes the copy, and the lane's other headers waiting on it walk again from the copy's bucket. A cancel starts its walk only as the oldest operation of the lane. Restart positions and waiting reads follow the entries that the merge unit moves.

A header whose walk ends at a copy waits on the claim in its slot and sends ``CU_HEADER_HIT``, oldest first and one a cycle. The last free hit place is kept for the oldest header that is not settled. Settled headers are those of Matching lane, section Claims. The claims unit decides a header of this lane only when no header of the claim's key ranked below it is recorded, and a header is recorded until it and every header ranked below it are settled, since the top's record of a lane leaves in order. The candidate of another lane at its chosen position still waits for every header ranked below it, which is the cancel's rule and more than a header of another lane waits for. The winner of ``CD_WON_HEADER`` is the oldest header of the lane waiting on the claim, and the model requires it to be the header that the claims unit chose.

Every stage reads the registers as they stood at the start of the cycle, in this order: claims unit, compare, macro port, walk start, early requeue, commit, decision, header hit, arrival. A context read has the macro port first, then the append register's read-modify-write, then merge and compaction.

A scenario is four operations, each a header (tag 0 or 1), a post (tag 0 or 1), one any-source copy (tag 0) or one cancel of the first prefilled receive, arriving at any cycles in order, one of eight prefilled list layouts and the fate of the claim. Eight configurations restrict the scenarios, and one run checks all of them.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - config
     - scenarios
   * - 0
     - headers and posts only, lists empty, one full bucket, an unexpected message behind a hole, or entries of other tags and sources
   * - 1
     - a copy, then two or three headers and at most one post, every claim fate
   * - 2
     - headers and posts on a posted list that needs a merge, a compaction or a packed tail
   * - 3
     - a copy, first or second, with posts and tag-0 headers against unexpected messages, every claim fate
   * - 4
     - as 1 with two hit places, so that the place kept for the oldest header is used
   * - 5
     - a cancel, not last, with headers and posts, its receive absent, in a full bucket, or in a head bucket of two receives of one key
   * - 6
     - two tag-0 headers, then tag-0 headers or posts, against one tag-0 receive or two in the head bucket with a receive of the other tag behind them
   * - 7
     - a copy, a tag-1 header or post, a header of either tag and a tag-0 header, lists empty, every claim fate

The covers of the run include the cases of the mask: a third header of one key that passes both receives found by the older two, a bucket of found entries passed over, a find hidden by the bypass, an older cancel that finds the receive of a younger header and sends it walking again, an older header walking again that finds a younger header's receive, a younger walk end sent back while the older one cannot yet commit, a header that passes a copy found by an older header, and a post that shares its candidate with a search. The early requeue before the older commit is reached, for one, in configuration 2, with the oldest operation a post that waits for a compaction to make room. In configuration 7 a tag-0 header wins the claim while an older tag-1 header is queued or walking, because it walks again after an append, and the won header then waits for the older commit (covers ``header won while an older header of another key walks`` and ``won header waits for an older commit``). Configuration 7 alone has 6,569 states.

The run ``lane`` explores 682,390 states with no error, 6,562 more than without configuration 7. The search and the liveness proof take 165 s on four threads. Generating the verifier takes 95 s and compiling it 101 s, 6 min 7 s in all. These figures are from ``make -C model lane`` on the 15-core build machine while it was shared with other jobs (load 12 to 15). At that load the lane model without configuration 7 took 94 s to generate and 90 s to compile, so the longer total comes from building the verifier on a loaded machine and not from the added scenarios. The claims figures above are from ``make -C model claims THREADS=4`` at a load of about 16. The three runs took 3 min 28 s in all with generating and compiling the verifiers, and found no error. The fourteen fault runs of the claims model each failed with the check named in Rules, in 7 min 26 s in all. The nine fault runs of the lane model, run again with configuration 7 in the model, each failed with its check, in 32 min 30 s in all, most of it spent building the nine verifiers.

The mask was seen to fail the data check when it also hid an entry from older walks, in a build of the model outside the repository: a post that walked the unexpected list again after an append passed the message that a younger post had found, and the younger post took it.

Rules
-----

Each rule below is a constant of its model, set to 1. ``make -C model faults`` runs each model with one rule set to 0 and requires the named check to fail. These runs also show that each check can fail. ``MERGE_HOLDOFF`` has no such run. Without it the lane model still passes, because in its timing a context compares in the cycle right after its read and a merge step needs the port, so no move falls between a read and its compare. ``REQUEUE_YOUNGER`` keeps walks from being repeated and does not change a result. A run of ``lane`` with it set to 0 and the covers off, made by hand before the check on given-up finds was added, passed with 675,907 states, so its fault run fails only on that check.

.. list-table::
   :header-rows: 1
   :widths: 24 12 46 18

   * - rule
     - model
     - without it
     - check that fails
   * - ``HIT_FROM_CONTEXT``
     - claims
     - A header at a copy with no free claim-wait register sends no hit. A younger header holds the register, its claim waits for the older header, as a header of its key or through a cancel between them, and the older header waits for a register.
     - deadlock
   * - ``REPORT_UNTIL_SEEN``
     - claims
     - Dispatch drops a header from its report, and its shadow ends, when the lane accepts it, before the lane's ``claim_oldest`` reaches the claims unit. A cancel is decided in that gap.
     - data
   * - ``SEARCH_WAITS_ON_HELD``
     - claims
     - A search passes an entry held for an earlier claim. When the earlier claim wins elsewhere, the second post misses the message that the reference gives it.
     - data
   * - ``CANCEL_COVERS_POSITION``
     - claims
     - The cancel candidate waits only for headers strictly older than its position *p*, so the header with stamp *p* hits after the cancel is decided.
     - data
   * - ``REFUSE_BEFORE_SEARCH``
     - claims
     - The reference searches before it refuses, while the claims unit needs a claim number to search at all.
     - data
   * - ``FREE_AFTER_ACKS``
     - claims
     - A claim number is freed at the decision, and a late hit arrives for a free number.
     - messages
   * - ``WAIT_FOR_OLDER``
     - claims
     - Decisions ignore older headers still walking, the cancel's wait on *g* and the record alike.
     - data
   * - ``KEY_WAIT``
     - claims
     - A header candidate is decided once its claim's search results are in, without waiting for older headers of its key. A header of the key in the other lane, older and still walking, loses the receive to a younger one.
     - data
   * - ``RECORD_SHADOW``
     - claims
     - A record entry leaves on an invalid report without waiting for the shadow. A header that an idle lane has just taken leaves at once on the report sampled before, and a younger header of its key wins.
     - data
   * - ``BLOCK_BEFORE_PICK``
     - claims
     - The pick takes the youngest candidate that its key allows, and the cancel's block is applied after it. With the cancel accepted between candidate A of claim T and candidate B of claim U, the pick keeps choosing B, which the cancel blocks, and the cancel waits for A.
     - deadlock
   * - ``BLOCK_FROM_CANDIDATE``
     - claims
     - The cancel's block compares *g* with the position instead of the candidate's stamp. An older header of the other key keeps *g* before the position, and a candidate younger than the cancel wins the cancel's target.
     - data
   * - ``HELD_WAIT``
     - both
     - A post takes an entry held for a search.
     - data
   * - ``ONE_WINNER``
     - claims
     - Every lane with a search hit is told it won (with the data check off).
     - ownership
   * - ``LANE_ORDER``
     - claims
     - Younger headers compare past older ones (with the data check off).
     - order
   * - ``SEARCH_FIND_VISIBLE``
     - lane
     - A search's find is masked like any other. A younger post passes the message, which the copy's commit only marks held, and takes a later one. The claim goes to another lane, the message is released, and the sequential order gives it to that post.
     - data
   * - ``REQUEUE_YOUNGER``
     - lane
     - Of two walk ends that hold one entry, the older goes back to queued instead of the younger. It finds the entry again, and while an older operation cannot commit it loses its find to the younger walk again and again. Results stay right, because the older commit still removes the entry and sends the younger walking.
     - order
   * - ``RESTART_ON_REMOVAL``
     - lane
     - A removal leaves later operations with the same candidate as they are (ordering rule 2). Among walk ends the early requeue of ordering rule 9 comes first, so the run uses configuration 3, where a won search removes the held message that a younger post waits on.
     - ownership
   * - ``GENERATION_CHECK``
     - lane
     - An operation without a candidate commits although its list has seen an append since its last read (ordering rule 4).
     - data
   * - ``APPEND_BYPASS``
     - lane
     - Walks do not compare the append register.
     - data
   * - ``MERGE_HOLDOFF``
     - lane
     - Merges start under walks and held entries, and contexts read the buckets of a merge in progress.
     - none in this model
   * - ``READ_FOLLOWS_MOVE``
     - lane
     - A context that waits on a locked bucket keeps it as its target when the merge moves its entries to the predecessor and returns it to the pool.
     - data
   * - ``HIT_RESERVE``
     - lane
     - No hit place is kept for the oldest unsettled header. With two places, a younger header's hit takes the last one, the decision waits for the older header, and its hit waits for a place.
     - deadlock
   * - ``PACK_TAIL``
     - lane
     - Compaction only moves entries into a predecessor, so a hole in the tail bucket behind full buckets is never closed and the append waits for ever.
     - deadlock

A compare on part of the key has no fault run. Equal keys have equal parts, so such a compare can only make a candidate wait for more headers, and the oldest unfinished header of the engine still has no older header to wait for. The model's key is one bit, so the only shorter compare is none at all. A run by hand with the settings of ``claims_concurrent``, the covers off and no key compare passed with 3,943,452 states in 53 s.

The cases below are counterexamples that the models found in the rules as they stood before the fixes. Six of them are rows of the table: ``HIT_FROM_CONTEXT``, ``REPORT_UNTIL_SEEN``, ``SEARCH_WAITS_ON_HELD``, ``CANCEL_COVERS_POSITION``, ``REFUSE_BEFORE_SEARCH`` and ``PACK_TAIL``. The cases ``model_claim_wait_full`` (its second deadlock) and ``model_reserved_entry`` were found by the earlier lane model, which removed entries at compare, and that scheme is no longer modelled. Each is written as a test in ``tests/cases``. ``SEARCH_FIND_VISIBLE`` is a counterexample to the found-entry mask as first proposed, which hid every find from younger walks, and the bench runs it as the case "post behind a search's find" (Verification, section Directed cases) rather than as a file in ``tests/cases``. The other rows are rules of the design, which the models confirm.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - fix
   * - ``model_claim_wait_full``
     - A header sends ``CU_HEADER_HIT`` as soon as its first match is a copy, whether it then waits in a claim-wait register, in its context or at the commit stage. Keeping one register, or one place in the claims unit, for the lane's oldest header also works.
   * - ``model_report_window``
     - Dispatch keeps reporting a header until the lane's ``claim_oldest`` that the claims unit sees includes it, that is for as many cycles after the lane's handshake as the registers on that path.
   * - ``model_search_at_held``
     - A search whose first match is held for another claim waits there for that decision, as a post does.
   * - ``model_cancel_position``
     - For an any-source cancel at position *p*, the claims unit waits until no header with stamp *h* and *h* - *p* <= 0 is unfinished.
   * - ``model_refusal_order``
     - An any-source post is refused with ``LIST_FULL`` when no claim number or credit is free, even if a matching message waits. The acceptance rule of the specification must say so.
   * - ``model_reserved_entry``
     - A context whose first match is an entry appended after the walk of an older, uncommitted operation began, and which that operation's key also matches, waits until that operation commits. Copies are excluded because they are shared through the claims unit.
   * - ``model_tail_hole``
     - When the pool is empty and the list holds fewer than 256 entries, compaction also packs the tail bucket in place, so that its free slots come after its last entry.

The lane described in Matching lane, section Ordering, removes entries only at commit, sends a walk that loses its candidate walking again, and removes the copy when the decision is applied. That removes the need for the reservation of ``model_reserved_entry``, and its tail packing and hit places match the fixes above. The lane model follows this scheme.

Decisions
---------

The design left these points open. The models take them as follows.

- An any-source post and an any-source cancel reach the claims unit in their acceptance cycle, and the copies enter every lane's dispatch queue at the post's position.
- In the claims model ``claim_oldest`` counts a header until it commits. The lane model counts the headers that are not settled.
- The claims model records a header from its acceptance. The top records it from its load into a spine register, and the headers that this leaves out are younger than every candidate.
- The pick among eligible candidates is left open, and any of them can be decided.
- A cancel in progress blocks the younger candidates of every claim, not only those of its target.
- A late hit for a decided claim is dropped, and the lane sends the header walking again.
- An appended entry becomes valid when its word is written. Until then walks compare the append register in its slot.
- A merge started in a cycle keeps the list, and the commit's append waits. Merges use the valid bits of their write cycle and skip buckets where a context stands or that hold a held entry.
- Contexts are handed out oldest first, one walk start a list each cycle.
- A search that holds an entry marks it at commit, and its result goes out with the copy's append.
- The found-entry mask of a walk holds the candidates of the older operations of its list, which are the walk ends with a candidate and the headers waiting on a claim copy.
- A search's find is not masked, so a younger post finds the held message and waits at commit until the claim is decided (ordering rule 6).
- The mask has no owner, so an older walk that finds an entry found by a younger one takes it as its candidate too, and the younger goes back to queued in the next cycle.
- The mask is taken in the read cycle from the registered candidates, and the compare adds only the find of the read cycle by the other context of the list.
- A bucket is passed over with the mask of the read cycle, without the bypass, and never when it is the tail or locked.
- A masked find ends when its entry is removed or when the find goes back because an older walk end holds the entry. The older find hides the entry from every walk that the younger one hid it from, so a mask a cycle old never hides an entry that no older operation holds.
- A walk of an empty list ends at its start with the list generation of that cycle, and if it walks again it starts from the head.
- A header that loses a claim walks again from the copy's bucket, which the decision has just emptied of the copy.

Limits
------

Both models are small so that they finish in minutes. They leave out the following.

- Claims model: credits and ``LIST_FULL`` for posts, specific cancels, ``HEADER_REFUSED``, the completion unit and descriptors, the stamp wrap, lanes beyond two and claims beyond two, headers beyond two (so no candidate waits for a finished header of its key that the record keeps behind an unfinished header of the other key), the size of the record and the dispatch stall on a full record, the cancel's scan and its rescan for another claim with its index, and the cycle timing of spine registers, which is replaced by arbitrary delays.
- Claims model timing: dispatch reports a header from its acceptance until a sample of its lane's ``claim_oldest`` includes it (``REPORT_UNTIL_SEEN``), and the same sample ends the header's shadow for the record. The top reports it from its load into a spine register, which leaves out only headers younger than every candidate, and for a fixed four cycles after the lane takes it. Whether those cycles cover the lane's report and the report register, the decision cancelled by a decision for the same claim in the cycle before, and the removal one cycle late of a hit handled in the cycle of its claim's decision are cycle timing that the model cannot represent. The testbench's claim order check covers them in simulation, in its statistics build (Verification, section Claim order check). To the model, a shadow that ends before the report includes the header, by one cycle or more, is the fault of ``RECORD_SHADOW``, and this model does not check whether four cycles are enough for the record.
- Lane model: the guard that keeps a context from passing a found bucket (see Lane model), the key rule for the candidate of another lane, any-source cancels and cancels of a receive other than the first prefilled one, back-pressure on ``match_ready`` and ``claim_up_ready`` (the hit queue holds four), more than one claim, lists beyond two buckets of two entries, compaction chains longer than one pair, the unlinking of empty buckets by the fill scan, the two macros of a list (one port is modelled), reset and BIST. Scenarios that would overfill the posted list are left out, because the top's credits stop them.
- Lane model timing: the commit is one stage, without the split into plan and act or the plans held back during an act. Walk ends and settled marks take effect in the cycle of the compare, not a cycle later, so the lane's rule for a header that found the copy in the cycle before the decision is not reached, and a younger walk end goes back one cycle sooner after the older compare than in the lane, though in the same cycle after both walk ends are in the queue. Walks start in the cycle after arrival, not from the input register. The append uses a read-modify-write register, not ``tail_even`` and the left-out slots of ordering rule 3. The generation counts appends exactly, with four operations and no wrap.
- Deadlock is checked as a state without successor, or as quiescence being reachable. A schedule that could reach quiescence but never does, such as a merge unit that is never given a cycle, is not found.

Scenario files
--------------

Each ``tests/cases/model_*.txt`` lists transfers at the engine's ports, one a line, as ``cycle link operation field=value``, with ``host`` lines for ``post``, ``post_any``, ``cancel`` and ``cancel_any`` and ``header`` lines for headers. A range of cycles with ``n`` in the fields stands for one transfer a cycle. ``expect`` lines give the completions of the sequential semantics as a set, and ``expect idle`` says that no other completion follows. A closing comment gives what the rules without the fix produce. Where the window depends on pipeline depth, a named gap is to be swept over the range given.
