engine-ir-grid: the top's grid over the lanes
=============================================

The IR check of engine-004 with the lanes counted (``signoff run
signoff/engine.toml --only power,ir``, 108.86 mW, each lane at the 21.13 mW
of its own run) failed the top's share of the drop:

::

   fail drop/VDD: 1.9979 % (at most 1.8), 14 mV at u_lane3 (318.681, 213.144)
   fail drop/VSS: 1.8449 % (at most 1.8), 12.9 mV at u_lane0 (120.393, 68.04)

The lane's own run (lane-009) gives 0.288% on VDD and 0.278% on VSS. Away
from the lanes, the worst points were the claims register file's pins, at
5.13 mV on VDD and 8.95 mV on VSS.

Cause
-----

Sign-off takes each lane as one supply pin. Its current file shows where
that pin's current enters the top's grid: at one node on each of the lane's
twelve M6 pin shapes a rail, all on the lane's vertical centre line (x =
120.393 um for the west lanes, 318.681 um for the east ones). These nodes
have no via; each pin shape carries the current along its own M6 (0.288 um
wide, 1.32 ohm/um) to the nearest M7 straps. The top's M7 pairs, one every
10.8 um, stood at fixed offsets from the die, so the nearest strap was a
different distance from the centre line in each column:

.. list-table::
   :header-rows: 1

   * - lanes
     - rail
     - nearest M7 strap from the centre line (um)
     - share of the lane's 30.2 mA in that strap
     - sign-off drop at the lane (mV)
   * - west (u_lane0, u_lane2)
     - VDD
     - 2.13
     - 67 to 68%
     - 10.2, 11.0
   * - east (u_lane1, u_lane3)
     - VDD
     - 4.78
     - 49 to 50%
     - 13.4, 14.0
   * - west
     - VSS
     - 3.27
     - 60 to 61%
     - 12.9, 11.8
   * - east
     - VSS
     - 0.62
     - 78 to 79%
     - 8.1, 6.9

The shares are the M6-M7 via currents of sign-off's own ``VDD.current.csv``
and ``VSS.current.csv``. The order of the drops follows the distance, and
the east lanes' VSS, with a strap 0.62 um from the line, was the best point
of either rail.

