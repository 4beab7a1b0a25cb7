make-signoff-11: ``make signoff`` of commit 43a9411, stopped in the ECO
=======================================================================

``make signoff`` ran on a fresh clone with an empty build folder, at 8
threads pinned to 8 cores, from 02:40 UTC. The clone was made at commit
30ca7c6 and moved to 43a9411 during global placement, before any stage that
reads the one file that differs (``repair_common.tcl``, read from the global
route on), so every stage ran with the inputs of 43a9411. It is the first
full run of the RTL with the five repairs of function-6 and the first with
the ECO's further rounds. It finished the ECO's first round and was stopped
at 08:22 in the second round's detailed route, so that the work could land.
It gives no sign-off and no final figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
   * - synthesis, floorplan
     - 02:40 to 02:42, 1 min
   * - placement (global, resize, detailed)
     - 5 min, 7 min 34 s, 1 min 23 s (to 02:57)
   * - clock tree
     - 5 min (to 03:02)
   * - global route and its repair session
     - 10 min and 2 min 23 s (to 03:15)
   * - detailed route with three antenna rounds
     - 3 h 10 min (03:15 to 06:25)
   * - ECO, first round
     - 1 h 18 min (06:25 to 07:43), 57 min of it in the detailed route
   * - ECO, second round
     - from 07:46, stopped at 08:22 in its detailed route

The global route matched grt-22, which ran the same RTL:

.. code-block:: text

   grt_repair: setup 0.116 ns at ss and 0 nets over their limits, so detailed routing can start
   clock_guides: 22 of 1389 upper clock nets had 3105 um of guides on met1 and met2, now on met3 and met4

The detailed route started from 52,212 violations (51,861 in
make-signoff-10) and ended its main pass with none after 1 h 40 min, against
45 min in make-signoff-10 (7 h 53 min of CPU time against 5 h 7 min). The
antenna rounds found 80, 15 and 1 nets and then none, and each reroute ended
at 0 violations. They took 1 h 30 min, against about 55 min in
make-signoff-10, with about as many iterations (15, 8 and 11 against 17, 7
and 4). The time went into each iteration, not into more of them, and its
cause was not looked for.

The ECO's extraction of the routed block, before any change:

.. code-block:: text

   worst slack max 0.261
   worst slack min 0.059
   eco_report: worst shift-mode hold slack at fast -0.07
   eco_report: 78 shift-mode hold links below 0.03 ns over both corners
   eco: 63 delay cells for shift-mode hold
   eco: 2 long nets split along their route, 2 buffers
   eco: 3 nets over their limits after repair, 2 buffered at the driver, 1 drivers swapped
   eco: 105 cells new, resized or moved, 204 wires destroyed

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO (ECO's extraction)
     - make-signoff-10
     - make-signoff-11
   * - setup slack, func, ss
     - +0.572 ns
     - +0.261 ns
   * - hold slack, func
     - +0.095 ns
     - +0.059 ns
   * - shift-mode hold links below 30 ps
     - 88 links, 54 cells placed
     - 78 links, 63 cells placed

The routed setup slack is 0.311 ns below make-signoff-10's. The RTL
repairs change the timebase, FIFO, Farrow and control logic, and the paths
behind the difference were not read in this run.

The ECO's detailed route then ran 57 min, while make-signoff-10's whole
first round took 26 min. Most of its iterations used about one core (CPU
time close to elapsed time). The cause was not looked for. The round's own
extraction afterwards:

.. code-block:: text

   eco_report: 1 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.253
   worst slack min 0.107
   eco_figures: 2 nets over their slew or capacitance limit
   eco_figures: over its limits: net10451
   eco_figures: over its limits: net524

The second round took those two nets and the one hold link:

.. code-block:: text

   eco: 1 delay cells for shift-mode hold
   eco: 1 long nets split along their route, 1 buffers
   eco: 4 cells new, resized or moved, 8 wires destroyed

Its detailed route was at one violation in its eleventh iteration when the
run was stopped.

The ECO's check of capacitance
------------------------------

Before this run, the cause of eco-14's last capacitance miss was found on
make-signoff-10's database. ``report_check_types -max_capacitance
-violators``, which ``nets_over_limits`` read, leaves out capacitance misses
under 1 fF. The full listing of the same session shows the pin violated:

.. code-block:: text

   Pin                                       Limit        Cap      Slack
   u_ephemeris/_07855_/Y                   0.01557    0.01561   -0.00004 (VIOLATED)

The net's wire capacitance is 13.110 fF in the ECO's third extraction and
in the sign-off's, and the worst slew differs by 0.2 ps between them, so the
extraction was never the difference. ``nets_over_limits`` now also reads the
200 worst capacitance pins and takes every violated one (commit 43a9411). On
that database the old procedure returned no net and the new one returns
``u_ephemeris/_02659_``. This run is the first to use it, from the global
route on.

What was not done
-----------------

The ECO's later rounds, finishing, sign-off, the project's checks and
``make handoff`` did not run, so nothing of the repaired RTL is signed off
or measured after routing. The routed database and the stage stamps up to
the detailed route stay in the run's build folder, so ``make signoff`` in
the same clone starts again at the ECO.
