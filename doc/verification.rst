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
   * - ``tb/tme_claim_order.sv``
     - Module ``tme_claim_order``: the decision rule of the claims protocol, checked in the statistics build (section Claim order check).
   * - ``tb/tme_extra_cases.sv``
     - Package ``tme_extra_cases_pkg`` with class ``tme_extra_cases``, which extends ``tme_bench`` by the run ``+test=extra_claims``, built only with ``TME_EXTRA_CASES`` (section Extra cases).
   * - ``tb/tme_lane_bist_check.sv``
     - Module ``tme_lane_bist_check``: the lanes' readies after a memory test, checked in the statistics build (section Lane test check).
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

Claim order check
^^^^^^^^^^^^^^^^^

The statistics build (see Running) adds the module ``tme_claim_order``, which checks the decision rule of the claims protocol in every run (Claims protocol, section Decision rule). No header candidate of a claim may be decided while an older header with the claim's key is unfinished in dispatch or in any lane. The key is the communicator and the tag. A header that hits a copy of the claim has the claim's key, so the check takes the key from the candidate's own header. The rule that waits for every older header, whatever its key, is stricter and passes the check as well.

A header is unfinished from its acceptance on the header link until its lane settles it (Matching lane, section Claims). The check follows every header on its own. It counts the stamp from the arrival sequence on the link and takes the key from the communicator and tag fields, and it follows the header through the lane's ``hdr_`` transfer and input register into its slot of the lane's commit queue. There it reads the lane's settled mark. The slots' valid bits, kinds, states, stamps and settled marks in ``lane_order`` are probes of the statistics build. Every state is read in the cycle of the decision, so the check allows no slack.

Since the check takes the settled mark as the truth, it also holds the lane to it and to its own pins.

.. list-table:: Checks of the lanes
   :header-rows: 1
   :widths: 40 60

   * - rule
     - fails when
   * - Headers reach a lane in link order.
     - a lane takes a header other than the next one of its lane on the link, with another stamp, key or none at all
   * - A header enters the commit queue from the input register.
     - a header is not in a slot two edges after its transfer, or a slot holds a header that the link did not deliver
   * - The report is the oldest unsettled header.
     - ``claim_oldest_valid`` and ``claim_oldest_stamp`` differ from the oldest unsettled header of the queue, or else the header in the input register, of the cycle before
   * - A new header is reported at once.
     - the report does not include a header from the second edge after its transfer on ``hdr_`` (Interface, section Rules between top and lane)
   * - A header that waits on a claim is not settled.
     - the report does not include a header whose ``CU_HEADER_HIT`` was taken while its claim is not decided
   * - A settled header stays settled until it commits.
     - a settled mark is taken back, or set on a header that is queued or walking

A decision is the write of the ``claim_down`` registers, which the check reads from the claims unit's decision strobe with the claim and the outcome. The claims unit keeps no stamps. The winning lane applies ``CD_WON_HEADER`` to its oldest header waiting on the claim (Matching lane, section Claims), so the check takes the decided header as the oldest hit of the winning lane for that claim that the claims unit took before the cycle of the decision. An any-source cancel is in progress from its acceptance on the host link until the claims unit writes its result. Its position is the stamp of the last header accepted in an earlier cycle. Headers accepted after the cancel are dispatched only once the cancel unit has taken it, so the earlier start changes nothing.

.. list-table:: Checks of the decisions
   :header-rows: 1
   :widths: 30 70

   * - decision
     - fails when
   * - ``CD_WON_HEADER``
     - the winner's lane sent no hit with that stamp for the claim, an older header with the same key is unfinished, or a cancel is in progress and the header is younger than its position
   * - ``CD_LOST`` to every lane
     - no cancel is in progress, or a header at or before the cancel's position is unfinished
   * - any
     - the claim is decided again before its four acknowledgements, a lane takes a decision other than the next one made, or a lane acknowledges a claim before its decision

The check also keeps a mirror of the header record as the claims protocol specifies it (Claims protocol, section Header record) and compares the record with it in every cycle. The mirror is built from the top's signals alone. A header is appended to its lane's list when ``spine_take_header`` loads it into the lane's spine, with its stamp and key from ``lane_header``, and ``header_event`` marks the lane's oldest entry not yet taken. The mirror takes the key hash from the full key and the age from a dispatch count of its own, so it shares neither the record's hash logic nor its order count.

.. list-table:: Header record mirror, per lane
   :header-rows: 1
   :widths: 30 70

   * - state
     - content
   * - entries
     - stamp, key and taken mark of each header, in dispatch order, with the slot that the entry occupies. Slots are written in turn from 0 to 11 and wrap, as the record's tail pointer does.
   * - report
     - the lane's ``claim_oldest_valid`` and bits 7:0 of its ``claim_oldest_stamp`` at the edge before
   * - shadow count
     - 4 from an edge at which the lane takes a header, then one less at each edge down to 0

At each edge the head entry of a lane leaves when it is taken and either the report is valid with low stamp bits other than the head's, or the report is invalid and the shadow count is 0. The edge's append and take follow, and then the report and the shadow count take their new values. The mirror is cleared with the lanes' reset, as the rest of the check is.

.. list-table:: Checks of the header record
   :header-rows: 1
   :widths: 34 66

   * - rule
     - fails when
   * - The record holds the protocol's entries.
     - in any cycle a lane's ``count`` or the valid bits of its twelve entries (``entry_valid``) in ``u_record`` differ from the mirror
   * - A candidate's mask is the set of older entries of its key hash.
     - at a candidate's insertion (``candidate_insert``) ``record_older`` differs from the mirror's entries, in every lane, that are older than the hit's own entry and have its key hash
   * - A hit finds exactly one entry.
     - the hit's lane holds no entry or more than one with the low 8 bits of the hit's stamp (``message_stamp``), or the one found has another stamp
   * - Dispatch appends only with room.
     - a header is appended to a full list, or to a list that holds an entry with the same low stamp bits
   * - A lane takes only recorded headers.
     - a lane takes a header while every entry of its list is taken

After a difference in a count or in the valid bits the mirror no longer follows the record, so the check reports that difference once and compares again from the next reset of the lanes.

Each failure is counted as a bench error. Before the verdict a run prints the check's totals. It counts the header decisions whose hit arrived, at the edge at which the claims unit took it, behind an older unfinished header of the same key, and those behind older unfinished headers of other keys only. It counts the decisions made ahead of an older unfinished header of another key, which the rule allows. Two histograms give the header decisions by the cycles since an older header of the same key, and of any key, was last unfinished, where 0 is the cycle of the decision and the last column holds 7 or more cycles and decisions with no such header. A last line counts the any-source cancels, their decisions and the header decisions made while one was in progress. The first line also gives the candidate masks compared with the mirror and those of them not empty, and a second line the cycles in which the record was compared and the entries appended and left.

.. list-table:: Claim order check on the RTL of commit 56290b1, ``make claim-order`` on a copy of that commit's rtl/ and file list
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10 10

   * - run
     - hits
     - header decisions
     - other decisions
     - behind other keys only
     - after 4 cycles
     - after 5 or 6
     - after 7 or more
     - cancels, decided
   * - ``+test=throughput``
     - 96
     - 96
     - 12
     - 61
     - 72
     - 10
     - 14
     - 12, 12
   * - ``+test=throughput_bucket3``
     - 96
     - 96
     - 12
     - 35
     - 48
     - 14
     - 34
     - 12, 12
   * - ``+test=throughput_same_key``
     - 96
     - 96
     - 12
     - 71
     - 75
     - 7
     - 14
     - 12, 12
   * - ``+test=throughput_occupancy``
     - 30
     - 30
     - 25
     - 20
     - 22
     - 3
     - 5
     - 25, 25
   * - ``+test=virus``
     - 0
     - 0
     - 19
     - 0
     - 0
     - 0
     - 0
     - 19, 19
   * - ``+test=lists``
     - 2
     - 2
     - 66
     - 0
     - 0
     - 0
     - 2
     - 64, 64
   * - ``+test=claims``
     - 91
     - 64
     - 195
     - 11
     - 11
     - 0
     - 53
     - 97, 11
   * - ``+test=resets``
     - 35
     - 2
     - 108
     - 1
     - 2
     - 0
     - 0
     - 134, 1
   * - ``+test=bist``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0, 0
   * - ``+test=random +seed=1``
     - 109
     - 4
     - 375
     - 0
     - 0
     - 0
     - 4
     - 368, 0
   * - ``+test=random +seed=2``
     - 112
     - 4
     - 371
     - 1
     - 1
     - 0
     - 3
     - 390, 1

