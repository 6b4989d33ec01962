Interface
=========

The engine (``match_engine``) receives message headers on the header link and host posts and cancels on the host link, and answers on the completion link. All three are valid/ready links in the core clock ``clk``. Receive descriptors, BIST and status are reached over APB in ``apb_clk``, which is asynchronous to ``clk``. This page gives what can be seen at these ports and registers. The reference model and the testbench are written from it.

Ports
-----

Budgets are the external delay of the port at 900 MHz, counted from the mean clock arrival at the registers. The engine owns the rest of the period less the 33 ps setup uncertainty (578 ps for the header link, 633 ps for the host link, 523 ps for the completion link). Minimum external delay is 0 for hold. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. In the ``shift`` mode each port has 40% of the 10 ns period outside, and the test ports keep 40% of their clock's period in the other modes.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 9 12 14

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
   * - ``clk``
     - in
     - 1
     - 
     - 
     - southwest corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 
     - southwest corner
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - west, north end
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - west, north end
   * - ``hdr_data``
     - in
     - 128
     - ``clk``
     - 500 ps
     - west, north end
   * - ``host_valid``
     - in
     - 1
     - ``clk``
     - 445 ps
     - north
   * - ``host_ready``
     - out
     - 1
     - ``clk``
     - 445 ps
     - north
   * - ``host_data``
     - in
     - 128
     - ``clk``
     - 445 ps
     - north
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - 555 ps
     - east
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - 555 ps
     - east
   * - ``cpl_data``
     - out
     - 160
     - ``clk``
     - 555 ps
     - east
   * - ``apb_clk``
     - in
     - 1
     - 
     - 
     - north
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - 
     - north
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 4 ns
     - north
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 4 ns
     - north
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 4 ns
     - north
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 4 ns
     - north
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 4 ns
     - north
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``, static in a mode
     - 40% of the period
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - chains 0 to 38 ``clk``, chain 39 ``apb_clk``
     - 40% of the period
     - south

Scan chains 0 to 31 belong to the lanes (chain *k* of lane *L* is chain 8 *L* + *k*), chains 32 to 38 to the top's ``clk`` domain and chain 39 to the ``apb_clk`` domain. The flop type of the chains has only an inverted output, and a chain may invert. ``scan_out`` is tied low in the RTL until the chains are stitched.

Links
-----

A transfer takes place in a cycle in which valid and ready are both high at the rising edge of ``clk``. The sender holds valid and data stable until the transfer. The engine drives ``hdr_ready``, ``host_ready`` and ``cpl_valid`` straight from registers, with no gate after them, and none of them depends on the other side's signals in the same cycle. These three registers are also cleared asynchronously by ``rst_n``, so the ports fall as soon as ``rst_n`` falls, without waiting for a clock edge. Static timing does not time that clear to the ports end to end. Only the recovery check of ``rst_n`` at the three registers bounds it. ``hdr_ready`` and ``host_ready`` can fall in any cycle, with or without a transfer pending. ``cpl_ready`` can be held low for any time, and the engine keeps ``cpl_valid`` and ``cpl_data`` stable until the completion is taken.

Header
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 15:0
     - communicator
     - ``HDR_COMM_LSB``
   * - 35:16
     - source rank
     - ``HDR_SOURCE_LSB``
   * - 67:36
     - tag
     - ``HDR_TAG_LSB``
   * - 83:68
     - arrival sequence
     - ``HDR_SEQ_LSB``
   * - 107:84
     - payload handle
     - ``HDR_PAYLOAD_LSB``
   * - 127:108
     - reserved, ignored
     -

The sender must give each header an arrival sequence one greater, modulo 2^16, than that of the header before it. The first header after a core reset can carry any value.

Host operation
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 1:0
     - opcode
     - ``HOST_OPCODE_LSB``
   * - 11:2
     - descriptor index
     - ``HOST_INDEX_LSB``
   * - 27:12
     - communicator
     - ``HOST_COMM_LSB``
   * - 47:28
     - source rank
     - ``HOST_SOURCE_LSB``
   * - 79:48
     - tag
     - ``HOST_TAG_LSB``
   * - 127:80
     - reserved, ignored
     -

