cts-8: inverter trees of our own below the gates and taps
=========================================================

cts-7 missed the insertion delay target by 1.1 ns on clk_adc. We read its
latest gated sink stage by stage (mission mode, ss, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Arrival (ns)
   * - pin repeater and 1,060 um of trunk
     - clkbuf_16
     - 0.230
     - 0.495
     - 0.545
   * - root mux
     - mux2_4
     - 0.010
     - 0.447
     - 0.992
   * - hub
     - clkbuf_16
     - 0.198
     - 0.463
     - 1.455
   * - channel gate
     - sdlclkp_4
     - 0.016
     - 0.443
     - 1.898
   * - tree builder, five stages
     - clkbuf_16
     - 0.09 to 0.19
     - 2.180
     -
   * - two balancing cells
     - clkbuf_1
     -
     - 0.544
     - 4.622

Wire delay proper is 3 to 25 ps a stage. The wire costs time through its
capacitance on the driver, and at ss a clkbuf_16 costs about 0.26 ns plus
1.05 ns/pF where a clkinv_16 costs 0.12 ns plus 0.67 ns/pF. A channel
spreads 4,000 sinks over about 2,000 x 800 um, so each level of its tree
drives 0.3 to 0.5 pF, and four inverter levels cost less than three buffer
levels of the same fanout.

The new structure drops the hub: the clk_adc root mux is a mux2_8 and
drives both channel gates and both ungated taps, which sit beside it.
``clock_branches.tcl`` builds the tree below each gate and tap after the
tree builder, which now serves clk_ref alone: a clkinv_16 beside the head,
one for each quarter of the sink clusters, one for every eight clusters,
and a clkinv_8 for each cluster of at most 40 sinks within 150 um, found by
recursive bisection. It cannot run before the tree builder, because ORFS
runs ``repair_clock_inverters`` right after PRE_CTS_TCL, and in a trial
that cloned each leaf inverter beside every register. SRAM clock pins are
clustered with the registers, so nothing is parked any more. Balancing is
as before, with a last pass that only times and takes out any delay cell
that made its group more than 0.05 ns late.

The figures, from ``make clock-figures`` at the end of the clock tree
step:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - clk_adc insertion / skew (ns)
     - clk_pkt insertion / skew (ns)
   * - cts-7
     - func
     - 4.642 / 0.241
     - 3.905 / 0.275
   * - cts-7
     - shift
     - 4.820 / 0.241
     - 4.085 / 0.275
   * - cts-8
     - func
     - 3.746 / 0.483
     - 3.592 / 0.290
   * - cts-8
     - shift
     - 3.924 / 0.483
     - 3.775 / 0.290

The clock tree step took 9 minutes, with
1,353 clock cells against 1,990 and 537 hold buffers. After repair the
flow's constraints gave setup +0.645 ns at ss and hold +0.095 ns at ff with
placement parasitics.

3.5 ns is still missed, by 0.25 ns on clk_adc and 0.09 ns on clk_pkt in
mission mode, and by another 0.18 ns in shift mode. The gated branches set
the target: 1.47 ns to the gate output, then four inverter levels of 0.45
to 0.65 ns each, because the roots beside the mux reach sinks 1,000 um
away on both sides. Shift mode adds the clk_scan port, whose repeater sits
216 um from the pin beside the south-west delay line. Other level
fanouts and an inverter pair at the pin were tried and gained nothing.

The balancing session times about 4% faster than the clock figures (3.584
against 3.746 ns on the same database, 4.530 against 4.643 on cts-7). It
has both corners loaded, and the cause was not found.

grt-13 took cts-8 through global routing at 4 threads. It ended with 96
overflow edges (51 on met2), against 66 in grt-12, in the same rows along
the band-facing macro edges, and its antenna repair inserted 466 jumpers
and 8,720 diodes and left 21 nets. Detailed routing of cts-8 waits for the
next pass.

