RTL freeze
==========

The RTL is frozen at commit ee716f9, the last commit that changed ``rtl/``.
Every run from place-4 on uses this RTL. From here an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message.

What the frozen RTL has passed when the freeze was declared:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - testbench, 12 runs, through ``signoff --only bench``
     - pass
     - function-2
   * - line and branch coverage, ``signoff --only coverage``
     - pass (3 of 3 items)
     - CI from this commit on
   * - mutants
     - 26 of 30 and 17 of 20 caught
     - function-2
   * - synthesized cells without buffers and ties, size bar 111,000
     - 103,353
     - place-4
   * - four-state reset simulation, RTL and synthesized netlist
     - no control output unknown after reset
     - ``make reset-sim``
   * - scan shift through all eight chains, placed netlist
     - 0 errors in 13,329 flops
     - ``make scan-sim``

The outline at the frozen netlist, from the 45% utilization of the
floorplan script (run place-5):

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 2136.700
     - 1651.040
   * - core, from (10.120, 10.880)
     - 2116.460
     - 1629.280

The core's aspect is 1.299. The floorplan script sizes the core for 45%
of the area outside the macros (2,015,927 um2 at synthesis). The floorplan
check reads 44.9% at place-5 and place-6, and 44.7% at place-7, whose outer
rows lost their taps with their rows; the outline stayed the same. The outline is not in the locked limits, so the floorplan check
in CI (``scripts/check_floorplan.tcl``) holds the placed design to it.
