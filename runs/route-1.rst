grt-5 to grt-8: global route on the blocked outer rows
======================================================

grt-5 took cts-5 (place-6, outer rows blocked, port 0 of every row macro
toward the band) through global routing with reserves of 0.45, 0.35, 0.10
and 0.10 on met1 to met4. Pin access took about eight minutes. The overflow
fell quickly in the extra iterations, against about 6,000 that never fell in
grt-2:

.. code-block:: text

   congestion-5.rpt    940 edges   1042 overflow
   congestion-10.rpt   237 edges    296 overflow

and the router ended with 107:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            287615        146725           51.01%             1 /  1 /  4
   met2            342390        186599           54.50%             0 /  2 / 72
   met3            365719        130436           35.67%             2 /  0 / 25
   met4            233053         65413           28.07%             0 /  1 /  6
   Total          1228777        529173           43.07%             3 /  4 / 107
   [ERROR GRT-0116] Global routing finished with congestion.

The remaining edges lay in the column of the bus gaps (x 1,000 to
1,200 um), from the south row to the north row, on the monitor bus
(``mon_out[12]`` alone on 20 edges) and on the channel 1 CIC nets beside
it. The gaps carry the 144 monitor nets in each half and the outer nets
of the macros on both sides on met2 and met4. grt-6 lowers the reserve on
met2 to 0.25 and on met3 and met4 to 0.05, which adds about 30 met2 tracks
to each gap.

grt-6 started lower but settled at the same place:

.. code-block:: text

   congestion-5.rpt    212 edges   297 overflow
   congestion-10.rpt   140 edges   169 overflow
   congestion-20.rpt    78 edges    82 overflow

It was stopped after 24 extra iterations. The capacity of the gaps, not the
reserve, sets this remainder, and the lasting fix is in the floorplan
(wider gaps, or the monitor stages moved so that ``mon_out`` leaves through
its own gap). For this first pass, grt-7 keeps the global route with its
last overflow edges (``-allow_congestion`` in ``route_setup.tcl``), about
80 of 1.2 million, and detailed routing is left to clear them. That breaks
the rule of starting detailed routing only without overflow, and it is
written down here for that reason.

grt-7 passed its main route with congestion kept (97 overflow, 74 of them
on met2) and then stopped in the step's incremental reroute after repair,
which ORFS calls without our arguments:

.. code-block:: text

   Total          1294807        518982           40.08%             2 /  5 / 97
   [WARNING GRT-0115] Global routing finished with congestion.
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

``route_setup.tcl`` now adds ``-allow_congestion`` to every call that
finishes a route. Before grt-8 the clock structure was rebuilt (cts-6)
with the cell-name fix, since cts-5's cells shared their names with their
nets and the Verilog netlist would not build in Verilator. cts-6 repeated
cts-5 exactly (651 delay cells, 696 hold buffers), and the scan shift
simulation passed on it. grt-8 ended with the same 97 overflow edges. Its
antenna repair, with a 30% margin on the ratio, found 1,191 violations,
inserted 374 jumpers and 4,763 diodes, and then stopped in its own
incremental route after 28 minutes:

.. code-block:: text

   [INFO GRT-0012] Found 1191 antenna violations.
   [INFO GRT-0302] Inserted 374 jumpers for 330 nets.
   [INFO GRT-0015] Inserted 4763 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the remaining overflow has to go, not be kept. place-7 widens the bus
gaps from 100 to 140 um (the south row still fits, 1,923 um of 2,116 um),
and cuts the rows of the outer regions before the taps go in, since
``signoff --early`` on cts-5 had found 8.7% of the rows untapped and six
cells beside them over 15 um from a tap. place-7 kept the outline, with
clk_adc +1.190 ns, clk_pkt +2.019 ns and hold +0.101 ns at placement and
45.8% utilization.

grt-9 stopped in its clock tree stage on an unfinished edit of the shift
constraints (``get_full_name`` given a list, STA-2204), and grt-10 repeats
it with the committed constraints. grt-10 was still balancing its clock
tree at the end of this pass, so place-7 has no global route figures yet.

