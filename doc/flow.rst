Lane implementation flow
========================

The lane (``match_lane``) is built from its RTL to a placed layout by the
make targets of ``flow/lane``, each of which keeps its results in a folder of
its own under ``build/lane``. The layout stages are those of
OpenROAD-flow-scripts, configured by ``flow/lane/config.mk`` and extended by
the project's hook scripts. The tools that run each step, and their
versions, are listed in the README of the ``tools`` folder. The constraints
are given in "Timing constraints".

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - target
     - folder
     - work
   * - ``synth``
     - ``build/lane/synth``
     - synthesis at the SS corner with LVT, RVT and SLVT cells, and import of
       the netlist into the flow
   * - ``floorplan``
     - ``build/lane/floorplan``
     - die size, scan swap, macros, taps, power grid and pins
   * - ``place``
     - ``build/lane/place``
     - a first global placement and scan stitching, then the flow's
       placement, port buffers, repair and legalization; the placed DEF and
       the timing report ``timing.rpt``
   * - ``check``
     - ``build/lane/place``
     - ``scripts/check_floorplan.tcl`` on the placed DEF (``check.log``)

Each stage has a key file, the hash of the contents of its inputs and
settings. A stage is redone only when its key changes, so touching a file or
rebuilding an earlier stage to the same result redoes nothing. Runs use eight
threads (``THREADS``).

Synthesis
---------

Registers keep their RTL names and polarity and are mapped only to
``DFFHQNx*``, whose scan twins are ``SDFHx*``. Clocks are gated only by the
RTL's ``clock_gate`` instances. The flow bars the platform's smallest cells
(``*x1p*``, ``*xp*``), ``DFFHQx4``, the falling-edge flops and the latches in
both synthesis and layout, because the platform's own list is replaced on the
flow's command line. LVT is named first, so the taps, tie cells and fill are
LVT. The SLVT share is counted in the synthesis and placement reports against
the specification's limit of 35%.

Floorplan
---------

The die is sized from the netlist in the floorplan step (``size.tcl``). The
cell area counts each ``DFFHQN`` as the ``SDFH`` that replaces it, the taps
are estimated at one every 25 um of each row and one at each end, and the
core is made large enough for cells, taps and macros to fill 54% of it at an
aspect ratio of 1.4:1. The core lies 1.08 um (four rows) inside the die on
every side, which keeps the supply straps clear of the pins.

The four ``fakeram7_64x256`` macros are found by their names and placed by
their role in the data flow (``macros.tcl``). The posted pair stands at the
south edge and the unexpected pair at the north edge. Each ``_lo`` macro is
flush with the west edge of the core and mirrored (MY), and each ``_hi``
macro is flush with the east edge in R0, so that both pin edges face the
walkers in the column between them. The macros' origins lie on the M4 track
pitch, so their pins lie on tracks. Because the macros are flush with the
core edge, the rows that the taps cut 5 um beside them (``MACRO_ROWS_HALO_X``)
form a keep-out in front of each pin edge, where the 523 pins of a macro fan
out. Above and below the macros the rows are cut 1 um away.

The grid (``pdn.tcl``) has rails on M1 and M2, M5 straps of 0.12 um every
5.4 um and M6 straps of 0.288 um every 10.8 um. The M6 straps are the lane's
supply pins, which the top reaches from M7. The macros' M4 supply rails join
the M5 straps that cross them. With the lane's load at about 2 uA/um2, the
static drop from the M6 straps to the M1 rails is estimated at under 1 mV
(rails 0.06 mV, rail-to-M5 vias 0.15 mV, M5 0.2 mV, M5-to-M6 vias 0.3 mV),
against the lane's share of 4.2 mV.

Pins
----

Every signal pin lies on the north edge on M5, spread over the free M5 tracks
of the edge, with the tracks under the supply straps left out
(``pins.tcl``). The order follows the top floorplan from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - reason
   * - ``hdr_*``
     - header dispatch lies in the top's west strip
   * - ``op_*``
     - host dispatch in the north strip
   * - ``claim_down_*``
     - the claims unit in the middle of the north strip
   * - ``rst_n``, ``bist_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - control, in the middle
   * - ``claim_up_*``, ``claim_oldest_*``
     - the claims unit
   * - ``match_*``
     - the completion unit lies in the top's east strip

``clk`` is on M4 at the middle of the west edge, where the top's H tree ends.
Signals route on M2 to M6.

Scan
----

After the floorplan every ``DFFHQN`` is replaced by the ``SDFH`` of the same
size and threshold under the same name, and its ``SE`` joins ``scan_en``
(``flow/common/scan_swap.tcl``). The pins are fixed by then, so the flow skips
its placement without pins, and the stitching hook places the cells once
itself (``flow/common/scan_stitch.tcl``). The scan flops are then cut into 16
vertical strips of equal count, west to east, and chain *k* runs down strip
2 *k* and back up strip 2 *k* + 1, from ``scan_in[k]`` to ``scan_out[k]``,
so that both of its ends lie near the north edge. ``SDFH`` has only ``QN``,
so the chains invert. No chain ends on a synchronizer's first stage (a
register named ``*first_stage*``), and no chain holds more than 1,500 flops.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow's
configuration, and fails unless:

- the settings name 54% utilization, an aspect of 1.4, M6 as the top routing
  layer, eight chains and at most 1,500 flops a chain;
- cells, taps and macros fill the core to within two points of 54%, and the
  die's aspect ratio lies within 0.02 of 1.4;
- the four list macros stand as described above, with their pins facing the
  column and no cell in the keep-out before their pins;
- every signal pin lies on the north edge, ``clk`` at the middle of the west
  edge, no pin above M6, every supply pin and strap on or below M6;
- eight chains, traced through buffers and inverters, run from each
  ``scan_in`` to its ``scan_out``, none longer than 1,500 flops or ending on a
  synchronizer's first stage, and every scan flop lies on one.

It was seen to fail on a placed DEF whose ``u_posted_lo`` macro had been
turned to R0, with its pins facing the west edge.
