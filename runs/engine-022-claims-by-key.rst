engine-022: the top with claims decided by key
==============================================

The top was laid out again on the same floorplan and outline (542.592 x 339.120 um) with the RTL of commit 5e0ba84, in which the claims unit decides a claim against the older headers of its own key (Claims protocol, sections Header record and Decision rule). The lane is unchanged, and its views are those of lane-016, which ``make lane`` rebuilt byte for byte. ``make -C flow/engine all`` ran at eight threads, with the ECO round, and the project's own checks and the whole sign-off followed on its final database.

Two runs came before it on the way.

- A run on the working copy before commit 57b3641, whose claims unit let an after-cancel mark survive in a waiting message, reached the final stage with 59,367 cells and setup +36.7 ps at SS. Its RTL was changed and it was not used further.
- A run on commit 57b3641 stopped at global route with three gcell edges short of tracks against the one allowed. Each was an edge of no capacity on the north lanes' south edge, at x = 96.3, 107.2 and 344.9 um, where a top M7 strap over the lane covers the whole gcell column, and each carried one net of a buffer chain from the north strip to the south lanes' pins. The same kind of edge had carried one net in engine-008 to engine-021, which detailed routing took round the strap. The allowance was raised to three, and the run was resumed from global route. Detailed routing ended with no violation. Its flat clock report then missed the flat skew at every corner.

::

   north gated    registers  421.0 to  558.4, mean  475.1 ps, 4250 registers
   trunk_and_h               267.4 ps   budget 250, MISSED
   insertion                 558.4 ps   budget 595, met
   flat_skew                 146.3 ps   budget 100, MISSED

The record's 48 entries each had a clock gate of their own for their 28 bits, which put 85 gates under the north strip's gate root against 38 before. The gate balance of the tree stage raised and delayed gates in every one of its six passes without settling (45 raised and 19 delayed in the last), and left the gated flops there 155 ps apart. The record's words were taken off their gates onto the free clock (commit 5e0ba84). Synthesis went from 37,624 to 37,703 cells. With 38 gates the balance raised no gate after its fourth pass, and the north strip's gated flops ended within 44 ps of each other.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - engine-021 (release 1.0)
     - engine-022
   * - synthesized cells
     - 26,913
     - 37,703
   * - placed cells (buffers)
     - not recorded
     - 44,978 (7,113)
   * - routed cells (buffers)
     - 43,510 (16,543)
     - 56,197 (18,335)
   * - cell area
     - 5,701.6 um2
     - 7,455.9 um2
   * - global route: edges over, edges of no capacity
     - 2, 1
     - 4, 2
   * - detailed route violations
     - 0
     - 0
   * - flow setup at SS, hold at FF
     - +49.0 ps, +11.2 ps
     - +31.8 ps, +12.3 ps
   * - flat timing, setup at SS and hold at FF, every mode
     - +32.3 ps, +11.2 ps
     - +32.3 ps, +12.3 ps
   * - trunk and H at SS
     - 283.0 ps (plan 250)
     - 226.7 ps
   * - insertion delay at SS
     - 511.5 ps
     - 467.7 ps
   * - flat skew at SS
     - 77.2 ps
     - 90.7 ps
   * - lane register spread at SS
     - 20.2 ps
     - 20.2 ps
   * - SLVT share of the top
     - 5.9%
     - 5.5%
   * - scan chains
     - 40, 317 to 984 flops
     - 40, 317 to 1,126 flops

The flat setup of +32.3 ps at SS is that of a path inside the lanes in both runs. The top's own registers lie between 418.4 and 467.7 ps at SS, and the north strip's latest region now comes at 479.9 ps at the tree stage against 519 ps in the trial, so the H needs four delay buffers where the trial needed seven, and the trunk and H meet the plan's 250 ps for the first time. Flat skew grew by 13.5 ps, because the north strip's gated flops spread from 423.7 to 467.7 ps.

The project's own checks passed on the final database: scan shift through all 40 chains (7,965 bits, no mismatch), the four-state check (no control output unknown in 200 cycles after reset), the scan-enable tree (395 drivers in 17 levels, fanout at most 65), the SLVT share, the floorplan check (34 items) and flat timing in the func, shift and mbist modes at SS and FF.

Claims unit at placement
------------------------

The worst setup paths into the claims unit's new registers, at SS on the placed database with ideal clocks, in a timing session on ``3_place.odb`` with the flow's placement parasitics and the functional constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - endpoints
     - worst slack
     - start of the worst path
   * - the message queue (``queue_head``), 65 registers
     - +71.9 ps
     - ``queue_head``, the message's order count, into the shifted head
   * - the record (``u_record``), 1,645 registers
     - +85.5 ps
     - a lane's head pointer into its count
   * - eligibility (``candidate_eligible``), 16 registers
     - +123.9 ps
     - ``queue_head``, through the compare with every entry
   * - masks (``candidate_mask``), 768 registers
     - +129.5 ps
     - ``queue_head``, through the compare with every entry
   * - candidate valid bits, 16 registers
     - +144.0 ps
     - the cancel's position, through the cancel's decision
   * - ``claim_down`` registers, 32 registers
     - +186.8 ps
     - the cancel's position, through the cancel's decision

