make-signoff-6: make signoff of commit cb6313e, from a clean checkout
=====================================================================

``make signoff`` ran in a fresh clone of commit cb6313e with an empty build
folder, at 14 threads, from 04:04 (UTC). The sign-off command started at 09:01 and had reported every check but DRC at 09:45, when this record was written before the landing. Nothing in the clone
changed during the run. It is the first full run with the clk_adc pin north
of the coefficient SRAM's rows, the trunk repeater spacing of 1,400 um, the
long-net split in the ECO and the ECO's tie-cell padding. For part of the
route stage the ECO trial eco-12 shared the machine at 4 threads, so
placement and routing took longer than in make-signoff-5, with the same
results, since the thread count is fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 5 min
     - 106,557 cells
   * - floorplan
     - 1 min 49 s
     - die 2136.70 x 1651.04 um, as frozen
   * - placement
     - 39 min
     - setup +1.311 / +1.359 ns with ideal clocks, 46.1% of the free core, as in make-signoff-5
   * - clock tree
     - 10 min 50 s
     - clk_adc estimate 3.138 ns, as in make-signoff-5
   * - global route
     - 21 min 25 s
     - as in make-signoff-5
   * - detailed route
     - 2 h 30 min 28 s
     - 49,835 violations to 0; antenna rounds of 72, 7, 1 and 0 nets
   * - ECO
     - 1 h 2 min 19 s
     - 63 shift-mode hold delay cells; 18 long nets split halfway; 114 cells resized and 11 buffers from repair_design; 7 nets still over their limits, 5 buffered at the driver and 2 drivers swapped; 216 cells changed; 106 nets back on their old guides; detailed routing 5,449 violations to 0; antenna rounds of 11 and 0 nets (32 diodes)
   * - finish and GDS
     - 5 min 50 s
     - 6_final.odb and GDS
   * - sign-off command
     - still in DRC after 44 min
     - SIGNOFF FAIL from the checks reported: slack fails, electrical open, 25 pass
   * - project checks
     - not reached
     - the clock figures check, run by hand on the final database, passes

Every stage up to the ECO gave make-signoff-5's figures, as the fixed
thread count promises. The ECO's placement check passed this time, with one
cell freed beside a tie cell.

Sign-off
--------

Every check that had reported passed except two. Slack fails on setup at
ss in func, and electrical is open. The passing ones include LVS (11 of
11, the SRAMs as black boxes), antenna, IR drop (0.04%, 0.775 mV on VDD,
an estimate with 3 mW a macro), power, clocks, crossings, equivalence, gate
simulation (24 of 24), the bench (18 of 18), coverage and mutants (27 of
30 and 18 of 20). Hold, recovery and removal are met in both modes at every
corner. The run's pending list (that of cb6313e) has no slack row, so the
verdict is SIGNOFF FAIL whatever DRC gives.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1238 s
           fail setup/func/ss_100C_1v60: -1.2886 ns (at least 0), u_config_mirror/mirror_decim_log2[1]$_DFFE_PN0P_/Q to g_channel[0].u_channel/u_cic/comb_operand[50]$_DFFE_PP_/DE; 114 of 32666 endpoints miss, by 55.78 ns in all
   OPEN  electrical   9 of 19 items passed, 1234 s
           fail slew/func/ss_100C_1v60: 192 pins over; worst ANTENNA_3293/DIODE 2.898 ns (at most 1.5), ANTENNA_3297/DIODE 2.898 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 7 pins over; worst wire10567/X 621 fF (at most 495.3), wire10570/X 597.6 fF (at most 495.3)
           fail slew/func/tt_025C_1v80: 80 pins over; worst ANTENNA_3293/DIODE 1.913 ns (at most 1.5), ANTENNA_3297/DIODE 1.913 ns (at most 1.5)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_coefficient_sram/u_macro/dout1[3] 113.2 fF (at most 27.56)
           fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_coefficient_sram/u_macro/dout1[3] 104.1 fF (at most 27.56)

Setup at ss
~~~~~~~~~~~

114 endpoints miss. The five worst paths in the sign-off's report end at
channel 0's CIC comb registers, behind one control net, and we did not
list the other endpoints. The net is the output of ``g_channel[0].u_channel/u_cic/_07242_`` (a nand2_8 with six
loads), which the router took over 3,961 um of guides, up to the north-east
corner of the block and back. With the ECO's extraction the routed database
had -3.832 ns before the ECO. The ECO split that net once, at the middle
(1,980 um along), and then gave it a buf_16 at its driver, because it was
still over its limits. The split buffer's 410 fF and the inv_4 after it,
which drives 271 fF with a 1.21 ns slew, take 3.25 ns of the path:

.. code-block:: text

     1  335.0103    0.1611    0.3845    9.5493 v g_channel[0].u_channel/u_cic/eco_long_net_buffer10577/X (sky130_fd_sc_hd__buf_16)
     6  410.0630    0.0960    0.9071   10.4564 v eco_route_middle_buffer10545/X (sky130_fd_sc_hd__buf_16)
    10  271.4709    1.2110    2.3412   12.7976 ^ g_channel[0].u_channel/u_cic/_07243_/Y (sky130_fd_sc_hd__inv_4)
                                       -1.2886   slack (VIOLATED)

The ECO's own setup repair reported +0.155 ns before it routed these
buffers, because their nets have no parasitics until then. The cause is the
detour that the global route gave this net. Three other nets had more than
3 mm of guides (3,315, 3,146 and 3,060 um), and 14 more were split. The
ECO now cuts such nets into pieces of at most 1,200 um (eco-12, commit
2b85bec), which would give this net four buffers, but the detour itself is
the thing to remove, at the global route.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

The capacitance misses at ss are seven buffers that the ECO's repair_design
added (wire10567 621 fF and wire10570 597.6 fF against 495.3 fF), which it
sized for their pins alone, as in eco-12. Most slew pins are the antenna
diodes and loads on those nets and on the far halves of the split nets.
The read data output ``dout1[3]`` of the coefficient SRAM carries 113.2 fF
at tt, because the ECO put the buffer at the macro's origin, its south-west
corner, while the pin is on its north edge. Since commit 11d81a3 that
buffer goes to the driver's pin.

Clock figures
-------------

The project's clock figures check ran on this database with the sign-off's
SPEF while the sign-off command was still running (``make clock-figures``
with its own output folder), and passes:

.. code-block:: text

   == clock_figures func ss_100C_1v60
   tree     clock      sinks   earliest  insertion     skew  STA skew
   clk_adc  clk_adc    12179      2.971      3.400    0.429     2.267
   clk_pkt  clk_pkt     1046      2.635      3.043    0.408     1.476
   == clock_figures shift ss_100C_1v60
   clk_adc  clk_scan   12179      2.903      3.332    0.429     3.101
   clk_pkt  clk_scan    1046      2.672      3.080    0.408     3.101

clk_adc's insertion delay at ss is 3.400 ns in func (3.522 ns in
make-signoff-3), so the moved pin and the one-stage trunk bring it within
the 3.5 ns limit with 0.1 ns to spare. Skew is 0.429 ns on clk_adc and
0.408 ns on clk_pkt, within 0.6 ns.

What was not done
-----------------

DRC had not finished, and the project checks that ``make signoff`` runs
after the command (floorplan, clock figures, scan shift, four-state reset)
had not started, when this record was written. The landing stops the run.
No hand-off views were built from this database, and ``signoff run
--release`` was not run on this build. The layout picture
(runs/images/make-signoff-6.png) comes from this run's DEF through
``scripts/layout_picture.py``.
