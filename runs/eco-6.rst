eco-6: the ECO's DRT-1231 stop, found and fixed
===============================================

The ECO on route-3 (eco-5, sram-1) stopped in the first iteration of its
detailed route, 70% of the way through the die:

.. code-block:: text

   [INFO DRT-0164] Number of unique instances = 327.
   ...
       Completing 70% with 1928 violations.
       elapsed time = 00:02:39, memory = 7708.73 (MB).
   [ERROR DRT-1231] Pin u_ephemeris/eval_delay_fs\[37\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_ephemeris/eval_delay_fs\[51\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_ephemeris/divide_count\[3\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco.tcl, 124 DRT-1231

Cause
-----

We reran the ECO's edits on the same routed database, saved the result
just before the detailed route, and compared it with the routed database.
The three flops kept their place, master and orientation. Their reset nets
kept their driver and their wires: the ECO had not touched them, so the
lead that repair_design had rebuffered the reset tree under old wires does
not hold here. Each pin still had its three preferred access points.

The three pins have one thing in common. The router's first iteration on a
routed block works in tiles of 7 gcells (48.3 um) from the grid's origin.
Each RESET_B pin of these sdfrtp_1 flops (met1, 6.445 to 10.175 um inside
the cell) ends 55 nm beyond a tile edge, and its access points all lie on
the near side:

.. list-table::
   :header-rows: 1

   * - Flop
     - Pin on met1, x (um)
     - Tile edge, x (um)
     - Access points, x (um)
   * - divide_count[3]
     - 1,976.625 to 1,980.355
     - 1,980.300 (41 tiles)
     - 1,976.770, 1,980.070, 1,980.210
   * - eval_delay_fs[37]
     - 1,783.425 to 1,787.155
     - 1,787.100 (37 tiles)
     - alike, 193.2 um to the west
   * - eval_delay_fs[51]
     - 1,880.025 to 1,883.755
     - 1,883.700 (39 tiles)
     - alike

In a tile, the router takes up the existing wires of every net that
crosses it, and gives the tile each pin that an end of those wires touches.
It then keeps only the access points inside the tile, and stops with
DRT-1231 when a pin has none left. The wire that joins each of these pins
runs along the pin on met1 across the tile edge, so the far tile gets the
pin's 55 nm sliver and none of its access points. The stop has nothing to do
with the ECO's edits. A routed block meets it whenever such a geometry
exists and a detailed route starts again on the whole die: in every ECO, and
in every antenna round of the route stage. make-signoff-2's layout happened
to have no such pin.

Fix
---

``worker_edges.tcl`` walks the wires of every routed signal net and finds
those that run over one of their own pins across a first-iteration tile
edge, on the pin's layer. Before each incremental detailed route we destroy
these nets' wires, so that the router builds them afresh from their guides,
and in that mode it gives a pin to the tile that holds its access points.
The ECO does this before its detailed route and before each antenna round.
The route stage now runs its antenna rounds in its own hook
(``route_antennas.tcl``), which does the same, in place of the stock loop.

On the database of route-3 the search took 13 s and found 8 nets: the
three reset nets above, four other reset nets and one clock
delay net. The ECO of route-3 then ran through (eco-6, commit 456eead at 4
threads, beside other runs):

.. list-table::
   :header-rows: 1

   * - Step
     - eco-5
     - eco-6
   * - shift-mode hold delay cells
     - 66
     - 66
   * - cells new or resized
     - 178
     - 178
   * - nets released at tile edges
     - none
     - 8, then 7, 6 and 8 before the antenna rounds
   * - first detailed route
     - stopped, DRT-1231
     - 0 violations after 5 iterations
   * - antenna rounds
     - not reached
     - 8 nets (22 diodes), then 1 net (3 diodes), then none
   * - router and antenna checks at the end
     - not reached
     - 0 violations, 0 antenna nets
   * - time at 4 threads
     - 24 min to the stop
     - 1 h 52 min

The nets found again before each antenna round are the same nets, routed
afresh the same way, so each round routes them once more. That costs little
next to the round itself: each detailed route on the whole die spends 13 to
16 minutes at 4 threads on pin access alone.

The run also showed that ``repair_antennas`` answers 1 even when it finds
no violation, so the loop routed the die a fourth time for nothing. The
rounds now stop when ``check_antennas`` finds no net (commit 657257e). The
finished database of this lab run is not used further; the closure run
carries the fix from its clock tree stage on.
