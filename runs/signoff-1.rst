signoff-1: the sign-off checks on finish-1
==========================================

finish-1 is the first routed database of the full design: route-1 (cts-7
on place-7) with fill, written out and streamed to GDS, without the timing
ECO. The sign-off command ran its checks on it in three parts side by
side, each with its own output folder, so that they would end within this
pass: ``--only timing,layout``, ``--only decks`` and ``--only
logic,gatesim``. The function group (bench, coverage, mutants) runs in CI
on every landing and was left out here. This is not the whole run that
sign-off needs, and the whole run on one database is still to be made.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - placement, grid, macros, routing
     - pass
     - 0 router markers, no open or short
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - power
     - pass
     - 123.9 mW at the workload, 39.6 mW of it the SRAMs at 3 mW each (an estimate), 23.6 mW clock
   * - ir
     - pass
     - 0.034% (0.618 mV), with the block fed over all 59 VDD and 60 VSS pin shapes on met5
   * - lvs
     - pass
     - 11 of 11 items, the SRAMs as the kit's black boxes (24 minutes)
   * - drc
     - pass
     - 3 of 3 items with the kit's KLayout deck, the SRAMs as black boxes, density not checked (42 minutes)
   * - antenna
     - fail
     - 22 nets, all at sky130_sram_1kbyte inputs on met4
   * - slack
     - fail
     - setup func ss -0.790 ns (44 endpoints, -16.51 ns); hold shift -0.240 ns at ss, -0.180 at tt, -0.127 at ff (63 to 64 endpoints)
   * - electrical
     - fail
     - slew at ss on 1,880 pins (worst 4.536 ns on antenna diodes, limit 1.5), capacitance at ss on 326 pins
   * - clocks
     - fail
     - clock slew at tt 372.5 ps against 150 ps (357 pins); clk_scan port skew in shift 1.234 ns against 1.2 ns (50 port registers)
   * - size, structure, equiv, gatesim
     - pass
     - gatesim 24 of 24 runs on both netlists
   * - crossings
     - fail, then pass
     - 518 crossings had no entry; with the schemes of the plan written into the configuration the check passed 10 of 10 (signoff-crossings)
   * - rtl
     - fail
     - 488 of 13,573 registers and 9 FIFO read-address inputs differ from the RTL

The setup miss in mission mode runs from the configuration mirror through
the sequencer into the enable of a CIC comb register (sedfxtp, 1.05 ns of
setup time):

.. code-block:: text

   Startpoint: u_config_mirror/mirror_decim_log2[1]$_DFFE_PN0P_
   Endpoint: g_channel[0].u_channel/u_cic/comb_operand[54]$_DFFE_PP_
    23  249.8477    1.1227    1.2066   12.5076 v .../u_cic/_07242_/Y (sky130_fd_sc_hd__nand2_4)
    19  191.7534    0.8739    1.2504   13.7580 ^ .../u_cic/_07243_/Y (sky130_fd_sc_hd__inv_4)
                                       15.9784   data arrival time
                             -1.0454   15.1885   library setup time

Its slow stages are the same high slew that the electrical check reports.
The flow skips repair after global routing, and the 10,527 antenna diodes
of the global and detailed routes load their nets after the last repair,
so nothing has mended either yet.

The shift-mode hold misses are the ADC and stream inputs into their port
registers, as expected from the flow's constraints, which cannot time the
inputs against clk_scan. The port registers of the ADC sit on a late leaf
of the north tap (4.88 ns at ss) while the budget counts from the mean
arrival (4.19 ns):

.. code-block:: text

   Startpoint: adc_q[1] (input port clocked by clk_scan)
   Endpoint: adc_sample_q[1]$_DFF_P_
                                        4.5256   data arrival time
                                        4.7657   data required time

The ECO stage (``make eco``) addresses the slack, slew, capacitance and
shift-mode hold misses. Its first run on route-1 (eco-1) repaired setup
with nominal RC only and no slew repair, and the script now extracts the
slow corner at maximum RC and the fast one at minimum, as the sign-off
does, repairs slew and capacitance first and sizes the shift-mode delay
cells by the corner of each miss. The remaining antenna nets need their
wires held below met4 next to the SRAM pins.

The rtl check compares the final netlist with the RTL, and it fails where
equiv (final netlist against synthesis) passes, so the difference lies
between the RTL and the synthesized netlist as the command reads them.
Among the unmatched registers are ``u_stream_tx.fifo_read_queue`` and the
FIR products, and the FIFO read address depends on the first. The check
names the RTL register ``fifo_read_queue``, after the top-level net that
the output port drives, and finds ``u_stream_tx.fifo_read_queue`` and
``u_stream_tx.last_served[1]`` only in the netlist. The two registers hold
the same value after their first load and differ only at reset, so
synthesis may have shared bits between them. That reading is not checked,
and the unmatched CIC, FIR and Farrow registers were not looked at.

``make handoff`` then wrote every hand-off view of finish-1 in 15 minutes
(912 s in its steps): the GDS, the abstract LEF, both netlists, SPEF from
our own extraction at maximum, nominal and minimum RC, and a timing model
and SDC for each mode at ss, tt and ff, each corner in a session of its
own. Its check read every model and SDC back against the netlist at each
corner without a warning.
