Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, before design work started and again after the lane and claims details were settled. Each row gives a case that failed under the plan as it then stood, its severity, the fix now in the specification, and the model, testbench case or run that covers it. Testbench cases are named by the run that contains them and the name that the run prints for the case (``+test=claims``, "R1 held entry"). A row is closed only when the run it names has passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An any-source search reports unexpected message *U* and leaves it valid. A post with a source for *U* in the same lane one cycle later takes it, and the claims unit then gives *U* to the any-source post as well. *U* completes twice or the any-source post is lost.
     - high
     - The search marks its hit held. A walk whose first match is a held entry waits for the decision and then takes the entry if it is still valid.
     - Murphi claims model. ``+test=claims``, "R1 held entry" (any-source post, then a post with a source for the same message in one lane).
   * - R2
     - A header and a post for each other reach one lane together. Both walks end before either append is written, neither finds the other, and both are appended. The pair never matches. A cancel right after a post on a long unexpected list finds nothing, and the post is appended after it.
     - high
     - One commit stage a lane in arrival order for walk ends, appends and cancels. The cross-check covers entries committed in the same cycle, a post commits before a header of the same cycle, committed entries are compared from an append register until written, and a cancel walks only as the oldest operation of its lane.
     - Murphi lane model (same-cycle post and header). ``+test=lists``, "R2 same-cycle post and header" and "R2 cancel right behind its post".
   * - R3
     - Two headers of one source wait on the same claim copy and are released by one cancel. The younger has the next compare slot and takes the receive behind the copy, so the source's messages match out of order.
     - high
     - Held contexts restart in arrival order, and no context compares a bucket ahead of an older context at the same or an earlier bucket.
     - Murphi lane model with a held context. ``+test=claims``, "R3 two headers behind a cancelled claim".
   * - R4
     - Unlinks only clear valid bits and appends only fill the tail bucket. After 256 posts and 192 matches, three in every bucket, no bucket is free and the next post is refused with 64 live entries.
     - high
     - Adjacent buckets whose live entries fit in one are merged in spare macro cycles. A list is full only at 256 live entries, and an append waits for a merge.
     - ``+test=lists``, "R4 capacity after scattered unlinks" (fill a list, match three of every four entries, then post 192 more).
   * - R5
     - The completion carried a 128-bit descriptor and an 88-bit result, 216 bits on a 160-bit link.
     - high
     - A fixed 160-bit completion with a 70-bit buffer field.
     - The scoreboard compares all 160 bits of each completion in every run. ``+test=fields``, "R5 completion fields".
   * - R6
     - With ages compared on the 16-bit arrival sequence, an unexpected message that waits longer than 32,768 headers (about 55 us) compares wrongly, and an any-source post takes the younger of two matching messages.
     - high
     - Dispatch extends the sequence to a 32-bit stamp, which is stored in unexpected entries and used for all age comparisons. The specification states the remaining limit of 2^31 headers (row S4).
     - ``+test=claims``, "R6 stamp across a sequence wrap" (sequences cross a wrap of 2^16 while an older message waits).
   * - R7
     - An any-source post is installed in three lanes while the fourth's posted list is full and answers ``LIST_FULL``. The host sees ``LIST_FULL`` and later a match for the same descriptor.
     - high
     - The top keeps credits for every lane's posted list. An any-source post takes a credit in all lanes and a claim number together, or is refused whole.
     - ``+test=lists``, "R7 any-source post with one lane full".
   * - R8
     - A header waiting on a claim keeps its walk context for the round trip, and header hits waited for searches of up to 128 cycles, so any-source traffic holds the rate below one header every 1.5 cycles. The assumption that a search hit is always older than a waiting header hit does not hold, because lanes finish headers out of arrival order.
     - high
     - Claim-wait registers free the context. The decision takes the oldest stamp among the hits once no lane reports an older header still walking.
     - ``+test=throughput`` with one header in eight matching an any-source receive. Murphi claims model with an older header still walking.
   * - R9
     - A hit sent just before a cancel arrives after the claim number has passed to a new any-source post, and wins it without a tag compare.
     - medium
     - Hits and cancel acknowledgements of a lane share one ordered channel, and a number is freed only after all four lanes have acknowledged.
     - Murphi claims model with number reuse. ``+test=claims``, "R9 claim number reuse under load".
   * - R10
     - With two or three entries a bucket and a bucket at one address of both macros, a list holds only 128 or 192 entries.
     - medium
     - At 2 entries a bucket is one word of one macro (128 buckets, 7-bit pointers). A setting of 3 is not used. The cell estimate counts the larger registers.
     - ``+test=lists``, "R4 capacity after scattered unlinks" at the chosen setting, and the trial synthesis record.
   * - R11
     - All lane pins, the clock included, were on the north edge, and the tree split at the root. With 5% derates on the unshared paths the top's registers had a 30 ps window of latency to keep flat skew under 100 ps.
     - medium
     - Lane clock pin at the middle of the west edge, a common trunk to an H in the horizontal channel, lane pin spread 15 ps and lane skew 25 ps, top registers balanced to the lanes' mean latency.
     - Flat timing run after clock tree synthesis, which reports insertion delay and skew with derates.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A list holds 160 live entries in buckets filled 4, 1, 4, 1 and so on. No two adjacent buckets fit in one, the pool is empty, and the next post cannot be appended although 96 entries are free.
     - high
     - Compaction. When the pool is empty below 256 live entries, the oldest entries of a bucket are moved into the free slots of its predecessor, in posting order, along the list until a bucket is free. Walks are held off the buckets being moved.
     - ``+test=lists``, "compaction of a 4,1,4,1 list" (the lane then takes 96 more posts).
     - fixed in the specification
   * - S2
     - A header loses a claim and must resume, but both walk contexts are held by younger headers that have finished their walks and wait to commit behind it. No context is freed and the lane stops.
     - high
     - An in-order commit queue. A context is freed as soon as its walk ends and the result waits in the queue. The resuming header then always gets a context.
     - ``+test=claims``, "lost claim with younger headers waiting".
     - fixed in the specification
   * - S3
     - A header waits on a claim copy in a claim-wait register. The claim is lost and the copy is removed at once. A younger header of the same source, walking while the older one waits for a context, no longer sees the copy and takes the receive behind it first.
     - high
     - The copy stays visible until the decision has been applied and every header waiting on it has resumed or completed. A younger header whose first match is the copy queues behind the older one.
     - ``+test=claims``, "two headers behind a claim lost to an older header" and "copy A then R2 and R3, older header elsewhere".
     - fixed in the specification
   * - S4
     - An unexpected message older than 2^31 headers gives a search hit that compares as younger than a header hit on the copy. The decision then waits for that header's walk indefinitely.
     - high
     - A search hit wins over every header hit without waiting for headers, because a search hit is always older than the post and a header hit always younger. Among search hits the comparison still goes wrong beyond 2^31 headers (3.6 s at full rate), which the specification states as a limit.
     - No directed case yet. The limit itself is not simulated, because it needs 2^31 headers.
     - hang fixed, misordering beyond 2^31 headers open
   * - S5
     - A header refused at a full unexpected list was answered with ``LIST_FULL`` and no way to tell which message it was, and the status was the same as that of a refused post.
     - medium
     - Status ``HEADER_REFUSED`` (5), with the header's source, tag and payload and the communicator and arrival sequence in the buffer field.
     - ``+test=lists``, "refused header fields".
     - fixed in the specification
   * - S6
     - A header older than a waiting header hit sits in a dispatch queue or spine register and has not yet reached its lane, and no lane reports it. The claims unit awards the receive to the younger header, and the older one then finds it gone.
     - high
     - Dispatch reports to the claims unit the oldest header that it holds for each lane and the lane has not yet accepted, and the decision waits for it as for a lane's oldest header.
     - ``+test=claims``, "older header queued for a stalled lane" (an older header queued behind a slow lane while another lane hits the copy).
     - fixed in the specification
