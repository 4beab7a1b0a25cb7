make-signoff-14: ``make signoff`` of the RTL with all nine repairs
==================================================================

``make signoff`` ran on a fresh clone of commit a3c9d0c with an empty build
folder, at 12 threads pinned to 12 cores, from 22:27 UTC. It is the first
layout of the RTL with the sequencer repair of function-8 besides the eight
of function-6 and function-7, and the first full run with the clock ECO
stage. The first sign-off failed on three checks that the clock ECO caused
or could mend, so the stage was changed (commits ea92e4e, 0bb282f,
40d2990 and c169a20) and run again on the same timing ECO result, in copies
of the build folder in clones of those commits, whose earlier stages were
all up to date. The sign-off of c169a20's stage gave SIGNOFF PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - make-signoff-14 (UTC, 12 threads)
     - make-signoff-13 (8 threads)
   * - synthesis to clock tree
     - 22:27 to 22:44, 17 min
     - 24 min
   * - global route and its repair session
     - 22:44 to 22:51, 7 min
     - 13 min
   * - detailed route with its antenna rounds (8 and 3 nets)
     - 22:51 to 23:57, 66 min
     - 1 h 39 min
   * - ECO, first and second rounds
     - 23:57 to 00:35 and 00:35 to 00:48
     - 44 min and about 50 min
   * - clock ECO of a3c9d0c, finishing stage
     - 00:48 to 01:00
     - 18 min and 4 min
   * - first sign-off and our own checks
     - 01:01 to 01:33, 32 min
     - about 33 min

Figures before the sign-off
---------------------------

.. code-block:: text

   cells 134828: logic 105199 (flops 13675), buffers 4271, ties 198, taps 25160; macros 7
   clk_adc      0.781741        0.000          0   0.095676          0   (placed, ideal clocks)
   grt_repair: setup 0.125 ns at ss and 1 nets over their limits, so detailed routing can start
   route_report: 46 detoured signal nets, main route overflow 0
   eco_report: 88 shift-mode hold links below 0.03 ns over both corners
   worst slack max -0.073
   worst slack min 0.046
   eco: 61 delay cells for shift-mode hold

The routed block missed setup by 0.073 ns at ss, at
``g_channel[0].u_channel/u_cfir/tap_index[3]``, and the ECO's first round
took it to +0.282 ns with one cell sized up. After the second round, on the
ECO's own extraction:

.. code-block:: text

   eco_report: 0 shift-mode hold links below 0.03 ns over both corners
   worst slack max 0.200
   worst slack min 0.098
   eco_figures: 0 nets over their slew or capacitance limit

First sign-off
--------------

The clock ECO as of commit a3c9d0c split three clock nets: two clk_ref
leaves with loads on both sides of their drivers, and one clk_pkt leaf of
the monitor bus flops (clock_pkt_1_1_1_6, 147 ps at tt). Two clk_ref leaves
had every load on one side, about 550 um south of their drivers, and were
left at 175 and 153 ps. The sign-off gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst g_channel[0].u_channel/u_nco/u_sine_table/place8069/A 1.5 ns (at most 1.5), ANTENNA_1232/DIODE 1.5 ns (at most 1.5)
   FAIL  slack        43 of 45 items passed
         fail hold/func/ff_n40C_1v95: -0.012787 ns (at least 0), u_monitor_pipe/stage_1[141]$_DFF_PN0_/Q to u_monitor_pipe/mon_out[126]$_DFF_PN0_/SCD; 2 of 33360 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_pkt: 0.56882 ns (at most 0.5), u_monitor_pipe/mon_out[126]$_DFF_PN0_/CLK at 3.16, mean 2.591; 2 of 709 port registers over
         fail slew/func/tt_025C_1v80: 175.68 ps (at most 150), u_clock_monitor/settle_count[0]$_DFFE_PN0P_/CLK; 16 of 13675 pins over
   SIGNOFF FAIL ddc (not signed off): 26 passed; failed: slack, clocks, electrical

and our clock figures failed on the same flop:

.. code-block:: text

   FAIL clk_pkt: skew 0.897 ns over 0.600 between the latest u_monitor_pipe/mon_out[126]$_DFF_PN0_/CLK at 3.320 ns and the earliest u_ctrl_rx/cfg_ephemeris_epoch[27]$_DFFE_PN0P_/CLK at 2.423 ns

Every other check passed, among them setup (+0.199 ns), DRC, LVS, IR drop
and the bench with the new test, and the scan shift, four-state reset and
floorplan checks passed.

Three causes, all in or next to the clock ECO:

* The split of the clk_pkt leaf put two monitor bus flops one buffer
  behind the rest of the balanced tree, which gave the skew, the port skew
  and the hold miss. The clk_adc and clk_pkt trees are balanced for their
  skew and port budgets, so the stage now only reports their nets.
