closure-1: the FIR_TAPS change and the sram-1 flow through ECO and sign-off
==========================================================================

closure-1 is the first run of the present flow to the end: the RTL with the
FIR_TAPS restart, the SRAM buffers and pin strips of sram-1, the router
tile-edge fix of eco-6, and the kit's SRAM Liberty in sign-off. It ran at 8
threads in the clone /work/closure1 with an empty build folder.

How it was run
--------------

Synthesis, floorplan and placement ran on a first commit of these changes
(d979f17). The clone then moved to commit 456eead, whose files read by those
stages have the same content, so make found them up to date and started
again at the clock tree, because backend.mk had changed. Before the route
stage's antenna hook ran, the clone moved to 657257e, which changes only the
antenna loop of ``worker_edges.tcl``; the route stage sourced that version,
and its stamp was renewed for it before ``make signoff`` went on from the
ECO. So the run from the clock tree on is what a clean build of 657257e
makes. It is not a clean checkout of one commit.

One input is wrong. The floorplan script then still sized the core from the
synthesized cell area, and the FIR_TAPS change added 24 cells (106,557 at
synthesis), so the die came out one site wider than the frozen outline:
2,137.16 um in place of 2,136.70 um. The floorplan check fails on it, and so
does the sign-off goal on the die area. Commit dd546b4 sets the frozen
outline in the floorplan script; place-11 placed the same netlist on it
(utilization 44.8%, placed and floorplan checks and the early sign-off run
pass, +1.221 ns and +2.223 ns with ideal clocks). The other figures of
closure-1 stand for a die 0.02% wider and are what the next clean run should
see.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 32 s
     - 106,557 cells (+24 against make-signoff-2)
   * - floorplan and placement
     - 13 min
     - +1.271 / +2.350 ns with ideal clocks, utilization 46.0% by the placement report (one site wider core)
   * - clock tree
     - 9 min
     - 387 input and 208 output buffers beside the SRAM pins; clk_adc latest leaf 3.245 ns at the target of 3.195 ns (placement parasitics)
   * - global route
     - 18 min
     - overflow 197 (163 in grt-15) after 30 extra iterations; antenna repair inserted 2,610 diodes in four passes
   * - detailed route
     - 2 h 1 min
     - 0 violations after 17 iterations; antenna rounds: 75 nets (150 diodes), 5 nets (14 diodes), then none; 5 and 2 nets released at tile edges
   * - ECO
     - 54 min with its two reports
     - on the extracted routed block: setup -1.620 ns before repair_design (117 slew and 11 capacitance misses), -0.269 ns on 4 endpoints after it, +0.080 ns after sizing; 31 delay cells for shift-mode hold, 7 buffers, 107 cells resized, 1 hold buffer, 146 cells new or resized in all (178 in eco-5, 586 in make-signoff-2); 3 nets released at tile edges before each route; antenna rounds: 11 nets (57 diodes), 1 net (1 diode), then none; 0 router violations; no shift-mode hold miss left
   * - finish
     - 7 min
     - GDS
   * - sign-off command
     - 45 min (``-j 8``)
     - SIGNOFF FAIL, 25 checks passing; slack and antenna fail only their stale pending rows, goals fail on the die area, electrical is open
   * - project checks
     - 7 min
     - floorplan fails (outline), clock figures fail (clk_adc insertion), scan shift and four-state reset pass

Sign-off
--------

