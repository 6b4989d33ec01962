lane-006: routed lane and views
===============================

One make run (``make -C flow/lane all equiv``, 335 s on eight threads) on
the lane RTL of 09:06 (``lane_claims.sv`` 7f7f5955, ``lane_list.sv``
5a745041, ``lane_order.sv`` 26ca9c94, ``lane_pkg.sv`` 2defd44c,
``match_lane.sv`` a3a4d16a, ``lane_fifo.sv`` 97791953), with the settings
of lane-001 to lane-005: SLVT tree with a skew limit of 12 ps, hold margin
10 ps, global-route adjustment 15% and one site of padding in global
placement. It reached the final database, the GDS and the three views, and
the equivalence check proved the placed netlist in 26 s.

The die is 179.55 x 128.25 um (54.0% at the floorplan). Synthesis gave
34,839 cells, of which 7,803 registers; the routed lane holds 41,468 cells
(6,357 um2), 574 of them in the clock tree (549 SLVT buffers, 24 clock
gates of the RTL and the 4 buffers of the macro clock pins).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - SS latency mean / max (ps)
     - SS / FF spread (ps)
   * - placement (ideal clock)
     - -27.3
     - -1,630
     - 19.9
     - 2.6
     -
     -
   * - clock tree and repair
     - +22.0
     - 0
     - 27.9
     - 10.0
     - 200.1 / 208.0
     - 11.8 / 17.2
   * - global route and repair
     - +17.1
     - 0
     - 29.8
     - 11.5
     - 208.2 / 215.8
     - 16.0 / 23.8
   * - routed, extracted
     - +25.0
     - 0
     - 29.9
     - 11.3
     - 191.3 / 198.5
     - 14.4 / 16.0

Setup at FF was +229 ps at the end. The global route left no gcell edge
over capacity, and detailed routing went from 4,351 violations in its first
iteration to none.

Sign-off on this layout (``signoff run signoff/lane.toml --only
placement,routing,electrical,parasitics,slack,corners,clocks``, 39 min on a
shared machine) passed every item of those checks, with extraction of its
own:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 899 s
   PASS  electrical   19 of 19 items passed, 1106 s
   PASS  slack        54 of 54 items passed, 1113 s
   PASS  clocks       15 of 15 items passed, 2351 s
   figures: ... setup_slack_ns=0.034692 hold_slack_ns=0.011066

.. list-table::
   :header-rows: 1

   * - figure
     - flow's report
     - sign-off
   * - func setup WNS at SS
     - +25.0 ps
     - +34.7 ps
   * - func hold WNS at SS, FF
     - 29.9, 11.3 ps
     - 29.7, 11.1 ps
   * - mean register latency at SS, FF
     - 191.3, 122.7 ps
     - 191.3, 123.1 ps
   * - clock skew (largest corner)
     - 16.0 ps
     - 16.3 ps
   * - port skew
     -
     - 7.2 ps
   * - clock slew at TT
     -
     - 31.1 ps

What limits timing
------------------

The worst setup path runs from ``g_list[1].u_list.pool[63]`` through an AO32
and 15 OA331 gates in a row to ``g_list[1].u_list.free_bucket[0]``, the
search for a free bucket over the pool: 1,021 ps of cells at SS, on a clock
that launches 29 ps later than it captures (18.6 ps of it given back as
reconvergence pessimism). Nothing else in the path can be sized away; a
search in a tree rather than a chain would shorten it. The worst hold ends
are scan paths from one flop's QN to the next flop's SI, 11 ps at FF.

Hand-off
--------

``build/lane/views``: ``match_lane.lef`` (signal pins on M5 at the north
edge, ``clk`` on M4 at the middle of the west edge, supply pins on the M6
straps), ``match_lane_slow.lib``, ``match_lane_typical.lib`` and
``match_lane_fast.lib``, each written in a session with its own corner
alone. The clock to output of ``hdr_ready`` at the least load reads 434.8,
313.1 and 245.4 ps in the three views.

Not checked: bench, equivalence of the final netlist, rtl, crossings,
power, IR, the DRC deck and LVS were not run; flat timing with the engine
was not run. Every figure is of this one RTL state, which was still being
edited.
