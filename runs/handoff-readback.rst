handoff-readback: the engine's views against flat timing
========================================================

The read-back of ``make handoff`` on engine-018 with lane-016 failed on one
port check: ``scan_in[39]`` setup at FF, 19.39 ps flat against 24.48 ps
through the engine's views, a difference of 5.09 ps or 2.01% of the 253.5 ps
of delays that the requirement is made of. The same port differs by 6.42 ps
(1.48%) at SS. The failure was reproduced at commit d797e7b with
``make -f tools/handoff.mk LEVEL=lane THREADS=4 views parasitics`` and
``make -f tools/handoff.mk LEVEL=engine THREADS=4 readback``. Parasitics,
views and tables came out byte for byte as in the failing run.

Cause
-----

``scan_in[39]`` enters on the south edge at x = 446.3 um on M5, and its first
cell, ``rebuffer872`` (``BUFx4_ASAP7_75t_R``), stands 105.6 um north of the
pin. Of the 14.20 fF on that net, 13.62 fF is wire. The timing view gives the
pin the whole 14.20 fF as one lumped capacitance, and keeps the wire's delay
inside its setup and hold constraints. The constraints' driver,
``BUFx4_ASAP7_75t_R`` on every input, takes 11.55 ps to drive that lumped
load. On the extracted net the wire's resistance hides about half of the
capacitance from it, and it takes 6.15 ps. These 5.40 ps make the error,
and the other terms add up to -0.31 ps. The two full path reports of the
setup check at FF, point by point:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - point (ps)
     - flat
     - views
     - views less flat
   * - input delay from ``apb_clk``
     - 4000
     - 4000
     - 0
   * - driver at ``scan_in[39]``, 14.20 fF
     - 6.15 (slew 26.98)
     - 11.55 (slew 23.18)
     - +5.40
   * - pin to ``readback_register[14]/SI``: wire 13.84, ``rebuffer872`` 34.22, ``load_slew13266`` 27.19, ``hold19683`` 33.68, wire 0.04
     - 108.98
     - in the constraint
     -
   * - library setup time (``SDFHx1`` SI)
     - 9.59
     - in the constraint
     -
   * - driver at ``apb_clk``, 3.45 fF
     - 2.72 (slew 10.98)
     - 2.96 (slew 10.69)
     - +0.24, a later capture
   * - clock tree to ``readback_register[14]/CLK``
     - 135.62
     - in the constraint
     -
   * - data, setup and clock tree together (the view's setup constraint)
     - -17.04
     - -17.11
     - -0.06
   * - clock uncertainty
     - 33
     - 33
     - 0
   * - setup requirement at the port
     - 19.39
     - 24.48
     - +5.09

The report lines of the driver::

   flat:   1   14.202   26.976    6.148 4143.442 v scan_in[39] (in)
                         47.852   13.844 4157.287 v rebuffer872/A (BUFx4_ASAP7_75t_R)
   views:  1   14.202   23.180   11.551 4011.551 v scan_in[39] (in)
                         23.180    0.000 4011.551 v u_view/scan_in[39] (match_engine)
                                 17.107 9987.069   library setup time

The other three checks of the port break down the same way:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - views less flat (ps)
     - FF setup
     - FF hold
     - SS setup
     - SS hold
   * - driver at ``scan_in[39]``
     - +5.40
     - -4.81
     - +6.27
     - -5.47
   * - driver at ``apb_clk``
     - -0.24
     - +0.31
     - -0.23
     - +0.29
   * - view's constraint against the flat path
     - -0.06
     - +0.03
     - +0.38
     - -1.00
   * - requirement
     - +5.09
     - -4.47
     - +6.42
     - -6.17

The view's constraints match the flat paths within 1 ps, so the cell and net
derates, the clock tree's latency and the extraction are counted alike on
both sides. Clock reconvergence pessimism is 0.000 in both reports, and both
sessions read the same parasitics, which the platform's single rule set makes
equal at every corner. The lane's views play no part, since chain 39 runs
through the top's own APB registers.

Over all ports the same term explains the rest of the table. Taking the
driver's difference off each port's difference leaves at most 0.43% at FF and
0.56% at SS. 70 of the 278 data inputs that the read-back times carry more
than 10 fF (47 of ``hdr_data``, 21 of ``scan_in``, ``apb_psel`` and
``apb_penable``), with their first cells up to 108 um from the pin. On these
the views read setup up to 5.09 ps (FF) and 6.79 ps (SS, ``hdr_data[92]``)
harder than flat timing, and hold up to 4.47 ps and 6.33 ps (``hdr_data[49]``)
easier.

Why the views keep the lumped load
----------------------------------

A Liberty input pin carries one capacitance for each edge, with a range for
early and late timing. On the extracted net the driver has the delay that it
would have on a lumped load of about half the net (6.9 to 7.3 fF at FF), and a
slower slew than on the whole net lumped (26.98 against 23.18 ps), so no
single value gives both.

As a trial outside the flow, the input pins of the engine's slow and fast
views were given the effective capacitance at which the constraints' driver
has its delay on the extracted net, and the views were read back again. The
values were taken for each edge, early and late, from the flat session and a
sweep of lumped loads at that corner, for the clock pins from their rising
edge. The two resets, which are timed late only, kept their loads. The worst
difference fell to 0.88%, and the sign turned. The faster edge at the pin
shifts the view's constraints, so on ``scan_in[39]`` setup through the views
read 2.24 ps (FF) and 2.95 ps (SS) easier than flat timing, and hold 1.93 ps
(FF) harder.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - read-back (worst, % of delays)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - result
   * - views as written (engine-018, and again at d797e7b)
     - 1.48
     - 1.40
     - 2.01
     - 1.71
     - failed
   * - trial: effective input capacitance for ``BUFx4_ASAP7_75t_R``
     - 0.68
     - 0.41
     - 0.88
     - 0.74
     - passed

The trial was not kept, because it holds for one driver only. On
``scan_in[39]`` at FF the lumped load slows a ``BUFx2_ASAP7_75t_R`` by 6.3 to
7.3 ps and a ``BUFx12f_ASAP7_75t_R`` by 2.6 to 3.1 ps, and the trial's
capacitance leaves them 1.6 to 2.6 ps fast and 0.6 to 0.8 ps slow. It also
halves the load that the chip's driver sees on the long inputs in its
capacitance and slew checks and in switching power, which the view would then
state wrongly. The read-back's limit, its comparison and its port list were
not changed, and the views are written as before. The remedy lies in the
layout, where a buffer next to the pin of each long input leaves the view's
lumped load close to the real one.

Fix in the layout
-----------------

The engine's placement hook (``flow/engine/place_repair.tcl``) already gave
every data input a buffer of its own, but it counted any buffer on the net,
however far from the pin. It now counts only a buffer within
``PORT_BUFFER_REACH`` (10 um) of the pin, and puts a ``BUFx4_ASAP7_75t_SL``
(``PORT_BUFFER_CELL``, a size up from the ``BUFx3`` that served ``hdr_valid``)
at the pin of every other data input, before the tree and the later repairs,
which keep it. 160 inputs got one: 91 of ``hdr_data``, 23 of ``host_data``,
40 of ``scan_in``, ``hdr_valid``, ``cpl_ready``, ``apb_psel``,
``apb_penable``, ``rst_n`` and ``test_mode``. The pin's net is then the
buffer's input and a few microns of wire, which the view lumps correctly.

Run engine-020 is that flow on the RTL and lane of engine-018, built with
``make lane engine`` in a clean clone (the lane's netlist, DEF and views came
out byte for byte as lane-016's). Its read-back, with the same limit, the
same comparison and the same port list:

.. code-block:: text

   corner   check       worst port           flat ps  views ps  diff ps   of ps  diff %
   slow     setup       scan_in[0]             -5.64     -4.81    +0.83   806.6    0.10
   slow     hold        apb_pwdata[17]        127.06    127.41    +0.35   326.7    0.11
   slow     output_max  scan_out[14]          897.78    899.56    +1.78   897.8    0.20
   slow     output_min  scan_out[31]          830.43    829.05    -1.38   830.4    0.17
   fast     setup       scan_in[0]            -54.65    -53.82    +0.83   485.9    0.17
   fast     hold        scan_in[0]            176.17    175.47    -0.70   506.1    0.14
   fast     output_max  apb_prdata[2]         225.82    226.26    +0.44   225.8    0.19
   fast     output_min  scan_out[21]          490.09    489.46    -0.63   490.1    0.13
   worst difference 0.20% (slow, scan_out[14] output_max), limit 2%
   read-back: passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - engine
     - engine-018
     - first trial
     - engine-020
   * - pin buffer
     - any buffer on the net
     - ``BUFx3_ASAP7_75t_SL`` within 10 um, after the placement repair
     - ``BUFx4_ASAP7_75t_SL`` within 10 um, after the placement repair
   * - flow's own setup at SS, ps
     - +60.1
     - +14.2
     - +49.0
   * - hold at FF, ps
     - +10.8
     - +11.0
     - +11.2
   * - global-route edges short of tracks (1 allowed)
     - 1
     - 0
     - 1
   * - cells, buffers
     - 43,318, 16,321
     - 43,343, 16,376
     - 43,510, 16,543
   * - read-back, worst
     - 2.01% (failed)
     - not run
     - 0.20% (passed)

The first trial's worst paths ran from ``host_data`` through the new buffer
and 100 um of wire into the dispatch buffer's lane registers, 14.2 ps short
of the margin that the stronger buffer gives back. A second trial that put
the buffers in ahead of the placement repair, so that the repair would see
them, left two global-route edges short of tracks and was not kept. The
supply bumps of engine-020 are those of ``signoff/engine_bumps.toml``.

What was not checked
--------------------

The typical corner and the ``shift`` and ``mbist`` modes are not read back.
Other drivers were timed only on ``scan_in[39]`` and ``hdr_data[14]`` at FF.
The 1.63% of engine-008 was not looked at again. The lane's own views have the
same lumped loads on its pins, and were not read back against the lane alone;
the lane registers every input next to its pin, so those nets are short. The
activity part of ``make handoff`` was not run on engine-020.