* A leaf buffer's output slew follows the wire on its net. Where every
  load is 550 um away, the loads now move to a clkbuf_16 at their centroid,
  and where loads stay on the driver more than 100 um away (one reference
  time flop 400 um north of the leaf that also fed the clock monitor), a
  second clkbuf_16 beside the driver takes the long wire to the first, so
  no register pin shares a net with it. A trial with the moved loads at
  their centroid but no relay left that flop at 196 ps.
* The net of place8069/A is driven by a buf_2 over 730 um (197 fF) and read
  1.49992 ns on the timing ECO's slow extraction, under the 1.5 ns limit
  that the sign-off's extraction put it over. The stage now also sizes up
  by one step each driver within 3% of a slew limit of 1 ns or more, on
  the timing ECO's last slow extraction.

Second sign-off
---------------

The clock ECO of commit 40d2990 ran on the same timing ECO result in a copy
of the build folder. It split the four clk_ref leaves, one with a relay
buffer, left the clk_pkt leaf, and sized up five drivers between 1.478 and
1.497 ns of slew at ss (two buf_2 after SRAM wrappers, two port buffers and
one buf_4). The sign-off then failed on clock slew alone:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 151.82 ps (at most 150), u_clock_monitor/u_activity_sync/stage_1[0]$_DFF_PN0_/CLK; 5 of 13675 pins over
   SIGNOFF FAIL ddc (not signed off): 28 passed; failed: clocks

with setup +0.203 ns at ss, hold +0.024 ns at the worst (shift, ff), clk_adc
skew 0.588 ns and insertion 3.399 ns, clk_pkt skew 0.579 ns and insertion
3.003 ns at ss, and our floorplan and clock figures checks passing. The
five pins sit on the new buffer at the clock monitor, whose net also ran
550 um back north to the tree builder's balancing load (clkload5) beside
the leaf driver: every load on the far side had moved, that load included.

Third clock ECO
---------------

Loads within 100 um of the driver now stay on it (commit c169a20). On the
stage's own extraction at tt:

.. list-table::
   :header-rows: 1

   * - Clock ECO of
     - Register clock pins over 135 ps
     - Worst pin
   * - none (timing ECO result)
     - 29
     - 225.4 ps, u_clock_monitor/still_count[1]
   * - a3c9d0c
     - 22
     - 175.4 ps, u_clock_monitor/settle_count[0]
   * - 40d2990
     - 17
     - 151.8 ps, u_clock_monitor/u_activity_sync/stage_1[0]
   * - c169a20
     - 8
     - 147.1 ps, u_monitor_pipe/mon_out[26] (clk_pkt, left), every clk_ref pin under 135 ps

The clk_pkt leaf of the monitor bus flops stays at 147 ps, under the limit.
Its split is what broke the clk_pkt budgets in the first sign-off.

The reroute of the stage's changed nets is written a second time here, as
in the timing ECO (``duplicates`` reports the pair). Moving it into the
shared procedures would change an input of the timing ECO's rounds and run
them again, so it was left as a copy.

Third sign-off
--------------

The finishing stage and the sign-off ran on the clock ECO of commit c169a20
in a clone of that commit with a copy of the build folder, whose stages
through the timing ECO were up to date:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed in 29 min

with our floorplan, clock figures, scan shift and four-state reset checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off (40d2990)
     - Third sign-off (c169a20)
   * - Setup at ss, func
     - +0.203 ns
     - +0.204 ns
   * - Hold at the worst (shift, ff) and in func at ff
     - +0.024 and +0.040 ns
     - +0.024 and +0.057 ns
   * - Worst register clock pin at tt
     - 151.82 ps (clock monitor), 5 over
     - 148.35 ps (u_monitor_pipe/mon_out[26], clk_pkt), none over
   * - clk_adc and clk_pkt skew at ss
     - 0.588 and 0.579 ns
     - 0.588 and 0.574 ns
   * - clk_adc and clk_pkt insertion at ss, func
     - 3.399 and 3.003 ns
     - 3.399 and 3.002 ns
   * - Power, workload
     - 135.04 mW
     - 135.03 mW

The margins that are left are thin: the clk_pkt leaf of the monitor bus
flops at 148.35 ps against 150 ps, which the clock ECO leaves alone because
the tree is balanced, and clk_adc skew at 0.588 ns against 0.6 ns.

What was not done
-----------------

The run is not one clean ``make signoff`` of one commit: its stages through
the timing ECO ran at a3c9d0c and the clock ECO, finishing stage and
sign-off at c169a20, with the same RTL and the same inputs to every earlier
stage, as the stamps showed. The sign-off command's release run and
``make handoff`` were not run on this build, so release 1.0 is not made.

The layout picture (``runs/images/make-signoff-14.png``) is drawn from the
finished DEF of the clock ECO of commit c169a20.
