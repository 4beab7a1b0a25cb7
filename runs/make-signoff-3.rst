make-signoff-3: make signoff of one commit, from a clean checkout
=================================================================

``make signoff`` ran in a fresh clone of commit 18beb7a with an empty build
folder, at 8 threads, from 15:16 to 20:11 (UTC). Nothing in the clone changed
during the run. It is the first full run with the port buffers at their
pins, the scan input buffers, the clock balancing that leaves groups fed
across a macro alone (place-13), the ECO's kept guides (eco-7) and the
frozen outline from the floorplan script (place-11). It took 4 h 55 min. The sign-off command
ended SIGNOFF OPEN, and ``make signoff`` failed on the project's clock
figures check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 3 min 6 s
     - 106,550 cells
   * - floorplan
     - 1 min 20 s
     - die 2136.70 x 1651.04 um, as frozen
   * - placement
     - 24 min 12 s
     - as place-13: setup +1.180 / +1.726 ns with ideal clocks, 46.1% of the free core
   * - clock tree
     - 9 min 4 s
     - as place-13: clk_adc estimate 3.126 ns, 1,172 delay cells, 329 hold buffers
   * - global route
     - 18 min 39 s
     - 210 overflow edges; five antenna rounds, the last with 706 diodes, 16 nets left
   * - detailed route
     - 2 h 12 min 34 s
     - 48,261 violations to 0 in 13 iterations; antenna rounds of 67, 7, 1 and 0 nets (49 min)
   * - ECO
     - 51 min 58 s
     - 54 shift-mode hold delay cells, 114 cells resized and 22 buffers from repair_design, 192 cells changed, 19 nets back on their old guides; antenna rounds of 10, 1 and 0 nets
   * - finish and GDS
     - 5 min 5 s
     - 6_final.odb and GDS
   * - sign-off command
     - 42 min 37 s
     - SIGNOFF OPEN, 28 checks pass
   * - project checks
     - 5 min 25 s
     - floorplan, scan shift (8 chains, 13,338 flops, 0 errors, 151 s) and four-state reset pass; clock figures fail (clk_adc insertion 3.522 ns at ss)

Every stage up to the clock tree gave place-13's figures exactly, as the
fixed thread count promises. Placement took longer than usual because trial
runs at 4 threads shared the machine with it for a while.

Sign-off
--------

The command passed 28 checks and left one open, electrical, which
stands in the pending list. Among those that pass: DRC (0 markers, 2,542 s,
the SRAMs as black boxes), LVS (11 of 11), antenna (no net), equivalence,
gate simulation (24 of 24), the crossings, clocks, slack in both modes at
every corner, IR drop (0.036%, 0.657 mV, an estimate with 3 mW a macro),
power (132.4 mW on the workload, of which 39.1 mW SRAM, an estimate), the
bench (18 of 18), coverage (97.3% lines, 96.6% branches), mutants (27 of 30
and 17 of 20, the bench of this commit) and the goals, among them the die
area of the frozen outline (2,136.70 x 1,651.04 um).

.. code-block:: text

   OPEN  electrical   7 of 19 items passed, 818 s
           fail slew/func/ss_100C_1v60: 136 pins over; worst ANTENNA_1334/DIODE 3.82 ns (at most 1.5), u_packet_fifo/stage_data[0][88]$_DFF_P_/SCD 3.82 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_ctrl_rx/table_write_data[7]$_DFFE_PP_/Q 606.1 fF (at most 350.7), u_ctrl_rx/table_write_data[13]$_DFFE_PP_/Q 496.3 fF (at most 350.7)
           fail slew/func/tt_025C_1v80: 38 pins over; worst ANTENNA_1334/DIODE 2.239 ns (at most 1.5)
           fail slew/func/ff_n40C_1v95: 3 pins over; worst u_packet_fifo/stage_data[0][88]$_DFF_P_/SCD 1.542 ns (at most 1.5)
   SIGNOFF OPEN ddc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each check, mode and corner, routed and extracted (SRAM
paths are estimates, since the SRAM views are typical only):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - func, ss
     - +0.168
     - +0.519
     - +5.284
     - +0.456
   * - func, tt
     - +3.324
     - +0.229
     - +8.367
     - +0.245
   * - func, ff
     - +4.112
     - +0.104
     - +9.560
     - +0.161
   * - shift, ss
     - +14.755
     - +0.118
     - +32.438
     - none timed
   * - shift, tt
     - +16.477
     - +0.031
     - +36.002
     - none timed
   * - shift, ff
     - +17.170
     - +0.003
     - +37.464
     - none timed