.. list-table::
   :header-rows: 1
   :widths: 16 6 30

   * - opcode
     - value
     - fields used
   * - ``OP_POST``
     - 0
     - index, communicator, source, tag
   * - ``OP_POST_ANY``
     - 1
     - index, communicator, tag
   * - ``OP_CANCEL``
     - 2
     - index, source
   * - ``OP_CANCEL_ANY``
     - 3
     - index

Fields not used by an opcode are ignored. A cancel repeats the source of its post so that it reaches the same lane.

Completion
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 69:0
     - buffer
     - ``CPL_BUFFER_LSB``
   * - 93:70
     - payload handle
     - ``CPL_PAYLOAD_LSB``
   * - 125:94
     - tag
     - ``CPL_TAG_LSB``
   * - 145:126
     - source rank
     - ``CPL_SOURCE_LSB``
   * - 155:146
     - descriptor index
     - ``CPL_INDEX_LSB``
   * - 159:156
     - status
     - ``CPL_STATUS_LSB``

.. list-table::
   :header-rows: 1
   :widths: 22 6 40

   * - status
     - value
     - meaning
   * - ``STATUS_MATCHED``
     - 1
     - a header and a receive matched
   * - ``STATUS_CANCELLED``
     - 2
     - a cancel removed a posted receive
   * - ``STATUS_NOT_FOUND``
     - 3
     - a cancel found no receive to remove
   * - ``STATUS_LIST_FULL``
     - 4
     - a post was refused for want of room
   * - ``STATUS_HEADER_REFUSED``
     - 5
     - a header found no receive and its lane's unexpected list was full

Values 0 and 6 to 15 are not sent. The fields of each outcome are given below. *H* is the header, *P* the post or cancel, *R* the receive found, *U* the unexpected message found, and D[*i*] the bits 69:0 of descriptor *i* when the completion reads it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 9 9 9 9 20

   * - outcome
     - status
     - index
     - source
     - tag
     - payload
     - buffer
   * - header takes a receive
     - ``MATCHED``
     - *R*
     - *H*
     - *H*
     - *H*
     - D[*R*.index]
   * - header refused
     - ``HEADER_REFUSED``
     - 0
     - *H*
     - *H*
     - *H*
     - [31:16] communicator, [15:0] arrival sequence, [69:32] 0
   * - post or any-source post takes a message
     - ``MATCHED``
     - *P*
     - *U*
     - *U*
     - *U*
     - D[*P*.index]
   * - post refused
     - ``LIST_FULL``
     - *P*
     - *P*
     - *P*
     - 0
     - 0
   * - any-source post refused
     - ``LIST_FULL``
     - *P*
     - 0
     - *P*
     - 0
     - 0
   * - cancel removes a receive
     - ``CANCELLED``
     - *P*
     - *R*
     - *R*
     - 0
     - D[*P*.index]
   * - cancel finds nothing
     - ``NOT_FOUND``
     - *P*
     - *P*
     - 0
     - 0
     - 0
   * - any-source cancel removes a receive
     - ``CANCELLED``
     - *P*
     - 0
     - *R*
     - 0
     - D[*P*.index]
   * - any-source cancel finds nothing
     - ``NOT_FOUND``
     - *P*
     - 0
     - 0
     - 0
     - 0

A header that is appended to an unexpected list and a post that is appended to a posted list produce no completion.

Operation
---------

The engine behaves as if it carried out each accepted operation alone and in full, one after another in acceptance order. A header is accepted in the cycle of its transfer on the header link, a host operation in the cycle of its transfer on the host link. When a host operation and a header are accepted in the same cycle, the host operation comes first. The model below is the engine's contract. The exceptions in `Full lists, credits and claim numbers`_ are the only departures from it.

Lists and lanes
^^^^^^^^^^^^^^^

Every lane holds a posted-receive list and an unexpected-message list of at most 256 live entries each. The lane of a source rank is ``tme_pkg::lane_of_source`` (the exclusive OR of the ten 2-bit pairs of the rank). A receive with a source and a header belong to the lane of their source. An any-source receive is one logical receive that is present in the posted list of all four lanes and takes one entry in each while it is posted. Posting order is acceptance order.

A header (communicator *c*, source *s*, tag *t*) and a receive match when the receive has communicator *c* and tag *t*, and either source *s* or any source. There is no wildcard tag.

Stamp
^^^^^

