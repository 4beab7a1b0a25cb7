cts-9: inverter choice by edge, smaller leaves, balancing that checks itself
============================================================================

cts-8 missed 3.5 ns by 0.25 ns on clk_adc. Its trees use clkinv_16 on every
level, and the rising clock edge leaves the first and third inverters
falling. An inv_16 falls in 0.334 ns at 0.51 pF with a 0.34 ns edge, where
the clkinv_16 took 0.525 ns with a 0.54 ns edge (ss), so those two levels
are now inv_16. Its slower rise reaches the leaves on the falling edge,
which no register here takes, but which sign-off holds to 150 ps at tt, so
the leaves are now clkinv_16 with at most 24 sinks within 110 um. With more
leaves, the second level has an inverter for about every 40 clusters, and a
channel gate drives two root inverters. Delay cells are clkbuf_4, clkbuf_2
and clkdlybuf4s*_2, since the single-drive cells took 0.7 ns and more in
front of a clkinv_16.

The 4% by which balancing seemed faster than the clock figures was its
target, taken before any delay cell, never its result. cts-8's database
times at 3.746 ns in both the balancing run and the clock figures, and a leaf behind a clkbuf_1 ended
0.162 ns after the target. Balancing now times every group after its
passes, removes the last delay cell of any group more than 0.05 ns late, and
estimates the parasitics afterwards. Without that estimate, repair_timing
stops with EST-0104 whenever the last pass takes a cell out, which cts-8
escaped only because its last pass took none.

The run used the placed database of place-7 and the committed flow at
4 threads. Figures come from ``make clock-figures`` at ss with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - clk_adc insertion / skew (ns)
     - clk_pkt insertion / skew (ns)
     - Clock pins over 150 ps at tt
   * - cts-8
     - func
     - 3.746 / 0.483
     - 3.592 / 0.290
     - 1,268 (worst 194 ps)
   * - cts-8
     - shift
     - 3.924 / 0.483
     - 3.775 / 0.290
     -
   * - cts-9
     - func
     - 3.049 / 0.279
     - 2.897 / 0.215
     - 0 (worst 129 ps)
   * - cts-9
     - shift
     - 3.227 / 0.279
     - 3.080 / 0.215
     -

The latest gated branch, before balancing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Arrival (ns)
   * - port repeater and 1,060 um of trunk (0.234 pF)
     - 0.47
     - 0.52
   * - root mux, mux2_8
     - 0.50
     - 1.02
   * - channel gate, sdlclkp_4, two loads (0.072 pF)
     - 0.58
     - 1.59
   * - inv_16 root (0.43 pF)
     - 0.35
     - 1.94
   * - clkinv_16 second level (0.33 pF)
     - 0.47
     - 2.42
   * - inv_16 branch (0.42 pF)
     - 0.36
     - 2.78
   * - clkinv_16 leaf (0.06 pF)
     - 0.22
     - 3.00

The clock tree step took 9 min 19 s, with 1,857 clock cells (660 of them
delay cells) and 291 hold buffers, against 1,353 and 537. With the flow's
constraints and placement parasitics, setup is +0.862 ns and hold +0.146 ns,
against +0.645 and +0.095. Recovery and removal pass in both modes at ss and
ff. Shift mode is still 0.18 ns later: the clk_scan repeater stands 216 um
from its pin beside the south delay line, and its 770 um run to the root
muxes was not changed.

cts-9 was not routed. Its figures rest on placement parasitics, and the tt
clock slew (21 ps of margin) and the insertion delays wait for extracted
parasitics and the sign-off clocks check.
