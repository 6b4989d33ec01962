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
is raised to 15 ps for the next run. The register spread inside the lane
grew from 12 to 31 ps at SS, against the plan's 25 ps, with the new RTL's
clock gates; the flat clock report judges it with the top.
