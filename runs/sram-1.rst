sram-1: buffers beside the SRAM read data outputs, and rows for them
====================================================================

On route-2, 193 of the 208 used dout1 pins broke their 27.6 fF limit (up to
230 fF), and the nets behind them, loaded with antenna diodes, reached
4.8 ns of slew at ss. Port 1 faces the outer rows, so every read register
sits at least a macro height away by wire, and the ECO's repair_design put
447 buffers on those nets under wire-load estimates (eco-4). We now put a
buf_6 beside every used read data output once the clock tree is built, the
same way as the input buffers (``sram_buffers.tcl``).

The first trial (cts-11, on the placed database of place-8) showed why that
was not enough. The outer rows had no rows at all, so legalisation moved
the buffers into the band:

.. list-table::
   :header-rows: 1

   * - Buffers, distance to their pin
     - cts-11 (no rows outside)
     - cts-12 (pin strips)
   * - read data outputs, under 10 um
     - 7
     - 200
   * - read data outputs, 10 to 30 um
     - 9
     - 8
   * - read data outputs, 100 um or more
     - 192
     - 0
   * - inputs, under 10 um
     - 327
     - 341
   * - inputs, 10 to 100 um
     - 41
     - 46
   * - inputs, 100 um or more
     - 19
     - 0

The 13 um of each outer row next to its macro now keep their rows under a
soft blockage (the pin strips of ``plan.tcl``). The placer leaves them
empty, and only legalisation puts cells there. The rest of each outer row
stays blocked and cut as before. The row pieces in the strips beside the
sine/cosine tables are 10.6 um long and fall between the points of the tap
pattern, which left 294 rows without a tap. The early sign-off run on
place-9 failed its tap check on four buffers there::

   FAIL  placement    1 of 2 items passed, 63 s
           fail taps: 4 cells lie over 15 um from a tap: wire8727 at (46.46, 1455.2), ...

so each untapped piece now gets a tap in its middle (``tapcell.tcl``,
place-10).

Runs place-9, cts-12, grt-15 and route-3 used commit 38d2417 at 8 threads,
except the detailed route at 6 threads, beside make-signoff-2. place-10
adds the taps (commit cc0d0f5).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8 to route-2
     - place-9 to route-3
   * - placed setup clk_adc / clk_pkt (ideal clocks)
     - +1.269 / +2.160 ns
     - +1.452 / +2.399 ns
   * - capacitance and slew misses after the clock tree (ss, placement parasitics)
     - 190, all on dout1
     - 18, none on dout1
   * - worst setup through dout1 after the clock tree
     - +1.722 ns
     - +1.685 ns
   * - global route overflow
     - 150 edges
     - 163 edges
   * - antenna violations after the global route, diodes, nets left
     - 1,159, 6,023, 3
     - 1,024, 5,626, 1
   * - detailed route iterations to 0 violations
     - 12
     - 8
   * - detailed route CPU time
     - 52,075 s
     - 47,183 s
   * - antenna nets after the detailed route
     - 0
     - 0
   * - ECO: capacitance misses, buffers added, cells changed
     - 209, 447, 586
     - 23, 10, 178

The overflow of grt-15 lies in the rows of grt-14 (y 448.5, 469.2 and
1,021.2 um) and in one new row, the gcells at the north macros' top edge
(y 1,593.9 um, 15 entries), where the output buffers' nets leave the strip.
Detailed routing cleared them.

The ECO on route-3 (eco-5) put 66 delay cells on the shift-mode hold pins,
and ``repair_design`` found 120 slew and 23 capacitance misses, resized 99
cells and added 10 buffers. Its first detailed route then stopped at 70%
of its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ephemeris/eval_delay_fs\[37\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_ephemeris/divide_count\[3\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco.tcl, 124 DRT-1231

A rerun of the ECO up to its legalisation showed that none of the three
flops named, and none of the cells within 3 um of them, had been moved,
resized or added. The cause lies in the router's tiles, not in the ECO's
edits, and eco-6 gives it with the fix. So route-3 has no ECO, no finished
database and no sign-off run.

place-10 (commit cc0d0f5, 4 threads) adds the 294 taps. Its early sign-off
run passes the tap check, and the placed-design and floorplan checks of CI
pass (utilization 44.8% at the floorplan). Placed timing is +1.205 ns on
clk_adc and +2.346 ns on clk_pkt with ideal clocks.
