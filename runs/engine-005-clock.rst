engine-005 to engine-008: the top's clock rebuilt
=================================================

engine-004 missed every clock figure of the plan, and its whole run failed
port skew (86.5 ps against 55.6), clock slew (168 ps against 60 at TT) and
setup on sixteen header inputs (-16.7 ps). The flat clock report
(``scripts/clock_report.tcl``, every lane copy from its own netlist and
parasitics, SS with derates) split the top's registers by the region root
above them:

::

   u_lane0  pin  394.3  registers  618.9 to  651.2, mean  627.9 ps, 7824 registers
   top      registers  470.9 to  647.7, mean  567.1 ps, 5044 registers
   east free      registers  473.0 to  562.9, mean  478.5 ps, 342 registers
   east gated     registers  582.5 to  619.9, mean  607.4 ps, 561 registers
   north free     registers  470.9 to  533.2, mean  481.1 ps, 1466 registers
   north gated    registers  587.6 to  647.7, mean  617.2 ps, 2670 registers

Causes
------

- The clock gates hung on each region's tree as sinks, level with the
  flops, so every gated flop came a gate and a tree (90 to 170 ps) after the
  free ones. Delay at the free flops only raised insertion.
- To reach the latest gated flops, 16 delay buffers stood in the H, so the
  trunk and H took 394 ps.
- The leaf balance's delay cells (``BUFx4``) drove loads sized for the
  tree's larger leaf buffers: the clock slew misses.
- The header input flops came early (451 ps against the 537 ps mean that the
  port budgets count from), hence the setup miss.

Structure
---------

``flow/engine/clock_tree.tcl`` builds the trunk from the south-west corner
and the H as before. At the end of each region's tap there are now up to
three roots side by side for the tree builder: the free flops, the clock
gates, and the memories. The gates' own tree holds only gates, so a gate's
clock comes a tree earlier than the flops, and its flops about level with
the free ones. The trunk, H and tap nets get a rule of twice the width and
spacing on M4 to M7.

``flow/engine/clock_balance.tcl`` then balances, on placement estimates:

1. each gated group against the region's gated mean, by moving its gate one
   level up the gate tree or by a ``BUFx2`` ahead of the gate's clock pin;
2. the free and gated roots against each other, and the memory root against
   the free flops, by ``BUFx2`` cells ahead of the earlier root's buffer;
3. the regions against the lanes' registers (lane pin plus the lane's own
   mean latency from its views), by ``BUFx12f`` cells in both legs of the H
   where a region is later, or ``BUFx2`` cells ahead of a region's roots,
   placed at the roots, where it is earlier. A region of fewer than 50 flops
   (the west strip has two) does not hold the lanes back.

The placement estimates put regions up to 60 ps off their routed arrivals
(engine-005). The ECO round therefore runs the same steps 2 and 3 again on
the extracted wires (``flow/engine/clock_trim.tcl``), before its timing
repair; it can only add delay.

Runs
----

.. list-table:: Flat clock at SS (ps), each run from the same synthesis
   :header-rows: 1

   * - run
     - change
     - trunk and H
     - insertion
     - flat skew
     - top registers
     - lane registers
   * - engine-004
     - before
     - 394.3
     - 651.2
     - 216.5
     - 470.9 to 647.7
     - 617.5 to 651.2
   * - engine-005
     - gate roots, gate groups, delay cells sized for their loads, rule on the trunk
     - 238.4
     - 637.1
     - 234.6
     - 475.2 to 637.1
     - 462.3 to 495.7
   * - engine-006
     - trim on the extracted wires
     - 311.0
     - 662.9
     - 202.3
     - 513.4 to 662.9
     - 534.9 to 568.2
   * - engine-007
     - each memory on its own buffer at a leaf; small regions left out
     - 266.9
     - 638.8
     - 194.7
     - 486.2 to 638.8
     - 490.0 to 524.0
   * - engine-008
     - memory roots of their own; region delay placed at the roots
     - 238.5
     - 495.6
     - 63.5
     - 456.8 to 475.1
     - 462.9 to 495.6

