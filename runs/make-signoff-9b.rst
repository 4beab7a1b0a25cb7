make-signoff-9b: make-signoff-9's build folder resumed at the global route
==========================================================================

This is a trial, not a sign-off. After make-signoff-9 stopped in the route
report, its build folder was brought to the head and ``make signoff`` ran
again at 8 threads, pinned to 8 cores. The stages up to the clock tree were
kept, so the global route stage ran again on make-signoff-9's clock tree
database, which has the tree rules of cts-13. With commit 719b081 the
global route stopped at once on the wrapper's report paths, which were
local to the procedure that sources the hook. With 19adc3d (from 02:20 UTC)
the stage ran through and the route report stopped on the edge over the
summed tracks of make-signoff-9. With the report's fix, 7429934, the same
folder went on from the route report at 02:41 with the global route kept.

Global route
------------

The stage gave make-signoff-9's figures again (setup +0.166 ns at ss, hold
+0.057 ns, no net over its limits), and then moved the guides of the upper
clock nets:

.. code-block:: text

   grt_repair: setup 0.166 ns at ss and 0 nets over their limits, so detailed routing can start
   clock_guides: 23 of 1235 upper clock nets had 4533 um of guides on met1 and met2, now on met3 and met4
   route_report: 60 detoured signal nets, main route overflow 0 (1 edges in the congestion report, 1 of them over the layers' sum only), 1 edges kept by the incremental reroutes, 111877 nets with guides, gcell 6.90 um

The clock figures on the global route's parasitics, read from the guides
as in clock-route-1 (for comparison only, since they rest on guide boxes):

.. list-table::
   :header-rows: 1

   * - Global route, clk_adc at ss, func
     - insertion (ns)
     - skew (ns)
   * - make-signoff-8's clock tree, guides as routed (clock-route-1)
     - 3.490
     - 0.510
   * - the same, upper clock nets' guides raised (clock-route-1)
     - 3.433
     - 0.529
   * - make-signoff-9b, cts-13's tree rules and raised guides
     - 3.321
     - 0.462

Detailed route
--------------

The detailed route began at 51,861 violations (make-signoff-8: 50,563) and
reached 0 at 04:05, 1 h 24 min after it started. Its antenna rounds then
found 66, 13 and 2 nets over the ratio, each round's reroute ended at 0
violations, and the stage ended with no antenna net.

After routing
-------------

The route stage wrote its database at 05:18, after 2 h 37 min, and the ECO
stage's extraction of it (the kit's maximum RC at ss) gives, with
``clock_figures.tcl`` on that SPEF:

.. list-table::
   :header-rows: 1

   * - At ss, routed and extracted, before the ECO
     - make-signoff-8
     - make-signoff-9b
   * - clk_adc insertion / skew, func (ns)
     - 3.613 / 0.576 (after its ECO)
     - 3.347 / 0.434
   * - clk_adc insertion / skew, shift (ns)
     - 3.495 / 0.576 (after its ECO)
     - 3.270 / 0.434
   * - clk_pkt insertion / skew, func (ns)
     - 2.934 / 0.237 (after its ECO)
     - 2.983 / 0.300

The ECO's first session read setup +0.572 ns and hold +0.095 ns on the
flow's constraints on that extraction, with 88 shift-mode hold links below
0.03 ns for its delay cells (54 cells).

Not run
-------

The landing at the end of the session stopped the trial in the ECO's first
round. It has no ECO result, no sign-off, and no clock figures at ff or on
the sign-off's own extraction.
