Chip integration
================

The engine (``match_engine``) is placed in the NIC as a hard block, one for each port, so the chip holds two copies. A copy is a die of 542.592 x 339.120 um (1.6:1) that contains the four lanes, the top's own logic and 21 SRAM macros. Signals route on M1 to M7 and leave at pins on the die edges, and M8 and M9 carry only supply, which enters from bumps over the whole block. Everything below is given for one engine placed in R0, with the origin at the die's south-west corner. Figures come from the whole sign-off runs of the layouts on the RTL of commit a871f0a: engine-023, the routed top, and lane-020, the routed lane, which are not released. Release 1.0 is commit 9a489b8 (engine-021 and lane-017). Another run is named where a figure comes from it.

The block is handed over as the final files of the engine flow, with the lane's own files beside them.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - contents
   * - ``build/engine_flow/final/6_final.gds``
     - layout with the lane's GDS merged in. The claims register file has no layout in the platform and is an empty cell of its LEF outline.
   * - ``build/engine_flow/final/6_final.def``
     - routed design, pins and supply straps
   * - ``build/engine_flow/final/6_final.v``
     - netlist of the top, the lanes as instances of ``match_lane``
   * - ``build/engine_flow/final/6_final.spef``
     - parasitics of the top
   * - ``build/lane/final/6_final.v``, ``6_final.spef``, ``6_final.gds``
     - the lane's netlist, parasitics and layout
   * - ``constraints/engine_func.sdc``, ``engine_shift.sdc``, ``engine_mbist.sdc``
     - the engine's constraints in its three modes

``make handoff`` writes the files that the chip needs of both levels into ``build/handoff/lane`` and ``build/handoff/engine``: the layout, the netlist, the abstract, a timing view and parasitics for each corner, the constraints of every mode and the activity of the power-virus run. Each timing view is written in a session with its corner alone, from the functional constraints without driving cells. The engine's views are read back against flat timing of the hand-off netlists and parasitics, and every port check agrees within 2%. Every data input drives a buffer within 10 um of its pin, so the capacitance that a view gives an input pin is that buffer's input and a few microns of wire. Flat timing of the two netlists with both levels' parasitics, as ``make -C flow/engine targets`` reads it, remains the reference for the engine at the chip level.

Pins
----

All 589 signal pins lie on the die edge. Pins on the west and east edges are on M4 and those on the north and south edges on M5. Each pin is 0.024 um wide and 0.084 um deep, and the pins of the links and of the lanes' scan chains stand 0.096 um apart, which is two tracks. The edges carry the links next to the logic that serves them: headers on the west, host operations and APB on the north, completions on the east, and the clock, the core reset and all test pins on the south. The pin constraints are those of Engine floorplan, section Pins.

The tables below were written by ``scripts/pin_table.py`` from the routed DEF of run engine-023 (``python3 scripts/pin_table.py build/engine_flow/final/6_final.def``). Each row is a group of pins with no gap wider than 10 um between neighbours, listed in the order in which they stand along the edge. A part-select gives its bits in that order, so ``hdr_data[127:0]`` has bit 127 at the south end.

.. list-table:: West edge (x = 0), south to north
   :header-rows: 1
   :widths: 58 8 8 13 13

   * - pins in order
     - count
     - layer
     - from y (um)
     - to y (um)
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[127:0]``
     - 130
     - M4
     - 295.020
     - 307.404

.. list-table:: North edge (y = die height), west to east
   :header-rows: 1
   :widths: 58 8 8 13 13

   * - pins in order
     - count
     - layer
     - from x (um)
     - to x (um)
   * - ``host_valid``, ``host_ready``, ``host_data[127:0]``
     - 130
     - M5
     - 240.108
     - 252.492
   * - ``apb_clk``, ``apb_penable``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwrite``, ``apb_rst_n``, ``apb_paddr[11:0]``, ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``
     - 83
     - M5
     - 442.572
     - 450.444

.. list-table:: East edge (x = die width), south to north
   :header-rows: 1
   :widths: 58 8 8 13 13

   * - pins in order
     - count
     - layer
     - from y (um)
     - to y (um)
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[159:0]``
     - 162
     - M4
     - 175.692
     - 191.148