Every run passes. The three columns of cycles count by any key. No header decision had an older unfinished header of its own key when its hit arrived, none was made ahead of an older unfinished header of any key, and the histogram by the same key holds every decision in its last column. No decision comes sooner than four cycles after an older header was last unfinished. The lane's report register, the report register in the top and the register of *g* lie between the first settled cycle and the decision. The header decisions made while a cancel was in progress number 16 in ``+test=claims``, 3 and 2 in the random runs and 2 in ``+test=resets``.

That table comes from the check before the header record mirror. The mirror's figures below come from the whole check, ``make claim-order`` on the RTL of commit 57b3641.

.. list-table:: Header record mirror on the RTL of commit 57b3641, ``make claim-order``
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - run
     - cycles compared
     - entries appended, left
     - candidate masks compared
     - masks not empty
   * - ``+test=throughput``
     - 6,842
     - 768, 768
     - 96
     - 2
   * - ``+test=throughput_bucket3``
     - 7,184
     - 768, 768
     - 96
     - 1
   * - ``+test=throughput_same_key``
     - 6,984
     - 768, 768
     - 96
     - 0
   * - ``+test=throughput_occupancy``
     - 28,657
     - 240, 240
     - 30
     - 0
   * - ``+test=virus``
     - 20,147
     - 1,229, 1,229
     - 0
     - 0
   * - ``+test=lists``
     - 110,374
     - 8,804, 8,804
     - 2
     - 0
   * - ``+test=claims``
     - 97,399
     - 2,995, 2,995
     - 86
     - 13
   * - ``+test=resets``
     - 58,972
     - 2,184, 2,177
     - 27
     - 6
   * - ``+test=bist``
     - 21,324
     - 61, 61
     - 0
     - 0
   * - ``+test=random +seed=1``
     - 34,335
     - 1,949, 1,949
     - 82
     - 24
   * - ``+test=random +seed=2``
     - 34,988
     - 1,961, 1,961
     - 88
     - 24

Every run passes, and the mirror finds no difference. ``+test=claims`` passes the check and fails on a bench case outside it, 'claim behind a header kept unsettled by an older post'. Seven entries are cleared by the resets of ``+test=resets`` without leaving. The record is compared only with probes that the RTL of commit 57b3641 has, so the statistics build does not compile on the RTL of earlier commits.

``make claim-order`` builds the statistics bench and runs the engine's run list on it, and fails unless every run passes and prints the check's totals. It is part of ``make ci``. ``CLAIM_ORDER_RTL=folder`` builds the bench on another copy of rtl/, such as a mutant, by pointing the rtl/ lines of the file list there. ``CLAIM_ORDER_FILES=list`` takes another file list, for a copy whose files differ from ``tb/files.f``, and ``CLAIM_ORDER=folder`` moves the build and the logs from ``build/claim_order``.

.. code-block:: sh

   make claim-order CLAIM_ORDER_RTL=build/mutant/rtl CLAIM_ORDER=build/mutant/claim_order

The check was seen to fail on a copy of the RTL of commit 56290b1 in which the claims unit decides a candidate when its stamp equals the oldest unfinished header of its own lane, read from the per-lane views of ``oldest_header`` through one register, instead of *g*. ``+test=claims`` and ``+test=resets`` fail, the first on the key rule and the second on the cancel's position, each before any completion differs from the model.

.. code-block:: text

   ERROR at 31997.911 ns in two headers behind a claim lost to an older header: claim order at 31997.356 ns: claim 0 decided for header 0000043e of lane 0 while header 0000043d of the same key (communicator 0333 tag 00000033) is not settled in slot 2 of lane 3
   ERROR at 17350.487 ns in core reset 1: claim order at 17349.932 ns: claim 0 decided for header 000005b4 of lane 0, which is after the position 000005b0 of the any-source cancel of index 745 in progress

The other nine runs pass on that copy. Further copies of the same RTL were run with the check. With the lane's report leaving out the header in its input register, every run fails on the report. With a header that waits on a claim counted as settled, nine runs fail because the report leaves out a waiting header. With a walking header counted as settled, every run fails on the settled mark. With the spine reporting a sent header for one cycle instead of four (``SHADOW_CYCLES``), every run passes. The one decision that this copy makes too early, in ``+test=throughput_same_key``, has no older unfinished header of its own key, which the rule allows, and the run counts it as one decision made ahead of a header of another key, 0 cycles after that header was last unfinished.

The header record mirror was seen to fail on two copies of the RTL of commit 57b3641, each run with ``make claim-order CLAIM_ORDER_RTL=folder``. In the first the key hash leaves out tag bit 0, since its fold loop starts at bit 1. Equal keys still share a hash, so the copy decides nothing too early, and the decision checks pass on it. In the second an entry leaves one cycle early, since the leaving rule reads the lanes' ``claim_oldest_valid`` and ``claim_oldest_stamp`` pins in place of the report registers and the shadow count starts at 3. An early leave shortens a candidate's wait by one cycle, which in no run of the list brings a decision before an older header of its key is settled, so the decision checks pass on this copy as well.

.. list-table:: Header record mirror on copies of the RTL of commit 57b3641
   :header-rows: 1
   :widths: 28 44 28

   * - copy
     - runs that fail
     - runs that pass
   * - key hash without tag bit 0
     - eight, each on candidate masks only, from 3 differences in ``+test=throughput_occupancy`` to 27 in ``+test=throughput_same_key``
     - ``+test=virus``, ``+test=lists`` and ``+test=bist``, whose 2 candidates have empty masks in both
   * - entry leaving one cycle early
     - all eleven, each on the record's count and valid bits only
     - none

The first failing line of each run is shown here.