``signoff run signoff/ddc.toml -j 8 --record`` ended::

   FAIL  antenna      1 of 2 items passed, 278 s
           fail pending/nets: nothing fails under the pending row ddc:antenna:nets: remove the row
   OPEN  electrical   8 of 19 items passed, 599 s
           fail slew/func/ss_100C_1v60: 243 pins over; worst u_coefficient_sram/place8262/A 4.334 ns (at most 1.5), ANTENNA_1374/DIODE 4.334 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 16 pins over; worst place8263/X 669.7 fF (at most 353.4), place8532/X 431.5 fF (at most 198.7)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_in[7]
   FAIL  slack        45 of 46 items passed, 611 s
           fail pending/setup/func/*: nothing fails under the pending row ddc:slack:setup/func/*: remove the row
   FAIL  goals        8 of 9 items passed, 0 s
           fail die_area_um2: 3.5285e+06 (at most 3.5278e+06)
   SIGNOFF FAIL ddc (not signed off): 25 passed; failed: antenna, slack, goals; open: electrical

DRC, LVS, routing, placement, macros, grid, IR drop, power, the clocks
check (clock pin slew 127.5 ps at tt), port skew (0.531 ns), crossings,
equivalence, the rtl comparison, gate simulation, bench, coverage and
mutants (27 of 30 and 17 of 20) pass. The rows for setup and antenna are
removed from the pending list. The sign-off command now reads the kit's
SRAM Liberty, and its note says that the 142 listed address and mask pins
are held to the SDC's limit in place of their own; their slew is at most
0.090 ns.

.. list-table:: Worst slack (ns), closure-1
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - +0.086
     - +0.451
   * - func, tt
     - +3.148
     - +0.214
   * - func, ff
     - +4.131
     - +0.118
   * - shift, ss
     - +14.933
     - +0.173
   * - shift, tt
     - +16.556
     - +0.053
   * - shift, ff
     - +17.222
     - +0.007

The worst setup path at ss runs from ``u_config_mirror/mirror_decim_log2[2]``
through the sequencer's phase logic to ``g_channel[1].u_channel/u_cfir/tap_address[7]``
(+0.086 ns). Shift-mode hold at ff is
down to +0.007 ns from +0.018 ns and needs margin in the next ECO.

Setup on the SRAM read data
---------------------------

Read data leaves each macro after the falling edge, so these paths have half
a period. The worst read path of every macro at ss, func, on the sign-off
layout and SPEF (OpenSTA, ``find_timing_paths -from`` the macro's outputs,
with the func SDC; a session run by hand for this record):

.. list-table::
   :header-rows: 1

   * - Macro
     - make-signoff-2
     - closure-1
   * - delay line, channel 0
     - -3.310
     - +1.881
   * - sine/cosine table, channel 0
     - -3.234
     - +2.611
   * - delay line, channel 1
     - -0.314
     - +1.899
   * - sine/cosine table, channel 1
     - -2.088
     - +2.738
   * - FIR coefficients
     - +2.779
     - +2.496
   * - packet FIFO
     - -0.438
     - +2.682
   * - ephemeris segments
     - +0.268
     - +2.959

The buffer beside each output now drives the long wire, as the start of the
worst one shows::

   0.066  0.000  10.008 v g_channel[0].u_channel/u_cfir/u_delay_line/u_macro/clk1
   0.004  0.395  10.403 v g_channel[0].u_channel/u_cfir/u_delay_line/u_macro/dout1[18]
   0.037  0.178  10.581 v g_channel[0].u_channel/u_cfir/u_delay_line/sram_output9627/X (sky130_fd_sc_hd__buf_6)
   0.074  0.258  10.838 v wire9065/X (sky130_fd_sc_hd__buf_2)
   0.178  0.372  11.210 v wire9064/X (sky130_fd_sc_hd__buf_4)

Slew and capacitance
--------------------

Of the 243 slew pins at ss, 189 are antenna diodes, which sit on the long
nets that placement buffers drive (the worst, ``place8261`` to ``place8262``
in the coefficient SRAM wrapper, reaches 4.33 ns). The others are the
monitor bus ports and their buffers (``mon_in`` nets up to 429 fF and
``mon_out`` buffers up to 518 fF, each bit crossing half the die), a few
long nets in the CIC and the packet clock mux select. The SRAM read data
outputs, the largest kind in make-signoff-2, are clean. The ECO's
``repair_design`` found 117 slew and 11 capacitance misses on the extracted
block and buffered them, but it judges the nets that it makes by wire load
alone, so the long ones stay long.

We tried to buffer these nets before routing by keeping half of each limit
in hand at placement (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 50, place-12,
on the frozen outline at 4 threads). Placement repair then found 1,620 slew
and 256 capacitance misses in place of 77 and 188 (place-11), resized 1,414 cells and
added 2,539 buffers (978 in place-11), and the placed setup slack on clk_adc
fell from +1.221 ns to +0.516 ns with ideal clocks, against +0.086 ns left
at sign-off. The margin is not taken. The misses need a fix aimed at their
nets (the monitor bus bits, which cross half the die from one port buffer,
and the long placement-buffer nets that collect diodes), not a margin on
every net.

Three scan inputs (``scan_in[5]`` to ``scan_in[7]``) meet logic with no port
buffer, which make-signoff-2 did not show. In the final database each of
them drives the SCD pin of its chain's first flop directly, with antenna
diodes beside it, while ``scan_in[4]`` reaches its flop through a repair
buffer (``wire10572``). The chains are stitched after global placement,
after the flow has buffered the ports, so a scan input gets a buffer only
when repair happens to put one on its net. The stitching script should put
a buffer at each scan port itself; that is not done yet.

Project checks
--------------

The floorplan check fails on the outline, as expected from the die above.
The clock figures fail on insertion delay:

.. code-block:: text

   tree     clock      sinks   earliest  insertion     skew
   clk_adc  clk_adc    12179      3.144      3.639    0.495     (func, ss)
   clk_pkt  clk_pkt     1046      2.624      2.963    0.339
   clk_adc  clk_scan   12179      3.030      3.524    0.495     (shift, ss)
   FAIL clk_adc: insertion delay 3.639 ns over 3.500 at g_channel[1].u_channel/u_cfir/u_delay_line/read_data[0]$_DFF_P_/CLK

The latest sink is a read data register of channel 1's delay line, 0.22 ns
later than make-signoff-2's latest (3.415 ns). The clock tree stage had
estimated 3.245 ns there, so the extracted tree is 0.39 ns slower than its
placement estimate. The cause is not analysed yet (pending row
clock_insertion). The scan shift simulation (178 s, 8 chains) and the
four-state reset simulation (24 s) pass.

What was not done
-----------------

No clean run of one commit, no handoff views of this database, no
analysis of the clock insertion, and no fix for the scan port buffers. The layout
picture (runs/images/closure-1.png) comes from this run's DEF through
``scripts/layout_picture.py``.
