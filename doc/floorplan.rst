Engine floorplan
================

The top level (``match_engine``) places the four hardened lanes as macros in a
2 x 2 block, all in orientation R0, and surrounds the block with three strips
for its own logic: a west strip for header dispatch beside the header pins, a
north strip for host dispatch, the claims unit, the APB block and the spine
registers, and an east strip for the descriptor memories and the completion
unit beside the completion pins. The scripts are in ``flow/engine`` and find
every object by query, so the floorplan follows the lane's abstract when the
lane changes size.

Sizes
-----

The die is derived from the outline of the lane's abstract in the order
below. Lanes sit on a grid of 0.432 um in x (the common multiple of the
0.054 um site and the 0.048 um M5 pitch) and 2.16 um in y (the common
multiple of the 0.27 um row and the 0.048 um M4 pitch), so that the rows, the
lane pins and the top's tracks line up.

#. The core lies 2.16 um inside the die on every side.
#. The west strip is 25 um, rounded up to the grid.
#. The lane pitch in each direction is the lane plus 12 um, rounded down to
   the grid. The channel is the pitch less the lane, so it never exceeds
   12 um.
#. The core height is two lane pitches less one channel plus a north strip of
   at least 55 um, rounded up to the grid. The north strip and the
   horizontal channel carry every wire between the west and east halves of
   the top, and at 35 um global routing overflowed where they cross the
   vertical channel (run engine-003).
#. The die width is 1.6 times the die height, rounded to the grid, and the east
   strip takes what remains. It must be at least 75 um, enough for two
   descriptor columns and the completion unit between them.

With the lane's abstract of 186.354 x 133.110 um (1.4:1, run lane-016), the
floorplan run of engine-018 gives these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - item
     - size (um)
   * - die
     - 542.592 x 339.120
   * - core
     - 538.272 x 334.800
   * - west strip
     - 25.056
   * - north strip
     - 56.970
   * - east strip
     - 128.574
   * - vertical channel
     - 11.934
   * - horizontal channel
     - 11.610

The specification's first estimate of a 155 x 111 um lane gives a die of
438.912 x 274.320 um by the same rules.

Lanes and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - instance
     - place
     - orientation
     - note
   * - ``u_lane0``
     - south-west
     - R0
     - on the core's south edge, after the west strip
   * - ``u_lane1``
     - south-east
     - R0
     - one lane pitch east of ``u_lane0``
   * - ``u_lane2``
     - north-west
     - R0
     - one lane pitch north of ``u_lane0``
   * - ``u_lane3``
     - north-east
     - R0
     - one lane pitch north of ``u_lane1``
   * - descriptors 0 and 2
     - east strip, west column
     - MY
     - pins face east
   * - descriptors 1 and 3
     - east strip, east column
     - R0
     - pins face west
   * - claims register file
     - north strip, east end, over the descriptors' west column
     - R0
     - at the north edge, pins face west

The lanes' signal pins are all on their north edges. The north lanes' pins
face the north strip directly. The south lanes' pins face the horizontal
channel and reach the north strip on M7 over the north lanes. The two
descriptor columns stand 2.16 um inside the east strip's edges, one pair at
the bottom of the strip and one at its top, so that their pin edges face each
other across the strip and the completion unit lies between them and in the
band between the pairs, where the completion pins are. Every wire between the west and east halves of the top crosses the north
strip or the horizontal channel where they meet the vertical channel, so the
claims register file stands at the north edge at the east end of the strip,
away from that crossing, with rows between it and the descriptors (run
engine-003). Its pins are on M4 along one edge, and it keeps the orientation
in which they face west along the layer's direction.

Keep-outs
---------

Each lane is fixed and is an obstruction on M1 to M6. A hard placement
blockage 1.08 um wide rings every lane, so that no top cell stands against a
lane edge or its pins. The two channels carry soft blockages: the placer
keeps logic out of them, and the clock tree and repair may still put buffers
there. A blockage over a lane itself is not used, because the macro placer
would count its area twice.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - edge
     - span
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - west (M4)
     - from the bottom of the north lanes to the top of the core, in bit order
   * - ``host_valid``, ``host_ready``, ``host_data``
     - north (M5)
     - from the west end to the middle of ``u_lane3``, in bit order
   * - ``apb_*``
     - north (M5)
     - from the middle of ``u_lane3`` to the east end
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - east (M4)
     - the band between the lower and upper descriptor pairs, in bit order
   * - ``clk``, ``rst_n``
     - south (M5)
     - 2.4 um and 4.8 um from the core's west end
   * - ``scan_in``, ``scan_out`` 0 to 7, 16 to 23
     - south (M5)
     - below the west strip (chains of ``u_lane0`` and ``u_lane2``)
   * - ``scan_in``, ``scan_out`` 8 to 15, 24 to 31
     - south (M5)
     - below the vertical channel (chains of ``u_lane1`` and ``u_lane3``)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 32 to 39
     - south (M5)
     - below the east strip