Header dispatch extends the 16-bit arrival sequence *q* to a 32-bit stamp {*W*, *q*}. *W* is a 16-bit count that is incremented before the stamp is formed whenever *q* is less than the previous header's sequence. *W* and the previous sequence are 0 after a core reset. Stamp *a* is older than stamp *b* when *a* - *b*, taken as a signed 32-bit number, is negative. Under the sequence rule of the header link, stamp order is acceptance order among headers less than 2^31 apart (about 3.6 s at one header every 1.5 cycles). An unexpected message that has waited for 2^31 headers or more compares wrongly against other messages, and an any-source post can then take a younger message from another lane instead of the older one. This is a stated limit of the engine.

Each host operation has a position, which is the stamp of the last header accepted before it, or none when no header has been accepted since the core reset. A header accepted in the same cycle counts as after it.

Operations
^^^^^^^^^^

**Header** *H* (*c*, *s*, *t*) in lane *L*. The oldest receive in posting order among the receives of lane *L* for (*c*, *s*, *t*) and the posted any-source receives for (*c*, *t*) is removed and *H* completes as ``MATCHED`` with its index. An any-source receive is removed from all four lanes. If no receive matches, *H* is appended to the unexpected list of *L* with its stamp, or, if that list holds 256 entries, completes as ``HEADER_REFUSED``.

**Post** ``OP_POST`` (*c*, *s*, *t*, index) in lane *L*. If the posted list of *L* has no free entry at the post's acceptance (see `Full lists, credits and claim numbers`_), the post completes as ``LIST_FULL`` before any search, even when a matching message waits. Otherwise the oldest message of the unexpected list of *L* that matches (*c*, *s*, *t*) is removed and the post completes as ``MATCHED``. If there is none, the receive is appended to the posted list of *L*.

**Any-source post** ``OP_POST_ANY`` (*c*, *t*, index). If at its acceptance any lane's posted list has no free entry, or 64 any-source receives hold claim numbers, the post completes as ``LIST_FULL`` before any search, even when a matching message waits. Otherwise the messages matching (*c*, *t*) in the four unexpected lists are compared, and the one with the oldest stamp is removed and the post completes as ``MATCHED``. If there is none, the receive is appended to all four posted lists.

**Cancel** ``OP_CANCEL`` (index, *s*) in lane *L*. The oldest receive with a source in the posted list of *L* that has this descriptor index is removed, and the cancel completes as ``CANCELLED``. Only the index is compared. If there is none, the cancel completes as ``NOT_FOUND``. A cancel never removes an any-source receive.

**Any-source cancel** ``OP_CANCEL_ANY`` (index). The oldest posted any-source receive with this index is removed from all four lanes and the cancel completes as ``CANCELLED``. If there is none, it completes as ``NOT_FOUND``.

A header either matches, is appended or is refused, a post likewise, and a cancel always completes. The engine drops nothing.

Descriptors
^^^^^^^^^^^

The engine holds 1,024 descriptors of 128 bits, written and read over APB. A completion carries bits 69:0 of the descriptor named by its index as they are when the completion unit reads them, shortly before the completion is presented. Bits 127:70 are kept but not used by the engine. No reset clears the descriptors. Software writes a descriptor before posting a receive with its index and does not rewrite it while such a receive is posted. Several receives can name one index, and the engine does not check this.

Where requests meet
-------------------

The cases below are those in which two requests can reach one entry or resource at the same time in the hardware. In each the outcome is that of the model above unless the order is stated to be free. Where a row of the design review covers a case, it names the testbench case.

Header and host operation in one cycle
   The host operation is handled first. A post and a matching header accepted together give one ``MATCHED`` completion with the index of the post and the source, tag and payload of the header, when no older message matched the post. A cancel and a header that would take its receive accepted together give ``CANCELLED``, and the header goes on to the next receive or to the unexpected list.

Header and post for each other in one lane
   When nothing older matches either of them, whichever was accepted first is appended and the other takes it, however close together they arrive. A post followed at once by its cancel gives ``CANCELLED`` even when the post had a long unexpected list to walk.

Headers of one source
   Headers of one source match receives in posting order, and receives are taken by headers in acceptance order. This holds when an earlier header waits on an any-source receive and a later one does not.

Search against post
   An any-source post and a post with a source that match the same unexpected message are ordered by acceptance. If the any-source post was accepted first and the message is the oldest match of the four lanes, it takes the message and the later post takes the next match in its lane or is appended. If the post with a source was first, it takes the message and the any-source post takes the next oldest match.

