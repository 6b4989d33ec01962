lane-005: clock skew limit
==========================

From the RTL of 08:34 on, the lane gates its clocks (24 clock gates with
the test enable on ``scan_en``), and the tree grew from five levels to
seven. With the tree builder's skew limit at 20 ps, the routed lane of the
RTL of 08:57 came within 1.3 ps of the lane's skew budget of 25 ps
(specification, section Clock tree):

.. code-block:: text

   slow: setup wns 25.3 tns 0.0, hold wns 20.8
   slow clock: 7807 registers, latency min 172.1 mean 182.1 max 195.8, spread 23.7

The spread is that of the register latencies, midway between early and
late, which sign-off counts as the clock skew. It was already 23.2 ps after
the tree and its repair. The tree builder keeps back about 17 ps for what
legalization and routing may add, and a limit above that lets it spend the
rest as skew on purpose, for setup. With a limit of 12 ps it balanced the
tree instead (6.3 ps straight after the tree, against 23.8 ps at 20).

The same placed lane was taken to the routed, extracted layout again with
the limit at 12 ps:

.. list-table::
   :header-rows: 1

   * - limit
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - SS latency mean (ps)
     - SS spread (ps)
     - FF spread (ps)
     - clock tree cells
     - SLVT share
   * - 20 ps
     - +25.3
     - 20.8
     - 9.6
     - 182.1
     - 23.7
     - 19.0
     - 317
     - 7.1%
   * - 12 ps
     - +37.5
     - 29.9
     - 10.4
     - 200.6
     - 18.0
     - 14.7
     - 583
     - 11.1%

The balanced tree met setup better too, so the flow now gives the tree
builder 12 ps (``CTS_ARGS``). It costs 18 ps of latency, which stays 49 ps
under the budget of 250 ps, and 266 more SLVT buffers. TNS was 0 and
detailed routing left no violation in both runs.

Not checked: one placement and one netlist; the spread still grows by
about 11 ps between the tree and the routed layout, through the repairs.