Routing layers
--------------

Top signals use M2 to M7 and the lanes M1 to M6. Over a lane only M7 is free,
and M7 is vertical, so no top signal crosses a lane from west to east. M8 and
M9 carry supply only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 20 46

   * - layer
     - grid
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - top
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - top
     - 0.12
     - 2.16
     - straps of the top's cells, cut over the lanes
   * - M6
     - top
     - 0.288
     - 4.32
     - straps of the top's cells, cut over the lanes
   * - M7
     - top
     - 0.544
     - 10.8
     - outside the lanes
   * - M7
     - lanes
     - 0.544
     - 10.8, VSS and VDD 0.8 apart
     - over each lane, reaching its M6 supply pins
   * - M8
     - top
     - 1.92
     - 6
     - over the whole die
   * - M9
     - top
     - 1.92
     - 6
     - over the whole die, fed by the bumps

The pitch is that of one net, and the VDD and VSS straps of a layer
alternate. Over each lane the top's M7 straps give way to straps of the
lanes' own grid. Their count is that of the top, a VSS and VDD pair every
10.8 um, but the pairs are set from the lane's edge so that one pair
straddles the lane's vertical centre line, 93.177 um in, with VSS 0.4 um west
of it and VDD 0.4 um east. Sign-off takes each lane as one supply pin and
brings its whole current into the top's grid on the lane's M6 pin shapes at
that line. With the top's straps at fixed offsets from the die, the nearest
strap stood 0.6 to 4.8 um from the line, and the pin shapes' own M6 between
the two carried about half of the drop at the lanes (run engine-ir-grid).
The lane itself draws its current over its whole area from its twelve M6
straps a rail, so the pair on the centre line answers sign-off's model
rather than the lane.

M8 and M9 are 1.92 um wide, just under the kit's widest strap of 2 um, and
stand 1.08 um apart, over the 1 um that wide straps must keep. Each rail then
has 32% of either layer. M7 cannot be made wider than its 0.544 um, the
largest width of its width table. The supply straps take 12.9% of the M7
track length over the lanes (run engine-ir-grid), and the rest is left to
the south lanes' signals on their way north.

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The
generator's default arrays on V6 and V8 break the kit's cut spacing, so the
M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um. The
lanes' grid joins their M6 pins to its M7 straps with the same 0.078 um and
its M7 straps to M8 with the default arrays. The descriptor memories and the
claims register file have their supply pins on M4 and get M5 straps of their
own, joined to M4 below and M6 above.

VDD and VSS bumps alternate on a 50 um square grid over the whole die, in a
checkerboard, and feed the M9 straps. The grid is centred on the die and
rounded to 11 x 7 pitches, which gives 77 bumps, 39 VDD and 38 VSS.
``scripts/bumps.py`` writes them as sign-off's power sources from the routed
DEF, so the file must be written again whenever the M9 straps move. Every M9
strap of a bump's net under its 16 um pad gets four source points along the
pad, 356 on VDD and 360 on VSS with the straps at a 6 um pitch (run
engine-ir-grid). M9 has a sheet resistance of 0.4 ohm in sign-off, so a
bump modelled as one point reads about twice the drop of a pad. The platform
gives M8 and M9 no resistance, so the flow's own drop analysis needs a
``set_layer_rc`` for both before it can run.

With this grid spliced into the routed database of engine-004, sign-off's
static drop at the top is 0.756% on VDD (at ``u_lane3``) and 1.047% on VSS
(at the claims register file) against the specification's 1.8%, where the
old grid gave 2.00% and 1.84% (run engine-ir-grid). The splice kept
engine-004's signal wiring and was judged for power and IR only. The whole sign-off run of engine-008, routed on this grid, reads 0.761% on VDD and 1.050% on VSS against the top's 1.8%, and 1.31% and 1.66% with the lane's own drop at 1.25 times the load (run engine-ir-grid).

Clock
-----

The clock enters at the south-west corner. A root buffer beside the pin
drives a common trunk up the west strip to the horizontal channel and along
it to the centre of an H. The H's bar runs along the horizontal channel to
its two legs, one in the west strip and one in the vertical channel, and each
leg drives the clock pins of two lanes, which lie at the middle of the lanes'
west edges. The bars and legs are equal, so the four lane pins see the same
delay. The trunk and H are ``BUFx12f`` SLVT buffers at most 150 um apart,
placed by ``clock_tree.tcl`` and fixed before the tree builder runs, because
the builder moves the driver of a root net to its sinks.

