Protocol models
===============

Two Murphi models check the claims protocol and the walk pipeline of a lane. The claims model follows the messages between two lanes and the claims unit, and the lane model follows one lane cycle by cycle. Both compare the engine with the sequential semantics of the specification, in which every accepted operation is handled alone and in acceptance order. ``make -C model`` runs them with Rumur outside CI. The generated C is compiled with ``-O2 -mcx16`` and the verifiers run on four threads. Each run prints ``PASS`` or ``FAIL`` with its state count and time, and leaves its source, verifier and log in ``build/models``. ``make -C model check`` runs the two models in about six minutes, and ``make -C model`` adds the fault runs described under Rules, 24 minutes in all, most of it spent generating and compiling verifiers.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - property
     - check
   * - ownership
     - A message or a receive is matched at most once, an any-source receive completes at most once, and in the lane model no entry is taken twice in one cycle. At quiescence every receive that the reference completed has completed, so an any-source receive completes exactly once.
   * - data
     - Every completion is compared with the reference when it is produced. At quiescence the posted and unexpected entries, the open any-source receives and every cancel result equal the reference.
   * - order
     - An invariant that does not use the reference: two messages of one source that both match two receives are paired with them in posting order.
   * - deadlock
     - Claims model: the only state without a successor is quiescence (Rumur's stuck-state check, with an idle rule enabled only at quiescence). Lane model: every reachable state can reach quiescence (a liveness property, since the clock always ticks).
   * - messages
     - A message that the receiving state does not expect stops the run. This covers a search result for a claim that is not open, a hit for a free claim number or for an earlier claim on the same number, an acknowledgement before the decision, and a decision for a lane that holds no copy, no held entry or no waiting winner.

Quiescence is reached when every operation has been accepted and committed, the channels are empty and no claim can still be decided.

Claims model
------------

``model/claims.m`` holds two lanes, the claims unit, header and host dispatch, and one ordered channel each way for each lane. A lane is abstract. It commits its operations in arrival order, but header walks advance one posted entry at a time and can reach copies out of order, so that a younger header can hit while an older one is still walking. A younger header compares an entry only behind every older header of its lane that is still walking. A copy's search and the specific post walk the unexpected list under the same rule. The claims unit sees each lane's ``claim_oldest`` through a register that is updated after an arbitrary delay, and dispatch reports the headers it holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - lanes
     - 2
   * - headers
     - 2, each in either lane (the first in lane 0 by symmetry when there is no specific post) with tag 0 or 1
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
     - 4,019,692
     - 44 s
   * - ``claims_post``
     - 2 headers, 1 any-source post, specific post, cancel
     - 2,384,522
     - 21 s
   * - ``claims_one_number``
     - as ``claims_concurrent`` with 1 claim number
     - 628,107
     - 6 s

Lane model
----------

``model/lane.m`` follows one lane clock by clock with both lists. A list has two buckets of two entries, with valid bits, next pointers, head, tail, tail fill and free pool in registers and the entries in one single-ported macro. Each list has two walk contexts, which read on alternate cycles and compare in the cycle after their read under the valid bits of that cycle. The lane has an in-order commit queue that commits one operation a cycle, an append register for each list that is written by read-modify-write and compared by walks in its slot until then, held bits, two claim-wait registers and a merge unit. The claims unit is reduced to what the lane sees of it. It applies the decision rule of the claims protocol to this lane's search result and hits, and to one candidate of another lane (a header or an any-source cancel) placed at a chosen position among this lane's headers, or to a search hit in another lane.

Every stage reads the registers as they stood at the start of the cycle, in this order: claims unit, compare, macro port, context allocation, commit, decision, copy removal, arrival. A context read has the macro port first, then the append register's read-modify-write, then merge and compaction.

A scenario is four operations, each a header (tag 0 or 1), a post (tag 0 or 1) or one any-source copy (tag 0), arriving at any cycles in order, one of seven prefilled list layouts and the fate of the claim. Five configurations restrict the scenarios, and one run checks all of them.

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
     - as 1 with one claim-wait register, so that headers wait at the copy in their context or at the commit stage

The run ``lane`` explores 649,588 states in 90 s. Generating and compiling its verifier takes about 100 s, and each claims configuration about 25 s. The figures of both tables are from one run of ``make -C model`` on the models of commit 16ba24b, which have not changed since, on the 15-core build machine, which was shared with other jobs.

Rules
-----

Each rule below is a constant of its model, set to 1. ``make -C model faults`` runs each model with one rule set to 0 and requires the named check to fail. These runs also show that each check can fail.

.. list-table::
   :header-rows: 1
   :widths: 24 12 46 18

   * - rule
     - model
     - without it
     - check that fails
   * - ``HIT_FROM_CONTEXT``
     - claims
     - A header at a copy with no free claim-wait register sends no hit. Younger headers hold the registers, their claims wait for the older header, and it waits for a register.
     - deadlock
   * - ``HIT_WHEN_WAITING``
     - lane
     - The same through the commit stage: a header whose cross-check finds the copy waits there without a hit.
     - deadlock
   * - ``REPORT_UNTIL_SEEN``
     - claims
     - Dispatch drops a header from its report when the lane accepts it, before the lane's ``claim_oldest`` reaches the claims unit, and a cancel is decided in that gap.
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
     - Decisions ignore older headers still walking.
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
   * - ``RESERVE_FOR_OLDER``
     - lane
     - A younger walk takes an entry appended after an older operation's walk ended, in the cycle or before the older operation's cross-check takes it.
     - ownership
   * - ``ORDERING_RULE``
     - lane
     - A context compares ahead of an older context (also run with the data check off).
     - data, order
   * - ``CROSS_CHECK``
     - lane
     - No cross-check at commit.
     - data
   * - ``APPEND_BYPASS``
     - lane
     - Walks do not compare the append register.
     - data
   * - ``COPY_STAYS_VISIBLE``
     - lane
     - The copy is removed when the decision is applied, so a later header passes it while older waiters have not resumed.
     - data
   * - ``MERGE_HOLDOFF``
     - lane
     - Merges move buckets under walks and waiting headers.
     - data
   * - ``PACK_TAIL``
     - lane
     - Compaction only moves entries into a predecessor, so a hole in the tail bucket behind full buckets is never closed and the append waits for ever.
     - deadlock

Eight of these rows are counterexamples that the models found in the rules as they stood before the fixes below: ``HIT_FROM_CONTEXT``, ``HIT_WHEN_WAITING``, ``REPORT_UNTIL_SEEN``, ``SEARCH_WAITS_ON_HELD``, ``CANCEL_COVERS_POSITION``, ``REFUSE_BEFORE_SEARCH``, ``RESERVE_FOR_OLDER`` and ``PACK_TAIL``. The two deadlocks share one case. Each is written as a test in ``tests/cases``. The other rows are rules of the first design, which the models confirm.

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

The lane RTL described in Matching lane, section Ordering, takes a different route. Entries are removed only at commit, a walk that loses its candidate walks again, and the copy leaves when the decision is applied. That removes the need for ``RESERVE_FOR_OLDER`` and for the copy to stay visible, and its tail packing and hit places match the fixes above. The lane model checks the scheme of the first design, with removal at compare, and not those restart rules.

Decisions
---------

The first design left these points open. The models take them as follows.

- An any-source post and an any-source cancel reach the claims unit in their acceptance cycle, and the copies enter every lane's dispatch queue at the post's position.
- ``claim_oldest`` counts a header until it commits, because the cross-check at commit can still find a copy.
- A late hit for a decided claim is dropped, and the lane resumes the header.
- A header whose commit cross-check finds a live copy waits on the claim at the commit stage and, if it loses, continues the cross-check after the copy. A copy whose decision is applied is skipped.
- A header that reaches a copy whose decision is applied, while older waiters have not resumed, gives up its context and queues behind them without a hit.
- A context that the ordering rule holds reads its bucket again in its next read slot.
- The cross-check window starts in the cycle that the walk gets its context.
- An appended entry becomes valid when its word is written. Until then walks compare the append register in its slot.
- A merge started in a cycle keeps the list, and the commit's append waits. Merges use the valid bits of their write cycle and skip buckets where a context stands or that hold a copy with waiting headers.
- A waiting header resumes at the copy's bucket and slot as recorded when it stopped. Contexts are handed out oldest first.
- A search that holds an entry marks it in its compare cycle, and its result goes out at commit.

Limits
------

Both models are small so that they finish in minutes. They leave out the following.

- Claims model: credits and ``LIST_FULL`` for posts, specific cancels, ``HEADER_REFUSED``, the completion unit and descriptors, the stamp wrap, lanes beyond two and claims beyond two, and the cycle timing of spine registers, which is replaced by arbitrary delays.
- Lane model: cancels, back-pressure on ``match_ready`` and ``claim_up_ready`` (the hit queue holds four), more than one claim, lists beyond two buckets of two entries, compaction chains longer than one pair, the two macros of a list (one port is modelled), reset and BIST. Scenarios that would overfill the posted list are left out, because the top's credits stop them.
- Deadlock is checked as a state without successor, or as quiescence being reachable. A schedule that could reach quiescence but never does, such as a merge unit that is never given a cycle, is not found.
- A ``RESUME_IN_ORDER`` fault could not be shown at this size. With two headers the ordering rule alone keeps them in order, and a third header needs a fifth operation.

Scenario files
--------------

Each ``tests/cases/model_*.txt`` lists transfers at the engine's ports, one a line, as ``cycle link operation field=value``, with ``host`` lines for ``post``, ``post_any``, ``cancel`` and ``cancel_any`` and ``header`` lines for headers. A range of cycles with ``n`` in the fields stands for one transfer a cycle. ``expect`` lines give the completions of the sequential semantics as a set, and ``expect idle`` says that no other completion follows. A closing comment gives what the rules without the fix produce. Where the window depends on pipeline depth, a named gap is to be swept over the range given.
