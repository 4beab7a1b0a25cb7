make-signoff-15: ``make signoff`` of the RTL with the function-9 repairs, not finished
====================================================================================

``make signoff`` ran on a fresh clone of commit b3ce331 with an empty build
folder, at 12 threads pinned to 12 cores, from 15:30 UTC. It is the first
layout of the RTL with the two repairs of function-9. Its flow inputs are
those of make-signoff-14's clock ECO at commit c169a20 with the changed
RTL. The clone was moved on to commit 4b13465 before its sign-off step,
which adds only the two bench tests and records, so that the sign-off
would judge the bench that holds them. The run was still in the timing ECO's
first round when the work was committed, so it has no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - make-signoff-15 (UTC)
     - make-signoff-14
   * - synthesis to clock tree
     - 15:30 to 16:09, 39 min (other jobs on the three cores left free)
     - 17 min
   * - global route and its repair session
     - 16:09 to 16:31, 22 min
     - 7 min
   * - detailed route with its antenna rounds (67 and 2 nets)
     - 16:31 to 20:06, 3 h 35 min (main pass to 19:09, 27 iterations)
     - 66 min (antenna rounds of 8 and 3 nets)
   * - timing ECO
     - from 20:06; the first round's reroute was clean after 6 iterations at 20:43, and the round had not ended at 20:50
     - 44 and 13 min

Figures
-------

.. code-block:: text

   cells 135011: logic 105277 (flops 13835), buffers 4376, ties 198, taps 25160; macros 7
   cell area 953123 um2, core 3448306 um2, free of macros 2019492 um2, utilization 47.2%
   clk_adc      0.381895        0.000          0   0.143596          0   (placed, ideal clocks)
   grt_setup: after the repair
   worst slack max 0.117
   grt_repair: setup 0.117 ns at ss and 1 nets over their limits, so detailed routing can start
   route_report: 0 overflow on 0 gcell edges
   [INFO DRT-0199]   Number of violations = 0.      (27th iteration)
   [INFO ANT-0002] Found 0 net violations.           (after the antenna rounds)
   worst slack max -0.094                            (routed, on the ECO's extraction)
   worst slack min 0.120
   eco_report: 89 shift-mode hold links below 0.03 ns over both corners

The 160 flops more than make-signoff-14 are the held ``FREQ_OFFSET`` and
``CARRIER_FACTOR`` of both channels. The placement utilization figure is
the placed cell area with buffers and hold cells over the area free of
macros, so it is above the 45% of the floorplan check, which make-signoff-14
also showed. The routed block missed setup by 0.094 ns at one endpoint, as
make-signoff-14 missed it by 0.073 ns before its ECO.

The detailed route took three times as long as make-signoff-14's. Its
first three iterations gave 28,304, 26,253 and 5,765 violations, close to
drt-1's, but the repair iterations then left 84 violations (met1 to met3
shorts and spacing) for the router's later tile iterations, which cleared
them a few at a time up to the 27th iteration. The first antenna round
then found 67 nets, against 8 in make-signoff-14, and its reroute took
another hour. The layout picture and the markers of the 10th iteration were
not read, so the cause is open.

What was not run
----------------

The timing ECO's later rounds, the clock ECO, the finishing stage, the
sign-off and our own four checks had not run when the work was committed. The stages
that finished are stamped by their inputs' content in the build folder,
so ``make signoff`` in the same clone starts again at the first unfinished
stage if the folder is kept.