.. list-table:: South edge (y = 0), west to east
   :header-rows: 1
   :widths: 58 8 8 13 13

   * - pins in order
     - count
     - layer
     - from x (um)
     - to x (um)
   * - ``clk``, ``rst_n``
     - 2
     - M5
     - 4.572
     - 6.972
   * - ``scan_out[7:2]``, ``scan_out[23:20]``, ``scan_out[1]``, ``scan_out[19:16]``, ``scan_out[0]``, ``scan_in[7:2]``, ``scan_in[23:20]``, ``scan_in[1]``, ``scan_in[19:16]``, ``scan_in[0]``
     - 32
     - M5
     - 23.148
     - 26.124
   * - ``scan_out[9:8]``, ``scan_out[31:24]``, ``scan_out[15:10]``, ``scan_in[9:8]``, ``scan_in[31:24]``, ``scan_in[15:10]``
     - 32
     - M5
     - 221.964
     - 224.940
   * - ``scan_in[32:37]``, ``scan_out[32:37]``
     - 12
     - M5
     - 412.908
     - 415.500
   * - ``scan_in[38]``, ``test_mode``
     - 2
     - M5
     - 426.828
     - 435.468
   * - ``scan_in[39]``, ``scan_out[39]``
     - 2
     - M5
     - 445.836
     - 454.668
   * - ``scan_en``, ``scan_out[38]``
     - 2
     - M5
     - 466.188
     - 472.428

The supply pins are the M9 straps of the top's grid, which run the height of the die (from y = 2.151 um to 337.620 um on VDD and to 336.969 um on VSS in the DEF of engine-023).

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 48

   * - net
     - layer
     - straps
     - width (um)
     - centre lines (um)
   * - ``VDD``
     - M9
     - 89
     - 1.92
     - x = 6.66 + 6 *k*, up to 534.66
   * - ``VSS``
     - M9
     - 90
     - 1.92
     - x = 3.66 + 6 *k*, up to 537.66

Clocks and port budgets
-----------------------

``clk`` enters on the south edge at x = 4.572 um on M5, 2.4 um east of the core's west end, where the trunk of the engine's clock tree starts (Engine floorplan, section Clock). ``rst_n`` stands 2.4 um east of it. ``apb_clk`` enters on the north edge at x = 442.572 um, at the west end of the APB pins. The two clocks are asynchronous, and the chip does not need to balance them against each other.

The flat clock report of run engine-023 (``scripts/clock_report.tcl`` with derates, one corner a session) gives the delay from the ``clk`` pin to the engine's registers. The chip's clock must allow an insertion delay to the latest register of 526.6 ps at SS, 411.1 ps at TT and 351.0 ps at FF. The specification's limit of 595 ps at SS is met, where engine-004 read 651.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 16

   * - flat clock report (ps)
     - SS
     - TT
     - FF
     - limit at SS
   * - insertion delay, ``clk`` pin to the latest register
     - 526.6
     - 411.1
     - 351.0
     - 595
   * - trunk and H, ``clk`` pin to the lane pins
     - 298.4
     - 235.6
     - 203.9
     - 250
   * - skew between registers, flat
     - 80.6
     - 63.4
     - 58.4
     - 100

The trunk and H exceed their share of 250 ps at SS by 48.4 ps. The balance delays both legs of the H until the lanes' registers meet the top's latest registers, the gated flops of the north strip, which holds the claims unit and the spine queues, so the split between the trunk and the lane tree differs from the budget of the specification, section Clock tree. The insertion delay and the flat skew are within their limits. No insertion delay of ``apb_clk`` has been reported.