Shift-mode hold at ff is met by 3 ps. The ECO's list of links within 30 ps
of a miss had 54 entries and each got a delay cell, but the reroute moved
some other links to within a few ps.

Slew and capacitance
--------------------

At ss, 108 of the 136 slew pins are antenna diodes. They sit on a few
nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Diode pins over
     - Driver and cause
   * - net312, net300
     - 33 and 32
     - mon_in port buffers (buf_6) at their pins, driving the long wire to
       the first monitor stage
   * - net10425, net10423, net10430, net10434
     - 22, 12, 5 and 1
     - four buffers that the ECO's own repair_design added, which it sized
       for their pins alone (load_slew10424, wire10431 and wire10435 are
       clkbuf_1, wire10426 is a buf_6)
   * - net8223, table_write_data[7]
     - 2 and 1
     - a placement repair buffer, and a table write data register

The worst pins that are not diodes have the same causes. Three clkbuf_1
buffers of the ECO's repair (wire10435, wire10431 and load_slew10424) drive
3.79, 3.20 and 2.44 ns and 207, 175 and 133 fF, and wire10435 feeds the
scan input of the FIFO's stage_data[0][88]. The table write data registers
7 and 13 of the control receiver (sedfxtp_4) drive 606 and 496 fF to the
segment SRAM's input buffers. The output buffers output507, output521 and
output567 see up to 3.21 ns on their inputs.

Every one of these is what eco-8 changed after this commit: the ECO's
repair no longer uses buf_1, buf_2, clkbuf_1 or clkbuf_2, and each net
still over its limits after the repair gets a buf_16 at its driver. The run
of that ECO on this run's routed database is eco-9.

Clock figures
-------------

.. code-block:: text

   tree     clock      sinks   earliest  insertion     skew  STA skew
   clk_adc  clk_adc    12179      3.174      3.522    0.348     2.379
   clk_pkt  clk_pkt     1046      2.820      3.104    0.283     1.295

   FAIL clk_adc: insertion delay 3.522 ns over 3.500 at u_sequencer/cycle_count[4]$_DFF_PN0_/CLK
   clock_figures: FAIL

clk_adc's insertion delay at ss in func is 3.522 ns, 22 ps over the limit
(3.639 ns in closure-1). In shift mode it is 3.339 ns, and the skew is
0.348 ns in both. clk_pkt is at 3.104 ns with 0.283 ns of skew. The
latest sink is now an ungated one, and the clock tree had estimated 3.126
ns, so the routed tree is 0.40 ns slower than its estimate, as in
closure-1. On the routed database before the ECO, with the ECO's own
extraction, the figure was 3.491 ns.

The six latest sinks are registers of the sequencer behind the south tap,
and the delay that the estimate misses sits mostly in the trunk from the
west pin to the root mux, which stands east of the coefficient SRAM:

.. list-table::
   :header-rows: 1

   * - Point (late arrival at ss, ns)
     - Clock tree estimate
     - closure-1, routed
     - make-signoff-3, routed
   * - pin buffer output (clkbuf_16)
     - 0.526
     - 0.579
     - 0.643
   * - root mux input
     - 0.551
     - 0.654
     - 0.758
   * - root mux output (mux2_8)
     - 1.024
     - 1.149
     - 1.343
   * - routed trunk length
     - 1,079 um straight
     - 1,516 um
     - 1,906 um

This time the router took the trunk even further round the SRAM (1,208 um
of met3 and 697 um of met4), and the root mux's output is 0.32 ns later than
estimated, more than the whole miss. The trunk is not fixed yet. A repeater
at a corner of the SRAM, or the clk_adc pin in the west band clear of the
SRAM's rows, would keep it to a known path.

What was not done
-----------------

The ECO changes of eco-8 (a buf_16 at the driver of each net still over its
limits, and no weak buffer in the ECO's repair) came after commit 18beb7a
and are not in this run. No hand-off views were built from this database.
The layout picture (runs/images/make-signoff-3.png) comes from this run's
DEF through ``scripts/layout_picture.py``.
