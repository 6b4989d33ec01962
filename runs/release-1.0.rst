release-1.0: the release runs
=============================

Release 1.0 is commit 9a489b8. It holds the hand-off views' fix (the
engine's inputs buffered at the pin, run engine-020, record
handoff-readback), the mutant answers, the claim order check and the count
of the lane at two entries a bucket (run lane-units-2), and the sign-off
record of engine-020. The release runs were made from a clean clone of that
commit in a new folder, with ``build/`` linked to a new, empty folder under
``/var/cache``:

.. code-block:: text

   git clone REPOSITORY release-1.0 && cd release-1.0 && git checkout 9a489b8
   ln -s /var/cache/rattler-release-build build
   make RELEASE=1
   make handoff

``make RELEASE=1`` rebuilt both levels from committed files, lane first, at
eight threads, and ran both sign-offs with ``--release``. Sign-off refuses
``--record`` together with ``--release``::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release runs compare their figures with the committed record, which
is that of lane-016 for the lane and of engine-020 for the engine (written
with ``--only size,placement,routing,power,slack,constrained,exceptions
--record`` before the candidate). A first attempt with both flags stopped at
that error at both levels and was not used. ``make handoff`` ran beside the
engine's sign-off, since it only reads the routed levels.

The runs are lane-017 and engine-021. The lane's netlist, DEF and views are
byte for byte those of lane-016, and the engine's netlist and DEF those of
engine-020. The GDS files differ from the earlier ones only in the date of
their header.

Lane
----

.. code-block:: text

   signoff run signoff/lane.toml -j 8 --release
   PASS  slack        54 of 54 items passed, 774 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  mutants      2 of 2 items passed, 2090 s
           note: survivor 16 (all): rtl/lane/lane_order.sv:754: bit 2 of the value after ... inverted, in the logic of u_order.oldest_slot
           note: survivor 99 (control): rtl/lane/lane_order.sv:725: ... stuck at 1, in the logic of u_order.overtaken
           note: survivor 102 (control): rtl/lane/lane_list.sv:1293: g_list[0].u_list.generation[3] stuck at 0 ...
           note: survivor 105 (control): rtl/lane/lane_list.sv:964: 'context_bucket[1] == scan_next' inverted ...
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       85 of 85 items passed, 0 s
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Engine
------