.. code-block:: text

   key hash without tag bit 0
   +test=throughput: ERROR at 5122.821 ns in throughput, mix: claim order at 5122.266 ns: lane 2 candidate for header 0000040f (communicator 7a11 tag 2000000b, hash 68a) waits on record entries 200000000000 where the protocol gives 000000000000
   +test=throughput_bucket3: ERROR at 5139.486 ns in throughput, bucket3: claim order at 5138.931 ns: lane 3 candidate for header 000003f5 (communicator 7a11 tag 20000008, hash 689) waits on record entries 000020000000 where the protocol gives 000000000000
   +test=throughput_same_key: ERROR at 5081.714 ns in throughput, same_key: claim order at 5081.159 ns: lane 2 candidate for header 000003f0 (communicator 7a11 tag 20000016, hash 697) waits on record entries 000000000100 where the protocol gives 000000000000
   +test=throughput_occupancy: ERROR at 5456.121 ns in throughput, occupancy: claim order at 5455.566 ns: lane 0 candidate for header 000003e9 (communicator 7a11 tag 20000007, hash 686) waits on record entries 000200000000 where the protocol gives 000000000000
   +test=claims: ERROR at 35222.033 ns in older header queued for a stalled lane: claim order at 35221.478 ns: lane 2 candidate for header 0000046c (communicator 6666 tag 00000066, hash 000) waits on record entries 000000010000 where the protocol gives 000000810000
   +test=resets: ERROR at 8581.364 ns in core reset 0: claim order at 8580.809 ns: lane 1 candidate for header 000003be (communicator 00a5 tag 00000000, hash 50a) waits on record entries 000000000010 where the protocol gives 008000000010
   +test=random +seed=1: ERROR at 2202.002 ns in random: claim order at 2201.447 ns: lane 0 candidate for header 00000401 (communicator ff5a tag 00000000, hash 5f5) waits on record entries 020200008000 where the protocol gives 000000000000
   +test=random +seed=2: ERROR at 1280.983 ns in random: claim order at 1280.428 ns: lane 1 candidate for header 00000765 (communicator ff5a tag ffffffff, hash 50a) waits on record entries 000000000001 where the protocol gives 000001000001

   entry leaving one cycle early
   +test=throughput: ERROR at 5000.611 ns in throughput, mix: claim order at 5000.056 ns: lane 0 header record holds 4 entries in slots 000000011110 where the protocol gives 5 in slots 000000011111
   +test=throughput_bucket3: ERROR at 5037.274 ns in throughput, bucket3: claim order at 5036.719 ns: lane 3 header record holds 3 entries in slots 000000001110 where the protocol gives 4 in slots 000000001111
   +test=throughput_same_key: ERROR at 4999.500 ns in throughput, same_key: claim order at 4998.945 ns: lane 1 header record holds 3 entries in slots 000000001110 where the protocol gives 4 in slots 000000001111
   +test=throughput_occupancy: ERROR at 5379.462 ns in throughput, occupancy: claim order at 5378.907 ns: lane 2 header record holds 3 entries in slots 000000001110 where the protocol gives 4 in slots 000000001111
   +test=virus: ERROR at 6481.574 ns in virus fill: claim order at 6481.019 ns: lane 0 header record holds 4 entries in slots 000000011110 where the protocol gives 5 in slots 000000011111
   +test=lists: ERROR at 8562.477 ns in R2 same-cycle post and header: claim order at 8561.922 ns: lane 2 header record holds 5 entries in slots 000000111110 where the protocol gives 6 in slots 000000111111
   +test=claims: ERROR at 10272.306 ns in register map: claim order at 10271.751 ns: lane 0 header record holds 4 entries in slots 000000011110 where the protocol gives 5 in slots 000000011111
   +test=resets: ERROR at 8552.478 ns in core reset 0: claim order at 8551.923 ns: lane 1 header record holds 2 entries in slots 000000000110 where the protocol gives 3 in slots 000000000111
   +test=bist: ERROR at 8553.589 ns in BIST: claim order at 8553.034 ns: lane 2 header record holds 4 entries in slots 000000011110 where the protocol gives 5 in slots 000000011111
   +test=random +seed=1: ERROR at 1288.760 ns in random: claim order at 1288.205 ns: lane 1 header record holds 1 entries in slots 000000000010 where the protocol gives 2 in slots 000000000011
   +test=random +seed=2: ERROR at 1282.094 ns in random: claim order at 1281.539 ns: lane 2 header record holds 1 entries in slots 000000000010 where the protocol gives 2 in slots 000000000011

The hash copy also leaves out of some masks an older entry of another key whose true hash is the candidate's, as in ``+test=claims``, ``+test=resets`` and ``+test=random +seed=2`` above. That takes waiting away, but never on a header of the candidate's own key. The slots in these lines run from 11 on the left to 0, and the masks give lane 3 in the first three hexadecimal digits.

The check has these limits.

- The settled mark is the lane's own. The check holds it to the report, to the queued and walking states and to the headers that wait on a claim, but not to the other conditions of its table (Matching lane, section Claims, table Settled headers). A lane that settled a done header too early, for example while an older header holds the same candidate, would let the claims unit decide too early unseen.
- The decision checks fail only on a decision made too early. The header record mirror fails a record whose entries or masks differ from the protocol's either way, but it compares only the count, the valid bits and the mask written with a candidate. The entries' stamps, hashes, order counts and after-cancel marks, the window of order counts that holds back dispatch, the clearing of the masks as entries leave, the candidates' eligibility and the pick are held only to the decision checks. A claims unit that waits for more headers there passes, and shows only in the counts of decisions made ahead of another key's header. A change that takes one cycle off a path with more than one cycle of margin passes the decision checks as well, and the histograms show the margin left.
- No header decision of the run list waited on an older header of its own key with the RTL of commit 56290b1, so the key part of the rule is met only by copies of the RTL that break it. ``+test=throughput_same_tag_any``, which is not in the list, gives none either.
- The end of a cancel is read from the claims unit's result register, an internal signal of the top. The decided header is the check's own choice, the oldest hit of the winning lane for the claim, so a lane that applied ``CD_WON_HEADER`` to another of its waiting headers would not show here.
- The mirror follows the protocol's leaving rule cycle by cycle, as the RTL of commit 57b3641 implements it. A record that met the rule with another timing, for example with a second report register, fails the check even where it decides correctly.

Lane test check
^^^^^^^^^^^^^^^

The statistics build also adds the module ``tme_lane_bist_check``, which watches each lane's ``rst_n``, ``bist_start``, ``hdr_ready`` and ``op_ready`` at its pins. From a cycle with ``bist_start`` high until ``rst_n`` is low at a clock edge, neither ready of that lane may be high from the third cycle on (Interface, section Lane integration). Each run prints the memory tests that it followed, how many a reset ended and the lane cycles checked, and ``make claim-order`` fails when no run of the list follows a test. In ``+test=bist`` the lanes finish March C- after about 1,280 cycles and stay closed for about 4,000 more, until software clears ``CONTROL`` bit 1 after the top's controller has tested the descriptor macros, so the check covers the time after ``bist_done``.

On commit a871f0a the run follows 4 tests, each ended by a reset, over 21,112 lane cycles. A lane that opens its links again at ``bist_done`` fails the check in that run (run record engine-023).

Extra cases
^^^^^^^^^^^

The bench file and the reference model are held unchanged, so cases added later, for survivors of the mutant check and for faults that no run caught, stand in ``tb/tme_extra_cases.sv``, a class that extends the bench and runs them as ``+test=extra_claims``. It is built with ``TME_EXTRA_CASES``, which ``make extra-cases`` sets and sign-off's build does not, so sign-off's mutant count does not include them. ``make ci`` runs it.

The case "claim behind an older header in record slot 6 of lane 2" fills lane 2's posted list with 120 receives after a core reset, posts any-source receive C and a receive P for a source of lane 0, and sends six headers of another key to lane 2, which walk the whole list. Header H of C's key follows as the seventh header of lane 2, in record entry 30, and header G of lane 0 with the same key right behind it. G hits its copy of C about 265 cycles before H reaches C, and must wait for H, which takes C; G then takes P. On a copy of the RTL whose ``lookup_older`` bit 30 is stuck at 0 (engine mutant 7), G takes C and the run fails. The case reaches only that entry: with bit 29 stuck instead, it passes.

