clock-trunk-1: a repeater at the coefficient SRAM's corner
=========================================================

In make-signoff-3 the clk_adc trunk, one clkbuf_16 at the west pin driving
the root mux east of the coefficient SRAM, was routed over 1,906 um round
the SRAM, against 1,079 um in a straight line. The mux output came 0.32 ns
later than the clock tree had estimated, and clk_adc missed its insertion
limit by 22 ps.

We tried to give the trunk a known path at the clock tree stage: when the L
from the pin to the mux crosses a macro, a second clkbuf_16 stands at the
macro's corner on the shorter side, so that each stage runs clear of it. The
clock tree stage alone was run on make-signoff-3's placed database, at
4 threads, with the script change on commit 81ebd25. The change was not
committed.

.. code-block:: text

   clock_tree: clock_corner_adc_0_buffer turns the clk_adc trunk round a macro at (573.6, 1032.6)
   clock_balance: clk_adc branches settled, latest 3.454 ns against the target 3.454 ns, 0 cells taken out, 31 s
   clock_balance: clk_adc leaves settled, latest 3.503 ns against the target 3.454 ns, 24 cells taken out, 152 s

.. list-table::
   :header-rows: 1

   * - Figure (estimate at the clock tree stage)
     - make-signoff-3
     - clock-trunk-1
   * - Trunk stages
     - 1 (1,079 um straight)
     - 2 (about 770 and 700 um)
   * - clk_adc branches settled
     - 3.077 ns
     - 3.454 ns
   * - clk_adc leaves settled
     - 3.126 ns
     - 3.503 ns

The estimate had the old trunk straight through the SRAM, so it was too
kind to it, but the second stage still costs more than the 0.32 ns that the
detour lost. We dropped the corner repeater and moved the clk_adc pin north
of the coefficient SRAM's rows instead (commit 14a1f29), so that a single
stage runs an L of about 1,280 um that passes no macro. Global and detailed
routing of this change were not run here. make-signoff-4 is its first run.
