lane-009: the lane RTL of c2bf663 to GDS
========================================

The lane RTL with the faster walk starts and the 8-bit claim decision
(commits 61b5baf and c2bf663) went from synthesis to the GDS and views in one
make run on eight threads. Two settings changed against lane-008: the die is
sized for the routed cells (``LANE_CELL_GROWTH`` 11%, since the routed cells
of lane-008 covered 10.6% more than the synthesized netlist with its scan
flops and put the routed lane at 56.8%), and repair keeps slews 10% under the
library's limit, because sign-off's electrical check on lane-008 found eight
repair buffers 4 ps over the 320 ps limit at SS.

::

   lane size: cells 6016.1 um2 (7820 flops as scan flops), 6677.9 um2 with growth, macros 6224.4 um2
   lane size: die 186.354 x 133.110 um, core 184.194 x 130.950 um, 51.3% at the floorplan
   global route: 0 gcell edges over the adjusted capacity, 2 allowed
   [INFO DRT-0199]   Number of violations = 0.
   cells 44975, area 6714.1 um2 (flops 7820, buffers 5061, clock tree cells 729)
   thresholds: LVT 5448 (12.1%), RVT 36814 (81.9%), SLVT 2713 (6.0%)
   slow: setup wns 23.1 tns 0.0, hold wns 27.1
   fast: setup wns 217.5 tns 0.0, hold wns -0.3
   slow clock: 7824 registers, latency min 211.7 mean 219.8 max 242.6, spread 31.0

Global route ended with no edge over capacity, where lane-008 needed the
allowance of two: the larger die leaves the walker column more tracks.

One input register, ``header_data[86]``, missed hold at FF by 0.3 ps after
routing; repair had left it at the 10 ps margin after the tree. The margin
was raised to 15 ps (f63f6a7) and the lane made again from the floorplan.
That run is the lane that the engine of engine-004 uses and that the whole
sign-off of the lane judges:

::

   cells 45431, area 6735.7 um2 (flops 7820, buffers 5366, clock tree cells 729)
   thresholds: LVT 6492 (14.3%), RVT 34297 (75.5%), SLVT 4642 (10.2%)
   slow: setup wns 29.8 tns 0.0, hold wns 34.7
   fast: setup wns 217.4 tns 0.0, hold wns 3.8
   slow clock: 7824 registers, latency min 212.0 mean 219.9 max 242.3, spread 30.3
   views: mean flop clock latency 204.6 ps over 7820 flops

.. list-table::
   :header-rows: 1

   * - figure
     - hold margin 10 ps
     - hold margin 15 ps
   * - cells
     - 44,975
     - 45,431
   * - SS setup WNS (ps)
     - +23.1
     - +29.8
   * - FF hold WNS (ps)
     - -0.3
     - +3.8
   * - SLVT share
     - 6.0%
     - 10.2%
   * - register spread at SS (ps)
     - 31.0
     - 30.3

On the final DEF the project's checks read 54.0% utilization (target 54%),
aspect 1.400:1, 10.2% SLVT, every pin on its edge and eight chains of 977 or
978 flops. The scan shift simulation of the final netlist compared 524 bits
over the eight chains with no mismatch, and the four-state simulation found
none of the eight control outputs unknown in 200 cycles after reset. The
register spread inside the lane, 30 ps at SS, is over the plan's 25 ps; the
new RTL brought more clock gates, and the lane's tree builder does not
balance gated branches against free ones.