The case "claim behind an older header of its key that wins" posts two any-source receives of one key after a core reset, then sends two headers H and Y of one source with that key, Y offered 0 to 4 cycles after H, five rounds in each lane. H takes the first receive and Y the second. Y hits the second copy while H waits on the first, so Y's decision waits until H's entry leaves the header record, and Y's completion must leave exactly seven cycles after H's (``WON_FOLLOW_CYCLES``, Claims protocol, section Claim timing). As a check of its own setup, the case requires that Y took more cycles from its acceptance to its completion than H did. On the real RTL every round gives 7 cycles. On a copy of the RTL whose ``lane_order`` no longer forms the rotated copy of the waiting slots from which the winner of a header decision is found a cycle ahead, a won header is settled only from the won state, one cycle late, and every round gives 8 cycles, so the run fails. This was checked on the hand-changed copy only. With Y offered 5 to 8 cycles after H, on a copy of the case, Y's completion no longer waits for H's decision alone: at 5 both take 20 cycles from acceptance and the setup check fails, and at 6 to 8 Y follows H by 11 or 12 cycles.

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
     - The cases of ``+test=fields``, then directed cases on any-source receives, claims and the order of entries that walks have found (table below).
     - As stated per case, every completion, counters.
     - R1, R3, R5, R6, R8, R9, S2, S3, S6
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
   * - ``+test=resets``
     - The cases of ``+test=core_reset`` and ``+test=apb_reset``, then an APB reset in each ``clk`` cycle of a descriptor write (table below).
     - As in those runs and as stated for the case.
     - reset requirement, A1
   * - ``+test=bist``
     - Traffic, then ``CONTROL`` bit 1, ``BIST_START``, polling ``BIST_DONE`` while a header is held on the link, then ``CONTROL`` bit 1 cleared, descriptors rewritten and traffic again.
     - Links closed in the ``mbist`` mode, ``BIST_DONE`` 0x1F, ``BIST_FAIL`` 0 on all 21 bits, ``STATUS``, lists and counters cleared on leaving, the held header taken only afterwards.
     - BIST requirement
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 4,200 random operations of all five kinds over 12 sources and a small key space, with idle cycles on both links, ``cpl_ready`` low in 30% of cycles and for bursts of 100 to 400 cycles, and descriptor rewrites and register reads over APB meanwhile. Then 500 more at full rate on both links, 85% of them in lane 0, with lists of up to 120 entries before most headers and posts are aimed at a waiting entry, and ``cpl_ready`` low in 3% of cycles.
     - Every completion, counters.
     - R5, R9

``+test=fields``, ``+test=core_reset`` and ``+test=apb_reset`` are parts of ``claims`` and ``resets`` and are not entries of the run list. They, ``+test=apb_reset_write`` (the APB reset case alone) and ``+test=ordering`` (the eight cases on found entries alone) can be run by hand.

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
   * - fifth hit waiting for a place
     - claims
     - As the case above with a fifth header in lane 1: four any-source receives at the front of the posted list and a fifth behind 60 receives. The oldest of five headers walks to the fifth copy, three younger ones send their hits, and the hit of the youngest must wait in its slot until a decision frees a place. Each header must take its own receive.
     - (Matching lane, Claims)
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
   * - latency without contention
     - lists
     - In each lane, twelve times with the start one cycle later each time, a receive is posted to an idle engine and a header takes it, then a header is appended and a post takes it. The entry is always the first of its list, so both walk one bucket from the lane's input register. Each must complete exactly 14 cycles after its acceptance (``ISOLATED_LATENCY_CYCLES``), which is the lane's 7 cycles (Matching lane, section Latency and rate) and 7 in the top. The twelve starts cover every phase of the list scan's loop, in which a walk may be held back for a cycle only when the scan can act.
     - (Matching lane, Latency and rate)
   * - walk over unlinked buckets
     - lists
     - Four rounds in lane 2, each after a core reset: 20 messages in five buckets, posts take the eight messages of the second and third buckets, and the lane goes idle, in which the list scan unlinks both empty buckets. A post for the first message of the fourth bucket then walks two buckets and must complete exactly 16 cycles after its acceptance (``ISOLATED_LATENCY_CYCLES`` and 2 for the further bucket). The post starts one cycle later each round.
     - (Matching lane, Fill unit; Latency and rate)
   * - R9 claim number reuse under load
     - claims
     - 160 any-source posts back to back, each with headers from two lanes, an any-source cancel before or after a header, or a post and header pair in between.
     - R9
   * - same-key runs
     - claims
     - Four rounds. Each of six sources, two in lane 0 and two in lane 1, has a run of four to eight receives of one key, the runs interleaved behind 0 to 27 other receives. As many headers of each source follow back to back, interleaved. In odd rounds a post that walks 120 messages holds the commits of lanes 0 and 1, so that younger headers walk while older ones hold their receives. In one round two more headers of every second source are appended, and posts take them later. Then runs of posts take runs of messages in the same way, behind a header that walks 120 receives. Header or post *k* of a source must take entry *k* of its run.
     - (Matching lane, Ordering)
   * - cancel older than the header that found its receive
     - claims
     - Eight rounds in lane 1 with one to three receives of one key behind 0 to 26 others. A post that walks 100 messages, a cancel of the first or the second receive and two headers of the key follow, so that the headers find their receives while the cancel waits to become the oldest operation. The cancel must take its receive, and the headers the receives left in posting order, or be appended and taken in order by posts.
     - (Matching lane, Ordering)
   * - walks past found and emptied buckets
     - claims
     - Six rounds in lane 3, each after a core reset, so that the receives stand in known buckets. Headers take a full bucket of four receives, and a younger header must pass it to reach receives two buckets on while a long post holds the commits (once with an older cancel of the fourth receive), to reach the receive that an older post appends during its walk (two buckets on, in the next bucket or in the free slot of the tail bucket itself), or to reach receives behind a bucket that commits have emptied, with a cancel between the headers. Each header must take its receive in posting order.
     - (Matching lane, Ordering)
   * - claim copy found by an older header
     - claims
     - Six rounds in lane 2, behind 0 or 9 other receives: any-source receive A, then R1, R2 and R3 of one source and a receive of a second source, all of one key. Three headers of the first source and one of the second follow back to back. A is won by the first header, won by an older header of lane 3 that walks 40 receives first, or cancelled by an any-source cancel accepted with the first header or a cycle before it. The first source's headers must take A or R1, then R1 to R3 in order, and the second source's header its own receive.
     - (Matching lane, Claims)
   * - post behind a search's find
     - claims
     - Two rounds in lane 1, each with two messages of one key waiting, and in the first round an older message of that key in lane 2. A post that walks 100 messages holds the commits of lane 1. An any-source post follows, and eight cycles later a post for the key, so that the post walks while the copy's search find waits to commit. In the first round the claim goes to lane 2, and the post must take the first message, which the lost claim releases, and not the second. In the second round the search wins and the post must walk again to the second message.
     - (Matching lane, Found entries)
   * - post close behind a find
     - claims
     - After a core reset, three rounds in lane 2, each with two messages of one key in the unexpected list, which is one bucket. A post for the key is accepted, and a second one two, three or four cycles later, so that the first post's find reaches the second post's compare through the other context's compare in the same cycle or through the registered find of the cycle before. The second post walks one bucket from the lane's input register and must complete within 14 cycles (``ISOLATED_LATENCY_CYCLES``). A walk again costs at least five cycles more. The claims run gave 13, 14 and 14 cycles.
     - (Matching lane, Found entries)
   * - same location number in the other list
     - claims
     - Three rounds in lane 1, each after a core reset, so that receive R stands in location 0 of the posted list and message M in location 0 of the unexpected list. 97 fillers put a post that walks all messages (the hold) in slot 5 of the commit queue. The hold, post P for M (slot 6), headers for two more receives (slots 7 and 0) and header H for R (slot 1) follow, H 0, 2 or 4 cycles later in turn. Once the hold commits, the four commit one a cycle, so the completions of P and H must be at most 3 cycles apart. A walk again of H costs 5 to 7 cycles, and the three delays put its end in different cycles of such a walk. The claims run gave 3 cycles in every round.
     - (Matching lane, Ordering)
   * - walk again past a younger find
     - claims
     - After a core reset, lane 1 holds message 1 of a key and three of other tags in bucket 0, and messages 2 and 3 of the key alone in buckets 1 and 2 (the other six entries are taken), then 98 fillers. An any-source post (slot 4), the hold (slot 5) and posts A, B and C of the key (slots 6, 7 and 0) follow. The copy's search finds message 1 and commits, A finds message 1 and waits for the claim, B finds message 2, and C passes bucket 1 and finds message 3. The search wins while the hold still walks and keeps the head at slot 5. A walks again and takes message 2, so B walks again from bucket 1 and must take message 3, which C (younger, with the lower slot number) has found, and C must be appended.
     - (Matching lane, Found entries)
   * - bucket with one of two receives found
     - claims
     - After a core reset, lane 0 holds four receives of other tags in bucket 0, receives 0 and 1 of a key alone in bucket 1 (the other two entries are taken) and receive 2 in bucket 2, then 119 fillers, which put a header that walks all receives (the hold) in slot 2 of the commit queue. The hold, header A (slot 3) and header B (slot 4) of the key follow. A finds receive 0 while the hold walks, and B, which reads bucket 0 after that find, must still read bucket 1 and take receive 1.
     - (Matching lane, Found entries)
   * - found posts behind a hold
     - claims
     - Six rounds in lane 3, each after a core reset: messages 1 to 3 of three keys in bucket 0, then 62 fillers, so that the hold, a post for the last filler, takes slot 1 and posts 1 to 3 for the three messages slots 2 to 4. The posts follow the hold 0 to 5 cycles later in turn and find their messages while the hold walks. Once the hold commits, the four commit one a cycle, so the completions of the hold and post 3 must be at most 3 cycles apart. The claims run gave 3 cycles in every round.
     - (Matching lane, Commit queue)
   * - header behind a walk to the tail
     - claims
     - Six rounds in lane 3, each after a core reset: five receives in two buckets, then 64 fillers in the unexpected list, so that the hold, a post for the last filler, takes slot 5, header X, which matches no receive, slot 6 and header Y, which takes the receive of the tail bucket, slot 7. X walks to the tail without a match and so holds the location number of Y's candidate. The hold's removal from the unexpected list holds back the plan of X for one cycle and Y follows X, so the completions of the hold and Y must be at most 3 cycles apart. X and Y follow the hold 0 to 5 cycles later in turn. The claims run gave 3 cycles in every round.
     - (Matching lane, Commit queue)
   * - claim behind a header kept unsettled by an older post
     - claims
     - After a core reset, lane 1 holds messages M1 and M2 of one key behind six fillers. Any-source receive C is posted, lane 2's unexpected list is filled with 100 messages, and a hold is sent to lane 2 ahead of any-source receive A of M1's key, so that A's search in lane 2 commits late. A's search in lane 1 marks M1 held, and post P of that key (slot 2) waits on it at the head of the queue, behind it four cancels (slots 3 to 6) and header H (slot 7), which finds nothing. Header G of lane 0, younger than H, then hits C. H is not settled while P is in the queue, so C can be decided for G only after P commits, and G's completion must follow P's.
     - (Matching lane, Claims; Claims protocol, Decision rule)
   * - R5 completion fields
     - fields
     - 70 descriptors with a single one or zero in bits 69:0 and random upper bits, read back over APB, and pairs whose communicator, source, tag and payload walk a one or a zero, plus cancels and refusals with walking index and source.
     - R5
   * - register map
     - fields
     - ``ID``, unmapped and unaligned addresses, writes to read-only registers, reads of write-only ones, unnamed bits, ``DESC_COMMAND`` with neither and both bits, ``BIST_START`` outside the ``mbist`` mode, traffic with the clock-gate override.
     - (interface, APB registers)
   * - APB reset in each cycle of a descriptor write
     - resets
     - 22 descriptors are watched: 0, 1023, and four targets, one in each macro, with their neighbours and the same address in two other macros. Each trial writes one target, sets up its ``DESC_COMMAND`` access and asserts ``apb_rst_n`` 0.2 ns after the *k*-th ``clk`` edge from that setup, *k* = 0, 1, 2 and on until a trial in which the write completed first (56 trials at 1.111 ns). Then the target is read over APB, every other watched descriptor through a completion, and the target is written again and read through a completion, and over APB in every eighth trial. All watched descriptors are read over APB at the end. The target must hold its old or its new value whole, the new one if the access completed before the reset, no other watched descriptor may change, and the next write must land.
     - A1

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - FIGURE line
     - run
     - meaning
   * - ``header_interval_cycles``
     - throughput, throughput_bucket3, throughput_same_key, throughput_occupancy
     - The larger of the accepted and completed intervals of the run's window, in cycles a header (specification, section Header-rate runs). Sign-off takes ``bench_header_interval_cycles`` from the first of these runs and ``bench_max_header_interval_cycles`` over all four; both are held at 1.5 or less. The runs do not fail on it.
   * - ``RUN_accepted_interval_cycles``, ``RUN_completed_interval_cycles``
     - the same four, RUN being ``mix``, ``bucket3``, ``same_key`` or ``occupancy``
     - The two intervals of which ``header_interval_cycles`` is the larger.
   * - ``RUN_window_headers``, ``RUN_window_entries_min``, ``RUN_window_entries_max``, ``RUN_window_buckets_min``, ``RUN_window_buckets_max``
     - the same four
     - Headers in the window, and the fewest and most live entries and buckets of any lane's list in the reference model at the headers of the window.
   * - ``RUN_deepest_bucket``, ``RUN_bucket1_share`` to ``RUN_bucket3_share``, ``RUN_lane0_share`` to ``RUN_lane3_share``, ``RUN_any_share``
     - the same four
     - The deepest bucket of the model that a match reached, the share of the matches in each bucket, each lane's share of the headers and the share that took an any-source receive.
   * - ``twelve_entries_header_interval_cycles``, ``same_tag_any_header_interval_cycles``, ``unexpected_header_interval_cycles``
     - throughput_twelve, throughput_same_tag_any, throughput_unexpected
     - The same figure for the workloads stated as limits, which are not in sign-off's run list and are run by make throughput.
   * - ``virus_window_start_ns``, ``virus_window_end_ns``
     - virus
     - The window of the power workload in simulated time.
   * - ``virus_window_headers``, ``virus_window_host_operations``, ``virus_window_completions``
     - virus
     - Transfers in the window.
   * - ``cycles``
     - every run
     - ``clk`` cycles of the run.

