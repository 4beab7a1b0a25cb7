make-signoff-9: make signoff of commit 728dd1e, stopped by the route report
===========================================================================

``make signoff`` ran in a fresh clone of commit 728dd1e with an empty build
folder, pinned to 8 cores at 8 threads, from 23:51 UTC. Beside it ran at
most 6 threads of other work (the global route probe of clock-route-1 at 4,
and reads of make-signoff-8's database at 1 or 2). It stopped after 47 minutes in the global route report, before detailed
routing, so it gives no sign-off verdict.

Stage times at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min 31 s
   * - floorplan
     - 1 min 2 s
   * - placement (global, resizing, detailed)
     - 19 min 10 s
   * - clock tree
     - 7 min 29 s
   * - global route, with its repair and antenna repair
     - 13 min 36 s
   * - repair after the antenna repair (``grt_setup.tcl``)
     - about 3 min

The global route stage itself ended as it should. The main route had no
overflow, the repair on its parasitics took setup at ss from -0.360 to
+0.077 ns and left no net over its limits, and the session after the
antenna repair ended at +0.166 ns setup and +0.057 ns hold with no net over
its limits. The route report then failed:

.. code-block:: text

   route_report: 60 detoured signal nets, main route overflow 0 (1 edges in the congestion report), 0 edges kept by the incremental reroutes, 111877 nets with guides, gcell 6.90 um
   route_report: FAIL congestion report: 1 edges, but the main route ended without overflow

Cause
-----

The main congestion report holds one edge on the east edge of the core,
with one net more than its 18 tracks:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:18 usage:19 overflow:1
   	bbox = (2104.5000, 869.4000) - (2111.4000, 876.3000) on Layer -

The router lists each edge by its tracks summed over the layers ("on Layer
-"), and its final table by layer showed no overflow on any layer, so this
edge is over the summed tracks alone. The route report took any edge in the
main report after a main route without overflow for a report left from
another route, and failed.

We first took the file for the repair's reroute's, since it was written at
00:31:25, two minutes after the main route and at the time of that reroute.
Our wrapper gives a reroute ``congestion_reroute.rpt`` as its report file,
but no such file was written. In the trial that followed, a copy taken as
the main route ended held the same edge, and the main file was written
again at the repair's reroute with the same content, while that session
wrote nothing to the reroute's own file. So the main route wrote the edge, and the router also
writes a reroute's edges to the main route's report whatever file the
reroute is given. In make-signoff-8 that overwrite had been taken for a
missing option, and the check passed there on a report that was no longer
the main route's.

Fix
---

The wrapper of ``global_route`` in ``route_setup.tcl`` deletes the reports
before the main route and copies the main report as it ends. After each
reroute it moves whatever the router wrote into the main file to
``congestion_reroute.rpt`` and puts the copy back, and the global route
stage does the same once more after the antenna repair, whose own reroute
does not pass through the wrapper. A stub router in a Tcl shell, sourced
from inside a procedure as ORFS sources the hook, gave the main edges in the
main report and the reroute's in its own. The first version set its paths as
locals of that procedure, and the trial's global route stopped on them at
once (fixed in 19adc3d).

The route report now lists edges over the summed tracks alone apart, and
fails only on an edge on a named layer after a main route without overflow.
A copy of this report with its edge marked on met2 fails it:

.. code-block:: text

   route_report: FAIL congestion report: 1 edges on a layer, but the main route ended without overflow

Every edge in this run's reports is written on "Layer -", the route's
iteration reports included, so that rule did not fire here, and the wrapper
is what keeps a stale report out.

The same build folder was resumed at the global route with these fixes and
the raised clock guides of clock-route-1 as a trial, make-signoff-9b. The
sign-off claim still needs one uninterrupted run from an empty folder.
