Timing constraints
==================

The engine and the lane are each constrained in three modes, ``func``,
``shift`` and ``mbist``, by one SDC file a level and mode in ``constraints/``.
Each mode file sets the period of ``clk`` and the value of the test inputs and
sources the file that its level shares between modes. Times are in ps and
loads in fF, the units of the ASAP7 libraries. The clocks, modes and budgets
are those of the specification, sections "Clocks, resets and modes" and
"Targets", and of the interface document, section "Ports".

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - file
     - level
     - contents
   * - ``engine.sdc``
     - engine
     - clocks, test inputs, drivers, loads, derates, clock crossings
   * - ``engine_func.sdc``
     - engine
     - port budgets of the links and APB, asynchronous resets, test ports
   * - ``engine_shift.sdc``
     - engine
     - 40% of the period on every port
   * - ``engine_mbist.sdc``
     - engine
     - the ``func`` file
   * - ``lane.sdc``
     - lane
     - clock, test inputs, drivers, loads, derates, port budgets
   * - ``lane_func.sdc``, ``lane_shift.sdc``
     - lane
     - period, test inputs and port budget of the mode
   * - ``lane_mbist.sdc``
     - lane
     - the ``func`` file

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - clock
     - port
     - period
     - registers
   * - ``clk``
     - ``clk``
     - 1111 (``func``, ``mbist``), 10000 (``shift``)
     - all matching logic, the macros, BIST
   * - ``apb_clk``
     - ``apb_clk``
     - 10000
     - APB register file and test control (engine only)

Both clocks have 33 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The macros (``fakeram7_64x256``,
``fakeram_256x128``, ``fakeregfile_64x64``) have a typical view only, and
their cell delays are derated by 10% instead, on their library cells. Every
input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every output
drives 10 fF.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_en``
     - ``test_mode``
     - notes
   * - ``func``
     - 0
     - 0
     -
   * - ``shift``
     - 1
     - 1
     - the reset synchronizers pass ``rst_n`` and ``apb_rst_n`` through, so
       both are timed as data
   * - ``mbist``
     - 0
     - 0
     - BIST select is a bit of the APB ``CONTROL`` register, not a port, so
       the mode is timed with the ``func`` constraints

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers (``at_mean_arrival`` in sign-off), with
``-max`` at the budget and ``-min`` at 0.

.. list-table:: Engine
   :header-rows: 1
   :widths: 40 14 14 14

   * - ports
     - clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 500
     - 4000
   * - ``host_valid``, ``host_data``, ``host_ready``
     - ``clk``
     - 445
     - 4000
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``clk``
     - 555
     - 4000
   * - ``apb_psel`` to ``apb_pslverr``
     - ``apb_clk``
     - 4000
     - 4000
   * - ``scan_in``, ``scan_out`` 0 to 38, ``scan_en``, ``test_mode``
     - ``clk``
     - 444
     - 4000
   * - ``scan_in``, ``scan_out`` 39
     - ``apb_clk``
     - 4000
     - 4000
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - 4000
   * - ``apb_rst_n``
     - ``apb_clk``
     - asynchronous
     - 4000

The test ports keep the ``shift`` mode's 40% of their clock's period in the
other modes too, where only their timing to the scan flops is seen.

.. list-table:: Lane
   :header-rows: 1
   :widths: 40 14 14 14

   * - ports
     - clock
     - ``func``, ``mbist``
     - ``shift``
   * - every port but ``clk``
     - ``clk``
     - 600
     - 4000

Lane budget
^^^^^^^^^^^

Every lane input is registered next to its pin and every output is driven
from a register there, and the top's spine registers lie in the north strip,
one M7 hop away from the lanes' north edges (the specification, section
Floorplan). The farthest hop is that to a south lane, about 140 um of M7 over
the north lane and the centre channel. The path between a spine register and
a lane register therefore holds, at SS with the 5% derate, RVT cells and
10 fF of wire load for each 70 um of M7:

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - part of the path
     - ps
   * - spine register, clock to output
     - 93
   * - repeater driving 140 um of M7 (21 fF)
     - 87
   * - M7 wire (1.75 kohm, 21 fF)
     - 19
   * - spread of the four lane clock pins
     - 15
   * - outside the lane
     - 214
   * - port buffer at the lane pin
     - 61
   * - setup of the lane register
     - 23
   * - skew inside the lane
     - 25
   * - inside the lane
     - 109

Of the 1078 ps that the period leaves after uncertainty, the two parts need
323 ps. The remaining 755 ps are shared equally, which gives the outside
214 + 378 = 592 ps, rounded to 600 ps, and the lane 478 ps from its pin to
its register. Outputs are the same path reversed (clock to output and port
buffer inside, repeater, wire and setup outside) and take the same budget.
The top's paths to and from the lanes are timed flat at the top level, where
these budgets no longer apply.

