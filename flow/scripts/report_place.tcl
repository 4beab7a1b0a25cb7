# Placed timing, area and cell counts: setup at the slow corner, hold at the fast one
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/place_summary.rpt
set handle [open $report_file w]
proc say {text} {
  global handle
  puts $text
  puts $handle $text
}

# Slack per clock
say "Placed timing (setup at slow, hold at fast; 5% OCV, 10% on the SRAMs, clocks ideal)"
say [format "%-10s %10s %12s %10s %10s %10s" clock "setup WNS" "setup TNS" violations "hold WNS" violations]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup_worst 1e9
  set setup_total 0.0
  set setup_count 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -to $clock] {
    set slack [get_property $path slack]
    set setup_worst [expr {min($setup_worst, $slack)}]
    set setup_total [expr {$setup_total + $slack}]
    incr setup_count
  }
  if {$setup_count == 0} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -to $clock] 0]
    set setup_worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  set hold_worst 1e9
  set hold_count 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -to $clock] {
    set hold_worst [expr {min($hold_worst, [get_property $path slack])}]
    incr hold_count
  }
  if {$hold_count == 0} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -to $clock] 0]
    set hold_worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  say [format "%-10s %10s %12.3f %10d %10s %10d" $name $setup_worst $setup_total $setup_count $hold_worst $hold_count]
}

# Area and cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts [dict create all 0 logic 0 buffers 0 ties 0 taps 0 flops 0 macros 0]
set area [dict create cells 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getArea] / double($micron) / $micron}]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    continue
  }
  dict incr counts all
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $name]} {
    dict incr counts buffers
  } elseif {[regexp {__conb_} $name]} {
    dict incr counts ties
  } elseif {[regexp {__tapvpwrvgnd} $name]} {
    dict incr counts taps
  } else {
    dict incr counts logic
  }
  if {[regexp {__s?e?df} $name]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($micron) * [$core dy] / $micron}]
set free_area [expr {$core_area - [dict get $area macros]}]
say ""
say [format "cells %d: logic %d (flops %d), buffers %d, ties %d, taps %d; macros %d" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts ties] [dict get $counts taps] [dict get $counts macros]]
say [format "cell area %.0f um2, core %.0f um2, free of macros %.0f um2, utilization %.1f%%" \
  [dict get $area cells] $core_area $free_area [expr {100.0 * [dict get $area cells] / $free_area}]]

# Worst paths
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end >> $report_file
report_design_area
puts "report_place: $report_file"
