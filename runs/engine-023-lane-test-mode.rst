lane-020 and engine-023: the lane's test mode held until reset
==============================================================

The lane cleared its test mode when March C- finished (``bist_mode`` fell on ``bist_done``), so its ``lane_order`` enable, and with it ``hdr_ready`` and ``op_ready``, came back two edges later with ``rst_n`` still high. A transfer taken then would have entered lists whose valid bits still name words that the test had overwritten. The interface gives a lane no transfer from its BIST start until it is reset. Commit a871f0a holds ``bist_mode`` from the start until the next reset. In the engine nothing changes in function, because the links stay closed in the ``mbist`` mode and the lanes are reset when it ends, so only the lane's own port contract was broken.

The statistics build gained a check of each lane's readies at its pins (Verification, section Lane test check). ``make claim-order`` on the RTL before the change fails in ``+test=bist``:

.. code-block:: text

   FAIL test-bist (exit 0): ERROR at 10273.417 ns in BIST: lane test at 10272.862 ns: lane 0 shows hdr_ready 1 and op_ready 1 1285 cycles after bist_start, with no reset since

and on a871f0a it passes, with 4 lane memory tests followed, 4 ended by a reset and 21,112 lane cycles checked closed.

The lane and then the engine were laid out again (``make -C flow/lane final views``, then ``make -C flow/engine all``, 8 threads) with the testbench as now locked, whose posts with a source in the held header-rate runs go to lanes drawn at random and whose case "claim behind a header kept unsettled by an older post" checks only its three outcomes. Both whole sign-offs ran with ``--record`` on the RTL of a871f0a (lane at commit a871f0a, engine at 0d628b4, which differs from it only in the throughput scripts), the lane first, so that the engine's levels, power and IR checks use its PASS and its power.

Sign-off
--------

``signoff run signoff/lane.toml -j 6 --record`` took 30 min 39 s:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 379 s
   PASS  bench        14 of 14 items passed, 923 s
   PASS  coverage     3 of 3 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  gatesim      22 of 22 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1833 s
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/engine.toml -j 10 --record`` took 47 min 52 s:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 218 s
   PASS  slack        66 of 66 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  power        4 of 4 items passed, 824 s
           note: each match_lane counts with the 21.49 mW of its own run
   PASS  gatesim      22 of 22 items passed, 848 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 2862 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_max_header_interval_cycles: 1.568 (at most 1.5)
   SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The only open item is the goal on the worst header interval, which ``signoff/pending`` lists. The goals row named the figures of run throughput-t4 when the run read it, and was brought to those of throughput-t5 afterwards, with the same key.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane-019 and engine-022
     - lane-020 and engine-023
   * - lane: setup at SS, hold at FF (sign-off)
     - +37.2 ps, +12.0 ps
     - +40.4 ps, +9.9 ps
   * - lane: cells synthesized, placed; area
     - 37,883, 45,671; 6,858.5 um2
     - 38,001, 46,450; 6,919.4 um2
   * - lane: power, IR at the load (VDD, VSS)
     - 21.51 mW, 0.291%, 0.288%
     - 21.49 mW, 0.269%, 0.267%
   * - lane: coverage, mutants
     - not measured (held case)
     - 99.35% lines, 99.23% branches; 28 of 30, 17 of 20
   * - engine: setup at SS, hold at FF (sign-off)
     - +32.5 ps, +12.1 ps
     - +33.1 ps, +13.5 ps
   * - engine: flow setup at SS, hold at FF
     - +31.8 ps, +12.3 ps
     - +27.5 ps, +13.7 ps
   * - engine: top cells synthesized, routed; area
     - 37,703, 56,197; 7,455.9 um2
     - 36,752, 55,816; 7,420.1 um2
   * - engine: global route, edges over and short of tracks; detailed route
     - 4 and 2; 0 violations
     - 1 and 1 (3 allowed); 0 violations
   * - engine: power in the virus run
     - 27.14 mW (top alone)
     - 113.12 mW (four lanes at 21.49 mW each)
   * - engine: IR at the load, VDD and VSS
     - 0.639%, 1.067% (top's current alone)
     - 0.774% (5.42 mV, at u_lane3), 1.070% (7.49 mV, at the claims register file)
   * - both levels at 1.25 times the load, VDD and VSS
     - 1.16%, 1.69%
     - 1.30%, 1.67%
   * - engine: port-register skew of clk at SS, clock slew at TT
     - 25.4 ps, 26.8 ps
     - 9.0 ps, 27.3 ps
   * - engine: coverage, mutants
     - not measured (held case)
     - 99.05% lines, 98.47% branches; 27 of 30, 18 of 20
   * - flat timing, setup at SS and hold at FF, every mode
     - +32.3 ps, +12.3 ps
     - +35.0 ps, +13.4 ps
   * - flat clock at SS: insertion, flat skew, trunk and H, lane skew
     - 467.7, 90.7, 226.7, 20.2 ps
     - 526.6, 80.6, 298.4, 20.0 ps
   * - SLVT share, lane and top
     - 10.9%, 5.5%
     - 12.1%, 6.3%

The top's RTL is that of engine-022, yet its synthesis gave 951 fewer cells (36,743 by sign-off's count), because synthesis times the top against the lane's new timing views. The engine's power now counts the four lanes, and its IR check draws their current at each lane's centre, so the maps ``runs/engine_ir_vdd.png`` and ``runs/engine_ir_vss.png`` show the whole power-virus load. VSS is worst at the claims register file, as on engine-022, and VDD at the lane current point of ``u_lane3``. With each level's drop scaled by 1.25, the sum stays below 3% on both rails without a grid change.

