make-signoff-10: ``make signoff`` of commit b66873a from a clean checkout
=========================================================================

``make signoff`` ran on a fresh clone of commit b66873a with an empty build
folder, at 8 threads pinned to 8 cores, from 21:05 to 00:33 UTC, and
``make handoff`` followed in the same command (00:33 to 00:48). It is the
first full run with the tree rules of cts-13, the raised upper clock guides
of clock-route-1, the second ECO round of eco-13 and the route report's
fixes. Its RTL is that from before the five repairs of function-6, so it is
not the layout of the head.

The sign-off ended SIGNOFF OPEN with 28 checks passing and only electrical
open, and the project's own checks passed 5 of 5 (floorplan, clock figures
in both modes at ss and ff, scan shift, four-state reset). It is not a
sign-off, because electrical fails.

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 336 s
   PASS  slack        45 of 45 items passed, 338 s
   PASS  drc          3 of 3 items passed, 1400 s
   SIGNOFF OPEN ddc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed in 27 min

Stages
------

This machine is faster than the one of make-signoff-9: the same commit
gave the same global route (setup +0.166 ns, hold +0.057 ns, 51,861
violations at the start of the detailed route) in less time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 2 min 16 s, 47 s
   * - placement (global, resize, detailed)
     - 5 min 51 s, 7 min, 1 min 39 s
   * - clock tree
     - 5 min 9 s
   * - global route and its repair session
     - 9 min and 2 min
   * - detailed route with three antenna rounds
     - 1 h 39 min
   * - ECO, two rounds
     - 40 min (23:19 to 23:59)
   * - finish and reports, then sign-off and checks
     - about 7 min, then 27 min

The global route raised 23 of 1,235 upper clock nets (4,533 um of guides)
to met3 and met4 as in make-signoff-9b. The ECO's first round put 54 delay
cells on shift-mode hold links and split one long net. Its second round
found no hold link and changed 6 cells.

.. code-block:: text

   eco: 54 delay cells for shift-mode hold
   eco: 99 cells new, resized or moved, 199 wires destroyed
   eco: 0 delay cells for shift-mode hold
   eco: 6 cells new, resized or moved, 20 wires destroyed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ss unless named)
     - make-signoff-8
     - make-signoff-10
   * - setup slack, func
     - +0.457 ns
     - +0.555 ns
   * - hold slack, worst (shift, ff)
     - +0.032 ns
     - +0.084 ns
   * - clk_adc insertion / skew, func
     - 3.620 / 0.575 ns
     - 3.349 / 0.434 ns
   * - clk_adc insertion / skew, shift
     - 3.501 / 0.575 ns
     - 3.278 / 0.434 ns
   * - clk_pkt insertion / skew, func
     - 2.941 / 0.240 ns
     - 2.980 / 0.293 ns
   * - slew and capacitance pins over, ss
     - 8 and 1
     - 17 and 2
   * - static IR drop, worst rail
     - 0.035%
     - 0.039%
   * - power, workload at tt
     - 130.3 mW
     - 130.3 mW
   * - cell area
     - 974,905 um2
     - 975,805 um2

The clk_adc insertion delay now meets the 3.5 ns limit with 0.151 ns to
spare, so the clock figures pass and their pending row goes. The reference
toggle check that came after this commit was run afterwards on this run's
final database and sign-off extraction: the toggle reaches its first
synchronizer stage 0.051 ns after the clk_adc edge at the latest and 0.549
ns before it at the earliest at ss (-0.081 and -0.293 ns at ff), against
half a period either way.

Electrical
----------

Every pin over its limit lies on two nets of the monitor bus. The port
register ``mon_out[65]`` drives the port buffer ``output594``, the scan
input of ``mon_out[57]`` and ten antenna diodes (``ANTENNA_799`` to
``ANTENNA_808``), and the first stage ``stage_1[57]`` drives
``mon_out[57]``, the scan input of ``stage_1[38]`` and one diode.

.. code-block:: text

   ANTENNA_805/DIODE                       1.500000    1.707235   -0.207236 (VIOLATED)
   output594/A                             1.500000    1.706586   -0.206586 (VIOLATED)
   u_monitor_pipe/stage_1[57]$_DFF_PN0_/Q    1.498384    1.626941   -0.128557 (VIOLATED)
   u_monitor_pipe/mon_out[65]$_DFF_PN0_/Q  206.918991  237.061478  -30.142487 (VIOLATED)
   u_monitor_pipe/stage_1[57]$_DFF_PN0_/Q  115.365997  126.147194  -10.781198 (VIOLATED)

Neither net was over its limits before the ECO's second round. That
round's reroute moved both, and the extraction that the stage runs after it
listed them, but no round followed to repair them. The ECO stage now runs
further rounds while its last extraction shows a net over its limits, and a
third round on this folder left no slew pin over (eco-14).

What was not done
-----------------

``signoff run --release`` was not run, since the sign-off is open. The hand-off
views were built and not read. The run's figures went to runs/signoff.csv
with ``--record``.
