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

With the lane's abstract of 186.354 x 133.110 um (1.4:1, run lane-009), the
floorplan run gives these sizes.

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
   :widths: 14 20 20 46

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 2.16
     - straps of the top's cells, cut over the lanes
   * - M6
     - 0.288
     - 4.32
     - straps of the top's cells, cut over the lanes
   * - M7
     - 0.544
     - 10.8
     - over the whole die, reaching the lanes' M6 supply pins
   * - M8
     - 1.6
     - 8
     - over the whole die
   * - M9
     - 1.6
     - 8
     - over the whole die, fed by the bumps

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The
generator's default arrays on V6 and V8 break the kit's cut spacing, so the
M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um; the
lanes' grid joins their M6 pins to the M7 straps with the same 0.078 um. The
descriptor memories and the claims register file have their supply pins on
M4 and get M5 straps of their own, joined to M4 below and M6 above.

VDD and VSS bumps alternate on a 50 um square grid over the whole die, in a
checkerboard, and feed the M9 straps. ``scripts/bumps.py`` writes them as the
sign-off's power sources from the routed DEF: the grid is centred on the die,
and every M9 strap of a bump's net under its 16 um pad gets four source
points along the pad. M9 has a sheet resistance of 0.4 ohm in sign-off, so a
bump modelled as one point reads about twice the drop of a pad. The platform
gives M8 and M9 no resistance, so the flow's own drop analysis needs a
``set_layer_rc`` for both before it can run.

Clock
-----

The clock enters at the south-west corner. A root buffer beside the pin
drives a common trunk up the west strip to the horizontal channel and along
it to the centre of an H. The H's bar runs along the horizontal channel to
its two legs, one in the west strip and one in the vertical channel, and each
leg drives the clock pins of two lanes, which lie at the middle of the lanes'
west edges. The bars and legs are equal, so the four lane pins see the same
delay. The trunk and H are ``BUFx12f`` SLVT buffers at most 150 um apart,
placed by the script ``clock_tree.tcl`` and fixed before the tree builder
runs, because the builder moves the driver of a root net to its sinks.

The top's registers hang on three taps at the centre of the H, one for each
strip, which load both bars alike. Each tap runs through the channels to a
root in its strip, and the tree builder grows a register tree below each root
and below every clock gate behind it. The memories' clock pins are held back
from the tree builder, which would give them a tree of their own, and each is
joined after it to the nearest leaf of the register trees.

``clock_balance.tcl`` then balances the tree at the slow corner with derates,
in three steps of delay buffers, since a branch can only be made later.

#. Inside each strip, a leaf net whose flops come more than 10 ps before the
   strip's upper quartile of flops gets a ``BUFx4`` between its driver and
   its flops, a pass at a time. Flops behind the RTL's clock gates come about
   95 ps after the free ones, because the gate and the tree below it come on
   top (run engine-004).
#. Both legs of the H get ``BUFx12f`` delay cells at the H's centre, which
   keeps the four lane pins together, until the lanes' flops (the arrival at
   the lane pins plus ``ENGINE_LANE_CLOCK_LATENCY``, the lane's mean flop
   latency that the lane flow writes with its views) are as late as the
   latest strip.
#. Each strip's root gets ``BUFx12f`` delay cells until its mean is within
   10 ps of the lanes' flops.

The figures of the routed top (run engine-004) miss the plan: the trunk and H
reach the lane pins at 394 ps with the delay, insertion is 651 ps and the
flat skew 216 ps, because the gated branches set the latest arrival. The
run record gives the three attempts and the structural fix left open.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - budget at SS with derates
     - limit (ps)
   * - trunk and H, clock pin to lane pins
     - 250
   * - lane tree, lane pin to its registers
     - 250
   * - spread of the four lane pins
     - 15
   * - skew inside a lane
     - 25
   * - insertion delay, flat
     - 595
   * - skew, flat
     - 100

``scripts/clock_report.tcl`` reports these figures flat, from the top's
netlist with each lane's own netlist and parasitics (``read_spef -path`` for
each lane), one corner a session, and exits 1 when a budget is missed.

Checks
------

``scripts/check_engine_floorplan.tcl`` holds the placed top to this floorplan:
the die's aspect ratio, the lanes' names, places and orientation, the channels,
the three strips, the memories' columns and orientation, the keep-outs, the
pin edges, and the layers of pins, wires and supply straps. The target
``make -C flow/engine check`` runs it on the placed DEF.