A port budget is the delay outside the engine, counted from the mean clock arrival at the engine's registers, with the minimum at 0 for hold (Timing constraints, section Port budgets). In sign-off of run engine-023 the mean arrival at the 727 port registers of ``clk`` is 478.1 ps after the ``clk`` pin at SS (374.8 ps at TT, 319.1 ps at FF), and they lie within 9.0 ps of it at SS, so the chip's registers on the links are timed as if clocked that late after the engine's pin. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. The engine owns the rest of the period less the 33 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 14

   * - ports
     - clock
     - outside, ``func`` and ``mbist`` (ps)
     - inside, ``func`` and ``mbist`` (ps)
     - outside, ``shift`` (ps)
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 500
     - 578
     - 4000
   * - ``host_valid``, ``host_data``, ``host_ready``
     - ``clk``
     - 445
     - 633
     - 4000
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``clk``
     - 555
     - 523
     - 4000
   * - ``apb_psel`` to ``apb_pslverr``
     - ``apb_clk``
     - 4000
     - 5967
     - 4000
   * - ``scan_in``, ``scan_out`` 0 to 38, ``scan_en``, ``test_mode``
     - ``clk``
     - 444
     - 634
     - 4000
   * - ``scan_in``, ``scan_out`` 39
     - ``apb_clk``
     - 4000
     - 5967
     - 4000
   * - ``rst_n``
     - asynchronous
     - maximum delay 1111, no hold check
     -
     - 4000
   * - ``apb_rst_n``
     - asynchronous
     - maximum delay 10000, no hold check
     -
     - 4000

Every link meets its budget in sign-off of run engine-023 (setup +33.1 ps at SS, hold +13.5 ps). ``hdr_ready``, ``host_ready`` and ``cpl_valid`` are cleared at once when ``rst_n`` falls. That clear is not timed from the pin to the ports. Only the recovery check of ``rst_n`` at the three registers bounds it.

Supply
------

Bumps
^^^^^

VDD and VSS bumps alternate on a 50 um grid over the whole block, in a checkerboard, and feed the M9 straps. ``scripts/bumps.py`` writes them from the routed DEF into ``signoff/engine_bumps.toml``, which sign-off reads as the engine's power sources. The grid is centred on the die. Every M9 strap of a bump's net under its 16 um pad gets four source points along the pad. On the DEF of engine-023 the script gives the grid below, the same as on engine-008.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - pitch
     - 50 um in x and y
   * - grid
     - 11 columns by 7 rows
   * - bump of column *c* and row *r*
     - centre at (21.296 + 50 *c*, 19.560 + 50 *r*) um, VDD where *c* + *r* is even, VSS otherwise
   * - bumps
     - 39 VDD, 38 VSS
   * - pad
     - 16 um square, over two or three straps of its net
   * - source points in sign-off
     - 356 on VDD, 360 on VSS

The script rounds the die to 11 x 7 pitches, which gives the 77 bumps of the specification, section Layers and power grid, and sign-off judges the drop with them. A chip bump grid that lands elsewhere over the engine changes the drop, and the IR run must then be repeated with its points.

Current at the power-virus load
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The power-virus load is the testbench run ``+test=virus`` at 900 MHz. Sign-off computes its power at the typical corner, 0.7 V, and the IR drop from that power. The engine's figure is that of the whole sign-off of engine-023, after the lane's own whole run (lane-020) had passed and written its power.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - part
     - mW
     - run
     - note
   * - four lanes, 21.49 mW each
     - 85.96
     - lane-020
     - list macros at the specification's 3.0 mW each
   * - top's cells and its five macros
     - 27.16
     - engine-023
     - by difference, descriptors at the specification's 3.5 mW, claims register file at its Liberty 4.97 mW
   * - engine
     - 113.1
     - engine-023
     -

This is a current of 161.6 mA on each of VDD and VSS at 0.7 V, 202.0 mA at 1.25 times the load, and on average 4.1 mA through a VDD bump and 4.3 mA through a VSS bump. The chip's two engines draw twice this. All of these figures are estimates, because the macros have typical-only models whose power is what Liberty and the specification's figures give, and because the activity comes from a simulation without cell delays, which leaves glitch power out.

IR budget
^^^^^^^^^

The specification allows a static drop of 3% per rail at 1.25 times the power-virus load, which is 2.4% at the load itself. It gives 0.6% to the inside of a lane and 1.8% to the top's grid, and the limits of the two levels hold exactly these (``ir_drop_pct`` 0.6 and 1.8 at the load itself). The lane's drop is measured from its M6 supply pins as ideal sources, and the top's from the bump points above as ideal sources, with each lane's current drawn at its centre. The two shares add up to the whole 3%, so no part of the budget is left for the chip's supply network, the bumps or the package, and their drop is outside every figure here.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 18 20

   * - static drop at 0.7 V
     - lane (lane-020)
     - top (engine-023)
     - sum at the load
     - sum at 1.25 times the load
   * - VDD
     - 0.269%
     - 0.774% (5.42 mV)
     - 1.04%
     - 1.30%
   * - VSS
     - 0.267%
     - 1.070% (7.49 mV)
     - 1.34%
     - 1.67%
   * - limit
     - 0.6%
     - 1.8%
     - 2.4%
     - 3%

