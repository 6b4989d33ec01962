Lane implementation flow
========================

The lane (``match_lane``) is built from its RTL to a routed layout, its GDS
and its hand-off views by the make targets of ``flow/lane``, each of which
keeps its results in a folder of its own under ``build/lane``. The layout stages are those of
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
   * - ``equiv``
     - ``build/lane/equiv``
     - equivalence of the placed, stitched netlist with the RTL
   * - ``early``
     - ``build/signoff/lane-early``
     - sign-off's early checks on the placed DEF
   * - ``cts``
     - ``build/lane/cts``
     - clock tree, macro clock pins, constraints read again, setup and hold
       repair at SS and FF
   * - ``grt``
     - ``build/lane/grt``
     - global route, repair on its wires, congestion check
   * - ``route``
     - ``build/lane/route``
     - fillers, detailed route
   * - ``final``
     - ``build/lane/final``
     - final database, DEF, netlist, parasitics and GDS, routed timing
   * - ``views``
     - ``build/lane/views``
     - abstract LEF and one Liberty view for each corner

``make -C flow/lane all`` builds every stage up to the views. Each stage
has a key file, the hash of the contents of its inputs and settings, and
saves its database. A stage is redone only when its key changes, so touching
a file or rebuilding an earlier stage to the same result redoes nothing.
Synthesis reads a copy of the RTL taken when it starts
(``build/lane/synth/rtl``), so that an edit during a run shows in the key of
the next run rather than in this one. Runs use eight threads (``THREADS``).
Every stage from placement on writes ``timing.rpt`` into its folder: cells
and thresholds, setup and hold slack at SS and FF, register clock latency
and its spread, and the worst endpoints and paths.

``make -C flow/engine buffers`` counts the repeaters of the top's final
database with ``scripts/repair_buffers.tcl`` and writes them to
``build/engine_flow/final/buffers.rpt``. Every tree of buffers and
inverters below a driver is counted once, by what the net joins (scan
chains, lane pins, the claims unit and so on) and by the reach from the
driver to its farthest load. Each repeater is also counted by the step that
placed it, read from its name (hold repair, slew repair, setup rebuffering,
synthesis), and the report lists the pins that the hold buffers lead to. On
the top it counts 21,983 repeaters on signal nets in run engine-018, against
27,974 in engine-004 and 20,504 in engine-008, with 5,249 hold buffers
against 11,973 and 3,652. Most of the pins behind the hold buffers of
engine-018 are scan inputs (4,190 of 6,834 pins are ``SI`` pins).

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

``make -C flow/lane units`` synthesizes the lane again with every module
kept as its own block and writes the cells, registers and area under each
instance of ``match_lane`` to ``build/lane/units/units.txt``.
``make -C flow/engine units`` does the same for the top. The run stands
apart from the stages and is in none of their keys. Its figures are given in
the specification, section "Cells by unit".

``make -C flow/lane units ENTRIES_PER_BUCKET=2`` counts the lane at two
entries a bucket, in ``build/lane/units_2``. The parameter reaches this run
alone, and every other target of the lane refuses it, so the lane's own
synthesis and layout stay at the default.

Floorplan
---------

The die keeps the frozen outline of 186.354 x 133.110 um, set by its height
(``LANE_DIE_HEIGHT``) and the aspect ratio of 1.4:1, so that the top's
floorplan does not move when the lane's netlist changes. A die sized from
the netlist (187.866 x 134.190 um in run lane-013) left single nets over
gcell edges of no capacity in the top's channels, and the engine's global
route failed (run engine-013). The floorplan step (``size.tcl``) still
reports the size that the netlist asks for. The cell area counts each
``DFFHQN`` as the ``SDFH`` that replaces it and is grown by 11%
(``LANE_CELL_GROWTH``) for repair, the clock tree and hold buffers, the taps
are estimated at one every 25 um of each row and one at each end, and the
core is made large enough for cells, taps and macros to fill 54% of it. For
the netlist of lane-016 this asks for a die 134.059 um tall, against the
outline's 133.110 um. The placement check holds the utilization instead,
and reads 53.1% on the placed lane and 54.5% on the routed lane of lane-016.
The core lies 1.08 um (four rows) inside the die on every side, which keeps
the supply straps clear of the pins.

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
itself (``flow/common/scan_stitch.tcl``). The hook stitches the chains whose
``scan_in`` reaches no cell and whose ``scan_out`` only a tie cell drives, and
their number must be ``SCAN_CHAINS``. Each scan flop belongs to the clock
port that its ``CLK`` pin reaches back through buffers, inverters and clock
gates. Every clock domain gets chains of its own, in proportion to its flops
and at least one, and the largest domain takes the lowest chains. The lane
has the one domain ``clk``.

