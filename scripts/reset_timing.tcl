# Recovery and removal report on the asynchronous reset and set pins for one mode and corner. The
# sign-off command judges both checks at every corner, so this report gives no verdict; it fails
# only when it cannot be made.

# Design, constraints and parasitics, read by the first part of the clock figures script
set load_only 1
source scripts/clock_figures.tcl

set report [open $::env(TIMING_REPORT) w]
puts $report "Reset timing: mode $mode, corner $corner, [expr {$spef eq "" ? "placement parasitics" : "SPEF $spef"}]"
puts $report "Database $::env(TIMING_DB)"

# Worst recovery (max) and removal (min) path to each asynchronous pin. A path that starts at a
# reset port is held by the SDC's set_max_delay, which OpenSTA puts in the path delay group
# rather than the asynchronous one, so the paths are found by endpoint.
set endpoints [all_registers -async_pins]
if {![llength $endpoints]} {
  puts $report "ERROR no asynchronous endpoint in the design"
  close $report
  error "no asynchronous endpoint in the design"
}
set worst {}
foreach side {max min} {
  foreach path [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $side $endpoint] && [lindex [dict get $worst $side $endpoint] 0] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    set source [get_full_name [expr {[get_property $start is_port] ? $start : [$start instance]}]]
    set clocks [lmap property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
    }]
    dict set worst $side $endpoint [list $slack $source {*}$clocks]
  }
}

# Endpoint groups by reset source and clocks. Removal is waived only where the release comes from
# a reset port or from another clock domain, because the SDC cuts hold from the reset ports and
# between the clocks.
set groups {}
set failing {}
set waived 0
foreach pin $endpoints {
  set endpoint [get_full_name $pin]
  if {![dict exists $worst max $endpoint]} {
    lappend problems "$endpoint has no recovery check"
    continue
  }
  lassign [dict get $worst max $endpoint] slack source launch capture
  set group [list $source $launch $capture]
  dict lappend groups $group recovery $slack
  if {$slack < 0} {
    lappend failing [list $slack recovery $endpoint]
  }
  if {[dict exists $worst min $endpoint]} {
    set slack [lindex [dict get $worst min $endpoint] 0]
    dict lappend groups $group removal $slack
    if {$slack < 0} {
      lappend failing [list $slack removal $endpoint]
    }
  } elseif {$launch ne $capture} {
    incr waived
  } else {
    lappend problems "$endpoint has no removal check"
  }
}

# Table
proc worst_and_failing {checks check} {
  set slacks {}
  foreach {name slack} $checks {
    if {$name eq $check} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return {waived -}
  }
  set count 0
  foreach slack $slacks {
    incr count [expr {$slack < 0}]
  }
  return [list [format %.3f [tcl::mathfunc::min {*}$slacks]] $count]
}
set layout "%-40s %-8s %-8s %9s %10s %8s %9s %8s"
set lines [list [format $layout "reset source" launch capture endpoints recovery failing removal failing]]
dict for {group checks} $groups {
  set count [llength [lsearch -all -exact $checks recovery]]
  lappend lines [format $layout {*}$group $count {*}[worst_and_failing $checks recovery] {*}[worst_and_failing $checks removal]]
}
if {$waived} {
  lappend lines "Removal is waived on $waived pins released from a reset port or another clock domain. Recovery from a" \
    "reset port is the SDC's set_max_delay with the library recovery time."
}
lappend lines "" "Asynchronous pins: [llength $endpoints]. Failing checks: [llength $failing]."
foreach problem $problems {
  lappend lines "ERROR $problem"
}
foreach line $lines {
  puts $line
  puts $report $line
}

# Failing endpoints, worst first: all in the report, the first ten on the console
set failing [lsort -real -index 0 $failing]
foreach item $failing {
  puts $report [format "VIOLATED %-8s %9.3f  %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
foreach item [lrange $failing 0 9] {
  puts [format "VIOLATED %-8s %9.3f  %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
if {[llength $failing] > 10} {
  puts "... [expr {[llength $failing] - 10}] more in $::env(TIMING_REPORT)"
}

# Worst paths
close $report
report_checks -to $endpoints -path_delay max -format full_clock_expanded >> $::env(TIMING_REPORT)
report_checks -to $endpoints -path_delay min -format full_clock_expanded >> $::env(TIMING_REPORT)

set report [open $::env(TIMING_REPORT) a]
if {[llength $problems]} {
  puts $report "reset_timing: incomplete, [llength $problems] problems"
  close $report
  error "reset_timing: the report is incomplete: [join $problems {; }]"
}
puts $report "reset_timing: written, [llength $failing] violated checks"
close $report
puts "reset_timing: written, [llength $failing] violated checks"
