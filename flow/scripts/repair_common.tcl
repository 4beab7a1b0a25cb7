# Repair procedures shared by the global route stage and the ECO

# Nets over a slew or capacitance limit on the present parasitics, by name. Macro inputs, held to
# their views' 0.5 ns, are left to repair_design.
proc nets_over_limits {} {
  set over {}
  foreach check {-max_slew -max_capacitance} {
    add_limit_misses over $check -violators
  }

  # The violators' list leaves out capacitance misses under 1 fF (u_ephemeris/_07855_/Y at 15.61
  # against 15.57 fF in eco-14, which sign-off failed), so the worst pins are read as well.
  add_limit_misses over -max_capacitance -max_count 200
  return $over
}

proc add_limit_misses {over_name check args} {
  upvar 1 $over_name over
  sta::redirect_string_begin
  report_check_types $check {*}$args -digits 5
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+\((VIOLATED|MET)\)$} $line -> name limit status]} {
      error "repair: unparsed line '$line' in the $check report"
    }
    if {$status eq "MET" || ($check eq "-max_slew" && $limit < 1.0)} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      error "repair: no net for $name in the $check report"
    }
    dict set over [get_full_name $net] $net
  }
}

# Master and location of every cell, so that only new, resized and moved ones are placed and
# routed again
proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc as_placed {cells inst} {
  set name [$inst getName]
  return [expr {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# New and resized cells, and the cells named in free, are legalised around the rest. A legalisation
# of the whole block moved every one of its 110,088 cells (grt-16).
proc legalise_changed {block cells free args} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[as_placed $cells $inst] && ![dict exists $free [$inst getName]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Stops the stage unless setup at ss is met and at most 50 nets are over their limits; the
# database is kept for the reports
proc route_ready_for_detail {over} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> setup]} {
    error "grt_repair: unparsed worst slack '$text'"
  }
  if {$setup < 0 || [dict size $over] > 50} {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error [format "grt_repair: setup %s ns at ss and %d nets over their limits on the global route's parasitics (at most 50), so detailed routing does not start" \
      $setup [dict size $over]]
  }
  utl::report "grt_repair: setup $setup ns at ss and [dict size $over] nets over their limits, so detailed routing can start"
}
