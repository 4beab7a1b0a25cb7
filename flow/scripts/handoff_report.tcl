# Hand-off timing report of one mode at one corner
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)

source flow/scripts/handoff_common.tcl
read_corner_libraries $corner
read_db $::env(HANDOFF_DB)
read_annotated_spef $spef

# Constraints, read as the sign-off reads them
# The asynchronous clocks share no common period, which the timer warns of (STA-1010). Any other
# message fails the report, because a name that matches nothing only warns.
suppress_msg 1010
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
  foreach sdc $::env(HANDOFF_SDC) {
    uplevel #0 [list source $sdc]
  }
} message]
set output [string trim [sta::redirect_string_end]]
if {$failed} {
  error "handoff: the $mode constraints failed: $message"
}
if {$output ne ""} {
  error "handoff: the $mode constraints do not read cleanly: [lindex [split $output \n] 0]"
}

# Sign-off analysis
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SPEF is read again, as in the sign-off, because the arrival queries of the port budgets
# leave each net with the reduced model it had before the constraints set the loads
read_annotated_spef $spef

# Header and summary
set_cmd_units -time ns -capacitance fF -resistance kohm
set sram_views [lmap lib [lsort [glob build/flow/views/*.lib]] {file tail $lib}]
set partial $report.partial
set stream [open $partial w]
puts $stream "Coquimbo-DDC hand-off timing, mode $mode, corner $corner"
puts $stream ""
puts $stream "Database     $::env(HANDOFF_DB)"
puts $stream "Parasitics   $spef"
puts $stream "Constraints  $::env(HANDOFF_SDC)"
puts $stream "Clocks propagated, on-chip variation, recovery, removal and clock gating checks on."
puts $stream ""
puts $stream "ESTIMATE: the SRAM macros have a Liberty view at the typical corner only, which every"
puts $stream "corner uses with a 10% derate, so every path that starts or ends at an SRAM is an estimate:"
foreach view $sram_views {
  puts $stream "  $view"
}
if {$::env(HANDOFF_PARASITICS) eq "estimate"} {
  puts $stream "TEST ONLY: the parasitics are placement estimates, not extracted."
}
puts $stream ""
puts $stream [format "%-6s %12s %15s %10s" check "worst slack" "total negative" violating]
foreach {check side} {setup max hold min} {
  puts $stream [format "%-6s %9.3f ns %12.3f ns %10d" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}
puts $stream "Setup includes recovery, and hold includes removal."
puts $stream ""
close $stream

# Clock latency, worst endpoints and worst paths
report_clock_latency -digits 3 >> $partial
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -format end -digits 3 >> $partial
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $partial
}

file rename -force $partial $report
utl::report "handoff: $mode timing report at $corner written"
