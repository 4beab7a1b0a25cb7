make-signoff-13: ``make signoff`` of commit 3c76cf8, the RTL with all eight repairs
===================================================================================

``make signoff`` runs on a fresh clone of commit 3c76cf8 with an empty
build folder, at 8 threads pinned to 8 cores, from 03:34 UTC. It is the
first layout of the RTL with the three repairs of function-7 besides the
five of function-6, and the first with the Gray tick count in place of the
reference toggle. Two earlier starts of the same run, from commits 1b9b54f
and 327cf1a, were stopped in synthesis and placement when the FIR and slip
threshold changes of function-7 came in. The run went on from its stamps
in a later working period, through the ECO's second round, the finishing
stage and a first sign-off, which failed on clock slew. A clock ECO stage
was then added and run on the same database, and its second sign-off was
still running when that work landed, so the run has no verdict.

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

The crossing check finSign-off
--------

The ECO's second round and the finishing stage ended without a miss, and
the first sign-off on the finished database gave:

.. code-block:: text

   SIGNOFF FAIL: 28 passed, failed clocks
   slew/func/tt_025C_1v80: 208.03 ps (at most 150), u_clock_monitor/moving_count[1]$_DFFE_PN0P_/CLK; 4 of 13675 pins over

with the same four pins in the shift mode. Every other check passed, and
our own four checks passed too. Its other figures were setup +0.610 ns,
hold +0.043 ns at the worst, 135.05 mW for the workload, 108,140
synthesized cells and 997,910 um2 of cells.

The four pins are on clk_ref, the one tree that the tree builder makes. Its
sinks sit in two groups about 950 um apart (the reference time near the
east pins at y of about 1,150 um, the clock monitor in the south-east
corner at about 200 um), and the builder placed the leaf buffers
clkbuf_4_12 to clkbuf_4_15 between them at about (1950, 740). The leaf net
clknet_4_12__leaf_clk_ref_root carried 196 fF, 179 fF of it wire (935 um on
met4), to one flop 400 um north and three clock monitor flops 566 um south,
which gave 208 ps at tt and 337 ps at ss. The other three leaves gave 138
to 145 ps. In make-signoff-12 the worst register clock pin at tt was
139.5 ps and no clock monitor flop was near the top of the list, so the
same tree had passed there by its placement alone.

Clock ECO
---------

Rerunning the tree from the clock tree stage would have repeated the route
and both ECO rounds, so the fix is a stage on the routed database, after
the timing ECO (commits 3dbebaf and e8c6516). It reads every register
clock pin's slew at tt on its own extraction, and for each clock net with a
pin over 135 ps and loads on both sides of its driver, it moves the loads
on the far side, along the longer span, to a clkbuf_16 inserted beside the
driver, then legalizes, routes the changed nets and repairs antennas. Hold
on the clock monitor's data pins was read first: at least 0.190 ns at ff
and 0.762 ns at ss in both modes, against the one buffer delay that the
moved flops gain.

.. list-table::
   :header-rows: 1

   * - Figure (tt, the stage's own extraction)
     - Before the clock ECO
     - After
   * - Register clock pins over 135 ps
     - 21
     - 17
   * - Worst register clock pin
     - 207.9 ps
     - 144.1 ps (u_clock_monitor/u_activity_sync/stage_1[0])
   * - Leaves split
     -
     - clknet_4_13 (5 of 6 loads moved), clknet_4_12 (3 of 5 loads moved)
   * - Detailed route after the change
     -
     - 234, 12, 6 and 0 violations, no antenna violation

The leaves clknet_4_14 and clknet_4_15 have all their loads on one side of
the driver and were left as they were, at 144 and 138 ps. The stage's
reroute lines repeat those of the timing ECO, which `duplicates` reports.
They were left as a copy because folding them into one procedure changes
the timing ECO's inputs and would rerun its rounds.

What was not done
-----------------

The second sign-off, after the clock ECO and the finishing stage, was still
running when that work landed, and the build folder did not survive, so
make-signoff-13 has no verdict. The clock ECO stage is part of the flow
from commit 3dbebaf on and runs in every later full run. The RTL of
make-signoff-13 also lacks the sequencer repair of commit a3c9d0c, so the
next layout is a new full run of the head (make-signoff-14).
