engine-buffers: the top's repair buffers
========================================

22,928 of the 46,406 routed cells of engine-004 were buffers. ``make -C
flow/engine buffers`` (``scripts/repair_buffers.tcl``) counts the repeaters
of the final database by the net group that they serve, by the reach of the
net from its driver to its farthest sink, and by the step that named them,
and follows the hold buffers to the pins where they lead. It counts every
one-input buffer or inverter on a signal net, synthesis's own included, so
its totals lie above the flow's buffer count.

::

   engine-004                                     engine-008
   repair buffers: 27974 repeaters                repair buffers: 20504 repeaters
     group claims                 5283 on 2153      group claims                 3197 on 1836
     group completion             4185 on 1200      group completion             2242 on  952
     group headers_to_lanes       3039 on  499      group headers_to_lanes       3006 on  498
     group top_logic              9913 on 3442      group top_logic              6357 on 2999
     reach 0-50     um  13885 on 5883               reach 0-50     um   7607 on 4826
     reach 150-300  um   6894 on 1221               reach 150-300  um   7141 on 1273
     named hold                      11973          named hold                       3652
     named load_slew                  5647          named load_slew                  5966
     named rebuffer                   4618          named rebuffer                   4823
     named _                          5335          named _                          5276
                                                    hold buffers lead to register SI  2973 pins

Cause
-----

The largest group was hold buffers, 11,973, most of them on short nets
inside the north and east strips. They stood against the spread of the top's
clock: free and gated flops of one region 90 to 170 ps apart, and the leaf
balance's delay cells on top (runs/engine-005-clock.rst). The groups of long
wires (headers to the lanes, lane results, claims to the lanes) kept their
counts, since their slew buffers follow the wire length between the strips
and the lanes' pins.

Fix
---

The clock rebuild of engine-005 to engine-008 put the top's registers within
18.3 ps of each other at SS, and the hold buffers fell to 3,652. Of these,
the chains lead to 2,973 scan inputs: a scan flop's inverted output feeds
the next flop's scan input directly, and at FF its clock-to-output is
shorter than the scan input's hold time with the 8 ps uncertainty, whatever
the skew. The slew buffers on long wires (5,966, named ``load_slew``) and
setup's rebuffering (4,823) are the cost of the distance between the strips
and the lanes' pins; the placement estimate's wire resistance lies about a quarter
above the mean of the routed layers on those nets (32 against 26
ohm/um), which was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-004
     - engine-008
   * - routed cells (flow)
     - 46,406
     - 38,727
   * - buffers (flow)
     - 22,928
     - 15,636
   * - hold buffers
     - 11,973
     - 3,652
   * - cell area (um2)
     - 5,603.1
     - 4,945.7
