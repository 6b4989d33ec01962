handoff-activity: the virus SAIF annotated inside the block
===========================================================

The hand-off's power-virus SAIF held the nets of each module alone, as the
simulator writes them. OpenROAD's ``read_saif`` annotates a pin only from an
entry under that pin's own instance, so reading the file against the
hand-off netlist annotated the ports and nothing inside the block, and an
integrator's power run would have taken default activity for every cell.

``make handoff`` now rewrites the simulator's file from the hand-off
netlists (``tools/activity_pins.tcl``). Every net is kept, and each cell and
macro gets an instance entry whose pins carry the activity of their nets.
Instance names keep only ``[`` and ``]`` escaped, because ``read_saif``
matches names as written and missed every scan flop of the lane while the
dots and dollar signs were escaped. The lane's file is scoped to
``tme_tb/dut/u_lane0`` (the activity of ``u_lane0`` in the engine's virus
run), and the engine's to ``tme_tb/dut`` with the four lanes below it.

The read-back (``tools/activity_readback.tcl``) reads the hand-off netlist
with the typical Liberty, links it, reads the file under its scope and
counts the annotated signal pins and the nets that they drive. It fails
below 90% for the level's own cells, for each lane instance or in total.
The figures are from the routed lane-009 and engine-008 with the bench of
commit 30f8c07 (``make -f tools/handoff.mk ... activity``, two threads).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - level
     - signal pins annotated
     - driven nets annotated
   * - lane
     - 204,828 of 204,830
     - 46,584 of 46,584
   * - engine, own cells
     - 137,759 of 137,759
     - 39,342 of 39,342
   * - engine, each lane instance
     - 204,828 of 204,830
     - 46,584 of 46,584
   * - engine, in total
     - 957,071 of 957,079
     - 225,678 of 225,678

The pins that are not annotated are two unconnected carry outputs of full
adders in each lane, which have no net.

On the closing layouts, ``make handoff`` on lane-016 and engine-018 (commit
a3633f4, two threads) annotates 210,586 of 210,589 pins and 46,841 of 46,841
driven nets of the lane, and 1,002,450 of 1,002,462 pins and 231,295 of
231,295 driven nets of the engine with its lanes; each lane instance reads
as the lane alone. The same run's read-back of the engine's timing views
failed by 0.01 point (2.01% on ``scan_in[39]`` setup at FF), which is listed
in ``signoff/pending``.

Failing cases
-------------

``make handoff-cases`` runs the read-back on a small netlist with a block
(``tests/cases/activity_case.v`` and its bench). The file mapped from its
simulation passes, and three bad files fail:

::

   pass total: pins 17 of 17 (100.00%), driven nets 7 of 7 (100.00%)
   nets only:  FAIL total: pins 0 of 17 (0.00%), driven nets 0 of 7 (0.00%)
   escaped:    FAIL activity_case: pins 5 of 10 (50.00%)
               FAIL u_block: pins 4 of 7 (57.14%)
   scope:      FAIL total: pins 0 of 17 (0.00%), driven nets 0 of 7 (0.00%)
   activity cases: 1 passed and 3 failed where expected

At full size, the lane's nets-only file of the same run read
``FAIL match_lane: pins 0 of 204830 (0.00%), driven nets 0 of 46584 (0.00%)``.

What is not covered
-------------------

The check counts annotated pins; it does not judge their values. OpenSTA's
power engine still reports the 1,024 macro outputs of a lane, and the 3,346
pins that they drive, as of unknown activity although the file names them
(2.1% of the lane's pins), and once a clock is defined the clock network
takes the clock's activity. The names are written as OpenSTA reads them;
another reader may want them escaped. The whole ``make handoff`` was not run
on the layouts of this record.