Two searches for one message
   Two any-source posts that match the same messages take them in acceptance order. The earlier takes the oldest match of the four lanes and the later the oldest of those that remain, also when the earlier one's decision is still pending while the later one searches.

Headers on one any-source receive
   Headers in different lanes that would take the same any-source receive are ordered by stamp, which is acceptance order. The oldest takes the receive. The others continue as if the receive had been removed before them, so each takes the next matching receive of its own lane in posting order or is appended.

Search against header
   An any-source post that finds a matching message takes it, even if a header accepted after the post would match the receive. A header accepted before the any-source post can be taken by its search only if the header was appended to an unexpected list, and never takes the receive itself.

Cancel against match
   A cancel and a header that both want the same receive are ordered by acceptance. The header completes as ``MATCHED`` and the cancel as ``NOT_FOUND`` if the header came first, otherwise the cancel completes as ``CANCELLED`` and the header goes on.

Any-source cancel against header
   The cancel removes the receive when no header accepted before it has taken the receive. A header with stamp *h* takes the receive ahead of a cancel at position *p* when *h* - *p* is zero or negative as a signed 32-bit number, and the cancel then completes as ``NOT_FOUND``. An any-source post that found a message at its acceptance is no longer posted, so a later any-source cancel of its index finds nothing.

Merges and compaction against walks
   The lanes merge adjacent buckets and compact a list in spare macro cycles. This delays walks but changes no outcome, and a list with fewer than 256 live entries always takes an append.

Descriptor rewrite against completion
   A completion reads its descriptor when it is formed. If an APB write to the same descriptor is done while the completion is in flight, the completion carries either the old or the new value. The order is free.

Completions
   Completions leave in the order in which the engine decides them, which is not the order of acceptance. No order between any two completions is promised, even for one source or one lane. The testbench compares the set of completions with the model, counting duplicates, and checks that none is missing or extra once the engine is idle.

Full lists, credits and claim numbers
-------------------------------------

Room in the posted lists is counted at the top in credits, one counter a lane, 256 after reset. Dispatch handles operations in acceptance order. An ``OP_POST`` takes a credit of its lane when it is handled, and an ``OP_POST_ANY`` takes one in all four lanes and one of 64 claim numbers together. A post that finds no credit, or an any-source post that finds a lane without a credit or no claim number, is refused whole with ``LIST_FULL``, even when a matching message waits in an unexpected list. This is decided before any search.

A credit comes back when the receive that held it is removed, or when a post that took it matches an unexpected message instead, at least two cycles before the completion of that receive or post transfers, whatever ``cpl_ready`` does. The credits of an any-source receive come back lane by lane, each with its lane's acknowledgement of the claim's cancel, and its claim number with the fourth acknowledgement, which can be before or after its completion leaves. No bound in cycles is promised for that return, even with ``cpl_ready`` high, because a lane's acknowledgement waits behind its search results and hits on ``claim_up`` and for a fill action in progress, and a fill action's reads yield the list port to walks. A return is therefore in flight for a lane from the claim's decision until that lane's acknowledgement, and for the claim number until the fourth. Returns lag the model, and the engine can refuse a post with ``LIST_FULL`` where the model still has room. The reverse does not happen, because a credit is taken no later than the model takes the entry and returned no earlier.

The unexpected lists have no credits. A header that finds no receive is refused with ``HEADER_REFUSED`` when its lane's list holds 256 live entries as the header commits in the lane. While an entry of that list is held by an any-source search whose claim is not yet decided, such a header waits for the decision before it is appended or refused, because the held message may still leave the list. ``HEADER_REFUSED`` is therefore exact at all times.

``LIST_FULL`` equals the model's outcome when the engine is idle, that is, when all completions of the accepted operations have left and 50 further cycles have passed with no new operation. A test of the limits of 256 entries or 64 claim numbers brings the engine to idle before the operation that tests the limit. At other times the testbench accepts ``LIST_FULL`` where the model has room only while a return is in flight for that lane, and then carries on with the engine's outcome.

Backpressure and progress
-------------------------