The message queue's path is the worst of the placed top (+71.9 ps). The pick starts from the eligibility registers and is not among the worst paths into the ``claim_down`` registers, which start at the cancel's position compare.

Coverage and mutants
--------------------

Sign-off measures neither, because ``+test=claims`` fails on the bench's case that needs the decision rule of release 1.0 (``signoff/pending``). To see what the other ten runs reach, the functional checks were run on a copy of commit 2fd8ecf whose ``designs/engine.json`` leaves ``+test=claims`` out (``signoff run signoff/engine.toml --only design,bench,coverage,mutants`` in a scratch worktree). These figures are not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0, all eleven runs (engine-021)
     - copy without ``+test=claims``
   * - lines
     - 99.09%
     - 98.59% (2,382 of 2,416)
   * - branches
     - 98.51%
     - 98.07% (963 of 982)
   * - mutants, all
     - 28 of 30
     - 26 of 30
   * - mutants, control logic
     - 17 of 20
     - 16 of 20

Of the new logic, the record's window test never stops dispatch in any run (``header_record.sv`` line 107, its branch not taken), and one mutant survives: bit 30 of ``lookup_older`` stuck at 0, which lets a candidate ignore an older header of its key recorded in slot 6 of lane 2. The claim order check passes on a copy with that mutant as well, since no run puts an unfinished header of a candidate's key in that entry. A bench case with a header of one key walking long in lane 2 behind six recorded headers, while a younger header of the key in another lane hits a claim's copy, would catch it. The bench is held unchanged, so the mutant stays listed. The other survivors lie in the lanes and the top's BIST, as in release 1.0.

Sign-off
--------

``signoff run signoff/engine.toml -j 4 --record`` ran on the final database beside the lane's whole runs lane-018 and lane-019, on a shared machine, and took 4 h 2 min, of which the drc check's 374 windows took 14,414 s:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 2756 s
   OPEN  bench        14 of 15 items passed, 2769 s
   PASS  ir           2 of 2 items passed, 3967 s
   OPEN  coverage     1 of 2 items passed, 4057 s
   OPEN  mutants      0 of 1 items passed, 6909 s
   OPEN  gatesim      20 of 22 items passed, 7448 s
   PASS  clocks       24 of 24 items passed, 8666 s
   PASS  drc          3 of 3 items passed, 14414 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_max_header_interval_cycles: 1.568 (at most 1.5)
   SIGNOFF OPEN engine (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every open check fails only on items of ``signoff/pending``: the bench's case that needs the decision rule of release 1.0 in bench, gatesim, coverage and mutants, the lane's open run in levels, and the header interval of the high-occupancy run in goals. Against release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - engine-021 (release 1.0)
     - engine-022
   * - setup at SS, worst of func, mbist and shift
     - +50.0 ps
     - +32.5 ps
   * - hold
     - +10.9 ps
     - +12.1 ps
   * - port-register skew of ``clk`` at SS
     - 19.7 ps
     - 25.4 ps (limit 55.6)
   * - clock slew at TT
     - 28.4 ps
     - 26.8 ps
   * - static IR, VDD and VSS
     - 0.771%, 1.047%
     - 0.639% (4.47 mV), 1.067% (7.47 mV)
   * - with the lane at 1.25 times the load
     - 1.33%, 1.67%
     - 1.16%, 1.69%
   * - power
     - 109.41 mW with the four lanes
     - 27.14 mW, the top alone
   * - synthesized cells (sign-off's count)
     - 26,904
     - 37,694

Setup lost 17.5 ps at SS. The worst path runs from the header input ``hdr_data[27]`` to the dispatch buffer's ``head_header_lane`` register (+32.5 ps), a port path whose budget counts from the mean clock arrival at the registers, and the third worst from ``u_lane1`` into the claims unit's message queue (+48.3 ps). The worst drop of both rails lies at the claims register file in the north strip, and VSS rose by 0.02 points with the 12,700 more cells of the top. The IR maps of this run are ``runs/engine_ir_vdd.png`` and ``runs/engine_ir_vss.png`` (``scripts/ir_map.py``). The power figure holds the top alone, because sign-off adds each lane's power from a lane run that its levels check accepts, and that check is open with the lane. At release 1.0 the top's own share was about 23.4 mW, 109.41 mW less four lanes at 21.51 mW.
