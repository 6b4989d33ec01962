lane-003: equivalence of the placed lane
========================================

``make -C flow/lane equiv`` proves the placed, scan-stitched netlist
(``build/lane/place/3_place.v``) equal to the RTL, with ``scan_en`` held at 0
and the scan outputs taken off both sides (``tools/equiv.sh``). The macros
are compared at their pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - exit
     - time (s)
   * - placed lane, RTL of 07:25
     - equivalent
     - 0
     - 18
   * - the same, with the buffer that drives ``bist_done`` turned into an
       inverter
     - not equivalent, first difference at ``bist_done``
     - 1
     - 138
   * - the same, with one inner inverter turned into a buffer
     - undecided when the budget of 600 s ran out
     - 2
     - 597
   * - placed lane of 07:57, reference from the RTL of 08:04
     - not equivalent (``match_data[10]``; 260 registers without partner)
     - 1
     - 169
   * - placed lane, RTL of 08:07
     - equivalent
     - 0
     - 20

The two altered netlists show that the check fails on a wrong netlist; only
exit 0 passes. An inner fault that no output shows soon can take the whole
budget, so the budget was cut to 240 s, which keeps a failing run in CI
under five minutes; a passing run takes about 20 s.

The fourth run compared a netlist with RTL that had been edited after its
synthesis: the reference is written from the RTL when the check runs. The
synthesis stage now copies the RTL into ``build/lane/synth/rtl`` and
synthesizes that copy, and the check reads the same copy, so both see the
same sources; an edit after the copy changes the synthesis key, and the next
make synthesizes again.

The RTL assigns unknown values (x) in a few places, which synthesis fills
with either value, so the check lets an x of the reference match either
value. It does not cover shift mode, in which ``scan_en`` is 1; the chains
are traced by the floorplan check.