Both levels meet their shares. The sums stay under 3% at 1.25 times the load with 1.3 to 1.7 points to spare, but the spare is not a budget for the chip, since the limits give the whole 3% to the two levels. The drops rest on the same estimated power as above. The grid is that of run engine-ir-grid, and the maps of engine-023 are ``runs/engine_ir_vdd.png`` and ``runs/engine_ir_vss.png``.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``apb_rst_n`` the APB domain (``apb_clk``). Each is asserted asynchronously and released through the two-stage ``reset_sync`` of its own clock. Apart from nine registers with an asynchronous clear, the registers are reset synchronously, so a reset acts only while its clock runs. A reset of any width acts while its clock runs, because the synchronizer is cleared at once and releases two edges after the pin rises. The four-state test of engine-023's final netlist held both resets for 16 ``apb_clk`` cycles with both clocks running and found no control output unknown in the 200 cycles after release. No other width was checked.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - core reset, ``rst_n`` alone
     - APB reset, ``apb_rst_n`` alone
   * - at assertion
     - ``hdr_ready``, ``host_ready`` and ``cpl_valid`` fall at once
     - ``apb_pready`` falls, a transfer in progress is abandoned
   * - clears
     - every list, the claims table, all queues, credits and claim numbers, the stamp count, the event counters, ``BIST_DONE`` and ``BIST_FAIL``
     - ``CONTROL``, ``DESC_INDEX``, ``DESC_DATA0`` to ``DESC_DATA3``, ``DESC_RDATA0`` to ``DESC_RDATA3``
   * - keeps
     - the descriptors and the APB registers
     - matching, the descriptors and the core registers
   * - lost
     - operations and completions in flight
     - a descriptor write of the abandoned transfer may or may not have been made
   * - release
     - two ``clk`` edges in the synchronizer, then one register that drives the top and each lane's ``rst_n``
     - two ``apb_clk`` edges in the synchronizer
   * - first cycle after
     - links closed until the lists are initialized, at most 500 ``clk`` cycles after ``rst_n`` rises, and the first transfer waits for ready
     - a transfer started in the first ``apb_clk`` cycle after ``apb_rst_n`` rises is extended and completes normally

While the core is in reset, an APB access to a *core* register, a read of a write-only one or a write of a read-only one included, completes without wait states with ``apb_pslverr`` 1 and ``apb_prdata`` 0 and has no effect, and one that was waiting when ``rst_n`` fell completes so within two ``apb_clk`` cycles. ``STATUS`` bit 0 shows the core reset through a synchronizer in ``apb_clk``, and reads 1 until two ``apb_clk`` edges after ``rst_n`` rises. The first header after a core reset may carry any arrival sequence.

An APB reset also clears ``CONTROL`` bit 1. If the engine was in the ``mbist`` mode, it then leaves that mode and initializes its lists as after a core reset (`Memory BIST`_). An APB reset in the ``mbist`` mode is not exercised by the testbench.

Test modes and scan
-------------------

The engine has three modes, chosen by two pins and one APB bit. ``scan_en`` and ``test_mode`` are static in a mode and are set equal in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 18 46

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``CONTROL`` bit 1
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1111 ps, ``apb_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk`` 10 ns, ``apb_clk`` 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1111 ps, ``apb_clk`` 10 ns

The ``shift`` mode is entered by raising both pins and running both clocks at 10 ns. In it the reset synchronizers pass ``rst_n`` and ``apb_rst_n`` straight through, and every clock gate is open, because its test enable is ``scan_en``. The ``mbist`` mode is entered over APB as given below. Capture with ``scan_en`` and ``test_mode`` at 0 is timed as the ``func`` mode. No mode with ``test_mode`` high and ``scan_en`` low is constrained, so such a capture is not timed.

