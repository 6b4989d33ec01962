lane-units-2: the lane at two entries a bucket
==============================================

The lane had only been synthesized at its default of four entries a bucket.
``make -C flow/lane units ENTRIES_PER_BUCKET=2`` synthesizes it with the
bucket size at 2 and every module kept, with the libraries, excluded cells,
constraints and effort of lane-016, and writes the cells of each unit to
``build/lane/units_2/units.txt``. ``make -C flow/lane units`` ran beside it
on the same commit (d797e7b, whose lane RTL and synthesis settings are those
of lane-016) and reproduced the 40,874 cells of the specification's table,
netlist for netlist. Each run took about a minute on three threads. Nothing
was placed.

::

   # parameters: ENTRIES_PER_BUCKET=2
   unit                cells   registers   area_um2   macros
   g_list[1].u_list    17163   2772        2384.8     0
   g_list[0].u_list    14598   2358        2054.1     0
   u_order             10184   2211        1533.0     0
   total               49475   8752        13026.1    4

.. list-table:: Cells by unit, borders kept
   :header-rows: 1

   * - unit
     - cells at 4
     - cells at 2
     - registers at 4
     - registers at 2
     - area at 4 (um2)
     - area at 2 (um2)
   * - unexpected list (``g_list[1].u_list``)
     - 12,705
     - 17,163
     - 2,375
     - 2,772
     - 1,805.8
     - 2,384.8
   * - posted list (``g_list[0].u_list``)
     - 10,144
     - 14,598
     - 1,883
     - 2,358
     - 1,465.1
     - 2,054.1
   * - commit queue and commit stage (``u_order``)
     - 10,036
     - 10,184
     - 2,201
     - 2,211
     - 1,513.2
     - 1,533.0
   * - claim decisions (``u_claims``)
     - 3,458
     - 3,444
     - 834
     - 834
     - 502.4
     - 497.0
   * - ``match_lane`` itself
     - 1,797
     - 1,787
     - 223
     - 223
     - 197.8
     - 197.2
   * - March C- controller (``u_bist``)
     - 1,707
     - 1,270
     - 22
     - 22
     - 190.5
     - 130.1
   * - result queue (``u_match_queue``)
     - 758
     - 760
     - 248
     - 248
     - 119.1
     - 119.5
   * - claim queue (``u_claim_queue``)
     - 265
     - 265
     - 84
     - 84
     - 40.8
     - 40.8
   * - list macros
     - 4
     - 4
     - 0
     - 0
     - 6,069.6
     - 6,069.6
   * - all
     - 40,874
     - 49,475
     - 7,870
     - 8,752
     - 11,904.4
     - 13,026.1
   * - first estimate (whole lane only)
     - 21,000
     - 21,000
     -
     -
     -
     -

At two entries a bucket the lane has 8,601 cells (21%) more than at four,
and 6,956.5 um2 of standard cells against 5,834.8. The first estimate was
21,000 cells with the macros and about 3,000 um2 of cells, with no split by
unit. Four entries a bucket stays nearer to it: 19,874 cells over, against
28,475 at two. These totals keep the module borders. The flat lane at four
is 37,887 cells (lane-016); the flat lane at two was not synthesized, and at
the same 7.9% for the borders it would be about 45,900 cells.

Almost all of the difference is in the two lists, 4,454 cells more in the
posted list and 4,458 in the unexpected list. Their registers, counted by
name in the two netlists, change as follows (each list):

.. list-table:: List registers
   :header-rows: 1

   * - register
     - at 4
     - at 2
   * - ``valid``
     - 256
     - 256
   * - ``held`` (unexpected list)
     - 256
     - 256
   * - ``next_bucket``
     - 384 (64 x 6)
     - 896 (128 x 7)
   * - ``next_valid``
     - 64
     - 128
   * - ``pool``
     - 64
     - 128
   * - ``read_entries``, posted / unexpected
     - 340 / 496
     - 170 / 248
   * - ``compare_hidden``, ``context_hidden``
     - 12
     - 6
   * - bucket pointers and slot counters (head, tail, contexts, fill unit,
       scan, unlink)
     - 117
     - 128
   * - all other registers, posted / unexpected
     - 646 / 726
     - 646 / 726
   * - list, posted / unexpected
     - 1,883 / 2,375
     - 2,358 / 2,772

The valid and held bits stay at 256, since they count entries. The
successors and the pool grow by 640 registers, and the registered read data
and the found-entry masks shrink with the bucket. The other 3,979 and 4,061
cells that the lists gain are logic. In the RTL the successor array is read
for the waiting context, for the skipped bucket and for the fill unit's
view, each a choice of 128 pointers of 7 bits instead of 64 of 6, and it is
written at the tail, the packed bucket and the merged bucket. The passable
test runs for every bucket, and the search for the first free bucket and the
pool's count cover 128 bits. A compare of two entries saves less than that.
The split of the logic among these was not measured.

The commit queue gains 10 registers (one bit in each slot's position and in
each ended walk's bucket) and 148 cells. The March C- controller has the
same RTL and parameters at both settings and still came out 437 cells
smaller at two (248 inverters and 122 XOR and XNOR cells against 562 and
415). The cause was not isolated. The other units without bucket-size logic
moved by at most 14 cells. A unit's count can therefore shift by a few
hundred cells with no change of its own, which is small beside the 8,601
cells between the settings. Synthesis estimated the clock met with 6 ps to
spare at two and 4 ps at four.

Checks and what was not run
---------------------------

Verilator's lint of the lane (``--lint-only -Wall`` with
``-GENTRIES_PER_BUCKET``) elaborated both settings with 99 warnings each.
They differ only in unused bits of the location and address helper functions
and in ``read_select``, which is unused at four. At three the elaboration
stops on the unsupported bucket size, in the lint and in the units run
alike, so the parameter reaches the lists. A units run with
``ENTRIES_PER_BUCKET=4`` gave the default netlist. The lane's synthesis key
is the same with and without the new variable, since the parameter is given
in the units script alone.

The lane at two was not simulated. The testbench runs the whole engine,
which instantiates the lanes at the default, its reference model counts
buckets of four, and a run may not override parameters. Nothing here shows
that the lane works at two entries a bucket. It was not checked for
equivalence, placed or timed beyond the synthesis estimate.
