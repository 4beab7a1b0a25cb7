Clock trees and global routes of the first pass
===============================================

These runs took the placed database of place-4 (commit 44cf5df) through
the clock tree stage. Figures come from ``make clock-figures`` on
``4_cts.odb`` with placement parasitics, so they are estimates until the
routed database is extracted.

cts-1: the stock tree builder below the scripted roots
------------------------------------------------------

``clock_tree.tcl`` placed each domain root mux beside its clock pin and
each channel root gate at the centre of the registers that it clocks, and
``clock_tree_synthesis`` then built the trees. Setup was met after the
tree, and hold repair at ff with 0.15 ns of margin added 2,290 buffers.
The insertion delay was twice the limit:

.. code-block:: text

   tree     clock      sinks   earliest  insertion     skew
   clk_adc  clk_adc    12171      6.008      7.593    1.585
   clk_pkt  clk_pkt     1045      3.832      4.471    0.639

The clock path to the latest clk_adc register showed two causes. The
tree builder moves clock gates, and the root muxes count as gates, to the
middle of their fanout, so ``u_clock_mux_adc`` sat 1,100 um from its pin
and the port's driver took 0.81 ns over that wire:

.. code-block:: text

     1    0.226    0.971    0.813    0.813 ^ clk_adc (in)
     2    0.058    0.297    0.851    1.664 ^ u_clock_mux_adc/u_cell/X (sky130_fd_sc_hd__mux2_4)
     1    0.014    0.061    0.329    1.994 ^ delaybuf_61_clk_adc/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     1    0.011    0.056    0.212    4.367 ^ clkbuf_regs_0_clk_adc/X (sky130_fd_sc_hd__clkbuf_16)

The second cause is larger. The builder treats the SRAM clock pins and
the two channel gates as macro sinks of one tree, and the registers as
another. It then balances the ungated registers against the gated
branches with a chain of eleven clkbuf_16 delay buffers (2.5 ns). Each
level of the register H-tree takes 0.3 to 0.7 ns at ss, because its last
level drives up to 0.5 pF of wire.

cts-2: roots fixed at their pins
--------------------------------

The root muxes and gates were fixed (FIRM) once legal, so that the tree
builder keeps them where the script put them, and a clkbuf_16 was added
after each root mux in ``post_cts.tcl``. Leaf clusters were allowed up to
30 sinks over 100 um. Insertion fell by about 1 ns on both clocks, and
clk_pkt met its insertion limit, but the balancing chain still stood in
front of the ungated clk_adc registers and the skew grew:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_adc insertion / skew (ns)
     - clk_pkt insertion / skew (ns)
     - Hold buffers
   * - cts-1
     - 7.593 / 1.585
     - 4.471 / 0.639
     - 2,290
   * - cts-2
     - 6.650 / 2.158
     - 3.194 / 0.798
     - 800 (repair stopped at -0.79 ns with margin, RSZ-0064)

The hold misses that the repair left are scan-capture paths of the flow's
own constraints (clk_scan from the clk_ref tree at 1.6 ns into clk_adc
registers at 3.6 ns, through the functional D pins). Neither sign-off mode
times them, since shift mode holds ``scan_en`` at 1. Recovery and removal
passed at ss and ff in both modes on both trees (``make clock-figures``,
worst removal +0.167 ns at ff on the clk_ref reset).

The targets need a tree of our own: a trunk from each root mux to the
gates and to the ungated regions, trees built below named nets, and a
balancing step that adds only the measured difference. That work is open.

grt-1: global route at 0.60, 0.45, 0.20 and 0.15
-------------------------------------------------

The first global route reserved 60% of met1, 45% of met2, 20% of met3
and 15% of met4. Pin access took 560 s, and the router then ran more than
sixty extra iterations without clearing its overflow, disabling clock
non-default rules on the way:

.. code-block:: text

   met1       Horizontal     561183        196814          64.93%
   met2       Vertical       556434        297045          46.62%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_pkt_root