Exceptions
----------

Every exception of both levels is listed below. The endpoint counts are those
of sign-off's exception audit in the whole runs of engine-004 and lane-009,
which count each endpoint once for every exception and mode that covers it.
The engine has 10 exceptions and 5,164 excepted endpoints (1,720 in ``func``,
1,720 in ``mbist`` and 1,724 in ``shift``), and the lane 2 exceptions and no
excepted endpoint. The
patterns come from a timing session on the routed netlist of engine-004 with
the SS libraries and the ``func`` constraints. Without a prefix a line is that
of ``engine.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 30 34

   * - constraint
     - modes
     - endpoints
     - reason
   * - ``set_case_analysis`` on ``scan_en``, line 11 (engine), ``lane.sdc``
       line 9 (lane)
     - every mode, 0 in ``func`` and ``mbist``, 1 in ``shift``
     - none (the value selects the D or SI input of every scan flop and the
       test enable of every clock gate)
     - The pin is static in each mode.
   * - ``set_case_analysis`` on ``test_mode``, line 13 (engine), ``lane.sdc``
       line 11 (lane)
     - every mode, with the value of ``scan_en``
     - none (the value opens the test bypass of the reset synchronizers in
       ``shift`` and closes it in the other modes)
     - The pin is static in each mode.
   * - ``set_max_delay`` of one core period, ``-ignore_clock_latency``,
       from ``clk`` to ``apb_clk``, line 40
     - every mode
     - 163 (177 in ``shift``): ``u_apb_regs.g_descriptor[*].readback_register``
       (128), ``u_apb_regs.apb_prdata`` (32) and the first stages of
       ``u_acknowledge_sync``, ``u_done_sync`` and ``u_fail_sync``
     - The clocks are asynchronous. The acknowledge and the BIST results pass
       a ``sync_cell``, and ``response`` is held by the core side until the
       APB side has seen the acknowledge.
   * - ``set_max_delay`` of one core period, ``-ignore_clock_latency``,
       from ``apb_clk`` to ``clk``, line 42
     - every mode
     - 685: ``u_apb_core_port.response`` (128), ``wd_in`` (4 x 128),
       ``addr_in`` (4 x 8) and ``ce_in`` (4) of the descriptor macros,
       ``u_apb_core_port.code`` (4) and ``command`` (2), and the first stages
       of ``u_request_sync``, ``u_bist_select_sync`` and ``u_override_sync``
     - The clocks are asynchronous. The request, BIST select and clock
       override pass a ``sync_cell``, and the descriptor, index, command and
       code are held by the APB side from the request until the acknowledge.
   * - ``set_false_path -hold`` from ``clk`` to ``apb_clk``, line 44
     - every mode
     - those of line 40
     - Asynchronous clocks have no hold relation.
   * - ``set_false_path -hold`` from ``apb_clk`` to ``clk``, line 46
     - every mode
     - those of line 42
     - Asynchronous clocks have no hold relation.
   * - ``set_max_delay 1111 -ignore_clock_latency -from rst_n``,
       ``engine_func.sdc`` line 33
     - ``func``, ``mbist``
     - 8: the reset pins of both stages of ``u_reset.u_core_sync`` and
       ``u_reset.u_status_sync``, of ``u_completion.output_valid``,
       ``u_dispatch_buffer.ready`` and ``host_ready_copy``, and the gate of
       the synchronizer's test bypass that ``test_mode`` closes
     - Asynchronous reset input. While ``test_mode`` is 0 it reaches only
       the synchronizers and the three link controls that it clears at once.
   * - ``set_false_path -hold -from rst_n``, ``engine_func.sdc`` line 35
     - ``func``, ``mbist``
     - those of line 33
     - Asynchronous reset input, with no hold relation to a clock.
   * - ``set_max_delay 10000 -ignore_clock_latency -from apb_rst_n``,
       ``engine_func.sdc`` line 37
     - ``func``, ``mbist``
     - 4: the reset pins of both stages of ``u_reset.u_apb_sync`` and two
       inputs of its test bypass gate, which ``test_mode`` closes
     - Asynchronous reset input. While ``test_mode`` is 0 it reaches only
       its synchronizer.
   * - ``set_false_path -hold -from apb_rst_n``, ``engine_func.sdc`` line 39
     - ``func``, ``mbist``
     - those of line 37
     - Asynchronous reset input, with no hold relation to a clock.

No exception covers a path between two registers of one clock, because each
is bounded by two different clocks or starts at a reset port, so none needs a
proof or a testbench assertion. The crossing bounds assume that the APB
handshake holds its data stable, as the crossings listed for sign-off state.
No testbench assertion checks that. In ``shift`` the reset inputs are timed
as data and have no exception.