The flops of a domain are cut into two vertical strips for each of its
chains, of equal count, west to east, and its chain *k* runs along strip
2 *k* and back along strip 2 *k* + 1, so that both of its ends lie near the
edge of the scan pins. In the lane, with 8 chains, chain *k* runs down strip
2 *k* and back up, from ``scan_in[k]`` to ``scan_out[k]`` at the north
edge. ``SDFH`` has only ``QN``, so the chains invert. No chain ends on a
synchronizer's first stage (a register named ``*first_stage*``), and no
chain holds more than 1,500 flops.

The engine's own flops are stitched by the same hook on the free chains 32
to 39. By flop count, its ``clk`` domain takes chains 32 to 38 and its
``apb_clk`` domain chain 39, as the interface gives them, and the hook stops
if the split by count differs from ``SCAN_CLOCK_CHAINS``.

After the engine's detailed placement, ``flow/engine/place_repair.tcl``
repairs setup on the placed wires, since the lanes' pins and the die's edges
lie up to 600 um apart, and then gives every data input a buffer at its pin.
An input counts as buffered only by a buffer within ``PORT_BUFFER_REACH``
(10 um) of its pin. Every other input gets a ``BUFx4_ASAP7_75t_SL``
(``PORT_BUFFER_CELL``) at the pin, held against the later repairs, which
had removed the one of ``hdr_valid`` (run engine-016). With the first buffer
up to 108 um inside, the pin's net was mostly wire, which the engine's
timing views lump into the pin's capacitance, and the views read setup up to
6.8 ps harder than flat timing (run handoff-readback). In engine-020, 160
inputs got a buffer at the pin.

Clock tree
----------

The clock enters at ``clk``, at the middle of the west edge. The tree is
built on the placed lane from SLVT buffers, which met the lane's latency
budget where the tree builder's own choice of RVT buffers did not (run
lane-001). The tree builder is given a skew limit of 12 ps: with a limit
above the reserve that it keeps for legalization and routing (about 17 ps)
it spends the difference on timing, and a limit of 20 ps left 24 ps of the
lane's 25 after routing (run lane-005). Tree wires are estimated as M5
(``set_wire_rc -clock -layer M5``), on which the tree is routed, rather than
by the platform's mean clock wire. The RTL's clock gates stand in the tree,
and the tree builder balances the registers behind them with the others.

.. list-table:: Lane clock budgets, SS with derates
   :header-rows: 1
   :widths: 50 20

   * - figure
     - budget
   * - mean register latency from the ``clk`` pin
     - 250 ps
   * - skew inside the lane
     - 25 ps

The four macros' clock pins are taken off the clock net before the tree is
built (``flow/common/clock_prepare.tcl``), because the tree builder would
give them a tree of their own, clocked apart from the registers. Once the
tree stands, each macro clock pin is driven by a copy of the leaf buffer
nearest to it, fed from the same net and placed in front of the pin
(``flow/common/clock_repair.tcl``). A macro pin loads its buffer more
lightly than the registers' leaves load theirs, so each macro is then moved
up a level of the tree while it comes more than 5 ps after the registers'
mean arrival at SS (``CLOCK_MACRO_TOLERANCE``), or given a ``BUFx2`` SLVT
delay cell while it comes more than 5 ps before it, for up to eight passes
(``CLOCK_MACRO_PASSES``). The delay cell is placed halfway between the
macro's buffer and the driver of the buffer's net, off the macro's pins, and
a step that leaves the macro further from the mean is taken back. Without
this step the macros were the lane's latest registers, and the register
spread was 30.3 ps at SS (run lane-009). The constraints are then read
again, so that the port budgets count from the mean register latency of the built
tree, and setup and hold are repaired at SS and FF. The flow's own repair
after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``), since it would run
with the budgets of the ideal clock.

Hold is repaired with 15 ps in hand (``HOLD_SLACK_MARGIN``). Flat timing at
the top reads hold inside a block 4 to 6 ps worse than the block alone, and
routing took 3 ps of what repair had left on global routes (run lane-002).
With 10 ps, an input register stood 0.3 ps short of hold at FF after routing
(run lane-009).

