lane-008: the north walker column at global route
=================================================

The committed lane of lane-007 stopped at global route with four horizontal
gcell edges one track over the adjusted capacity. The congestion report
placed all of them at the centre of the north walker column, x 63 to 80 um
and y 102 to 110 um, between the two macros of the unexpected list.

The nets on those edges were read back from the database. Most are the
write data of the unexpected pair: each bit of ``wd_in`` of
``u_unexpected_lo`` and ``u_unexpected_hi`` is one net from one driver,
because ``lane_list`` forms one 256-bit word for both macros of a list and
enables only the macro that is written. Both macros stand at the same height
with their pin edges facing each other, so the 256 nets run straight across
the column at the pins' heights, next to the read data that comes in from
both sides.

::

   net3115: rebuffer3132/Y u_unexpected_lo.u_macro/wd_in[90] u_unexpected_hi.u_macro/wd_in[90]
   net3128: rebuffer3145/Y u_unexpected_lo.u_macro/wd_in[116] u_unexpected_hi.u_macro/wd_in[116]
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Three placements were tried against it, each judged at global route:

.. list-table::
   :header-rows: 1

   * - placement density
     - padding (sites)
     - adjustment
     - edges over
     - where (um)
   * - 0.50 (lane-007)
     - 1
     - 15%
     - 4
     - x 63 to 80, y 102 to 110
   * - 0.45
     - 1
     - 15%
     - 1
     - x 95, y 105
   * - 0.45
     - 2
     - 15%
     - 2
     - x 84, y 103 and 107
   * - 0.45
     - 1
     - 12%
     - 2
     - x 90, y 105 and 106

Spreading the cells moved the hot spot along the column but did not remove
it, and a smaller reserve only let the router take shorter routes elsewhere.
Every remaining edge has free tracks, so detailed routing is started with up
to two such edges (``GRT_EDGES_OVER`` in the lane's makefile), at density
0.45 and the 15% reserve. The router's own violation count after detailed
routing, and sign-off's routing check, decide whether that holds. The cause
stays in the RTL: separate write-data words for the two macros of a list,
each formed next to its macro, would take the shared nets off the middle of
the column. That change is listed as open.

Whole sign-off
--------------

The routed lane of this run (lane RTL of 564cfba) was the first to go
through a whole ``signoff run signoff/lane.toml`` (four jobs, 98 minutes,
beside other runs). Verdict: SIGNOFF FAIL, 24 checks passed; failed
structure, electrical, gatesim and record.

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": claim_down_data[10], ...
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 8 pins over; worst rebuffer834/A 0.3239 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=throughput: fails from seed2: BENCH FAIL, after: ERROR at 0.556 ns in start-up:
             link active during core reset: hdr_ready 1 host_ready 0 cpl_valid 1
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lane: run once with --record, and commit it
   figures: power_mw=19.259 setup_slack_ns=0.023677 hold_slack_ns=0.00809 cell_area_um2=6585.8

The unread inputs were the winner's stamp in ``claim_down_data`` (32 bits)
and ``test_mode``: the stamp was removed from the decision (61b5baf) and
``test_mode``, which the lane's clock gates do not need, is listed under
``[[allow]]``. The slew misses led to a 10% slew margin in repair. The
gate-level runs fail at the bench's first check, at the first clock edge,
before any reset has acted on registers that start random; the bench's
start-up check was changed to judge the links only once the reset has had
its cycles. The record check asks for a run with ``--record``, which the next
whole run makes. The IR figure of this run left out ``power.macro_mw``; the
macros' Liberty power in it (2.56 to 2.57 mW each) set that figure to 0.44 mW.