The run was stopped, and the reserve was eased to 0.45, 0.35, 0.10 and
0.10 for grt-2.

grt-2: the load bus across the north macros
-------------------------------------------

With 0.45, 0.35, 0.10 and 0.10 the router again ran its extra iterations
without converging. The congestion reports after 10 to 25 iterations held
about 6,000 overflow on about 4,900 gcell edges, and did not fall:

.. code-block:: text

   congestion-10.rpt   4987 edges   6081 overflow
   congestion-25.rpt   4838 edges   5870 overflow

Sorted by place, nine tenths of the overflow lay on edges with no capacity
at all, inside the north macros (3,200) and the south macros (1,025), so
nets were crossing the macros rather than going round. The nets were the
table and segment load bus (``table_write_data``) and the channel 0 macro
nets. The north row was mirrored, which put port 0, with 42 nets in use and
the load bus among them, on the outer edge of every row macro, and the load
bus reaches every macro. The outer rows (31.7 um) and the gaps between the
macros could not carry it round:

.. code-block:: text

   ('over-north-macro', 'Vertical', True) 1737
   ('over-north-macro', 'Horizontal', True) 1464
   ('over-south-macro', 'Vertical', True) 877
   ('over-south-macro', 'Vertical', False) 539
   ('outer-north', 'Horizontal', False) 309
   ('north-gaps/east', 'Vertical', False) 209

The run was stopped. The fix is in the floorplan: every row macro now faces
port 0 toward the band (north row R0, south row MX, the FIFO too), so only
port 1 (34 nets, point to point) uses the outer row, and the outer rows
are 40 um wide instead of 30. This reruns the floorplan and placement
(place-5).

place-5, cts-3 and grt-3: port 0 toward the band
------------------------------------------------

With port 0 toward the band and 40 um outer rows (place-5, same outline as
place-4, 46.1% after placement), clk_adc kept +0.384 ns of setup slack at
ss with ideal clocks, on the FIR's partial products. The SRAM read paths,
which now leave the macros' outer edges, kept 3.48 ns or more.

cts-3 repeated cts-2's tree on this placement. Its hold repair stopped
(RSZ-0064) on scan-capture paths of the flow's constraints, where clk_scan
reaches the clk_ref registers about 2 ns before the clk_adc registers, and
the worst of them ends on a synchronizer's first stage:

.. code-block:: text

           0 |       0 |       0 |  +0.0% |  -4.605 | -3190.745 | u_reset_sync_adc/stage_1$_DFF_PN0_/RESET_B
         100 |       0 |      73 |  +0.0% |  -3.188 | -1142.127 | u_timebase_adc/u_toggle_sync/stage_1$_DFF_PN0_/D
       final |       5 |     533 |  +1.0% |  -1.211 |   -63.653 | u_timebase_adc/u_toggle_sync/stage_1$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timed as the sign-off modes time it (placement parasitics, ff), func mode
kept five hold misses, all on ``scan_out`` against its 0 ns port budget
(worst -0.167 ns), and shift mode kept 322, on functional D pins between
domains, where the Liberty's hold check on D does not depend on the scan
enable (worst -0.729 ns on ``u_timebase_adc/captured_picoseconds[39]``).
Both come from the clock trees: the domains' trees differ by about 2 ns
under clk_scan.

grt-3 started with 4,426 overflow after ten extra iterations (3,311 on
edges with no capacity), down from 6,081, and was stopped. The nets still
crossing the macros were now FIR nets and repair buffers: the placer had
put logic in the outer rows, and its nets to the band crossed the macro
below. A buffer above the segment SRAM drove a FIR register below it:

.. code-block:: text

   NET net5124
     g_channel[0].u_channel/u_cfir/product_i[27]$_SDFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 D (1427.8, 1188.6)
     place5125 sky130_fd_sc_hd__buf_2 X (1443.5, 1602.1)

The outer rows and the side columns beside the row macros now carry hard
placement blockages, so they hold only taps and the routes to the macros'
outer pins (place-6).