In engine-005 to engine-007 the latest register was always a descriptor
macro: hung on a leaf of the east tree, 180 um from the leaf's driver, it
came 115 to 140 ps after the flops, and the flat skew was set by its hold
paths to the BIST. engine-006's trim chased the west strip's two flops with
70 ps in the H, which the rule on small regions stopped. engine-005 also
showed the clock gates' enable checks in the skew: a gate's clock now comes
a gate and a tree before its flops by design, so the report leaves the
gates' enable checks out of the skew and sign-off's slack times them.

engine-008 at every corner (derates on):

.. list-table::
   :header-rows: 1

   * - corner
     - trunk and H
     - lane tree
     - lane skew
     - insertion
     - flat skew
     - north free, gated, memory
     - east free, gated, memories
     - west
   * - SS
     - 238.5
     - 233.9
     - 32.2
     - 495.6
     - 63.5
     - 469.2, 465.3, 462.5
     - 461.5, 468.6, 461.6
     - 462.0
   * - TT
     - 188.9
     - 180.0
     - 27.1
     - 386.6
     - 51.8
     - 368.2, 366.5, 367.2
     - 362.4, 367.3, 361.5
     - 360.3
   * - FF
     - 163.7
     - 150.6
     - 25.3
     - 329.4
     - 46.9
     - 314.2, 314.0, 315.0
     - 309.2, 313.0, 307.6
     - 305.2

Region figures are mean latencies. engine-004 at TT gave insertion 507.9
and flat skew 166.6, at FF 433.2 and 139.5. The plan's 560 ps of insertion
and 80 ps of flat skew at SS are met, and so are the specification's 595
and 100. The flow's own timing after the ECO round: setup +25.9 ps at SS,
hold +31.1 ps at SS and +11.7 ps at FF; flat timing between registers met
in all three modes (+25.9 setup, +11.7 hold at FF).

What stays open
---------------

The lane's own registers spread 32.2 ps at SS against the plan's 25, with
the unexpected list's upper macro the latest (495.5 ps) and a commit-queue
flop the earliest (463.2 ps). In the lane's own timing of lane-009 (SS,
derates on) the 7,820 flops lie between 227.7 and 247.0 ps and the four
macros between 252.0 and 259.9 ps: the macros, each on a copy of its
nearest leaf buffer fed from the leaf's own input, set the spread. Two
attempts were made on the lane's tree stage (``flow/common/clock_repair.tcl``,
scratch copies, each taken to the routed lane):

.. list-table::
   :header-rows: 1

   * - run
     - rule for each macro's clock buffer
     - lane spread at SS
     - lane spread at FF
     - hold at FF
   * - lane-009
     - none (signed off)
     - 30.3 ps
     - 24.3 ps
     - +3.8 ps
   * - lane-010
     - input raised one level while the macro is more than 5 ps after the registers' mean
     - 30.1 ps
     - 20.9 ps
     - +4.2 ps
   * - lane-011
     - raised one level while more than 5 ps late, a ``BUFx2`` ahead of it while more than 5 ps early, eight passes
     - 20.4 ps
     - 18.0 ps
     - +9.0 ps

In lane-010 a raised macro became the earliest register, since one level
of the tree is worth about 25 ps. lane-011 brings the macros to the
registers' mean from both sides; the two steps are of about 15 ps each, so
the rule alternates within the tolerance and its last pass decides. lane-011
met setup by +37.1 ps at SS. It was not taken into the signed-off lane in
this round, because the change makes the lane a new layout that needs its
own whole run and a new engine run on its views; the rule is the next step
for the lane's register spread.

The macro rule in the lane (lane-012 to lane-016, engine-018)
-------------------------------------------------------------