make throughput runs all seven workloads over seeds 1 to 8 and writes the sign-off seed, the mean, the 99th percentile and the worst of each, with the number of seeds over 1.5, to ``build/throughput/table.rst``; it fails when a run fails, a figure is missing, or a held workload's worst is over 1.5. make throughput-spread does the same for all seven over seeds 1 to 1000 in ``build/throughput_spread``, and the figures that runs of a workload stay within are set from its worst (specification, section Header-rate runs). On the RTL of commit a871f0a, seed 727 of ``+test=throughput_twelve`` fails there. Its workload finds no receive for header 725 among the first twelve live entries of the lane whose turn it is, because that lane's front holds only any-source copies and holes and the header's group of eight has already taken a copy, so the run sends 725 of its 768 headers and fails its own checks of the header count and the group shares. Its figure of 1.728 over the window, which those headers reach, is counted in the spread. Seeds 1001 to 5000 of the five workloads that have such a figure, run once to check it, fail on seed 2303 of the same run in the same way (header 756) and on seeds 3121, 3683 and 4955 of ``+test=throughput_same_key``, whose lists reach 177 to 180 live entries in the window against the 176 of the specification's table, so that the run fails its check of the list range. Run records throughput-t2 to throughput-t6 give the figures and the attempts.

Engine statistics
^^^^^^^^^^^^^^^^^

