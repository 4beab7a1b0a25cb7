grt-19 and grt-20: overflow on the macros' north edges
======================================================

make-signoff-6's global route kept the same kind of overflow as every full
run since grt-11, and the ECO then had to treat the nets that the router
sent round it. We read it with the new route report
(``scripts/route_report.py``, run after every global route), which counts
the overflow edges by floorplan region and layer and lists the detoured
nets: signal nets whose guides are over 1,000 um and over 1.5 times their
pins' half-perimeter.

make-signoff-6
--------------

.. code-block:: text

   met1            239109        124100           51.90%             1 /  1 /  7
   met2            408638        192889           47.20%             0 /  4 / 169
   met3            371073        132485           35.70%             1 /  1 / 20
   met4            234409         58585           24.99%             1 /  1 / 18
   Total          1253229        508059           40.54%             3 /  7 / 214
   route_report: 103 detoured signal nets, main route overflow 214 (150 edges in the congestion report)

Every one of the 150 edges in the congestion report lies in the gcell row
that holds a macro's north edge (y = 448.5, 469.2, 1,021.2 and 1,593.9 um),
and 71 of them are vertical edges with a capacity of 0:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (report)
   * - north edge of the coefficient SRAM
     - 54
   * - north edge of delay line 1
     - 46
   * - north edge of sine table 1
     - 30
   * - north edge of the packet FIFO
     - 30
   * - north edge of the segment SRAM
     - 16
   * - north edge of sine table 0
     - 5
   * - north edge of delay line 0
     - 2

Each of those edges is 0.8 um above a line of the 6.9 um gcell grid, and
the first cell row above each macro lies in that gcell. The band itself is
not congested: the picture (``runs/images/make-signoff-6-grt.png``, met1 and
met2 above, met3 and met4 below, black marks on the overflow edges) shows
met3 about a third used and met4 a quarter. The detours start at the same edges. The
worst are nets that leave the coefficient SRAM's north edge or the cells
above it and go round through the north outer row to x = 1,700 um:
coefficient_read_data[9] (27 pins, 603 um half-perimeter, 4,264 um of
guides), the CIC control net _00733_ behind make-signoff-6's setup miss
(4,037 um), net8193 (3,491 um) and table_write_data[2] (3,381 um). The
antenna repair then put 9,396 diodes and 447 jumpers on the stage's routes.

grt-19: the grid origin
-----------------------

``global_route -grid_origin`` takes DBU. With the origin at (0, 6430) and
(0, 5500) on make-signoff-6's clock tree database, at 3 threads, the route
ended with an overflow of 216 both times, and the congestion report gave the
same gcell coordinates as before. The origin does not move the grid that
the capacities are counted on, so this lever was dropped.

grt-20: the macros moved down by 0.9 um
---------------------------------------

We moved the seven macros down by 0.9 um in grt-19's database (which keeps
its pin access), so that every top edge sat 0.1 um below a line of the
grid, and routed again at 2 threads with the same settings. The cells did
not move. A second try also moved the macros 0.56 um west.

.. code-block:: text

   before (same database, macros in place)
   Total          1253229        507834           40.52%             2 /  6 / 216
   after (macros 0.9 um lower), six extra iterations
   met2       Vertical       567690        413723          27.12%
   Total          1261108        503745           39.94%             0 /  0 /  0
   after (also 0.56 um west)
   Total          1261683        503444           39.90%             0 /  0 /  0

The vertical resource grew by 5,085 met2 tracks, the gcells north of the
macros, and the overflow went to 0. The detoured nets fell from 69 to 57
(route report on the two databases, before the antenna repair). Of the 57,
17 are trees of 40 to 86 pins that stay within their pins' box, and most of
the rest are two-pin nets that end on the coefficient SRAM's south-edge
inputs from a placement buffer north of the macro, so they go round it
(u_coefficient_sram/net8144: 559 um half-perimeter, 1,373 um of guides).
These stay listed with that cause.

The top edges now sit 0.1 um below a grid line (``sram_top_offset`` in
``plan.tcl``). The x move was not taken, since it changed nothing that the
route reports.

Not checked
-----------

The trial moved the macros under a placement made for the old positions, so
a full run from the floorplan (trial-1) has to show the same at its global
route, with the repair on the route's parasitics that comes with it. The
route report's layer for each overflow edge is read from the guides of the
edge's nets, and is marked with ``?`` where none of them has a guide there.
Its picture divides the guides that cross each gcell edge by the edge's
tracks after the layer adjustments, without the router's obstructions, so
it shows use and not the router's own capacity. The report was seen to fail
on a database without guides (``make flow-route-report-fault``) and on a
congestion report that disagrees with its route's final table.
