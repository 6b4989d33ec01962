lane-007: the committed lane stops at global route
===================================================

``make -C flow/lane all`` (four threads) on the lane RTL of commit 94d407a,
with the settings of lane-006. Synthesis gave 35,726 cells (7,811
registers), the die came out at 180.68 x 129.06 um (54.1% at the floorplan),
and the clock tree closed setup, but global routing stopped the run:

::

   placed:   slow: setup wns -98.5 tns -95026.1, hold wns 18.0
   tree:     slow: setup wns 12.4 tns 0.0, hold wns 24.3
             fast: setup wns 207.9 tns 0.0, hold wns 10.0
             slow clock: 7815 registers, latency mean 221.4, spread 17.1
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   global route: 4 gcell edges over capacity

The flow refuses to route in detail with any edge over capacity, so the
routed figures of the README stay those of lane-006, on the RTL of 09:06.
Against lane-006 the placed lane misses setup by more before the tree
(-98.5 against -27.3 ps) and the tree ends 30 ps later at SS; the SLVT share
after the tree rose from 2.6% to 12.9% as repair reached for speed. The
congested edges and their cause were not examined in this session: the next
run reads the congestion map first.