Clock
-----

The flat clock report misses the plan's budget for the trunk and H (298.4 ps at SS against 250), while the insertion delay (526.6 ps against 595) and the flat skew (80.6 ps against 100) meet their limits. At the tree stage the north strip's gated flops came at 531.9 ps and the lanes' registers at 416.8 ps, so the balance put eight delay buffers into the H to bring the lanes' registers to the top's latest region:

.. code-block:: text

   engine clock: north free 3809 flops 403.2 to 417.5 mean 408.2 ps gated 3071 flops 517.9 to 545.6 mean 535.4 ps
   engine clock: lane pins at 209.8 ps, lane registers at 416.8 ps
   engine clock: latest region at 531.9 ps; lane pins at 323.1 ps, lane registers at 530.1 ps after 8 delay buffers in the H

The gated subtrees below the north strip's 39 gates take 29 to 116 ps, and the gate tree itself about 120 ps, so the gated flops come a gate tree and a subtree after the free ones. On engine-022, placed from other timing views of the lane, the same region came at 479.9 ps and the H needed four delay buffers. The miss is listed as ``flat-clock`` in ``signoff/pending``. No change was made for it in this round, which lays the design out once.

The project's own checks passed on both final databases otherwise: scan shift through all chains with no mismatch (lane 8 chains of 983 to 984 flops, engine 40 chains of 317 to 1,126), the four-state check (no control output unknown in 200 cycles after reset), the scan-enable trees, the SLVT share, both floorplan checks and flat timing in the func, shift and mbist modes.

Mutants
-------

The engine's whole run proved mutant 101 equivalent within its time and replaced it, where ``make ci`` had left it a survivor, so the two runs differ by one in control logic (18 and 17 of 20). The survivors and their answers are in Verification, section Mutants. Engine mutant 7 is answered by the extra case of commit a600117, which sign-off's run list does not hold.

Hand-off
--------

``make handoff`` on both layouts passed in 6 min 43 s. The engine's views read back within 0.24% of flat timing (slow, ``scan_out[22]``, output_max), against the project's 2%. The power-virus activity annotates 211,416 of 211,419 pins of the lane and 1,059,877 of 1,059,890 of the engine with its lanes; the 13 left are ``CON`` outputs of adder cells without a net, three in each lane and one in the top.

No release run (``make RELEASE=1``) was made on these layouts.
