make-signoff-5: stopped in the ECO's placement check
====================================================

``make signoff`` ran in a fresh clone of commit 6ed25d3 with an empty build
folder, at 14 threads, from 22:46 to 01:54 (UTC). It was the first full run
with the clk_adc pin north of the coefficient SRAM's rows, one trunk stage
of up to 1,400 um, and the ECO's long-net split. A run of commit 69bd2f0
had been stopped in its clock tree before, because that commit's split
deleted antenna diodes (eco-10). The ECO stopped three minutes in, at its
placement check, so there is no sign-off figure from this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 3 min 9 s
     - 106,550 cells, as make-signoff-3
   * - floorplan
     - 1 min 27 s
     - die 2136.70 x 1651.04 um, clk_adc at y = 1,058 um
   * - placement
     - 25 min 27 s
     - as make-signoff-4: setup +1.311 / +1.359 ns with ideal clocks, 46.1% of the free core
   * - clock tree
     - 8 min 13 s
     - clk_adc estimate 3.138 ns, one trunk stage
   * - global route
     - 16 min 17 s
     - clk_adc trunk on 1,394 um of guides (1,918 um in make-signoff-3)
   * - detailed route
     - 2 h 6 min 10 s
     - 49,835 violations to 0 in 12 iterations; antenna rounds of 72, 7, 1 and 0 nets
   * - ECO
     - 3 min 38 s, then stopped
     - 63 shift-mode hold delay cells, 18 nets split, then DPL-0033

Clock trunk
-----------

The trunk from the moved pin was routed over 1,368 um (1,063 um of met3 and
the rest on met4), where make-signoff-3's ran 1,906 um round the SRAM. On
the routed database, with the ECO's own extraction at ss in func, the root
mux output comes at 1.105 ns, 0.24 ns earlier than in make-signoff-3, and
the latest clk_adc sink at 3.340 ns (3.491 ns in make-signoff-3 at the same
point of the flow, which became 3.522 ns after the ECO). The latest sinks are
now channel 1's CIC registers behind its gate.

.. code-block:: text

   PATH clock_port_adc_0_buffer/X    sky130_fd_sc_hd__clkbuf_16   (   17.5, 1058.1) in 0.627 out 0.566 fanout 1
   PATH u_clock_mux_adc/u_cell/X     sky130_fd_sc_hd__mux2_8      ( 1079.2,  835.0) in 1.105 out 1.105 fanout 4
   LATE {g_channel[1].u_channel/u_cic/cic_tag[0]$_DFFE_PP_/CLK} 3.339857

These figures come from our own reading of the routed database, not from
the project's clock figures check, which runs on the final database only.

ECO
---

The split found 18 nets, most of them monitor bus nets that the router
took east round the ephemeris SRAM, and moved every load and diode of them
beyond the middle:

.. code-block:: text

   eco: net327 split at (1752.6, 1155.8), 1116 um along 2232 um of guides to its farthest load, 18 of 18 input pins beyond
   eco: table_write_data[2] split at (1700.8, 1528.3), 1530 um along 3060 um of guides to its farthest load, 5 of 30 input pins beyond
   eco: 18 long nets split halfway along their route
   eco: 7 nets over their limits after repair, 5 buffered at the driver, 2 drivers swapped
   [WARNING DPL-0011] Padding check failed (1).
    g_channel\[0\].u_channel/u_cfir/u_delay_line/u_macro_180
   [ERROR DPL-0033] detailed placement checks failed.

u_macro_180 is a conb_1 tie cell of channel 0's delay line, which keeps one
site clear on each side (padding.tcl). We ran the ECO again to this point on
a copy of the build and listed the cells round it. Every one was as routed,
and the diode ANTENNA_9469 abuts the tie cell on its left, so the route
stage's antenna repair had placed it without the padding. The ECO sources
the padding before its own legalization, and its check found the old
fault. No new cell was involved.

The ECO now leaves every cell within a site of a tie cell on its row free
to move, and routes again the nets of every cell whose master or place
changed, not only new and resized ones.
