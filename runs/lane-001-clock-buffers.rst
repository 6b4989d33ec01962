lane-001: clock tree buffers
============================

The first clock tree of the lane, built by the tree builder with its own
choice of cells, reached a mean register latency of 272 ps at SS with
derates, against the lane's budget of 250 ps (specification, section Clock
tree). The builder took RVT buffers (209 BUFx10, 53 BUFx12, 47 BUFx24 and
13 others) in five levels, with 37.7 ps of slew at the registers.

The same placed lane (RTL of 07:19, 8,686 flops) was given the tree again
with the buffers of one threshold alone (``-buf_list``), with the skew held
to 20 ps and the macros' clock pins held back as in the flow. Latencies are
those of sign-off's mean-arrival procedure, midway between early and late, over the
register clock pins, with placement estimates:

.. list-table::
   :header-rows: 1

   * - buffers
     - levels
     - SS mean (ps)
     - SS spread (ps)
     - FF mean (ps)
     - cells
   * - builder's choice (RVT)
     - 5
     - 272.1
     - 5.3
     - 151.2
     - 322
   * - LVT
     - 5
     - 217.3
     - 3.9
     - 138.6
     - 237
   * - SLVT
     - 5
     - 177.8
     - 5.2
     - 118.5
     - 225

The flow now builds the tree from SLVT buffers (``CTS_ARGS`` in
``flow/lane/config.mk``). LVT would meet the budget with 33 ps to spare
before routing; SLVT leaves 72 ps for routing and for the top's tree, and
less latency means less of the 5% derate outside the common path. The 225
SLVT cells are 0.4% of the lane's cells, against the limit of 35%.

Not checked here: the trial trees were not routed; the routed latency of the
chosen tree is in lane-002.