The top builds its clock in the same stage with scripts of its own, given in
Engine floorplan, section Clock. Before the tree builder, ``clock_tree.tcl``
(``PRE_CTS_TCL``) places the trunk, the H and the three taps, sorts the top's
clock sinks by strip, and gives each strip a root for its free flops, one
for its clock gates and one for its memories. The builder then grows a tree
below each root and below the output of every clock gate. The trunk, H and
tap nets take a rule of twice the width and spacing on M4 to M7. After the
builder, ``clock_balance.tcl`` (``POST_CTS_TCL``) balances on placement
estimates in three steps: the gate groups of each strip against their mean,
the free, gated and memory roots of each strip against each other, and the
strips against the lanes' registers, whose latency it takes from the lane
pins and ``ENGINE_LANE_CLOCK_LATENCY``. It then reads the constraints again
and repairs setup and hold as the lane does. The procedures of the balance
are in ``clock_procs.tcl``, which the ECO round's trim shares.

Routing
-------

Global routing keeps 15% of each layer's tracks for detailed routing
(``flow/common/fastroute.tcl``), at both levels. Congestion is judged at
global routing: the ``grt`` stage fails if its last route leaves more gcell
edges over their adjusted capacity than the level allows
(``GRT_EDGES_OVER``, counted in ``reports/congestion_post_recover_power.rpt``),
or more edges short of tracks before the adjustment than it allows
(``GRT_EDGES_SHORT``, read from the router's last overflow summary). The lane
allows two edges over and none short, after lane-008's walker column. The top
allows ten over, after engine-003's crossing, and three short: where a top M7
strap over a north lane covers a gcell's whole column, the gcell edge on the
lane's south edge has no capacity, and a net from the north strip to the south
lanes' pins that the global router takes straight down crosses it. One such
edge carried a net in engine-008, engine-018, engine-021 and engine-023,
two in engine-022 and three in a trial of its RTL, and detailed routing took each
net round the strap with no violation. The earlier test of edges
without free tracks looked for a message that the router does not print, so it
could not fail; the present test, run on the log of engine-018 with none
allowed, stops the stage. The
router's own count after detailed routing and sign-off's routing check
judge what is left. Global placement pads every cell by one site on each
side, which spreads the walkers north of the middle of the column (run
lane-004). Setup and hold are repaired again on the global routes. Filler
and decap cells are placed before detailed routing
(``flow/common/fillers.tcl``), so that the router sees their M1 shapes.
Signals route on M2 to M6 and the clock on M4 to M6, and nothing lies above
M6.

A level that names ``ECO_SCRIPT`` runs one ECO round on the routed database
before the final stage (``flow/common/eco.tcl``, stage ``eco``). It extracts
the routed database at both corners and removes the fillers. A level that
names ``ECO_CLOCK_TCL`` then has that script trim its clock on the extracted
wires, and a level that names ``ECO_REPAIR_DESIGN`` repairs slew and load on
them, which the estimates of the earlier stages miss on long scan-enable
branches (run engine-016). The round repairs setup and hold with margins of
its own (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``), places only the new and resized
cells around the locked rest, removes the wires of every signal and clock net
on such a cell and routes them again, and puts the fillers back. The top
uses it with margins of 5 ps for setup and 8 ps for hold, with the slew
repair, and with ``clock_trim.tcl``, which runs the root and lane steps of the clock balance
again on the extracted wires (Engine floorplan, section Clock). The trim's
delay cells are new cells, so the clock nets on them are routed again with
the rest. On engine-004, before the trim existed, the round took setup from
-9.8 to +0.4 ps at SS and hold from -19.2 to +13.8 ps at FF, with 551 hold
buffers. On engine-017 the slew repair of the round, with the scan enable still
constant, added 4 buffers and resized 3 cells and left 152 scan-enable pins
over the limit in sign-off; on engine-018, with the case lifted, it added 11
buffers and resized 13 cells, the hold repair added 620 hold buffers, and the flow's
timing after the round reads setup +60.1 ps at SS and hold +27.2 ps at SS
and +10.8 ps at FF.

The ``final`` stage writes ``6_final.odb``, ``6_final.def``,
``6_final.gds``, the netlist ``6_final.v`` and the extracted parasitics
``6_final.spef`` into ``build/lane/final``, the files that
``signoff/lane.toml`` names. Its timing report reads the parasitics once for
each corner. At the top the GDS merge takes the lane's own GDS, and the
claims register file, for which the platform has no layout, stays an empty
cell of its LEF outline, as sign-off reads it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file in ``build/lane/views``
     - contents
   * - ``match_lane.lef``
     - abstract: outline, pins, supply pins on M6, obstructions on the
       layers in use
   * - ``match_lane_slow.lib``
     - timing model at SS
   * - ``match_lane_typical.lib``
     - timing model at TT
   * - ``match_lane_fast.lib``
     - timing model at FF

Each timing view is written in a session with its own corner alone,
because with several corners loaded every view gets the slow corner's clock
to output, which would hide hold misses at the top. The views are written
from the routed layout and its parasitics, with a copy of the functional
constraints from which the ``set_driving_cell`` lines are removed, because
the timing model would otherwise count the port's driving cell into every
arc (about 25 ps). The constraints' derates stay in the views.

Equivalence
-----------

``make -C flow/lane equiv`` proves the placed netlist, with its scan chains
stitched, equal to the RTL that was synthesized (``tools/equiv.sh``). The
scan enable is held at 0, the scan outputs are removed from both sides, and
the macros are compared at their pins. Only a proof passes. A passing run
takes about 20 s, and a run is stopped after 240 s (run lane-003).

``make -C flow/lane early`` runs sign-off's early checks (constraints,
exceptions and taps) on the placed DEF.