A full completion queue stops the lanes' results, which stops their walks, and then ``hdr_ready`` and ``host_ready`` fall. One lane with a long walk can hold ``hdr_ready`` low for headers of all lanes, because the link is shared. With ``cpl_ready`` high, each accepted operation completes or is appended in bounded time, and the links take traffic again. A posted list or unexpected list that is full does not block a link, because the post is refused at the top and the header is answered with ``HEADER_REFUSED``, at the latest when the claim that holds an entry of its list is decided.

APB registers
-------------

The APB port follows the APB protocol with ``apb_pready`` and ``apb_pslverr``. Addresses are byte addresses on ``apb_paddr[11:0]`` and registers are 32 bits wide. An address whose bits 1:0 are not 0 is treated as unmapped. Registers marked *core* are in the ``clk`` domain and are reached through a request and acknowledge handshake whose data is held stable. An access to them holds ``apb_pready`` low for several cycles. Registers marked *apb* complete without wait states.

.. list-table::
   :header-rows: 1
   :widths: 12 14 7 7 44

   * - address
     - name
     - domain
     - access
     - content
   * - 0x000
     - ``ID``
     - apb
     - RO
     - 0x544D_0001
   * - 0x004
     - ``CONTROL``
     - apb
     - RW
     - [0] clock-gate override, [1] BIST select, reset 0
   * - 0x008
     - ``STATUS``
     - apb
     - RO
     - [0] core in reset, [1] BIST done, [2] BIST fail
   * - 0x010
     - ``DESC_INDEX``
     - apb
     - RW
     - [9:0] descriptor index, reset 0
   * - 0x014 to 0x020
     - ``DESC_DATA0`` to ``DESC_DATA3``
     - apb
     - RW
     - descriptor write data, ``DESC_DATA0`` holds bits 31:0, reset 0
   * - 0x024
     - ``DESC_COMMAND``
     - core
     - WO
     - [0] write descriptor, [1] read descriptor
   * - 0x028 to 0x034
     - ``DESC_RDATA0`` to ``DESC_RDATA3``
     - apb
     - RO
     - last descriptor read, ``DESC_RDATA0`` holds bits 31:0, reset 0
   * - 0x040
     - ``BIST_START``
     - core
     - WO
     - [0] start March C- on all 21 macros
   * - 0x044
     - ``BIST_DONE``
     - core
     - RO
     - [3:0] lanes 0 to 3, [4] top
   * - 0x048
     - ``BIST_FAIL``
     - core
     - RO
     - bit 4 *L* + *m* for macro *m* of lane *L*, [19:16] descriptor macros 0 to 3, [20] claims register file
   * - 0x080 + 8 *L*
     - ``HEADERS_L``
     - core
     - RO
     - headers accepted by lane *L*
   * - 0x084 + 8 *L*
     - ``MATCHES_L``
     - core
     - RO
     - ``MATCHED`` results produced by lane *L*

Unnamed bits read 0 and ignore writes. An unmapped address reads 0, ignores writes and completes with ``apb_pslverr`` 0. Outside a core reset, a write to a read-only register is ignored and a read of a write-only register returns 0, both with ``apb_pslverr`` 0. An access to a *core* register while the core is in reset, a read of a write-only one or a write of a read-only one included, completes without wait states with ``apb_pslverr`` 1 and ``apb_prdata`` 0, and has no effect. One that is waiting when the reset is asserted completes within two ``apb_clk`` cycles of ``rst_n`` falling, with ``apb_pslverr`` 1. Any other access completes with ``apb_pslverr`` 0.

``CONTROL``
   Bit 0 keeps every gated clock of the engine running and changes no outcome. Bit 1 selects the ``mbist`` mode (see `BIST`_).

``STATUS``
   Bit 0 is the core reset as seen in ``apb_clk`` through a synchronizer. It does not cover the initialization after the reset. Bit 1 is high when all five BIST controllers are done and bit 2 when any macro has failed, both synchronized from ``BIST_DONE`` and ``BIST_FAIL``.

``DESC_COMMAND``
   Writing bit 0 as 1 writes {``DESC_DATA3``, ``DESC_DATA2``, ``DESC_DATA1``, ``DESC_DATA0``} to descriptor ``DESC_INDEX``. Writing bit 1 as 1 reads descriptor ``DESC_INDEX`` into ``DESC_RDATA0`` to ``DESC_RDATA3``. With both bits set, the write is made first and the read returns the data just written. The access completes when the write or the read is done, and a write with neither bit set completes at once with no effect.

