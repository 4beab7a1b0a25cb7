make-signoff-1: make signoff from a clean checkout, stopped in the ECO stage
=============================================================================

``make signoff`` ran in a fresh clone of commit c394338 with an empty build
folder, at 8 threads. At 17:56, while the global route ran, the clone was
fast-forwarded to commit 22e5dff, whose only change to a flow input was the
ECO script (setup repair by sizing alone, after eco-2). The stamps hash the
inputs' content, so every stage before the ECO is what a clean build of
22e5dff makes. The pass ended during the ECO stage, so this run has no
finished database, no GDS and no whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Time
     - Result
   * - synthesis
     - 3 min 51 s
     - stream registers kept apart (rtl-1)
   * - floorplan
     - 1 min 19 s
     - as frozen
   * - placement (place-8)
     - 17 min 22 s
     - setup +1.269 ns clk_adc, +2.160 ns clk_pkt, hold +0.078 ns (ideal clocks); 131,930 cells; 7 bins of 20 um over 80%, against 18 on place-7
   * - clock tree (cts-10)
     - 10 min 7 s
     - 387 buffers beside the SRAM inputs, 290 hold buffers
   * - global route (grt-14)
     - 23 min 54 s
     - 150 one-track overflow edges (108 on met2); 1,159 antenna violations, 422 jumpers and 6,023 diodes, 3 nets left
   * - detailed route (route-2)
     - 2 h 26 min
     - main route 1 h 22 min (route-1: 2 h 03 min), 47,903 markers in the first iteration and 0 in the twelfth; three antenna rounds (62, 6 and 1 nets; 114, 14 and 3 diodes), 0 nets left
   * - ECO (eco-4)
     - stopped
     - 41 shift hold delay cells, setup -0.087 ns to +0.102 ns under its own estimates with 4 resizes, reroute clean, 128 antenna nets rerouting at the end of the pass

Clock figures of cts-10 (``make clock-figures`` on its database, ss,
placement parasitics) meet the targets in both modes: clk_adc 3.112 ns and
clk_pkt 2.944 ns in mission mode, 3.290 and 3.132 ns in shift mode, skew
0.257 and 0.221 ns. Recovery and removal pass at ss and ff.

The overflow of grt-14 sits in the same gcell rows as before, along the
band-facing edges of the south row (y 448.5 and 469.2 um) and the north
edge of the coefficient SRAM (y 1,021.2 um), and it grew from 66 to 150
edges with the met1 reserve of 0.55. Detailed routing cleared it.

The sign-off checks that judge a routed database ran on route-2 before the
ECO (``signoff run signoff/ddc.toml -j 4 --only
parasitics,slack,clocks,electrical,antenna,routing -D odb=build/route-2.odb``):

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3 (route-1 after eco-3)
     - route-2, before its ECO
   * - antenna
     - 23 nets
     - 0 nets
   * - clock slew at tt, port skew
     - 372.1 ps on 400 pins
     - met
   * - setup, func, ss
     - -1.01 ns, 4 endpoints
     - -0.081 ns, 19 endpoints, -1.176 ns in all (CIC comb enable)
   * - hold, shift
     - met (after the ECO's delay cells)
     - -0.047 ns at ff on 35 ADC input registers, which the ECO's delay cells are for
   * - slew at ss
     - 916 pins
     - 1,130 pins, worst 4.8 ns on antenna diodes
   * - capacitance at ss
     - 253 pins
     - 300 pins, among them SRAM read data outputs at 230 fF against 27.6 fF
   * - routing, parasitics
     - pass
     - pass

Both checks failed only their pending item for the rows of antenna and
clock slew, which nothing fails on route-2, so both rows are gone.

The clock figures script, run by hand on route-2 with the sign-off
command's extracted SPEF at ss, reads clk_adc at 3.409 ns (func) and
3.434 ns (shift) with 0.341 ns of skew, and clk_pkt at 3.125 and 3.357 ns
with 0.491 ns. It fails all the same, because 209 loaded drivers, such as
``clkload0/Y``, have no parasitics in that SPEF, so these figures are not a
pass. Whether those nets are missing from the extraction or left out as
unloaded was not checked.

The ECO stage (eco-4) read route-2 at maximum and minimum RC and found 69
shift-mode hold misses over both corners (worst -0.057 ns at ss and
-0.066 ns at ff) and setup at -0.087 ns on 32 endpoints, in line with the
sign-off checks above. It put 41 delay cells on the hold pins,
``repair_design`` resized 95 cells and added 447 buffers in 285 nets, and
setup repair resized 4 cells. Detailed routing of the 586 new or resized
cells ended clean, but 128 nets then broke the antenna rule, twice as many
as after the main route, and the stage was rerouting after 247 diodes when
the pass ended.

Left for the next pass: the ECO and the whole run on route-2, the slew and
capacitance on diode-loaded nets and on the SRAM read data outputs (the
read registers sit far from some macros), and the overflow rows along the
band-facing macro edges.
