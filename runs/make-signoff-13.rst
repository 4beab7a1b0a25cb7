make-signoff-13: ``make signoff`` of commit 3c76cf8, the RTL with all eight repairs
===================================================================================

``make signoff`` runs on a fresh clone of commit 3c76cf8 with an empty
build folder, at 8 threads pinned to 8 cores, from 03:34 UTC. It is the
first layout of the RTL with the three repairs of function-7 besides the
five of function-6, and the first with the Gray tick count in place of the
reference toggle. Two earlier starts of the same run, from commits 1b9b54f
and 327cf1a, were stopped in synthesis and placement when the FIR and slip
threshold changes of function-7 came in. The run had not ended when the
work landed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - make-signoff-13 (UTC)
     - make-signoff-12
   * - synthesis to clock tree
     - 03:34 to 03:58, 24 min
     - 25 min
   * - global route and its repair session
     - 03:58 to 04:11
     - 12 min
   * - detailed route, main pass
     - 1 h 0 min
     - 1 h 24 min
   * - detailed route, three antenna rounds (78, 6 and 1 nets)
     - 39 min, stage ended 05:50
     - 60 min for 80, 15 and 1 nets
   * - ECO, first round
     - 05:50 to 06:34, 44 min
     - 1 h 33 min
   * - ECO, second round
     - from 06:34
     - 53 min

Figures so far
--------------

.. code-block:: text

   cells 134600: logic 105028 (flops 13675), buffers 4214, ties 198, taps 25160; macros 7
   clk_adc      0.804533        0.000          0     0.1657          0   (placed, ideal clocks)
   grt_repair: setup 0.101 ns at ss and 1 nets over their limits, so detailed routing can start
   route_report: 45 detoured signal nets, main route overflow 0
   [INFO DRT-0199]   Number of violations = 0.
   eco_report: worst shift-mode hold slack at fast -0.103
   eco_report: 81 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.614
   worst slack min 0.102
   eco: 63 delay cells for shift-mode hold

and after the first round, on its own extraction:

.. code-block:: text

   eco_report: 0 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.612
   worst slack min 0.076
   eco_figures: 3 nets over their slew or capacitance limit

The synthesis counts 108,191 cells, 192 flip-flops more than
make-signoff-12, mostly the tick number, the capture record and the
per-channel tap counts. Placed setup slack on clk_adc is +0.805 ns against
+0.541 ns in make-signoff-12, and the routed block before the ECO has
+0.614 ns setup and +0.102 ns hold in the functional mode on the ECO's own
extraction, with the same kind of shift-mode hold links for the ECO to mend.
The clock figures on the clock tree database give a tick count spread of
0.003 ns between the three bits.

Logic checks ahead of the sign-off
----------------------------------

While the route ran, the sign-off command's logic checks were run on the
clock tree database (``-D odb=.../4_cts.odb``), which already holds the
scan chains:

.. code-block:: text

   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  crossings    10 of 10 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  rtl          7 of 7 items passed, 285 s

The crossing check finds the new tick count in its synchroniser and the
held words qualified by it. On this database the shift mode only shifts
the scan chains and was not searched, where the synthesized netlist without
scan had listed about 2,420 crossings from the reset ports in that mode.

What was not done
-----------------

The ECO's second round was running when the work landed, for the three
nets over their limits, and the finishing stage, the sign-off and our own
checks had not run. The run continues from its stamps in the
same build folder: ``make signoff`` there starts again at the ECO round
that has not finished.
