engine-001: top-level paths fixed in the RTL
=============================================

The first placements of the top (engine RTL of 2286acf, lane outline of
190.5 x 136.1 um with a lane timing view of the planned budgets) missed setup
at SS by 162 ps after repair, and by 385 to 516 ps before it. Every failing
group was RTL structure rather than layout:

- ``u_counters.header_counts``: a lane's ``hdr_ready`` pin, 200 um away, went
  through ``valid & ready`` into a 32-bit increment in the same cycle.
- ``cpl_valid``, ``hdr_ready`` and ``host_ready``: one link-enable gate after
  the port register, fed by a reset synchronizer in the southwest corner,
  fanned to ports on three edges.
- ``u_dispatch_buffer.head_header``: a lane's ``op_ready`` pin went through
  about ten levels of pick logic.

The counters now take a registered event and split the carry into two
16-bit halves with a registered all-ones flag; each lane spine and each
claim-down channel has a skid entry so that lane readies reach only
registers; the three link outputs come straight from registers cleared at
once by ``rst_n``. Function is unchanged and all ten bench runs pass (commit
33f6910).

.. list-table::
   :header-rows: 1

   * - RTL
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF setup WNS (ps)
     - worst group
   * - 2286acf
     - -162.4
     - -958.1
     - +26.1
     - ``hdr_ready`` from ``rst_n``
   * - 33f6910
     - +47.1
     - 0
     - +107.0
     - ``scan_out`` of a lane chain

Both rows were placed on the same floorplan settings. The cost is 682 more
flops (4,966 to 5,648), mostly the skid entries. Not checked here: the
``claim_down`` skid entry is never filled by the bench, because the lanes
never hold ``claim_down_ready`` low when a decision arrives.