Netlist tests
-------------

The make targets of ``flow/common/test.mk`` test a level's netlist, by
default the final one (``SIM_NETLIST``), and at the engine with the lane's
final netlist (``SIM_BLOCKS``). The simulations run in four states with the
platform's cell models, copied under the names of the LVT and SLVT cells,
and the models of the macros in ``rtl/models``. The simulator is named in
``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - target
     - test
   * - ``scan-shift``
     - ``scripts/scan_trace.py`` traces every chain from ``scan_in`` along
       ``SI`` and ``QN``, through buffers, inverters and the lanes, to the
       ``scan_out`` of its index, and gives its length and parity. It fails
       on a chain that forks, stops or ends elsewhere, holds more than
       ``SCAN_MAX_LENGTH`` flops, ends on a first stage or mixes clocks, and
       on a scan flop on no chain. ``tb/scan_shift_check.sv`` then holds
       ``scan_en`` and ``test_mode`` at 1, shifts a pseudo-random stream into
       every chain with all clocks at the core period, and compares each
       ``scan_out`` with the stream delayed by exactly the traced length and
       inverted by its parity, for 64 edges after the longest chain is full.
   * - ``four-state``
     - From all-X, the resets are held for 16 cycles of the slowest clock
       with the clocks running, and released. The control outputs (``ready``
       and ``valid`` ports, ``apb_pready``, ``apb_pslverr``, and at the lane
       ``bist_done`` and ``bist_fail``) must be neither X nor Z at every
       falling edge of ``clk`` for 200 cycles. Inputs are idle: valids low,
       readys high.
   * - ``scan-enable``
     - ``flow/common/scan_enable.tcl`` walks the ``scan_en`` tree of the
       placed database through buffers and inverters and writes the fanout
       of every driver into ``place/scan_enable.rpt``. It fails on a driver
       of more than 100 loads, on an ``SE`` pin reached inverted, and on a
       scan flop or clock gate off the tree.
   * - ``sim-cases``
     - the first two tests on the small netlists of ``tests/cases``: a good
       case of each, a cut chain, a chain with one ``SE`` tied low, and a
       control output whose register no reset reaches, each of which must
       fail for its own reason.

Results
-------

.. list-table:: Routed lane, run lane-016 (commit e45c96b), flow's own report
   :header-rows: 1
   :widths: 50 20 20

   * - figure
     - SS
     - FF
   * - setup WNS, TNS
     - +32.3 ps, 0
     - +217.5 ps, 0
   * - hold WNS
     - 35.4 ps
     - 11.6 ps
   * - mean register clock latency
     - 203.4 ps
     - 130.1 ps
   * - spread of register clock latencies
     - 16.2 ps
     - 13.0 ps
   * - cells (area)
     - 45,671 (6,858.5 um2)
     -
   * - SLVT cells
     - 4,993 (10.9%)
     -
   * - gcell edges over capacity, router violations
     - 0, 0
     -

Sign-off's whole run on lane-016 passed every check, with setup +37.2 ps
at SS and hold +12.0 ps at FF (lane-009: +39.0 ps and +5.4 ps).

Latencies are taken midway between early and late, with derates, as
sign-off takes them. The worst setup path runs from a claim register of the
claim decisions (``u_claims.claim``) through the commit stage's plan to the
location register of its act (``u_order.act_location``), a chain of 28 cells
at SS.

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