Sign-off builds the bench without looking inside the engine. Built with ``+define+TME_BENCH_PROBES``, the top module copies internal strobes and stalls into ``tme_sense_if``, and the header-rate and virus runs add the figures below, with RUN the run's prefix (``mix``, ``bucket3``, ``same_key``, ``occupancy``, ``twelve_entries``, ``same_tag_any``, ``unexpected``), sampled at every falling edge of ``clk`` in the window of the run's figures. Without the define the runs print a note instead.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - FIGURE line
     - run
     - meaning
   * - ``RUN_window_cycles``
     - header-rate runs
     - Cycles in the window of ``header_interval_cycles``.
   * - ``RUN_header_stall_share``
     - header-rate runs
     - Share of the cycles with ``hdr_valid`` high and ``hdr_ready`` low.
   * - ``RUN_dispatch_full_share``
     - header-rate runs
     - Share of the cycles in which both entries of the dispatch buffer are held.
   * - ``RUN_dispatch_header_wait_share``, ``RUN_dispatch_wait_spine_share``, ``RUN_dispatch_wait_host_share``, ``RUN_dispatch_wait_same_lane_share``
     - header-rate runs
     - Share of the cycles in which the head header of dispatch is not issued, and of those in which its lane's spine register and queue are full, the host operation of its entry is not done, or that operation loads the same lane (the reasons can overlap).
   * - ``RUN_lane_not_ready_share``, ``RUN_lane_contexts_full_share``
     - header-rate runs
     - Mean over the lanes of the share of cycles with the lane's input not ready, and with both posted-list walk contexts busy.
   * - ``RUN_posted_compares_per_walk``
     - header-rate runs
     - Mean over the lanes of the posted-list compare cycles per walk end, which is the buckets a walk reads.
   * - ``RUN_header_walks``, ``RUN_walks_over_three_buckets``, ``RUN_walks_repeated``
     - header-rate runs
     - Posted-list walks of the window's headers, those that read more than three buckets, and those that were repeated, each printed again by cause.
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

On the RTL of commit a871f0a the held runs give 1.325 (mix), 1.395 (bucket 3), 1.460 (same key) and 1.568 (high occupancy) cycles a header on sign-off's seed, and 1.325, 1.449, 1.502 and 1.714 as the worst of seeds 1 to 8, so the target is met by the mix and bucket 3 and missed by the other two (run throughput-t5, with the statistics behind each miss).

The throughput run also prints, for each lane, the cycles in which its commit queue held six slots or more, the state of the oldest slot while it did not commit, the stalls of its match and claim channels, and the posted-list walks by buckets read. The virus run prints each list macro's share.

Mutants
-------

