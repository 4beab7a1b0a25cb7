make-signoff-12: ``make signoff`` of commit a8d11ff, SIGNOFF FAIL on a stale pending row
=========================================================================================

``make signoff`` ran on a fresh clone of commit a8d11ff with an empty build
folder, at 8 threads pinned to 8 cores, from 16:23 UTC. Its flow inputs
are those of make-signoff-11 (43a9411): the commits between them change
records and the README only. It is the second full run of the repaired RTL.
It ran to the end: the ECO's second round left no net over its limits, and
sign-off passed 28 checks and failed one, electrical, only because the
pending row for electrical had nothing left under it. Every project check
passed.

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
     - 21:21 to 22:14 (25 min of detailed route)
     - from 07:46, stopped in its detailed route
   * - finishing, sign-off and project checks
     - to 22:48
     - not reached
   * - ``make handoff``
     - 22:48 to 23:05, passed
     - not reached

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

The ECO's second round and sign-off
-----------------------------------

.. code-block:: text

   eco: 1 delay cells for shift-mode hold
   eco: 1 long nets split along their route, 1 buffers
   eco: 4 cells new, resized or moved, 8 wires destroyed
   eco_report: 0 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.252
   worst slack min 0.107
   eco_figures: 0 nets over their slew or capacitance limit

   FAIL  electrical   19 of 20 items passed, 380 s
           fail pending/*: nothing fails under the pending row ddc:electrical:*: remove the row
   SIGNOFF FAIL ddc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 4 passed, 1 failed in 31 min

The four project checks (floorplan, clock figures, scan shift with 13,483
flops on 8 chains and 0 errors, four-state reset) passed. The row has been
removed, so the next sign-off of this database can pass; it was not rerun.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's report)
     - make-signoff-10 (old RTL)
     - make-signoff-12
   * - setup slack, func, ss
     - +0.555 ns
     - +0.253 ns
   * - hold slack, worst (shift, ff)
     - +0.084 ns
     - +0.050 ns
   * - hold slack, func, ff
     - +0.097 ns
     - +0.095 ns
   * - static IR drop
     - 0.039%
     - 0.059% (1.07 mV), an estimate
   * - power, workload at R = 16
     - 130.3 mW
     - 131.3 mW, an estimate for the SRAMs
   * - cell area
     - 975,805 um2
     - 983,313 um2

Change after this run
---------------------

The first two ECO rounds are now stages of their own, each with a stamp and
a database (``build/flow/eco/first.odb`` and ``second.odb``), so that a run
stopped in a later round no longer repeats the earlier ones (commit
99b8d5d). In this run's build folder both rounds' databases were copied to the new
names and their stamps were written with the new rule's hash of the same
inputs.

Sign-off again
--------------

With the stale row gone, ``make signoff`` was run once more in the same
clone at commit d774f95, which differs from a8d11ff in the ECO rounds'
stages (commit 99b8d5d) and otherwise only in documents, records and the
pending list. Every flow stamp up to the
ECO's second round matched, so the ECO stage copied its database, the
finish stage ran again (about 7 minutes) and the sign-off command and our
own checks followed, pinned to 8 cores:

.. code-block:: text

   flow: eco_first is up to date
   flow: eco_second is up to date
   == signoff: signoff run signoff/ddc.toml -j 8 --record
      signoff: pass (1707 s)
   == floorplan: make --no-print-directory flow-check-floorplan
      floorplan: pass (7 s)
   == clock-figures: make --no-print-directory clock-figures CLOCK_DB=build/flow/results/sky130hd/ddc/base/6_final.odb
      clock-figures: pass (146 s)
   == scan-sim: make --no-print-directory scan-sim SCAN_DB=build/flow/results/sky130hd/ddc/base/6_final.odb
      scan-sim: pass (113 s)
   == reset-sim: make --no-print-directory reset-sim
      reset-sim: pass (14 s)
   SIGNOFF PASS ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed in 33 min

The figures are those of the run above (setup +0.253 ns at ss, worst hold
+0.050 ns in shift at ff). The clock figures at ss, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Tree (mode)
     - Earliest
     - Insertion
     - Skew
   * - clk_adc (func)
     - 2.824 ns
     - 3.354 ns
     - 0.530 ns
   * - clk_pkt (func)
     - 2.561 ns
     - 2.896 ns
     - 0.336 ns
   * - clk_adc (shift)
     - 2.918 ns
     - 3.448 ns
     - 0.530 ns
   * - clk_pkt (shift)
     - 2.690 ns
     - 3.026 ns
     - 0.336 ns

The reference toggle reaches its synchroniser 0.413 ns late and 0.285 ns
early after the clk_adc edge at ss (0.019 and 0.217 ns at ff), against
6.104 ns either way. Removal is +0.129 ns at the worst (func, ff), and
recovery +5.296 ns (func, ss). runs/signoff.csv now holds this sign-off's
record, and the layout picture runs/images/make-signoff-12.png is drawn from
its DEF by ``scripts/layout_picture.py``.

This database is of the RTL with the first five repairs. Three more faults
were found in it afterwards (a stopping channel at a jump of W, a lowered
FIR_TAPS during a pass, and the sample time after two close clk_adc gaps),
so it is not the layout of the repaired design, and no release was made
from it.

What was not done
-----------------

The sign-off figures come from a run whose ECO rounds were adopted from the
old stage names by hand-written stamps and whose sign-off was a second pass
on the same database, not a single ``make signoff`` from a clean checkout.
The causes of the longer main pass and of the one-core iterations were not
read further. ``make handoff`` was not run again after the finish stage.
