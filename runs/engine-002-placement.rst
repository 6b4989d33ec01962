engine-002: top placed on the routed lane's views
=================================================

``make -C flow/engine check`` (four threads) on commit 5f52c38 with the
views of lane-006 (``build/lane/views``: the routed lane's LEF of
179.55 x 128.25 um and one Liberty a corner). The die is 1.6:1 from the lane
outline, with the lanes in a 2 x 2 block.

::

   cells 30445 (flops 5648, scan flops 5639, buffers 6133)
   thresholds: LVT 2563 (8.4%), RVT 26263 (86.3%), SLVT 1619 (5.3%)
   slow: setup wns 50.9 tns 0.0, hold wns 50.9
   fast: setup wns 295.1 tns 0.0, hold wns 11.8
   34 passed, 0 failed          (floorplan check)

Timing is with ideal clocks and placement parasitics. The worst
register-to-register paths are the APB response capture (+383 ps), the
asynchronous clears of the three link registers have +362 ps against their
1111 ps bound. Not run at this level: the scan stitching of the top's own
flops (the stitch script handles one clock domain), routing, IR and the
flat clock report on routed parasitics.