The engine has 40 chains. Chain *k* of lane *L* is chain 8 *L* + *k*, chains 32 to 38 hold the top's ``clk`` flops and chain 39 its ``apb_clk`` flops. The scan flops (``SDFHx*``) have only an inverted output, so a chain of an odd number of flops returns its input inverted. The lengths below are those that the scan trace of engine-023's final netlist found (``make -C flow/engine scan-shift``: 40 chains, 39,675 flops). The shift simulation of that netlist then compared 7,965 bits with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 20 30

   * - chains
     - clock
     - flops
     - ``scan_out``
     - pins
   * - 8 *L* + *k*, *k* 0 or 4
     - ``clk``
     - 983
     - inverted
     - south edge, below the lane's column
   * - 8 *L* + *k*, *k* 1 to 3 or 5 to 7
     - ``clk``
     - 984
     - not inverted
     - south edge, below the lane's column
   * - 32, 33, 35 and 37
     - ``clk``
     - 1,125
     - inverted
     - south edge, below the east strip
   * - 34, 36 and 38
     - ``clk``
     - 1,126
     - not inverted
     - south edge, below the east strip
   * - 39
     - ``apb_clk``
     - 317
     - inverted
     - south edge, below the east strip

Nine registers of the top are on no chain. They are the six stages of the three reset synchronizers in ``u_reset`` and the three link registers ``u_dispatch_buffer.ready``, ``u_dispatch_buffer.host_ready_copy`` and ``u_completion.output_valid``, all of which have an asynchronous clear and no scan version in the library.

Memory BIST
-----------

Each lane has a March C- controller for its four ``fakeram7_64x256`` and the top has one for its four ``fakeram_256x128`` and its ``fakeregfile_64x64``. All five run at the core clock and start with one APB write. A run goes as follows.

#. Bring the engine to idle, with every completion taken.
#. Write 0x2 to ``CONTROL``. ``hdr_ready`` and ``host_ready`` fall within a few cycles and stay low.
#. Write 0x1 to ``BIST_START``. All five controllers start, and ``BIST_DONE`` and ``BIST_FAIL`` clear. The write is ignored while ``CONTROL`` bit 1 is 0.
#. Read ``BIST_DONE`` until it reads 0x1F, or ``STATUS`` until bit 1 is set.
#. Read ``BIST_FAIL``. A value of 0 passes.
#. Write 0 to ``CONTROL``. The engine holds its core domain and the lanes in reset for five ``clk`` cycles, clears its state as a core reset does, and reopens the links once the lists are initialized.
#. Write every descriptor again, because BIST leaves its patterns in the macros.

Registers marked *core* are reached through a handshake into ``clk`` and hold ``apb_pready`` low for several cycles. The others complete without wait states. The meaning of each bit is given in Interface, section APB registers. The map below is that of ``rtl/engine/apb_regs.sv``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 48

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - apb
     - RO
     - 0x544D_0001
   * - 0x004
     - ``CONTROL``
     - apb
     - RW
     - [0] clock-gate override, [1] ``mbist`` mode, 0 after an APB reset
   * - 0x008
     - ``STATUS``
     - apb
     - RO
     - [0] core in reset, [1] BIST done, [2] BIST fail
   * - 0x010
     - ``DESC_INDEX``
     - apb
     - RW
     - [9:0] descriptor index
   * - 0x014 to 0x020
     - ``DESC_DATA0`` to ``DESC_DATA3``
     - apb
     - RW
     - descriptor write data, bits 31:0 in ``DESC_DATA0``
   * - 0x024
     - ``DESC_COMMAND``
     - core
     - WO
     - [0] write descriptor, [1] read descriptor
   * - 0x028 to 0x034
     - ``DESC_RDATA0`` to ``DESC_RDATA3``
     - apb
     - RO
     - last descriptor read, bits 31:0 in ``DESC_RDATA0``
   * - 0x040
     - ``BIST_START``
     - core
     - WO
     - [0] start every controller
   * - 0x044
     - ``BIST_DONE``
     - core
     - RO
     - [3:0] lanes 0 to 3, [4] top
   * - 0x048
     - ``BIST_FAIL``
     - core
     - RO
     - see below
   * - 0x080 + 8 *L*
     - ``HEADERS_L``
     - core
     - RO
     - headers taken by lane *L*
   * - 0x084 + 8 *L*
     - ``MATCHES_L``
     - core
     - RO
     - ``MATCHED`` results of lane *L*