The node voltages of the grid were rebuilt from the same files
(``scripts/ir_grid_map.py``, below). At u_lane3 on VDD they give 14.8 mV at
the lane's pin, 7.4 mV on the M7 strap beside it, 6.0 mV on M8 and 5.7 mV on
M9. About half of the drop is therefore on the pin shapes' own M6 between the
centre line and the strap, and most of the rest is the spreading on M8 and
M9 from the bumps. The M6-M7 via arrays at the lane's pins (4 x 7 cuts,
0.29 ohm) carry at most 2.5 mA each, under 0.8 mV. M7 cannot be made wider
(0.544 um is the largest width of its width table), and M8 and M9 straps
stop at 2 um (the deck's M8.W.5 and M9.W.5), with 1 um between wide straps
(M8.S.8, M9.S.8).

Fix
---

``flow/engine/pdn.tcl`` changes in two places:

- The lanes' grid has M7 straps of its own, which replace the top's over each
  lane. The count is unchanged (a VSS and VDD pair each 10.8 um), but the
  pairs are placed from the lane's edge, so that one pair straddles the
  centre line: VSS 0.4 um west of it, VDD 0.4 um east. They connect down to
  the lane's pins (cut pitch 0.078, as before) and up to M8.
- M8 and M9 are 1.92 um wide at a 6 um pitch (1.08 um apart), in place of
  1.6 um at 8 um. Each rail then has 32% of the layer in place of 20%. The
  M8-M9 arrays keep the 0.114 um cut pitch, and the M7-M8 arrays are the
  default ones, as before.

The first change answers sign-off's model of the lane rather than the lane
itself, which draws its current over its whole area. In silicon the lane's
M6 straps are still fed every 10.8 um, as before, so the gain at the lanes
in the figures below is in great part the model's; the wider M8 and M9 lower
the drop everywhere. In the rebuilt grid (with engine-004's currents, before
sign-off ran), the pair alone took u_lane3's VDD pin from 14.8 to 8.2 mV,
and the wider M8 and M9 then to 6.4 mV. The lane's own grid (``flow/lane/pdn.tcl``) is
unchanged. The supply grid
takes 12.9% of the M7 track length over the lanes and 12.8% over the die,
against 13.2% and 13.0% before (each strap counted with its 0.072 um
spacing). In engine-004 the top's signals used 0.4% of the M7 track length
over the lanes.

Evaluation
----------

The engine's floorplan stage was built with the new ``pdn.tcl`` in a folder
of its own (``make -C flow/engine BUILD=build/h_ir/engine_flow floorplan``).
Its supply pins (the M9 straps), its special nets and its new via
definitions were put into a copy of engine-004's routed ``6_final.def`` in
place of the old ones; the same splice with the old grid's floorplan gives
back the routed DEF unchanged. The bumps were placed again on the new M9
straps by ``scripts/bumps.py`` (39 VDD and 38 VSS bumps at the 50 um pitch,
356 and 360 source points), and ``signoff run --only power,ir`` ran on a copy
of ``signoff/engine.toml`` that names the spliced DEF and these bumps.

The IR check passed on both rails:

::

   PASS  power        4 of 4 items passed, 233 s
   PASS  ir           2 of 2 items passed, 1134 s
           pass drop/VDD: 0.75614 % (at most 1.8), 5.29 mV at u_lane3 (318.681, 213.144)
           pass drop/VSS: 1.0474 % (at most 1.8), 7.33 mV at u_claims_unit.u_claims.u_macro (418.468, 320.64)
   figures: power_mw=108.88

The lanes now read 4.5 to 5.3 mV on VDD and 4.8 to 5.4 mV on VSS, and 84 to 85% of
each lane's current rises through the strap of its rail in the pair on the
centre line (sign-off's current files). The
worst VSS point is the claims register file (7.33 mV, 8.95 mV before), whose
Liberty power of 4.97 mW is counted as Liberty gives it. The top's standard
cells reach at most 2.8 mV on VDD and 3.5 mV on VSS. The drop of both levels together is the lane's own
figure plus the top's worst, at 1.25 times the load:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-004
     - new grid
   * - VDD drop at the load, top
     - 1.998% (14.0 mV, u_lane3)
     - 0.756% (5.29 mV, u_lane3)
   * - VSS drop at the load, top
     - 1.845% (12.9 mV, u_lane0)
     - 1.047% (7.33 mV, claims register file)
   * - worst lane, VSS
     - 12.9 mV (u_lane0)
     - 5.40 mV (u_lane0)
   * - VDD, (0.288% + top) x 1.25
     - 2.86%
     - 1.31%
   * - VSS, (0.278% + top) x 1.25
     - 2.65%
     - 1.66%
   * - power
     - 108.86 mW
     - 108.88 mW

The maps show the rebuilt node voltages of the lanes' M6 pins and of M7 to
M9, on one colour scale of 15 mV, with the lane outlines and the bumps'
source points (white) on M9. They are ``runs/engine_ir_grid_vdd_before.png``
and ``runs/engine_ir_grid_vss_before.png`` for engine-004, and
``runs/engine_ir_grid_vdd_after.png`` and ``runs/engine_ir_grid_vss_after.png``
for the routed engine-008 of the final whole run (below), drawn by
``scripts/ir_grid_map.py`` from the ir folder of each run:

::

   python3 scripts/ir_grid_map.py build/signoff/engine-ir/ir --rail VDD=0.7 --rail VSS=0 \
     --def build/engine_flow/final/6_final.def --sources signoff/engine_bumps.toml \
     --lef build/lane/views/match_lane.lef --macro match_lane --scale-mv 15 \
     -o runs --name 'engine_ir_grid_{net}_before.png'

Before the change, each lane's centre line stands out on its M6 pins, at 7.6
to 14.8 mV, over M7 at up to 7.6 mV. After it, the pins read 5.3 to 6.5 mV
and M7 at most 5.3 mV. The rebuilt figures at the lanes read 0.6 to 0.9 mV above
sign-off's on engine-004 and 0.7 to 1.1 mV above it on the new grid.

A first splice kept the routed DEF's supply pins, which hold the old M9
straps; sign-off then stopped with ``VDD is not in one piece`` on both
rails. The pins are now taken from the new floorplan too.

What was approximated
---------------------

The signal wiring is engine-004's. Its M7 wires over the lanes were routed
around the old straps and may now overlap the moved ones, so the spliced
DEF was judged for power and IR only: no routing, DRC or LVS check ran on it,
and the new grid's DRC (the wider M8 and M9, the new M7-M8 arrays at the
lanes' edges) is first seen at the next full engine run. Power comes from the
same netlist and signal parasitics. ``signoff/engine_bumps.toml`` must be
generated again from that run's DEF, since the M9 straps have moved. The
rebuilt node voltages of the maps are an approximation of sign-off's model:
each strap is a line of nodes, each via array one resistor, and the top's
M6 and all below it are replaced by loads at the M6-M7 vias.

Final run
---------

The grid change went into every engine run from engine-005 on, with the
bumps placed again on the moved M9 straps (``signoff/engine_bumps.toml``,
from engine-008's DEF). The whole run of engine-008 (``signoff run
signoff/engine.toml --record``, SIGNOFF OPEN with only the throughput goal
open) routed, passed DRC and LVS on the new grid, and gave:

::

   PASS  ir           2 of 2 items passed
           drop/VDD: 0.761 % (at most 1.8), 5.33 mV at u_lane3 (318.681, 213.144)
           drop/VSS: 1.0496 % (at most 1.8), 7.35 mV at u_claims_unit.u_claims.u_macro (418.468, 320.64)
   PASS  power        4 of 4 items passed
           total: 108.5 mW on the run test=virus, mode func, corner TT

.. list-table:: Drop per rail, the lane's own run and the top's, at the load and at 1.25 times
   :header-rows: 1

   * - rail
     - lane (lane-009)
     - top (engine-004)
     - top (engine-008)
     - lane + top at 1.25 times (engine-008)
   * - VDD
     - 0.289%
     - 2.00%
     - 0.761%
     - 1.31%
   * - VSS
     - 0.278%
     - 1.84%
     - 1.050%
     - 1.66%

The limits are 0.6% in the lane, 1.8% at the top and 3% for their sum at
1.25 times the load. The maps of the final run read 6.42 mV at the lanes'
M6 pins on VDD, about 1.1 mV above sign-off's own figure, from the
approximations listed above. The instance maps of the same run
(``scripts/ir_map.py``, ``make -C flow/engine targets``) are
``runs/engine_ir_vdd.png`` and ``runs/engine_ir_vss.png``.

Every macro's power is the specification's figure (3.0, 3.5 and 1.5 mW, the
claims register file at Liberty's higher 4.97 mW) on the platform's
typical-only macro views, and each lane counts with the 21.28 mW of its own
run, so the powers and the drops are estimates.

Closing layouts
---------------

The grid is unchanged on engine-018 and lane-016. The whole run of
engine-018, with each lane at the 21.51 mW of lane-016's own run, reads
0.771% (5.40 mV) on VDD and 1.047% (7.33 mV) on VSS, and the lane 0.291% and
0.288%; summed at 1.25 times the load that is 1.33% and 1.67% against 3%. The
maps ``runs/engine_ir_vdd.png``, ``runs/engine_ir_vss.png`` and
``runs/lane_ir_vdd.png``, ``runs/lane_ir_vss.png`` are of these runs.
