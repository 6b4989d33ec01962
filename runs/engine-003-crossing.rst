engine-003: the crossing between the west and east halves
==========================================================

The first run of the engine past the clock tree (commit 678c6e0, lane views
of lane-008) stopped in global routing. The router named the cause itself:

::

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (220.0, 308.9) um:
     1693 nets must cross its edge, and at these settings the router counts 1749 tracks across it.
     Macros there: u_claims_unit.u_claims.u_macro, u_lane0, u_lane1 and 2 more.
   [ERROR GRT-0116] Global routing finished with congestion.

The lanes route on M1 to M6 and the top's M7 runs north and south, so a wire
between the west half (header dispatch, the west lanes) and the east half
(the east lanes, the completion unit and the descriptors) can cross the line
of the vertical channel only on the horizontal layers of the north strip
(35 um) or of the horizontal channel (11.3 um). A count of the placed nets
across x = 220 um gave 1,629, among them the match results of the west lanes
(``u_lane2/match_data`` 102, ``u_lane0/match_data`` 62 at this place),
header and host data of the east lanes, and the claims register file's read
data. The claims register file stood upright (8.4 x 28 um) in the north strip
right over the vertical channel, and so blocked M1 to M4 over 28 of the
strip's 35 um exactly at the crossing.

Turning the register file flat against the north edge (R90) in the same place
left 208 gcell edges over capacity, all horizontal, at x 200 to 240 um and
y 260 to 320 um: the crossing itself is short of tracks.

The changes that followed, each from this diagnosis, were judged at global
route on the lane views of the same RTL:

.. list-table::
   :header-rows: 1

   * - change
     - edges over at global route
   * - none (register file upright over the vertical channel, north strip 35 um)
     - router error GRT-0116
   * - register file flat (R90) in the same place
     - 208, all at x 200 to 240 um, y 260 to 320 um
   * - register file flat at the east end of the north strip, north strip 55 um,
       ``claim_down_data`` 8 bits
     - 46, at the mouth of the vertical channel
   * - as above, with 15% of the tracks kept for detailed routing as in the lane
       (the platform keeps 25%)
     - 8 to 15, all with free tracks, in one column at the north-west corner of
       ``u_lane3``

The claims unit's decision had carried the winner's 32-bit stamp, which no
lane reads (sign-off's structure check on lane-008 found the 32 inputs
unread), so ``claim_down_data`` became 8 bits. Detailed routing was then tried
with up to 20 edges over. It stalled at 200 to 400 same-net faults, every one
on M4 at the flat register file: its pins lie on M4 along one edge, and turned
by R90 they face south, across the layer's direction. The register file
therefore stands upright (R0, pins facing west) at the east end of the north
strip. Cells are held to 40% of the rows where the north strip meets the
vertical channel, and global route may end with up to ten edges over when all
of them have free tracks, as in the lane.

The same run showed the clock plan's weak point. The trunk and H reach the
lane pins at 251.6 ps, the lanes' flops sit 206.0 ps further (lane-008), but
the tree builder's trees under the north and east taps ended at 530 and
516 ps against 458 for the lanes' flops, and delay buffers can only make a
region later. The balance step now also delays both legs of the H together
until the lanes' flops are as late as the latest region. Its first try used
a BUFx2 as the delay cell, which added 145 ps in one step while driving both
legs; the delay cell is now the trunk's BUFx12f.