Sign-off draws mutants of the RTL at two levels, the engine and the lane (30 over all logic and 20 in control logic each), and counts a mutant as caught when a run of the list fails or hangs. The draw follows the text of each expression, so it moves a little with the RTL. The table below holds the survivors of the draws on the RTL with the found-entry mask (release 1.0), most of which cases of the bench now catch, and the survivors of the present draws (commit a871f0a). A row of a mutant that is in the present draws gives its present number. Each was located in the RTL and its effect traced to the ports. A survivor is answered by a test where its effect can be seen at the ports in a short run. The answer was checked twice: on a copy of the RTL with the one expression changed by hand (in every lane, as the lane's draw applies it), and on the sign-off mutant netlist with ``+signoff_mutant``. In both the case fails with the mutant and passes without it.

The mutants of the found-entry mask (lane 26 and 30, engine 30) and of the early walk again (lane 15 and 99, engine 92) mostly change how many walks an operation takes. The age of a slot is its distance from the head of the commit queue modulo 8, so a mutant of the head in an age test moves some ages by two places. Where that makes a younger slot look older, a walk passes over an entry that it must take, and only in such an arrangement of slot numbers does a result change. The cases that answer them fix the slot numbers by counting the operations of the lane after a core reset, and keep the head in place with an operation that walks the whole list (the hold). The mutants that send a slot to walk again in a loop (lane 11, engine 92) are answered in the same arrangement by the rate at which the operations behind the hold commit once it has committed. The others are answered by a bound on the cycles that a short sequence takes on an idle lane, by the order of a claim decision against an older commit (lane 18), or by an outcome (lane 29).

.. list-table::
   :header-rows: 1
   :widths: 7 8 17 22 22 24

   * - level
     - draw, number
     - place
     - what it changes
     - why it survived
     - answer and result on the mutant
   * - lane
     - all, 11
     - slot state in ``lane_order``, the walk again on a removal, the whole removal term inverted for slot 2 and the unexpected list (posts and copies)
     - A post or copy in slot 2 that has found its entry is set back to queued in every cycle in which no later update writes its state, except when its candidate is being removed, so it walks again until it is done in the cycle in which it is planned. Behind an older operation its commit comes up to one walk late.
     - Walks only. No run checked the rate at which operations that have found their entries commit behind a held head. The earlier draw counted it as caught in the resets run through a model fault in the APB reset case, which no longer occurs with the present RTL of the top.
     - Case "found posts behind a hold" (claims). The completions of the hold and post 3 are 6, 6, 8 and 8 cycles apart in rounds 2 to 5, and the run fails. In rounds 0 and 1 the post's walk ends as the hold commits, and they give 3 cycles. 3 cycles in every round on the real RTL.
   * - lane
     - all, 15
     - ``overtaken`` in ``lane_order``, the pair of slot 1 (younger) and slot 6 (older), ``kind == KIND_POST`` inverted in the list of slot 1
     - Slot 1 counts as an operation of the other list. A header in slot 1 is sent back to walk again in every cycle in which slot 6 holds a post whose message has the same location number in the unexpected list. A post or header in slot 1 whose candidate slot 6 also holds walks again only at slot 6's commit (ordering rule 2) instead of at once (rule 9).
     - Walks only, never a result: a header sent back finds the same receive again. No run checked the timing of such a pair.
     - Case "same location number in the other list" (claims). The completions of P and H are 8, 8 and 3 cycles apart, and the run fails. 3 cycles in every round on the real RTL.
   * - lane
     - all, 16
     - ``oldest_slot`` in ``lane_order``, bit 2 inverted after the mux of the place six from the head
     - The fourth place for an undecided hit would be kept for the slot four places from the oldest unsettled header, when that header is six or seven places from the head.
     - Equivalent. The fourth place is used only while three hits of the lane are out. Those hits belong to headers in the claim state, which are never settled, so the oldest unsettled header is then at most five places from the head, and the inverted value is replaced by a later mux of the chain.
     - None possible. Traces of every run of the list (``+trace``, each transfer and completion with its time) on a copy of the RTL with the change equal those on the real RTL.
   * - lane
     - all, 18
     - ``pairs_ready`` in ``lane_order``, slot 7 against slot 2, the read of ``slot_state[slot]`` taken from slot 5
     - Header 7, done without a candidate, counts as settled while an older post or copy waits in slot 2, provided slot 5 is not done and no other older post, copy or unsettled header is in the queue. The claims unit can then decide a claim for a younger header of another lane before the post commits.
     - It acts only through ``claim_oldest_stamp`` and the place kept for the oldest header's hit. The only entry that header 7 can still reach is the one that slot 2 appends, and the claim of a copy cannot be decided before that commit, so, as traced by reading the RTL, no result changes, only the order of a decision and with it of two completions.
     - None possible at the ports. The interface leaves the order of two completions free, so the case "claim behind a header kept unsettled by an older post" (claims) checks the three outcomes only, which the mutant leaves unchanged.
   * - lane
     - all, 26
     - ``next_hidden`` of the unexpected list, age of slot 0 with ``head_slot`` bit 1 stuck at 1
     - With the head in slot 1, 4 or 5, a find of slot 0 is hidden from the walk of slot 7, which is older. A walk of slot 7 then passes over a bucket whose live entries slot 0 has found. With the head in slot 0, the finds of slot 0 are not hidden from younger walks, which costs a read.
     - Slot 7 must walk after slot 0 has found its entry, which needs slot 7 sent back to walk again while the head stays in slot 1, 4 or 5.
     - Case "walk again past a younger find" (claims). Post C takes message 3, post B's result never comes, and the run fails. Passes on the real RTL.
   * - lane
     - all, 29
     - ``hit_slot`` in ``lane_order``, bit 2 inverted after the mux of the place one from the head
     - A hit that waited in a slot other than the head goes out with the claim and stamp of the slot four places away, and that slot's pending mark is cleared instead, so the waiting header's own hit is never sent.
     - A hit waits only when another hit waits, the lane's claims queue is full, or three hits are out and its header is not the oldest unsettled one. No run had a fifth header of one lane waiting on a claim.
     - Case "fifth hit waiting for a place" (claims). The fifth header's hit goes out with the claim and stamp of the first header, which is dropped as decided, its own claim is never decided, and the run stops with three completions missing. Passes on the real RTL.
   * - lane
     - all, 30
     - ``compare_hidden`` of the unexpected list, age of the find of the previous cycle with ``head_slot`` bit 1 inverted
     - The find of the previous cycle moves two places in age. On an idle lane the find of the oldest slot is not hidden from the next one, which finds the same message, commits behind it and walks again. With the slots arranged for it, a find of a younger post is hidden from an older walk, which then takes a later message.
     - The find reaches a compare through this path only when the second walk reads the bucket in the cycle in which the first compares it, and no run checked the latency of such a pair.
     - Case "post close behind a find" (claims). The second post, two cycles behind the first, takes 20 cycles, and the run fails. 13 cycles on the real RTL.
   * - lane
     - control, 99
     - ``overtaken`` in ``lane_order``, the pair of slot 7 (younger) and slot 0 (older), the same-list test stuck at 1
     - Slot 7 is sent back to walk again while slot 0 holds a candidate of the same location number in the other list.
     - Walks only. Slot 0 is older than slot 7 only with the head in slot 0, so slot 0 must wait at the head with its candidate (a post on a held message) while seven younger operations arrive.
     - Not answered. As traced by reading the RTL and not run, slot 7 walks again in a loop of about six cycles, and its last walk ends within the six commits of slots 1 to 6, so the commit order and rate do not change. Its other effect is that header 7 counts as unsettled in all but one cycle of each loop, which delays a claim decision in another lane by up to one loop. The specification gives the claim latency only from the lane's hit register to the decision register, so a case would need a latency of a header's claim at the ports, which no document states. A run that compares such a claim with the same claim on an idle engine, while slot 0 of another lane waits at the head on a held message, would reach it.
   * - lane
     - control, 102
     - ``generation`` of the posted list, bit 3 stuck at 0 in cycles without an append
     - The append count drops bit 3 in the first cycle without an append after it is set, so it counts modulo 8 and shows bit 3 only in cycles that follow an append.
     - Equivalent. A walk records the count only when the port grants it a read, and no read is granted in the cycle after an append, in which the append writes its word, so every recorded count is below 8 and equals the true count modulo 8. At most seven appends fall between a walk's last read and the plan or settled test that compares the count, so the comparison gives the same answer with either count.
     - None possible. Traces of every run of the list on a copy of the RTL with the change equal those on the real RTL.
   * - lane
     - control, 103
     - ``scan_unlink_second`` of the unexpected list, ``!seen_second_tail`` stuck at 0
     - The scan never unlinks an empty bucket behind another.
     - Timing only. Walks pass an empty bucket, and urgent compaction merges its successor's entries into it, so a list of 255 entries still takes an append. No run checked the latency of a walk behind emptied buckets.
     - Case "walk over unlinked buckets" (lists). The post behind the two emptied buckets takes 18, 20, 18 and 18 cycles, and the run fails. 16 cycles in every round on the real RTL.
   * - lane
     - control, 106
     - ``scan_second_reading`` of the posted list, the bucket test of context 1 inverted
     - The scan unlinks an empty bucket that context 1 has just read, and does not unlink one while context 1 reads another bucket.
     - Timing only. A context that has read a bucket has already taken its successor, and an empty bucket other than the tail gains no entries, so the first change is safe. The second delays an unlink by one loop of the scan.
     - Not answered. The delay needs context 1 reading in the scan's decision cycle, so a busy lane, for which the latency table of the specification gives no figure. A walk that meets the empty bucket in that loop reads it, but a younger walk ends behind the older commits, so the read shows at the ports only for the oldest operation of the lane. A case needs that operation to walk past two or more just emptied buckets while context 1 reads elsewhere, and a bound on its walk under that load, which no document states.
   * - engine
     - all, 4
     - ``mbist_march`` of the claims register file, ``done`` stuck at 1
     - ``BIST_DONE`` bit 4 and ``STATUS`` bit 1 take the descriptor controller's ``done`` alone.
     - Equivalent. Both controllers start on the same ``BIST_START``, reset together and share the gated clock. A March C- run takes 20 cycles a word over both backgrounds, 1,280 cycles for the 64 words of the register file and 5,120 for the 256 of the descriptor macros, so the claims controller is done 3,840 cycles before the descriptor controller in every run, and its ``done`` is read only in the AND with the other.
     - None possible.
   * - engine
     - all, 21
     - ``compare_match`` in the unexpected list of lane 1, bit 0 of the ``posted`` constant inverted in the cancel result
     - An unexpected entry would match a cancel by the bits where a posted entry holds its index.
     - Equivalent. Only ``OP_CANCEL`` walks in the cancel mode, and a cancel walks the posted list only. A walk of the unexpected list takes its mode from a post or a copy.
     - None possible.
   * - engine
     - all, 30
     - ``next_hidden`` of the posted list of lane 0, bit 1 of the mask inverted where the find of slot 3 is added
     - When slot 3 has found an entry in the bucket that a context reads next and is older than that walk, entry 1 of the bucket counts as found if slots 0 to 2 had not found it, and as not found if they had. A header can then pass over a bucket whose live entry 1 it must take.
     - The wrong mask matters only for the pass-over test, which needs every other live entry of the bucket found, the bucket not the tail, slot 3's find in it and a younger header of lane 0 behind.
     - Case "bucket with one of two receives found" (claims), checked by hand on a copy of the RTL with the change in every lane. Header B takes receive 2 and the run fails. Passes on the real RTL.
   * - engine
     - all, 7
     - ``lookup_older`` in the header record, bit 30 stuck at 0
     - A candidate does not wait for an older unfinished header of its key recorded in entry 30 (lane 2, slot 6), so its claim can be decided before that header has walked, and a younger header can win a receive that the older one would have taken.
     - No run of sign-off's list puts an unfinished header of a candidate's key in that entry. Of the candidate masks of the whole run list, only a few hold any entry (see Claim order check), and the claim order check passes those runs on the mutant for the same reason.
     - Case "claim behind an older header in record slot 6 of lane 2" (extra_claims, section Extra cases). On a copy of the RTL with the change, header G of lane 0 takes any-source receive C ahead of the older header H of lane 2, and the run fails. On the real RTL H takes C and G its own receive. Checked on the hand-changed copy only, since sign-off's mutant netlist runs the bench without the extra build.
   * - engine
     - control, 92
     - ``overtaken`` in lane 3, ``taking[other]`` stuck at 1 for slot 7 (younger) against slot 6 (older)
     - Slot 7, holding a candidate, is sent back to walk again whenever slot 6 is older and holds the same stored location in the same list, whatever slot 6's state. A header that walked to the tail without a match stores the first location of the tail bucket, so a younger header that takes the first entry there walks again until the older one commits.
     - Walks only: the slot walks again under the same rules and finds the same candidate. No run checked the commit rate of such a pair.
     - Case "header behind a walk to the tail" (claims), checked by hand on a copy of the RTL with the change in every lane. The completions of the hold and Y are 4, 5, 6, 7 and 8 cycles apart in rounds 1 to 5, and the run fails. 3 cycles in every round on the real RTL.
   * - engine
     - control, 95
     - ``lane_list`` fill unit, pick of a move into the first bucket stuck at 1 as the load condition of ``fill_target``
     - ``fill_target`` is also loaded when the fill finds nothing to move and goes to finish.
     - Equivalent. ``fill_target`` is used only in the target read, the move write and the move report, and every way there passes a move branch of the pick, which loads it again.
     - None possible.
   * - engine
     - control, 101
     - ``skip_now`` without ``fill_state == F_SCAN``
     - An unlink of an empty second bucket would redirect contexts while the fill unit runs.
     - Equivalent. The scan is in phase ``S_DO`` only in ``F_SCAN``: it enters it from ``S_ACT`` in that state and leaves it in the next cycle, and the other fill states keep it in ``S_LOOK``.
     - None possible.
   * - engine
     - control, 104
     - ``scan_stay`` in the posted list of lane 3, the pack term stuck at 0
     - In urgent compaction, a scan that must pack the tail while a context refers to it goes back to the head instead of staying, so the pack and the waiting append come one pass of the scan over the list later (four cycles a bucket).
     - Timing only. An earlier count found the condition in no cycle of the runs, and it was not counted again on this RTL.
     - Not answered. Matching lane, section Fill unit, bounds an append that waits for compaction at 2,104 cycles at 255 entries, which holds for a hole at the head. A case needs a walk on the tail bucket of an almost full posted list of lane 3 as the scan decides, so that the one more pass of the scan (about 190 cycles over 64 buckets) shows against the wait of that arrangement, which no document states.

On commit a871f0a the sign-off mutant check of the lane catches 28 of 30 over all logic and 17 of 20 in control logic, and that of the engine 27 of 30 and 17 of 20 (``make ci``, with ``--only lock,design,bench,coverage,mutants``). The verdict on engine mutant 101 differs between runs, since its proof ends near the time allowed: the whole run of engine-023 proved it equivalent and replaced it, giving 18 of 20, and the dry run of continuous integration on commit 0a3c37d set it aside and drew another. The survivors are lane 16, 18, 99, 102 and 106 and engine 4, 7, 21, 95, 101 and 104: the equivalent ones, lane 18, which changes only a free order, engine 7, which the extra case answers outside sign-off's list, and lane 99 and 106 and engine 104, which no case reaches.

The equivalent mutants rest on properties that hold only over many cycles (the march lengths, the modes in which each list is walked, the fill and scan states, the claim states of the commit queue, and the port's write in the cycle after an append), which the sign-off proof does not decide within its time on the whole engine or lane.

The latency case catches mutant 12 of the lane's draw with one post of its 96 operations (lane 0, first start), because the starts of the case fall on the scan's decision cycle less often than their offsets suggest. It therefore depends on the phase in which the lane's scan meets the case, and a change of the scan's loop can let that mutant pass again.

The cases "found posts behind a hold" and "header behind a walk to the tail" see a slot that walks again in a loop only in the rounds in which its last walk ends after the commit ahead of it: four of six rounds on lane mutant 11 and five of six on engine mutant 92. A change of the walk's timing moves those rounds, and the six offsets of each case are there so that some of them remain.

Not covered
-----------

The following are not checked by the testbench.

- R11 is a clock-tree finding with no behaviour at the ports. It is covered by the flat timing run after clock tree synthesis.
- Ages beyond 2^31 headers (S4) are not simulated, because they need 2^31 headers. The stamp case reaches a 16-bit distance beyond 2^15 with sequence jumps instead of 32,768 real headers, which the stamp rule of the interface document treats alike.
- Only the default ``ENTRIES_PER_BUCKET`` is simulated, because a run may not override parameters. The capacity cases cover R10 at the chosen setting only. On a copy of the RTL built at two entries a bucket, ``+test=lists`` fails only on its checks of four-entry bucket geometry (a post that walks two buckets took 18 cycles against the 16 expected), and ``+test=claims`` stops the links for more than 8,000 cycles in its same-key case and then recovers. That stall was not investigated, and the design is built and signed off at four entries a bucket only.
- A macro fault is never injected, so the BIST run shows that BIST completes and passes, not that it finds a fault.
- Scan and the ``shift`` mode are not driven (``scan_en``, ``test_mode`` and ``scan_in`` are held at 0).
- The free order of a descriptor rewrite against a completion in flight, a second ``BIST_START`` during a run, and an APB reset in the ``mbist`` mode are not exercised.
- In the power virus the posted lists stay at 244 to 247 entries, below the margin in which an early refusal would be accepted.
- The throughput run places its matches by live entries and cannot see from the ports how many buckets a walk reads. Only the statistics build counts them.
- The APB reset case runs at the specified clocks, where ``DESC_INDEX`` and ``DESC_DATA`` are cleared at an ``apb_clk`` edge and the core has used them at most about five ``clk`` cycles after the request edge, before the next ``apb_clk`` edge. Run by hand with ``clk`` slowed to 2.5 ns or 3.0 ns, the case fails in three or four trials with descriptor 0 overwritten by zeros. A run of the list may not change its clocks, so no run checks that margin.
- The cases on found entries are written for a lane that hides an entry found by a walk from the younger walks of the lane. A lane without that mark passes them by walking again. Whether they meet the mark's races, such as a younger walk comparing a bucket in the cycle in which an older walk finds an entry there, depends on the lane's timing, and nothing at the ports shows it.
- The cases "same location number in the other list", "walk again past a younger find", "found posts behind a hold", "header behind a walk to the tail" and "claim behind a header kept unsettled by an older post" place their operations in chosen slots of the commit queue by counting the operations of the lane since a core reset, and "post close behind a find" relies on the spacing of two posts at the lane. If the queue depth, the lists' bucket size or the engine's dispatch changes, they can pass without meeting their arrangement, and only the count of operations is checked.
- The cases "post behind an emptied tail" and "post for a message that a merge is moving" meet their race only in some phases of the lanes' list scan. A core reset fixes the phase and the rounds step through the scan's twelve-cycle loop over four buckets. If that loop changes, the cases can pass without meeting the race, and nothing at the ports shows it.
- The claim order check runs only in the statistics build, which ``make claim-order`` runs over the engine's whole run list in every landing. Sign-off builds the bench without ``TME_BENCH_PROBES``, because its bench may not look inside the engine, so neither sign-off's runs nor its mutant and netlist runs check the decision rule, and each of their runs prints that the check is not built. At the ports a decision shows only in completions that come many cycles later.
- The claim order check takes each header's settled state from the lane's own settled marks, which it holds only to the rules of its table of lane checks. A lane that settled a finished header too early, for example while an older header still holds the same candidate, would not be seen.
- No run of the list makes a candidate wait for an older unfinished header of its own key in record entry 30 (lane 2, slot 6), so a claims unit that left that entry out of the masks passes the bench and the claim order check alike (engine mutant 7). In the whole list only 70 of 603 candidate masks hold any entry (``make claim-order`` on commit a871f0a).
- The lane test check, like the claim order check, runs only in the statistics build, so sign-off's own runs do not check that a lane's readies stay low after its memory test until its reset. In the engine the links stay closed in the ``mbist`` mode and the lanes are reset when it ends, so a lane's readies after its memory test never show at the engine's ports.

Running
-------

The sign-off command builds the bench in Verilator and runs each plusargs entry of the engine's design description. By hand, from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -f tb/files.f --top-module tme_tb -Mdir build/bench/obj -o tb -j 4
   build/bench/obj/tb +test=claims +period_ns=1.111

The statistics build adds ``+define+TME_BENCH_PROBES`` to the first command, and with it the claim order check. The four-state simulator takes the same file list with ``--top tme_tb`` (see tools/). A run passes when its last line is ``BENCH PASS``. Each error line gives the simulated time, the case and the expected and seen completion. ``+trace`` adds a line for every accepted transfer and every completion, and ``+watchdog_ns=N`` changes the time limit.
