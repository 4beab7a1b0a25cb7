# Repair on the global route's own parasitics, then the antenna repair
source $::env(FLOW_SCRIPTS)/repair_common.tcl
set block [ord::get_db_block]

proc route_figures {stage} {
  estimate_parasitics -global_routing
  set over [nets_over_limits]
  utl::report "grt_repair: after the $stage, [dict size $over] nets over their slew or capacitance limit"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  return $over
}

route_figures "global route"
set cells [placement_snapshot $block]
global_route -start_incremental

# Slew and capacitance, then setup with 0.1 ns in hand. New nets are routed incrementally as the
# repair goes, so buffering is allowed here, but the weakest buffers stay out, as in the ECO.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
set_dont_use $weak_buffers
repair_design -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -verbose
unset_dont_use $weak_buffers

# A buffer at a macro's outer pin sits in a blocked outer row (cts-4)
legalise_changed $block $cells {} -max_displacement {1000 400}
global_route -end_incremental
route_figures "repair"

# Antenna repair with a 30% margin on the ratio, so that detailed routing rarely needs another
# round. The SRAM inputs carry the gate area of their run-time LEF copies. Its incremental
# reroute keeps any overflow that it makes, as the ECO's does.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
keep_main_congestion_report

# The diodes load some long nets over their limits again. A second repair here stopped on
# EST-0104 after the antenna repair (grt-21), so they are repaired in a session of its own
# (grt_setup.tcl).
route_figures "antenna repair"