``HEADERS_L`` and ``MATCHES_L``
   Both are 32-bit counters that wrap and are cleared by a core reset. ``HEADERS_L`` counts headers taken by lane *L*, each in the cycle after its transfer to the lane. ``MATCHES_L`` counts ``MATCHED`` results that leave lane *L*, which are the ``MATCHED`` completions whose source rank belongs to lane *L*. A read returns the count of some cycle during the access. The counts are compared with the model when the engine is idle.

BIST
----

BIST runs March C- on every macro at the core clock. The lanes' controllers each test four ``fakeram7_64x256``, and the top's controller tests the four descriptor macros and the claims register file. ``BIST_FAIL`` bit *m* of lane *L* names the lane's macros as 0 ``posted_lo``, 1 ``posted_hi``, 2 ``unexpected_lo`` and 3 ``unexpected_hi``.

Software sets ``CONTROL`` bit 1 while the engine is idle. ``hdr_ready`` and ``host_ready`` then fall within a few cycles and stay low. A write of 1 to ``BIST_START`` bit 0 starts all controllers and clears ``BIST_DONE`` and ``BIST_FAIL``. A second start during a run restarts it. With ``CONTROL`` bit 1 at 0 the write is ignored. Each ``BIST_DONE`` bit rises when its controller has finished and stays high until the next start. ``BIST_FAIL`` holds the result until the next start or until the engine leaves the ``mbist`` mode, so software reads both registers before it clears ``CONTROL`` bit 1. ``DESC_COMMAND`` has no defined effect in the ``mbist`` mode.

BIST overwrites the macros, and a lane takes no transfer from its BIST start until it is reset. When ``CONTROL`` bit 1 returns to 0, the engine holds its core domain, the lanes included, in reset for five cycles, so that the lists are initialized again, and clears its lists, claims, credits, queues, stamp, counters, ``BIST_DONE`` and ``BIST_FAIL`` as a core reset does. It raises ``hdr_ready`` and ``host_ready`` after the initialization. The descriptors then hold BIST patterns and must be written again.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously and released through a two-stage synchronizer in its own clock. While either domain is in reset, no port of that domain takes a transfer.

Core reset
   A core reset alone empties every list, the claims table and all queues, returns all credits and claim numbers, clears the stamp count and the counters, and keeps the descriptors. Operations and completions in flight are lost. ``hdr_ready``, ``host_ready`` and ``cpl_valid`` are low during the reset and until the lists are initialized, which takes at most 500 ``clk`` cycles after ``rst_n`` rises. The first transfer after the reset waits for ready. APB registers keep their values. An APB access to a *core* register during the core reset completes without wait states with ``apb_pslverr`` 1. An access to a *core* register that is waiting when the core reset is asserted completes within two ``apb_clk`` cycles of ``rst_n`` falling, also with ``apb_pslverr`` 1, and a descriptor write that it carried may or may not have been made.

APB reset
   An APB reset alone returns ``CONTROL``, ``DESC_INDEX``, ``DESC_DATA0`` to ``DESC_DATA3`` and ``DESC_RDATA0`` to ``DESC_RDATA3`` to their reset values and leaves matching running. An APB transfer in progress is abandoned, and a descriptor write that it carried may or may not have been made. No other descriptor changes. This holds because the core takes the held index and data within five ``clk`` cycles of the request edge, before the next ``apb_clk`` edge at which the reset can clear them, so it requires five ``clk`` periods to be shorter than one ``apb_clk`` period (5.6 ns against 10 ns at the specified clocks). ``apb_pready`` is low during the reset and the two ``apb_clk`` cycles of the synchronizer, so a transfer started in the first cycle after ``apb_rst_n`` rises is extended and then completes normally. If ``CONTROL`` bit 1 was set, the APB reset returns the engine from the ``mbist`` mode as described in `BIST`_.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 30

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``CONTROL`` bit 1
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

In the ``shift`` mode the reset synchronizers pass their reset inputs straight through and every clock gate is open.

Lane integration
----------------

