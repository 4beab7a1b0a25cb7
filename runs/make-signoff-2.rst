make-signoff-2: make signoff from a clean checkout, to the end
===============================================================

``make signoff`` ran in a fresh clone of commit 0dabfda with an empty build
folder, at 8 threads, from 21:36 to 02:07. At 21:55, during placement,
the clone was fast-forwarded to commit 89d506a, whose only change is the
clock figures script (an output pin without a net needs no parasitics).
That script is no flow input, so the run is what a clean build of 89d506a
makes. It took 4 h 31 min in all and ended with SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 3 min 18 s
     - 106,526 cells
   * - floorplan
     - 1 min 11 s
     - as frozen
   * - placement
     - 13 min 0 s
     - as place-8
   * - clock tree
     - 7 min 44 s
     - as cts-10
   * - global route
     - 15 min 51 s
     - 150 overflow edges, 6,023 diodes, 3 nets left, as grt-14
   * - detailed route
     - 2 h 4 min 44 s
     - 0 violations after 12 iterations; three antenna rounds (114, 14 and 3 diodes), 0 nets left
   * - ECO
     - 45 min 10 s
     - as eco-4: 41 shift hold delay cells, 447 buffers from repair_design, 586 cells changed, 128 antenna nets after the reroute, 9 after one antenna round
   * - finish and GDS
     - 6 min
     - 6_final.odb and GDS
   * - sign-off command
     - 43 min 30 s
     - SIGNOFF FAIL, 25 checks pass
   * - project checks
     - 10 min
     - floorplan, clock figures, scan shift and four-state reset all pass

Every stage before the ECO repeats make-signoff-1 to the figure, as the
stamps promise. The detailed route took 20 minutes less than there, because
nothing else ran beside it for the first two hours.

Sign-off
--------

The command passed 25 checks, among them DRC (2,610 s, the SRAMs as black
boxes), LVS, equivalence, gate simulation, the crossings, clocks (clock pin
slew at tt and port skew), hold and recovery and removal in both modes at
every corner, IR drop, power, the bench, coverage and mutants. Four failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 546 s
           fail nets: 9 nets break an antenna rule: net4775 on met3 at wire10385/A (ratio 3159.49, at most 2773.88), ...
   OPEN  electrical   6 of 19 items passed, 592 s
           fail slew/func/ss_100C_1v60: 661 pins over; worst ANTENNA_389/DIODE 5.545 ns (at most 1.5), ...
           fail capacitance/func/ss_100C_1v60: 238 pins over; worst place7978/X 598.4 fF (at most 353.4), ...
   OPEN  slack        44 of 45 items passed, 598 s
           fail setup/func/ss_100C_1v60: -3.3105 ns (at least 0), g_channel[0].u_channel/u_cfir/u_delay_line/u_macro/dout1[8] to ...read_data[8]$_DFF_P_/D; 13 of 32652 endpoints miss, by 21.18 ns in all
   FAIL  rtl          7 of 8 items passed, 1440 s
           fail pending/*: nothing fails under the pending row ddc:rtl:*: remove the row

The rtl comparison passes on this build: synthesis keeps the register pair
of rtl-1 apart, and the check only failed its pending row, which is now
gone. The antenna row had been removed after route-2, which left no net,
so the 9 nets that the ECO's reroute left count as a failure.

Worst slack of each check, mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - func, ss
     - -3.311 (13 endpoints)
     - +0.398
     - +4.173
     - +0.675
   * - func, tt
     - +0.487
     - +0.187
     - +7.768
     - +0.355
   * - func, ff
     - +2.145
     - +0.074
     - +9.216
     - +0.230
   * - shift, ss
     - +9.827
     - +0.178
     - +31.25
     - none timed
   * - shift, tt
     - +13.597
     - +0.052
     - +35.30
     - none timed
   * - shift, ff
     - +15.236
     - +0.018
     - +37.07
     - none timed

The setup miss is the ECO's own work. The read data output of the delay
line drives a chain that ``repair_design`` built under wire-load estimates:

.. code-block:: text

     1   52.1446    0.0291    0.6842   10.6631 ^ .../u_delay_line/u_macro/dout1[8] (sky130_sram_1kbyte_1rw1r_32x256_8)
     1   32.9403    0.6192    0.5560   11.2191 ^ wire10171/X (sky130_fd_sc_hd__clkbuf_1)
     1  147.8913    2.7099    2.2379   13.4571 ^ wire10170/X (sky130_fd_sc_hd__clkbuf_1)
     1   11.4327    0.2407    0.8848   14.3419 ^ wire10169/X (sky130_fd_sc_hd__clkbuf_1)
     3   16.8748    0.2642    0.5756   14.9175 ^ fanout10168/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
   ...
    11  140.9452    0.6539    0.7963   17.9414 ^ wire8631/X (sky130_fd_sc_hd__clkbuf_4)
                                       18.0091   data arrival time

Read data leaves the macro after the falling edge, so these paths have half
a period, and 7.3 ns of buffers leave nothing of it. The slew and
capacitance misses sit on the same kind of net: SRAM read data outputs (up
to 189 fF against 27.6 fF at tt), long nets driven by placement buffers,
and the antenna diodes on them. sram-1 puts a buffer beside every read data
output and keeps rows for it, so that the ECO no longer has these nets to
repair.

Project checks
--------------

All four pass on the finished database. The floorplan check took 11 s. The
clock figures (424 s) read the sign-off command's SPEF of each corner, now
that pins without a net no longer count as unannotated:

.. list-table::
   :header-rows: 1

   * - Mode (ss)
     - clk_adc insertion / skew (ns)
     - clk_pkt insertion / skew (ns)
   * - func
     - 3.415 / 0.352
     - 3.118 / 0.489
   * - shift
     - 3.438 / 0.352
     - 3.349 / 0.489

Recovery and removal pass on all 2,265 asynchronous pins in both modes at
ss and ff. The scan shift simulation (171 s) flushed every chain of the
routed netlist (13,330 flops in 8 chains) with 0 wrong bits, and the
four-state reset simulation (21 s) found no control output unknown after
reset on the RTL or the synthesized netlist. The routed picture in the
README comes from this run's DEF through ``scripts/layout_picture.py``.
