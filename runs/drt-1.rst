route-1: detailed routing of grt-12
===================================

route-1 took grt-12 (cts-7 on place-7, 66 one-track overflow edges kept)
through detailed routing at 8 threads. The first three iterations stayed
high, almost all of it shorts and spacing on met1 where the router lands on
the cells' li1 pins in the densest parts of the band (365 bins of 20 um
had more than 80% of their area in cells, most of them in the east half):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54617.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  11120      0   2709      0   1062      0     21
   Short                0     58  24070     59   3198      1   1930      1    313
   ...
   [INFO DRT-0199]   Number of violations = 27649.
   Short                0  17097      3   1413    275     43

From the fourth iteration on, which reroutes only around the markers, the
count fell quickly and reached zero in the twelfth:

.. code-block:: text

   iteration   0      1      2     3     4    5   6   7  8  9 10 11
   violations  54617  28727  27649 5632  1033 295 47  18 4  4  4  0

The main route took 2 h 03 min (7,406 s), with 3,584,089 um of wire
(met1 1,095,383, met2 1,331,358, met3 789,291 and met4 368,055 um) and
787,754 vias. The 66 overflow edges of the global route did not remain as
violations.

After routing, 127 nets broke the antenna rule. The flow's repair
inserted 784 diodes and routed again:

.. code-block:: text

   [INFO GRT-0012] Found 127 antenna violations.
   [INFO GRT-0015] Inserted 784 diodes.

Three rounds of repair and rerouting followed, each clean of routing
violations at its end, and took the stage to 3 h 17 min in all:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the antenna ratio
     - Diodes inserted
   * - after the main route
     - 127
     - 784
   * - 2
     - 46
     - 436
   * - 3
     - 31
     - 305
   * - left at the end
     - 22
     -

All 22 nets that are left end on an input of a sky130_sram_1kbyte macro
(address, data and mask pins of the sine/cosine tables, delay lines and
coefficient SRAM), where met4 reaches the pin. The run-time LEF copies give
those inputs a gate area of 0.06 um2, so a met4 run next to the pin breaks
the side-area ratio (18,723 against 18,258 on ``addr0[0]`` of the channel 1
sine/cosine table) and the diodes that the repair adds are not enough. They
stay for the ECO stage, which can hold those nets below met4 at the macro.

The ECO stage did not run before finishing in this pass, for time: the
route took 3 h 17 min, and finishing followed it directly on the routed
database (run finish-1, 5 minutes, with the GDS). The timing ECO, the
shift-mode hold repair and the antenna cleanup are the next work on this
database.

