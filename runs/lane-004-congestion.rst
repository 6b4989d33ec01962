lane-004: congestion at global routing
======================================

Since lane-002 the global-route stage stops when its last route leaves a
gcell edge over capacity. On the RTL of 08:07 it stopped with the
adjustment at 20% (one edge), and on that of 08:21 with the adjustment at
15% (three edges):

.. code-block:: text

   global route: 3 gcell edges over capacity
   	comment: capacity:17 usage:18 congestion:1
   	bbox = (95.1900, 107.1600) - (95.7600, 107.7300) on Layer -
   	comment: capacity:21 usage:22 congestion:1
   	bbox = (98.6100, 110.0100) - (99.1800, 110.5800) on Layer -

The edges lie on M2 and M4, 25 um below the north edge in the middle of the
column between the unexpected list's macros, where the walkers of that list
meet the registers at the north-edge pins. Over the die only 25% of the
tracks were in use (M4 the most, 37%); the congestion is a local peak of
cell density, and lowering the adjustment alone moved it, since
routability-driven placement reads the same adjustment.

On the placed lane of 08:21, placement, the tree and global routing were
run again with the settings below, all else as in the flow (global-route
slack at SS after repair):

.. list-table::
   :header-rows: 1

   * - adjustment
     - placement
     - edges over
     - SS slack (ps)
   * - 15%
     - density 0.50
     - 3
     - (stopped)
   * - 15%
     - density 0.45
     - 0
     - +18.0
   * - 15%
     - density 0.50, one site of padding
     - 0
     - +16.3
   * - 25%
     - density 0.45
     - 10
     - +19.5
   * - 25%
     - density 0.50, one site of padding
     - 7
     - +19.2

The flow now pads every cell by one site on each side in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), which spreads the peak, and keeps
the density of 0.50 that the placement trials chose for timing; the
adjustment stays at 15%. In lane-002 detailed routing closed with no
violation from a global route with two edges over at 25%, so 15% leaves the
detailed router enough room on this lane; the final layout's router
violations are in lane-006.

Not checked: the trials ran on one netlist and one placement seed each.
