eco-11: the long-net split on make-signoff-3's routed database
==============================================================

We ran the ECO of commit 6ed25d3 on make-signoff-3's routed database, then
finish and ``signoff run --only parasitics,slack,electrical``, at 2 threads
and mostly at low priority beside other runs (22:46 to 03:01 UTC). The split
moves the loads and diodes beyond the middle of a long route to a new buffer
and deletes nothing.

.. code-block:: text

   eco: net300 split at (1742.2, 1193.7), 1113 um along 2225 um of guides to its farthest load, 33 of 33 input pins beyond
   eco: 13 long nets split halfway along their route
   eco: 4 nets over their limits after repair, 4 buffered at the driver, 0 drivers swapped
   eco: 202 cells new or resized, 413 wires destroyed
   eco_guides: 50 nets back on their old guides, 70 pin patches
   OPEN  electrical   15 of 19 items passed, 980 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst u_coefficient_sram/place8054/A 1.593 ns (at most 1.5), place8053/A 1.589 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_channel[0].u_channel/u_cic/_08436_/Y 26.37 fF (at most 25.65)
   PASS  parasitics   3 of 3 items passed, 985 s
   PASS  slack        45 of 45 items passed, 986 s

Detailed routing went from 4,586 violations to 0, and three antenna rounds
(7, 1 and 0 nets, 9 diodes) left none. The antenna repair ran without the
crash of eco-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3
     - eco-9
     - eco-11
   * - Slew, pins over at ss
     - 136
     - 86
     - 6
   * - Capacitance, pins over at ss
     - 6
     - 2
     - 1
   * - Slew and capacitance at tt and ff
     - 41 and 4 pins over
     - none at ff
     - none
   * - Worst slew at ss
     - 3.82 ns
     - 2.341 ns
     - 1.593 ns
   * - Setup at ss, func
     - +0.168 ns
     - +0.172 ns
     - +0.179 ns
   * - Hold, worst (shift, ff)
     - +0.003 ns
     - +0.004 ns
     - +0.004 ns

The six slew pins left are the inputs of two placement buffers beside the
coefficient SRAM (place8053 and place8054), 93 ps over, and the one
capacitance pin is a CIC gate output 0.7 fF over its own limit. We did not
look into them here. Only the parasitics, slack and electrical checks were
run, and this database is not make-signoff-3's final one, so none of its
figures is a sign-off figure. The tie-cell fault of make-signoff-5 did not
arise on this database.