The top places four copies of ``match_lane``: ``u_lane0`` (southwest), ``u_lane1`` (southeast), ``u_lane2`` (northwest) and ``u_lane3`` (northeast). Lane *L* serves the sources with ``lane_of_source`` equal to *L*. The lane's behaviour inside is given in Matching lane and the protocol on its claim channels in Claims protocol. This section gives what the top and the lane must agree on at the lane's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 18 40

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, pin at the middle of the west edge
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, used synchronously
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1
     - headers from dispatch
   * - ``hdr_data``
     - in
     - ``LANE_HDR_WIDTH`` (124)
     - header with stamp
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1
     - posts, claim copies and cancels from dispatch
   * - ``op_data``
     - in
     - ``LANE_OP_WIDTH`` (86)
     - operation
   * - ``match_valid``, ``match_ready``
     - out, in
     - 1
     - results to the completion unit
   * - ``match_data``
     - out
     - ``LANE_MATCH_WIDTH`` (123)
     - result
   * - ``claim_up_valid``, ``claim_up_ready``
     - out, in
     - 1
     - ordered channel to the claims unit
   * - ``claim_up_data``
     - out
     - ``CLAIM_UP_WIDTH`` (41)
     - search result, header hit or cancel acknowledgement
   * - ``claim_down_valid``, ``claim_down_ready``
     - in, out
     - 1
     - decisions from the claims unit
   * - ``claim_down_data``
     - in
     - ``CLAIM_DOWN_WIDTH`` (8)
     - decision
   * - ``claim_oldest_valid``
     - out
     - 1
     - a header of the lane is not settled
   * - ``claim_oldest_stamp``
     - out
     - 32
     - stamp of the oldest such header
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts March C- on the lane's four macros
   * - ``bist_done``
     - out
     - 1
     - high from the end of a run until the next start
   * - ``bist_fail``
     - out
     - 4
     - ``posted_lo``, ``posted_hi``, ``unexpected_lo``, ``unexpected_hi``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_SCAN_CHAINS`` (8)
     - scan chains, ``scan_out`` tied low in the RTL

Every signal pin is on the lane's north edge, and every port but ``clk`` has 600 ps of the period outside the lane when the lane is timed alone (Timing constraints, section Lane budget). The lane drives each output from a register and registers each input next to its pin, except ``rst_n``, which it uses synchronously, and ``match_ready`` and ``claim_up_ready``, which move its output queues through a few gates. ``hdr_ready`` and ``op_ready`` are one register, so the lane relies on dispatch never to present both in one cycle. The top's ``match_ready`` and ``claim_up_ready`` are registered offers, high for at most one lane at a time and possibly while that lane's valid is low, and the lane holds valid and data until a transfer. All ``valid``, ``ready`` and ``claim_oldest_valid`` outputs of the lane are low from the first clock edge at which ``rst_n`` is low. After ``rst_n`` rises, each list of the lane is one empty bucket with all others in the pool, and ``hdr_ready`` and ``op_ready`` are high from the first clock edge at which ``rst_n`` is high. The top opens its links only in a cycle in which all four lanes show both readies high. From ``bist_start`` until it is reset again, a lane takes no transfer, and ``hdr_ready`` falls within three cycles.

Lane formats
^^^^^^^^^^^^

.. list-table:: Lane header (``hdr_data``)
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 15:0
     - communicator
     - ``LH_COMM_LSB``
   * - 35:16
     - source rank
     - ``LH_SOURCE_LSB``
   * - 67:36
     - tag
     - ``LH_TAG_LSB``
   * - 91:68
     - payload handle
     - ``LH_PAYLOAD_LSB``
   * - 123:92
     - stamp
     - ``LH_STAMP_LSB``

.. list-table:: Lane operation (``op_data``)
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 1:0
     - opcode: ``LANE_OP_POST`` 0, ``LANE_OP_COPY`` 1, ``LANE_OP_CANCEL`` 2; 3 is not sent, and the lane takes it as a cancel
     - ``LO_OPCODE_LSB``
   * - 11:2
     - descriptor index
     - ``LO_INDEX_LSB``
   * - 27:12
     - communicator
     - ``LO_COMM_LSB``
   * - 47:28
     - source rank (not used by a copy)
     - ``LO_SOURCE_LSB``
   * - 79:48
     - tag
     - ``LO_TAG_LSB``
   * - 85:80
     - claim number (copy only)
     - ``LO_CLAIM_LSB``

