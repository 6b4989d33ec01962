engine-lvs-wells: untied n-wells inside the lanes
=================================================

The whole run of engine-004 failed one item of its lvs check:

::

   FAIL  lvs          6 of 7 items passed
           fail wells: 972 n-wells reach no tap (fill every row): 318.681,157.95 um, ...

The report names its first five wells, all inside u_lane3, so the fault
looked like one copy's. It is not. The check's rule was repeated in KLayout
on the merged GDS of engine-004, with the top's tap masters: 972 untied
wells, 243 inside each of the four lanes, each a full row well of the lane's
core (in u_lane3 from x = 264.870 to 372.492 um, centre 318.681). Counting
every ``TAPCELL*`` cell as a tap instead gives 0. At the first reported spot
the well touches 16 ``TAPCELL_ASAP7_75t_L`` shapes, and the same well of
u_lane0 looks the same.

Cause
-----

The lane's first threshold is LVT, so its taps are ``TAPCELL_ASAP7_75t_L``
(2,144 of them). The top's first threshold is RVT, so its taps were
``TAPCELL_ASAP7_75t_R`` (12,393), and the top's database has no LVT tap
master. Sign-off takes a cell as a tap only where its master in the top's
database is a well tap, so in the merged GDS the lanes' taps do not count and
every row well of every lane is untied. In the lane's own run the LVT tap is
one of its masters, and the same check passes. The two tap cells differ only
in the threshold layer.

Other causes were ruled out on the same database: the four lane origins lie
on the site and row grids with the lane's first row on a top row of the same
orientation, no top row or cell overlaps a lane, and the GDS merge places one
``match_lane`` cell four times in R0.

Fix
---

The top takes the lane's tap master (``TAP_CELL_NAME =
TAPCELL_ASAP7_75t_L`` in ``flow/engine/config.mk``); fill and tie cells stay
RVT. On a copy of engine-004's final DEF with the top's taps swapped for the
LVT master (same footprint) and the GDS merged again by the flow:

.. list-table::
   :header-rows: 1

   * - lvs item
     - engine-004 (whole run)
     - copy with LVT taps (``--only lvs``)
   * - wells
     - 972 n-wells reach no tap
     - 0 n-wells reach no tap
   * - gds, devices, ports, shorts, opens
     - pass
     - pass (0 of 48,235 nets open)

``--only placement`` on the copy passed 4 of 4 items, with the farthest cell
12.42 um from a tap (limit 30). The new taps are in every engine run from
engine-005 on; the whole run of the closing layout (``runs/signoff.csv``)
judges them.
