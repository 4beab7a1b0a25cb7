make-signoff-12: ``make signoff`` of commit a8d11ff, stopped in the ECO
=======================================================================

``make signoff`` ran on a fresh clone of commit a8d11ff with an empty build
folder, at 8 threads pinned to 8 cores, from 16:23 UTC. Its flow inputs
are those of make-signoff-11 (43a9411): the commits between them change
records and the README only. It is the second full run of the repaired RTL.
It finished the ECO's first round and was in the second round when the
work had to land, so it gives no sign-off and no final figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - make-signoff-12 (UTC)
     - make-signoff-11
   * - synthesis to clock tree
     - 16:23 to 16:48, 25 min
     - not recorded in full
   * - global route and its repair session
     - 16:48 to 17:00
     - 13 min
   * - detailed route, main pass
     - 1 h 24 min (6 h 43 min of CPU time)
     - 1 h 40 min (7 h 53 min)
   * - detailed route, three antenna rounds (80, 15 and 1 nets)
     - 26, 14 and 20 min of routing, stage ended 19:48
     - 1 h 30 min in all
   * - ECO, first round
     - 19:48 to 21:21, 1 h 33 min (1 h 4 min of detailed route)
     - 1 h 18 min (57 min)
   * - ECO, second round
     - from 21:21, stopped in its detailed route
     - from 07:46, stopped in its detailed route

The run repeats make-signoff-11 line for line, as a run at a fixed thread
count should:

.. code-block:: text

   grt_repair: setup 0.116 ns at ss and 0 nets over their limits, so detailed routing can start
   clock_guides: 22 of 1389 upper clock nets had 3105 um of guides on met1 and met2, now on met3 and met4
   [INFO DRT-0199]   Number of violations = 52212.       (start of the main pass)
   eco_report: worst shift-mode hold slack at fast -0.07
   eco_report: 78 shift-mode hold links below 0.03 ns over both corners
   eco: 63 delay cells for shift-mode hold
   eco: 105 cells new, resized or moved, 204 wires destroyed

and after the first round, on its own extraction:

.. code-block:: text

   eco_report: 1 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.253
   worst slack min 0.107
   eco_figures: 2 nets over their slew or capacitance limit
   eco_figures: over its limits: net10451
   eco_figures: over its limits: net524

Where the time goes
-------------------

No other job ran on the machine during the detailed route or the ECO's
first round. The landing check ran on the other seven cores from 16:24 to
16:56, during synthesis and placement, and again in the ECO's second round.
The main pass took 16 min less than in make-signoff-11, where other work ran
beside it, but still twice make-signoff-10's 45 min, so most of the
difference comes from the repaired RTL's layout and not from load.

Each incremental detailed route has a fixed cost of about 15 to 20 min on
this block, whatever it has to reroute: pin access of every instance (about
5 min at 8 threads), then an iteration that visits every routing tile (about
8 min), then the iterations on the tiles with violations, which mostly use
one or two cores. The third antenna round rerouted a single net in 20 min.
The route stage runs three such reroutes after the main pass, and each ECO
round one or two more, so a full run would reach the end of sign-off after
about 6.5 h on this machine (this run's stages, with make-signoff-10's
times for finishing and sign-off).

Change after this run
---------------------

The first two ECO rounds are now stages of their own, each with a stamp and
a database (``build/flow/eco/first.odb`` and ``second.odb``), so that a run
stopped in a later round no longer repeats the earlier ones (commit
99b8d5d). In this run's build folder the first round's database,
extraction and logs were copied to the new names and its stamp was written
with the new rule's hash of the same inputs, so ``make signoff`` in that
clone, moved to the head, starts at the second round.

What was not done
-----------------

The ECO's second round, finishing, sign-off, the project's checks and
``make handoff`` did not finish, so nothing of the repaired RTL is signed off
or measured after the ECO. The causes of the longer main pass and of the
one-core iterations were not read further.