The top's registers hang on three taps at the centre of the H, one for each
strip, which load both bars alike. Each tap runs through the channels to the
end of its strip, where it feeds up to three roots side by side: one for the
free flops, one for the clock gates and one for the memories. The tree
builder grows a tree below each root and below the output of every clock
gate. The gates' tree holds only gates, so a gate's clock comes a tree ahead
of its flops, and the gated flops arrive about level with the free ones.
When the gates hung on the region tree as sinks beside the flops, every
gated flop came a gate and a tree after the free ones, and insertion reached
651.2 ps (run engine-004). A memory's clock pin loads as much as fifty
flops, and hung on a leaf of the register tree it came 115 to 140 ps after
the flops (runs engine-005 to engine-007). The west strip holds five flops
(run engine-018) and has only the root of its free flops.

The trunk, H and tap nets run hundreds of microns, and their wires set most
of their delay. They are routed under a rule of twice the width and twice the
spacing on M4 to M7 (``clock_trunk``), which halves their resistance and
keeps their coupling down.

``clock_balance.tcl`` then balances the tree at SS with derates, on
placement estimates. Delay can only make a branch later, so every step
delays the early side. Each step stops when its two sides lie within 10 ps
(``ENGINE_CLOCK_BALANCE_TOLERANCE``) or after 24 cells
(``ENGINE_CLOCK_BALANCE_LIMIT``).

#. Gate groups. In each strip, a gate whose flops come late against the
   strip's gated mean has its clock pin moved one level up the gate tree,
   which loads no flop's tree, and a gate whose flops come early gets a
   ``BUFx2`` ahead of its clock pin. The step runs up to six passes
   (``ENGINE_CLOCK_GATE_PASSES``).
#. Roots. The earlier of a strip's free and gated roots gets ``BUFx2``
   cells ahead of its root buffer until the two means meet, and the memory
   root gets ``BUFx2`` cells until the memories meet the free flops.
#. Strips and lanes. The lanes' registers are taken at the lane pins plus
   ``ENGINE_LANE_CLOCK_LATENCY``, the lane's mean flop latency that the lane
   flow writes with its views. While the latest strip is later than the
   lanes' registers, ``BUFx12f`` cells go in at the centre of the H ahead of
   both legs, which keeps the four lane pins together. Each strip earlier
   than the lanes' registers then gets ``BUFx2`` cells ahead of its roots,
   placed at the roots. A strip of fewer than 50 flops
   (``ENGINE_CLOCK_REGION_MIN_FLOPS``) does not hold the lanes back.

The cells ahead of gates and roots drive one to three pins, so they are
``BUFx2`` and not sized like the tree's leaf buffers. The leaf balance of
engine-004 put ``BUFx4`` cells ahead of loads for which the tree builder had
chosen larger buffers, and its clock slew reached 168.4 ps at TT against
60 ps.

The placement estimates put the strips up to 60 ps off their routed
arrivals (run engine-005). The ECO round therefore runs steps 2 and 3 again
on the extracted wires of the routed database before its timing repair
(``clock_trim.tcl``), where it can only add delay. Step 1 is not repeated.

.. list-table::
   :header-rows: 1
   :widths: 50 16 18

   * - figure at SS with derates
     - limit (ps)
     - engine-018 (ps)
   * - trunk and H, clock pin to lane pins
     - 250
     - 280.7
   * - lane tree, lane pin to its registers
     - 250
     - 217.6
   * - spread of the four lane pins
     - 15
     - 0.5
   * - skew inside a lane
     - 25
     - 20.2
   * - insertion delay, flat
     - 595
     - 509.3
   * - skew, flat
     - 100
     - 84.3

Every figure of run engine-018, on the lane of lane-016, is met except the
trunk and H, which exceed their 250 ps by 30.7 ps. The north strip holds the
spine queues, and its registers come out about 15 ps later than in
engine-008, so the lane step of the balance delays both legs of the H until
the lanes' registers meet the latest strip. The lanes' own tree is shorter
than before, and the insertion delay and the flat skew, the specification's
limits, are met. The lane's macro clock balance (Lane implementation flow,
section Clock tree) brings the skew inside a lane within its 25 ps. The mean
latencies of the top's free, gated and memory registers lie between 475.2
and 488.7 ps in every strip, and engine-004 read 651.2 ps of insertion and
216.5 ps of flat skew. The record of runs engine-005 to engine-008 gives the
figures at TT and FF, the runs between, and engine-018 against engine-008.

``scripts/clock_report.tcl`` reports these figures flat, from the top's
netlist with each lane's own netlist and parasitics (``read_spef -path`` for
each lane), one corner a session, and exits 1 when a limit is missed. It
lists each strip's free, gated and memory registers apart. The clock gates'
enable checks are left out of the flat skew, since a gate's clock comes a
tree ahead of its flops by design, and sign-off's slack times them.

Checks
------

``scripts/check_engine_floorplan.tcl`` holds the placed top to this floorplan:
the die's aspect ratio, the lanes' names, places and orientation, the channels,
the three strips, the memories' columns and orientation, the keep-outs, the
pin edges, and the layers of pins, wires and supply straps. The target
``make -C flow/engine check`` runs it on the placed DEF.