.. list-table:: ``BIST_FAIL``
   :header-rows: 1
   :widths: 18 82

   * - bits
     - macro
   * - 4 *L* + *m*
     - macro *m* of ``u_lane``\ *L*: 0 ``u_posted_lo``, 1 ``u_posted_hi``, 2 ``u_unexpected_lo``, 3 ``u_unexpected_hi``
   * - 16 + *d*
     - descriptor macro ``u_descriptor_store.u_desc``\ *d*, which holds the descriptors whose index bits 9:8 are *d*
   * - 20
     - claims register file ``u_claims_unit.u_claims``

``BIST_FAIL`` keeps its value until the next start or until the engine leaves the ``mbist`` mode, so it must be read before ``CONTROL`` bit 1 is cleared. The testbench run ``+test=bist``, part of the whole sign-off of engine-023, shows that BIST completes and passes on fault-free models, and the statistics build shows each lane closed from its start until the engine's reset at the end of the ``mbist`` mode. No fault was injected, so the detection of a faulty macro has not been shown, and the length of a run has not been measured.

Open items
----------

The engine is not signed off. Its whole sign-off on the layout of engine-023 (``signoff run signoff/engine.toml --record``) ended in SIGNOFF OPEN with 28 checks passed, and the only open check is the goal on the worst header interval, which ``signoff/pending`` lists. The lane's whole sign-off (lane-020) gave SIGNOFF PASS. Release 1.0 (engine-021 and lane-017) had the same verdicts under the release bars. The items below are open.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - item
     - figure
     - cause as far as known
   * - header interval, high occupancy
     - 1.568 cycles a header on the sign-off seed in the whole sign-off of engine-023, against 1.5. Over seeds 1 to 8 the worst is 1.714, and over seeds 1 to 1000 the mean is 1.573, the 99th percentile 1.812 and the worst 1.885, with 743 seeds over 1.5. Runs of this workload stay within 2.20 (run throughput-t6). The mix (at most 1.364 over 1,000 seeds) and bucket 3 (1.478) meet the target on every seed.
     - a claim waits only for older headers of its own key, and the figure is the same with the ideal rule, so the lanes' walk rate at three quarters of their buckets is the limit. Four attempts were made (runs throughput-t2 to throughput-t4).
   * - header interval, same key
     - 1.502 cycles a header on the worst of seeds 1 to 8 (seed 2), against 1.5, and 1.460 on the sign-off seed. Over seeds 1 to 1000 the mean is 1.465, the 99th percentile 1.563 and the worst 1.598, with 181 seeds over 1.5. Runs of this workload stay within 1.74 (run throughput-t6).
     - the blocks of receives go to lanes drawn at random, which load the lanes unevenly in parts of the window, and each lane's commit head waits on walks in about a third of the cycles. No change was made for it.
   * - trunk and H of the clock
     - 298.4 ps at SS against the plan's budget of 250 (engine-023); insertion 526.6 ps and flat skew 80.6 ps are within their limits
     - the north strip's gated flops come 115 ps after the lanes' registers at the tree stage, so the H carries eight delay buffers
   * - stamp age
     - search hits that waited 2^31 headers or more are compared wrongly
     - a limit of the design. No short test reaches it.
   * - APB reset during a descriptor write
     - safe only while five ``clk`` periods are shorter than one ``apb_clk`` period (5.6 ns against 10 ns at the specified clocks)
     - the core takes the held index and data within five ``clk`` cycles, before the next ``apb_clk`` edge at which the reset can clear them (Interface, section Resets). No run of the list varies the clocks.
   * - mutants without a test
     - lane 99 and 106 and engine 104 in control logic and engine 7; lane 18, which changes only a free order of completions; lane 16 and 102 and engine 4, 21, 95 and 101 argued equivalent
     - no case of the locked bench reaches the first four (Verification, section Mutants)

Beyond the sign-off, the following were not checked for integration: a capture with ``test_mode`` high, the insertion delay of ``apb_clk``, reset widths other than the one above, and the drop of the chip's own supply network. The power and IR figures are estimates resting on typical-only macro models.