.. list-table:: Lane result (``match_data``)
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 3:0
     - status
     - ``LM_STATUS_LSB``
   * - 13:4
     - descriptor index
     - ``LM_INDEX_LSB``
   * - 33:14
     - source rank
     - ``LM_SOURCE_LSB``
   * - 65:34
     - tag
     - ``LM_TAG_LSB``
   * - 89:66
     - payload handle
     - ``LM_PAYLOAD_LSB``
   * - 121:90
     - extra: {communicator, arrival sequence} for ``HEADER_REFUSED``, else 0
     - ``LM_EXTRA_LSB``
   * - 122
     - posted free
     - ``LM_POSTED_FREE_BIT``

The status, index, source, tag and payload of a result are those of the completion that it becomes. A lane sends ``MATCHED``, ``CANCELLED``, ``NOT_FOUND`` and ``HEADER_REFUSED``. The completion unit forms the buffer field from the descriptor, or from the extra field for ``HEADER_REFUSED``. Posted free is 1 when the result returns a credit of the lane's posted list, which is when a header removed a receive with a source, when a cancel removed one, and when a post took an unexpected message and so never used the credit that it took at dispatch. It is 0 for a header that took an any-source copy and for the result of a search, because those credits return with the cancel acknowledgements.

.. list-table:: Claim channel to the claims unit (``claim_up_data``)
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 1:0
     - kind: ``CU_SEARCH_RESULT`` 0, ``CU_HEADER_HIT`` 1, ``CU_CANCEL_ACK`` 2
     - ``CU_KIND_LSB``
   * - 7:2
     - claim number
     - ``CU_CLAIM_LSB``
   * - 8
     - hit (search result only)
     - ``CU_HIT_BIT``
   * - 40:9
     - stamp of the held message or of the header
     - ``CU_STAMP_LSB``

.. list-table:: Claim channel from the claims unit (``claim_down_data``)
   :header-rows: 1
   :widths: 10 20 20

   * - bits
     - field
     - ``tme_pkg`` name
   * - 5:0
     - claim number
     - ``CD_CLAIM_LSB``
   * - 7:6
     - outcome: ``CD_LOST`` 0, ``CD_WON_SEARCH`` 1, ``CD_WON_HEADER`` 2
     - ``CD_OUTCOME_LSB``

Rules between top and lane
^^^^^^^^^^^^^^^^^^^^^^^^^^

Dispatch sends each lane its headers and operations in acceptance order, at most one transfer a cycle to a lane over ``hdr_`` and ``op_`` together. It never raises ``hdr_valid`` and ``op_valid`` of one lane in the same cycle. The lane keeps this arrival order in everything it commits. ``OP_POST`` and ``OP_CANCEL`` go to the lane of their source as ``LANE_OP_POST`` and ``LANE_OP_CANCEL``. An accepted ``OP_POST_ANY`` goes to all four lanes as ``LANE_OP_COPY`` with its claim number, each copy in its place in that lane's order. ``OP_CANCEL_ANY`` and refused posts do not reach the lanes.

For each copy, a lane sends exactly one ``CU_SEARCH_RESULT`` when the copy commits, any number of ``CU_HEADER_HIT`` for headers whose first match is the copy, and one ``CU_CANCEL_ACK`` after it has removed the copy. These travel in this order on the lane's single channel, so no message for a claim follows its acknowledgement. At most four header hits of one lane are undecided at any time, the size of the claims unit's candidate table for that lane. The claims unit sends each lane one decision per claim, in the same order to every lane. On ``CD_WON_HEADER`` the lane completes its oldest header waiting on that claim. A claim number is reused only after all four acknowledgements have arrived.

``claim_oldest_stamp`` is the stamp of the oldest header of the lane that is not settled, that is, that can still reach a claim copy before it commits. This includes every header in the input register and every header in the commit queue that is queued, walking or waiting on a claim. A header whose walk has ended is settled only under the conditions of Matching lane, section Claims. The lane can report a header for longer than that, up to its commit, which only delays decisions. A header transferred on ``hdr_`` at one clock edge is included from the next edge on. The claims unit adds the headers that dispatch holds for the lane, and counts each one until the ``claim_oldest_stamp`` that reaches it through the spine registers includes the header. A header is then visible to the claims unit without a gap from its acceptance by the engine until it is settled.

Credits are returned by the lanes through posted free on ``match_data`` and through each ``CU_CANCEL_ACK``, as given in `Full lists, credits and claim numbers`_. A post with a source never reaches a lane whose posted list is full.
