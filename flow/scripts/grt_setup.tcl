# Repair after the antenna repair, then the check that lets detailed routing start
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/repair_common.tcl
set block [ord::get_db_block]

estimate_parasitics -global_routing
utl::report "grt_setup: after the antenna repair"
report_worst_slack -max -digits 3
report_tns -digits 3

# The diodes load the long nets and slow their paths, and in the global route stage's own
# session every repair after repair_antennas stops on EST-0104, so slew, capacitance and setup are
# repaired again here on the database that the stage wrote (make-signoff-8)
set cells [placement_snapshot $block]
global_route -start_incremental
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
set_dont_use $weak_buffers
repair_design -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -sequence unbuffer,sizeup,swap,buffer -verbose
unset_dont_use $weak_buffers
legalise_changed $block $cells {} -max_displacement {1000 400}
global_route -end_incremental

estimate_parasitics -global_routing
utl::report "grt_setup: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
check_antennas -report_file $::env(REPORTS_DIR)/grt_setup_antennas.log
set over [nets_over_limits]
set report [open $::env(REPORTS_DIR)/grt_over_limits.rpt w]
foreach name [dict keys $over] {
  puts $report $name
}
close $report

# Detailed routing starts only from a route with setup met at ss and at most a few dozen nets
# over their limits, which is what the ECO is sized for
route_ready_for_detail $over

source $::env(FLOW_SCRIPTS)/clock_guides.tcl
raise_clock_guides $block
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
