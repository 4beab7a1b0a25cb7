grt-22: the repaired RTL through the global route
==================================================

The five repairs of function-6 change the RTL, so the flow of commit
990275c was run from synthesis to the global route and its report, on a
clean clone with an empty build folder, at 8 threads pinned to 8 cores
(shared in part with the trial eco-14). It is not a sign-off, and it ran
to judge the new logic at the global route before the next full run.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-10 (b66873a)
     - grt-22 (990275c)
   * - synthesized cells
     - 106,872
     - 107,580
   * - placement: cell area, utilization
     - 930,541 um2
     - 935,771 um2, 46.3%
   * - placed setup, clk_adc (ss, ideal clocks)
     - not read
     - +0.541 ns
   * - global route: setup at ss, hold at ff
     - +0.166 / +0.057 ns
     - +0.116 / +0.055 ns
   * - nets over their limits after the repair
     - 0
     - 0
   * - upper clock nets raised to met3 and met4
     - 23 (4,533 um)
     - 22 of 1,389 (3,105 um)
   * - main route overflow
     - 0
     - 0

.. code-block:: text

   grt_repair: setup 0.116 ns at ss and 0 nets over their limits, so detailed routing can start
   clock_guides: 22 of 1389 upper clock nets had 3105 um of guides on met1 and met2, now on met3 and met4
   route_report: 61 detoured signal nets, main route overflow 0 (1 edges in the congestion report, 1 of them over the layers' sum only), 1 edges kept by the incremental reroutes, 112733 nets with guides, gcell 6.90 um

The first run of this flow stopped in the floorplan stage: the reference
toggle's new bound named its register, the scan replacement after the
floorplan dropped it, and the floorplan wrote an SDC with an empty
``-from`` that the macro placement could not read (STA-0562). Commit
990275c sets the bound in the flow once the tree is built, and the run
above went through.

The paths of the global route were not read, nor the congestion map. The
detailed route, the ECO and the sign-off of this RTL wait for the next full
run.