.. code-block:: text

   signoff run signoff/engine.toml -j 8 --release
   PASS  slack        66 of 66 items passed, 781 s
   PASS  clocks       24 of 24 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 2026 s
   PASS  mutants      2 of 2 items passed, 3948 s
           note: survivor 3 (all): rtl/common/mbist_march.sv:97: u_bist.u_claims_march.done stuck at 1
           note: survivor 20 (all): rtl/lane/lane_pkg.sv:73: bit 0 of a constant inverted in 'result = posted && same_index && !any_source;' ...
           note: survivor 95 (control): rtl/lane/lane_list.sv:1112: 'pick_hole_found && pick_second_found' stuck at 1 ...
           note: survivor 101 (control): rtl/lane/lane_list.sv:311: 'fill_state == F_SCAN' stuck at 1 ...
           note: survivor 104 (control): rtl/lane/lane_list.sv:983: u_lane3.g_list[0].u_list.scan_pack_start stuck at 1 ...
   PASS  drc          3 of 3 items passed, 5575 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_max_header_interval_cycles: 1.636 (at most 1.5) [open: 1.636 cycles a header on sign-off's seed ...]
   PASS  record       86 of 86 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The only failed check is the goal on the worst header interval, which
``signoff/pending`` lists. Under the release bars an open row no longer
turns a failure into SIGNOFF OPEN, so the verdict is SIGNOFF FAIL where the
whole run of engine-018 gave SIGNOFF OPEN. The engine is not signed off.

The project's own checks of the same ``make`` passed on both layouts except
the flat clock report at SS, whose trunk and H came to 283.0 ps against the
plan's 250 (pending row ``flat-clock``). That failure stopped ``make`` before
the pictures, which ``make picture`` then drew from the same build.

.. code-block:: text

   scan shift: 40 chains, 1048 edges, 4262 bits compared, 0 mismatches
   four state: 5 control outputs (apb_pready, apb_pslverr, cpl_valid, hdr_ready, host_ready), 200 cycles after reset, 1000 checks, 0 unknown
   PASS match_engine: SLVT share 5.9% of cells, limit 35%
   PASS setup between registers: worst slack     32.3 ps      (flat, func, SS)
   PASS hold  between registers: worst slack     11.2 ps      (flat, func, FF)
   trunk_and_h               283.0 ps   budget 250, MISSED
   lane_skew                  20.2 ps   budget 25, met
   insertion                 511.5 ps   budget 595, met
   flat_skew                  77.2 ps   budget 100, met


Hand-off
--------

``make handoff`` passed. Its own failing cases failed where expected (the
read-back: 1 passed and 1 failed; the activity: 1 passed and 3 failed). The
engine's views read back against flat timing of the hand-off netlists and
parasitics:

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
   918 faults with the fast views against slow flat timing, as expected

The activity of the power-virus window (17,433 to 21,877 ns of the bench's
``+test=virus`` run on the final netlists) annotated 210,586 of 210,589 pins
of the lane and 1,002,816 of 1,002,828 pins of the engine with its four
lanes, every driven net in both, against 90%. The pins left out are the
unconnected carry outputs of the lanes.

Comparison with the README
--------------------------

Every figure of the README's table was set against these runs. The lane's
figures are those of lane-016, except the mutants, which the new cases move.
The engine's layout figures move with the buffers at its input pins, and the
rest are unchanged. The README now names the release runs.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - before (lane-016, engine-018)
     - release (lane-017, engine-021)
     - why it differs
   * - engine verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF FAIL, 29 passed
     - the release bars fail an open row; the record check runs at a release
   * - lane verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - the record check runs at a release
   * - engine setup at SS
     - +66.9 ps
     - +50.0 ps
     - the buffer at each input pin lengthens the input paths (engine-020)
   * - engine hold
     - +10.6 ps
     - +10.9 ps
     - as above
   * - engine port-register skew at SS
     - 13.3 ps
     - 19.7 ps (limit 55.6)
     - the tree was rebuilt on the new placement
   * - engine clock slew at TT
     - 28.6 ps
     - 28.4 ps
     - as above
   * - engine power
     - 109.4 mW
     - 109.4 mW (109.41)
     - 160 buffers more, 0.01%
   * - engine IR, VDD and VSS
     - 0.771%, 1.047%
     - 0.771%, 1.047%
     -
   * - flat hold at FF
     - +10.8 ps
     - +11.2 ps
     - new placement
   * - flat setup at SS
     - +32.3 ps
     - +32.3 ps
     -
   * - insertion, flat skew at SS
     - 509.3 ps, 84.3 ps
     - 511.5 ps, 77.2 ps
     - new tree
   * - trunk and H at SS
     - 280.7 ps
     - 283.0 ps
     - new tree; still over the plan's 250
   * - SLVT share, top
     - 4.6%
     - 5.9%
     - the repairs around the new buffers used SLVT cells
   * - top routed cells, buffers
     - 43,318, 16,321
     - 43,510, 16,543
     - 160 pin buffers and their repairs
   * - mutants, lane
     - 26 of 30, control 16 of 20
     - 29 of 30, control 17 of 20
     - five new cases
   * - mutants, engine
     - 28 of 30, control 16 of 20
     - 28 of 30, control 17 of 20
     - as above
   * - hand-off read-back
     - 2.01% (failed)
     - 0.20% (passed)
     - buffers at the input pins (handoff-readback)
   * - hand-off activity, engine
     - 1,002,450 of 1,002,462 pins
     - 1,002,816 of 1,002,828 pins
     - the new buffers' pins

Not run in the release: ``make throughput`` (the RTL and the runs it uses
are those of commit c7ecbae, and sign-off's seed gave the same 1.354, 1.416,
1.636 and 1.615), ``make model`` (run again on the claims model in this
round, no error) and the read-back at the typical corner and in the shift and
mbist modes, which the read-back does not cover.

