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
