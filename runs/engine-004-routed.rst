engine-004: the top routed to GDS
=================================

``make -C flow/engine all`` at commit 0048557 on the lane of lane-009 (lane
RTL of c2bf663, views written from its final database) reached the GDS:
synthesis, the floorplan of engine-003, placement, the hand-built trunk and
H with the tree builder's region trees, global and detailed routing and the
final stage with the lane's GDS merged in.

::

   engine floorplan: die 542.592 x 339.12 um, aspect 1.600
   engine floorplan: strips west 25.056, north 56.97, east 128.574 um; channels 11.934 (vertical), 11.61 (horizontal) um
   global route: 3 gcell edges over the adjusted capacity, 10 allowed
   [INFO DRT-0199]   Number of violations = 0.
   cells 45855, area 5574.5 um2 (flops 5360, buffers 22928, clock tree cells 874)
   thresholds: LVT 4368 (9.5%), RVT 37339 (81.4%), SLVT 4148 (9.0%)
   slow: setup wns -9.8 tns -14.2, hold wns -8.4
   fast: setup wns 274.8 tns 0.0, hold wns -19.2
   slow clock: 5044 registers, latency min 439.9 mean 529.2 max 605.3, spread 165.3

Synthesis gave 22,846 cells, 5,360 of them registers. Half of the routed
cells are buffers that repair put on the long wires between the strips and
the lanes' pins.

The floorplan check passed every item on the final DEF. Flat timing with
every lane copy read from its own netlist and parasitics
(``make -C flow/engine targets``) met between registers in all three modes:
setup +29.8 ps at SS, hold +22.8 ps at SS and +5.5 ps at FF before the ECO
round below, and +8.7, +29.1 and +13.7 ps after it.

The top's own misses are three scan outputs of the north-east lane's chains
in the functional mode (setup -9.8 ps against the 40% port budget) and one
scan input of the claims unit (hold -19.2 ps at FF). One ECO round on the
routed database (``flow/common/eco.tcl``) repairs them: extracted parasitics
at both corners, repair of setup and hold, only new and resized cells
placed, their nets routed again.

Clock
-----

The flat clock report on this run missed every clock figure of the plan:

::

   trunk_and_h               394.3 ps   budget 250, MISSED
   lane_pin_spread             1.5 ps   budget 15, met
   lane_tree                 233.8 ps   budget 250, met
   lane_skew                  32.2 ps   budget 25, MISSED
   insertion                 651.2 ps   budget 595, MISSED
   flat_skew                 216.5 ps   budget 100, MISSED

The cause is in the top's own trees. Flops behind the RTL's clock gates came
about 95 ps after the free ones in each region (engine-003's tree: free
flops 461 to 489 ps, gated ones 550 to 628 ps, p5 to p95), and the north and
east trees, which span whole strips, ended 60 to 100 ps after the lanes'
flops. Three attempts were made, each judged after the tree:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - delay at the region roots only, to the lanes' flops (engine-003)
     - regions 530 and 516 ps against the lanes' 458 ps; skew about 190 ps
   * - north and east strips split into two roots each
     - latest region 648 ps, worse; one root had no flops
   * - delay in both legs of the H to the latest region, then leaf nets
       lifted to each region's upper quartile (this run)
     - insertion 651 ps and flat skew 216 ps

Delay can only make a branch later, and the gated branches set the latest
arrival, so insertion rose without closing the spread. The fix left open is
structural: the clock gates' inputs hung higher in the region trees, or the
gated branches built as trees of their own balanced against the free flops.

Whole sign-off
--------------

``signoff run signoff/engine.toml --record`` on the final database after the
ECO round (commit 87efa8d), with the lane of lane-009, whose own whole run
gave SIGNOFF PASS. A first whole run on the database before the ECO round was
stopped after its structure, slack and crossings checks, since the ECO round
was ready.

::

   FAIL  slack        64 of 66 items passed
           fail setup/func/SS: -0.016722 ns (at least 0), hdr_data[21] to u_dispatch_buffer.head_header_lane[1]$_DFFE_PP_/D;
             16 of 12322 endpoints miss, by 0.1236 ns in all
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 989 crossings with no [[crossing]] entry
   FAIL  lvs          6 of 7 items passed
           fail wells: 972 n-wells reach no tap (fill every row): 318.681,157.95 um, ...
   PASS  power        4 of 4 items passed
   FAIL  clocks       17 of 24 items passed
           fail port_skew/func/SS/clk: 0.08648 ns (at most 0.05555); 129 of 726 port registers over
           fail slew/func/TT: 168.4 ps (at most 60), u_claims_unit.age_count[5]$_SDFFE_PP0P_/CLK; 396 of 5360 pins over
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail match_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL engine (not signed off): 24 passed; failed: crossings, lvs, slack, clocks, levels

The run took 108 minutes on six jobs beside other runs; the DRC deck's 374
windows took most of it. The levels check failed because the lane's own
whole run finished after this run had started; ``signoff run --only levels``
afterwards passed 1 of 1 items on the same GDS.

The crossings between clk and apb_clk and the two resets had no
``[[crossing]]`` entries. They are listed now (the APB handshake's
synchronizers, the held data on both sides as qualified, both reset
synchronizers, and the link outputs that rst_n clears at once as ``other``),
and ``signoff run --only crossings`` then passed 10 of 10 items. The
structure check of the first run had found the reserved bits of the header
and host links unread (hdr_data 127:108, host_data 127:80), which the
interface specifies as ignored; they are listed under ``[[allow]]``.

The setup miss is on header inputs into flops that the top's clock reaches
early: port budgets count from the mean clock arrival of the top's
registers, 537 ps, and the capture flop sits at 451 ps. An ECO round with 25
ps in hand, in place of 5, reached only +2.4 ps in the flow's own timing
against +0.4, so it was not kept. The port skew and the clock slew misses
come from the same clock balance: the leaf delay cells are ``BUFx4``, which
drive loads that the tree builder had given larger leaf buffers. The well
check finds n-wells inside u_lane3's outline without a tap in the merged
GDS, where the lane's own run finds every well tapped; the cause was not
found.

The IR figure of the whole run, VDD 5.10 mV (0.73%), left the lanes out:
that run started before the lane's own whole run had written its report, and
its power check counted the lanes at 0 mW. ``signoff run --only power,ir``
after both, with the descriptors set to the specification's 3.5 mW
(``power.macro_mw``, their Liberty power in the virus run being 2.55 mW), gave
108.86 mW in all and failed the top's 1.8%:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.9979 % (at most 1.8), 14 mV at u_lane3 (318.681, 213.144)
           fail drop/VSS: 1.8449 % (at most 1.8), 12.9 mV at u_lane0 (120.393, 68.04)
           note: each match_lane counts with the 21.13 mW of its own run

The maps (``runs/engine_ir_vdd.png``, ``runs/engine_ir_vss.png``, drawn by
``scripts/ir_map.py``) show the top's own cells under 5 mV and the worst
drop at a single point in the middle of each lane, where sign-off's model
brings the lane's whole current into the top's grid. The lane itself feeds
its cells from twelve M6 straps across its width, which the top's M7 straps
reach over the whole lane. No hot-spot fix has been made yet; a denser M7 or
wider M8 and M9 over the lanes is the next step. The claims register file's
Liberty power in the virus run is 4.97 mW, above the specification's 1.5 mW,
and stays as Liberty gives it.