The rule of lane-011 went into the lane's tree stage (``flow/common/clock_repair.tcl``)
with two changes. A step that leaves a macro further from the registers' mean
than before is taken back, and a delay cell is placed halfway between the
macro's clock buffer and the driver of its net. In the first form, with the
cell at the buffer, the cells crowded the pins of ``u_posted_lo`` and four
gcell edges went over capacity (lane-015, first pass); at the driver, a cell
and its longer wire were worth 24 to 38 ps, and the spread stayed at 25.1 ps.
On the lane with found-entry marks (lane-016, identical to lane-015) one
level up overshot by 24 to 35 ps, one or two delay cells brought each macro
back, and the lane's own report gives a register spread of 16.2 ps at SS and
13.0 ps at FF, with setup +32.3 ps and hold +11.6 ps at FF.

The lane's outline stays at 186.354 x 133.110 um (``LANE_DIE_HEIGHT``).
Sized from the netlist, the die grew to 187.866 x 134.190 um (lane-013), and
the engine's global route then failed on single nets over gcell edges of no
capacity in the channels (engine-013). With the frozen outline the project's
floorplan check reads 53.1% placed, and the routed lane of lane-016 fills
54.5% of its core (lane-014: 54.6%).

Flat clock of the routed engine, ``scripts/clock_report.tcl``, before (engine-008
on lane-009, commit 3eacd3d) and after (engine-018 on lane-016, the flow of commit a01cebf on the RTL of c7ecbae):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - figure (ps)
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - trunk and H (plan 250)
     - 238.5
     - 280.7
     - 188.9
     - 221.8
     - 163.7
     - 191.9
   * - lane tree (plan 250)
     - 233.9
     - 217.6
     - 180.0
     - 166.8
     - 150.6
     - 139.2
   * - lane register spread (plan 25)
     - 32.2
     - 20.2
     - 27.1
     - 16.1
     - 25.3
     - 15.1
   * - lane pin spread (plan 15)
     - 0.5
     - 0.5
     - 0.6
     - 0.6
     - 0.8
     - 0.7
   * - top registers, earliest to latest
     - 456.8 to 475.1
     - 458.2 to 492.0
     - 358.0 to 378.7
     - 360.8 to 385.4
     - 304.1 to 327.3
     - 303.9 to 330.4
   * - north free flops, mean
     - 469.2
     - 484.2
     - 368.2
     - 381.4
     - 314.2
     - 326.5
   * - north gated flops, mean
     - 465.3
     - 479.5
     - 366.5
     - 373.2
     - 314.0
     - 316.2
   * - east free flops, mean
     - 461.5
     - 482.0
     - 362.4
     - 378.8
     - 309.2
     - 323.1
   * - east gated flops, mean
     - 468.6
     - 480.7
     - 367.3
     - 372.7
     - 313.0
     - 313.6
   * - insertion (595)
     - 495.6
     - 509.3
     - 386.6
     - 396.4
     - 329.4
     - 337.4
   * - flat skew (100)
     - 63.5
     - 84.3
     - 51.8
     - 61.0
     - 46.9
     - 55.5

The lane's register spread is met at every corner. Trunk and H now miss the
plan's 250 ps at SS by 30.7 ps. The top's north strip holds the spine queues
of commit c7ecbae (1,344 free and 3,540 gated flops against 1,467 and 2,591),
its registers came out about 15 ps later, and the balance delays both
legs of the H until the lanes' registers meet the latest region, while the
lanes' own tree is 16.3 ps shorter. The split between the trunk and the lane
tree is the plan's; insertion and flat skew, the specification's targets,
are met. Making the north region's gated branches faster is not tried.

Trial engine-019 gave the region trees ``BUFx16f`` and ``BUFx24`` besides the
three smaller buffers (``ENGINE_CLOCK_TREE_BUFFERS`` on the command line, same
commit as engine-018). At the tree stage the latest region came at 524.8 ps
against 533.8, and the H took seven delay buffers instead of eight, about 9 ps
of the 31 ps that the trunk and H are over. Its global route then left three
gcell edges short of tracks against the one allowed, and the trial stopped
there. It is not kept.
