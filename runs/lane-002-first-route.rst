lane-002: first route to GDS
============================

The first run of the lane through the clock tree, global and detailed
routing, fill and the final database, on the RTL of 07:25 (``lane_list.sv``
8830ba69, ``lane_order.sv`` 89fff323, ``lane_claims.sv`` 73dfc455,
``match_lane.sv`` 235f72b1). The RTL met the clock in synthesis for the
first time (1 ps to spare by synthesis's estimate) and placed at +2.8 ps.

Every stage ran and detailed routing closed with no violation. Two settings
were changed after it.

Hold
----

Repair kept 6 ps of hold in hand on the estimated wires (the flat-timing
margin), but the extracted layout read 3.8 ps at FF, on a scan input:

.. code-block:: text

   fast: setup wns 234.9 tns 0.0, hold wns 3.8
   header_data[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  139.5  143.3    3.8 (MET)
   header_data[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  138.1  141.9    3.8 (MET)

Routing took 3 ps of what repair had left on global routes (7.0 ps), so the
hold margin of repair (``HOLD_SLACK_MARGIN``) was raised from 6 to 10 ps.

Congestion
----------

With the platform's global-route adjustment of 25%, the last global route
left two gcell edges one track over, near the posted list's walkers:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:17 usage:18 congestion:1
   	bbox = (116.2800, 6.8400) - (116.8500, 7.4100) on Layer -

Detailed routing went from 6,257 violations in its first iteration to none
in its fifth. The global-route stage now stops when its last route leaves
any edge over capacity (the check was run on this report and failed), and
the adjustment was lowered to 20% (``flow/lane/fastroute.tcl``); lane-004
lowered it further.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - SS latency mean (ps)
     - SS spread (ps)
   * - placement (ideal clock)
     - +2.8
     - 17.0
     - 1.2
     -
     -
   * - clock tree
     - +25.8
     - 26.3
     - 5.9
     - 172.3
     - 10.4
   * - global route
     - +16.0
     - 30.8
     - 7.0
     - 182.7
     - 16.0
   * - routed, extracted
     - +22.6
     - 32.7
     - 3.8
     - 163.5
     - 12.0

Cells at the end: 52,271 (7,768.8 um2, flops 8,718, clock tree cells 213),
no router violation. TNS was 0 at every stage and corner. The worst setup
path runs through a chain of 17 AO331/OA331 gates from
``g_list[1].u_list.pool[60]`` to ``g_list[1].u_list.free_bucket[0]`` (a
search for a free bucket over the pool), 1,034 ps of logic at SS.

Not checked: sign-off was not run on this layout; the views were written
only after a fix to the view script, which read a variable that the
flow's Liberty script had cleared.
