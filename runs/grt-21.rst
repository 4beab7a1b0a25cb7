grt-21 and trial-1: repair on the global route's parasitics
===========================================================

Until now the global route stage skipped repair (``SKIP_INCREMENTAL_REPAIR
= 1``), so every slew, capacitance and setup miss of the routed block fell to
the ECO, which sizes its new buffers without parasitics. The stock repair of
that stage legalises the whole block with the default search, which moved
all 110,088 cells in grt-16, and a repair after the antenna repair stopped
on EST-0104 in grt-18. The stage now runs its own hook
(``flow/scripts/grt_repair.tcl``):

#. parasitics from the global route, and the figures;
#. ``repair_design``, then ``repair_timing -setup`` with 0.1 ns in hand,
   inside an incremental route, without the weakest buffers;
#. a legalisation of the new and resized cells alone, the others locked
   (the ECO's own way, now shared in ``repair_common.tcl``), and the
   incremental reroute;
#. the antenna repair as before, then parasitics and figures again;
#. a check that stops the stage when setup at ss is negative or more than
   50 nets are over their limits, so that detailed routing starts only
   from a route that the ECO can finish.

The main global route now runs without ``-allow_congestion`` and stops the
stage if it ends with any overflow. The incremental reroutes keep the flag.

grt-21: the hook on grt-20's database
-------------------------------------

A harness loaded grt-20's database (macros 0.9 um lower, no overflow) with
the flow's libraries and constraints and ran the hook at 2 threads:

.. code-block:: text

   grt_repair: after the global route, 43 nets over their slew or capacitance limit
   worst slack max -0.584
   grt_repair: after the repair, 0 nets over their slew or capacitance limit
   worst slack max 0.171
   [INFO GRT-0015] Inserted 3777 diodes.
   grt_repair: after the antenna repair, 26 nets over their slew or capacitance limit
   worst slack max 0.168

A second ``repair_design`` after the antenna repair, for the nets that the
diodes load, stopped on ``[ERROR EST-0104] inconsistent parasitics state``,
although the parasitics had been estimated again just before it. That step
was dropped, and those nets are left to the ECO.

trial-1: the flow from the floorplan to the global route
--------------------------------------------------------

trial-1 is a clean checkout of commit eaf8ce1 (the macro top edges on the
grid) taken through the clock tree at 6 threads, with the hook and the
route report added to its global route stage. The main route ended without
overflow, and the check let detailed routing start.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - make-signoff-6
     - trial-1
   * - overflow of the main route
     - 214 (150 edges)
     - 0
   * - nets over their limits, before repair
     - not read (no repair)
     - 36, setup -0.333 ns, TNS -0.934 ns
   * - repair
     - none
     - 36 resized and 15 buffers on 39 nets, 2 cells resized for setup
   * - after the repair
     - not read
     - 0 nets over, setup +0.371 ns, hold +0.019 ns
   * - antenna repair
     - 9,396 diodes, 447 jumpers
     - 8,977 diodes, 460 jumpers, 23 nets left
   * - after the antenna repair
     - not read
     - 26 nets over, setup +0.156 ns, hold +0.018 ns
   * - detoured nets (route report)
     - 103, the worst 4,264 um of guides
     - 52 (15 trees within their pins' box), the worst 1,697 um
   * - stage time
     - 21 min at 14 threads
     - 32 min at 6 threads

All figures are on the global route's parasitics at ss (setup) and ff
(hold). The setup miss of make-signoff-6 ran through a CIC control net of
4,037 um of guides. No net of trial-1 is longer than 1,697 um, and none
leaves its pins' box by more than 470 um. The 26 nets over their limits
after the antenna repair are in ``grt_over_limits.rpt`` of the stage.

The 37 detoured nets of trial-1 that leave their pins' box stay in the
report, by cause:

.. list-table::
   :header-rows: 1

   * - Nets
     - Cause
   * - 15 (``u_coefficient_sram/net*``, 1,028 to 1,470 um)
     - inputs on the coefficient SRAM's south edge whose placement buffers
       sit north of the macro, so the route goes round its west end
   * - 6 (``u_packet_fifo/u_sram/net*``, 1,194 to 1,297 um)
     - read data of the FIFO's port 1, which faces the south outer row, to
       logic in the band, round the FIFO's west or east end
   * - 4 (net7994, net7986, net3331, u_cfir/net7314)
     - port 1 nets of the south-row macros, through the south outer row
       and the bus gap
   * - 2 (net3634, net9291)
     - port 1 nets of the north-row macros, through the north outer row
   * - 10 (sine_write_enable[0], net421, mixer_valid, u_cic/net5795,
       net9153, net287, net8279, net8283, net9064, net8928)
     - control and buffer nets with loads on both sides of the coefficient
       SRAM, round its ends (at most 1,697 um)

The picture of trial-1's route is ``runs/images/trial-1-grt.png``.

The antenna repair is not lighter. Our ``check_antennas`` on grt-20's route
found 743 nets over the ratio, and most of them are two-pin nets of the
placement repair's buffer chains, with a median of 655 um of guides, that
end on a single buffer or flip-flop input (184 buf_2, 67 clkdlybuf4s15_1
and 65 buf_6 inputs, and 180 sedfxtp_1 data inputs). A maximum wire length
for placement repair derived from the slew limit would not shorten them:
by an Elmore estimate with the kit's layer RC and about 0.7 kOhm for a buf_8
at ss, it drives about 2 mm of met2 before its slew reaches 1 ns, and these
nets are a third of that. The repair that
would help is a jumper to the upper layers near the input, and the stage
already places those first. We left the placement repair as it is.

The clock tree of trial-1 estimates clk_adc's latest sink at 3.193 ns and
clk_pkt's at 3.024 ns, against 3.138 and 2.891 ns for make-signoff-6, whose
routed and extracted clk_adc came out 0.26 ns above its estimate, at
3.400 ns. The limit is 3.5 ns, so the routed figure of trial-1 must be read
before its clock tree is taken as good.

Not run
-------

trial-1's detailed route went from 51,039 violations after the first
iteration to 0 after 25 (make-signoff-6: 49,835 to 0 after 12), at 6
threads from 13:31 to about 16:10 UTC, with one violation left over 14
iterations before it cleared. Its first antenna round found 80 nets
(make-signoff-6: 72). The antenna rounds and the ECO had not ended at the
landing, so the routed block's setup, slew and capacitance are not read. The hook's check
of setup and of the nets over their limits was seen to stop on grt-20's
route without repair, in the same harness:

.. code-block:: text

   Error: gate_trial.tcl, 4 grt_repair: setup -0.584 ns at ss and 43 nets over their limits on the global route's parasitics (at most 50), so detailed routing does not start
