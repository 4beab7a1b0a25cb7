make-signoff-4: stopped after the clock tree
============================================

``make signoff`` ran in a fresh clone of commit 14a1f29 with an empty build
folder, at 14 threads, from 21:32 (UTC). It was the first run with the
clk_adc pin north of the coefficient SRAM's rows. We stopped it at 22:16,
during global routing, because the clock tree had given the new trunk two
repeater stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 2 min 52 s
     - as make-signoff-3
   * - floorplan
     - 1 min 16 s
     - die 2136.70 x 1651.04 um, clk_adc at y = 1,058 um on the west edge
   * - placement
     - 24 min 12 s
     - setup +1.311 / +1.359 ns with ideal clocks, 46.1% of the free core
   * - clock tree
     - 6 min 47 s
     - clk_adc estimate 3.366 ns

The trunk from the moved pin to the root mux is an L of 1,285 um, a little
longer than the 1,200 um repeater spacing, so ``clock_tree.tcl`` gave it a
second clkbuf_16 halfway. The two stages cost more than the shorter route
saves. With placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Point (late arrival at ss, ns)
     - make-signoff-3, one stage of 1,079 um
     - make-signoff-4, two stages over 1,285 um
   * - first repeater output
     - 0.526
     - 0.429
   * - second repeater output
     - none
     - 0.899
   * - root mux output
     - 1.024
     - 1.292
   * - latest clk_adc sink
     - 3.126 (behind channel 1's gate)
     - 3.366 (FIFO stage registers, behind the south tap)

The repeater spacing is now 1,400 um (commit 69bd2f0), so that the trunk
keeps one stage. Nothing after the clock tree was run, and no sign-off
figure comes from this run.
