# Clock ECO on the timing ECO's result: clock nets with register pins over the slew limit at tt,
# and signal drivers near their slew limit at ss
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/repair_common.tcl
set routed [placement_snapshot $block]

set listed [open $::env(ECO_OUT).clock_slew]
set nets {}
while {[gets $listed line] >= 0} {
  lassign $line pin net slew
  dict lappend nets $net $slew
}
close $listed

# The tree builder taps clk_ref between its two sink groups, the reference time beside the east
# pins and the clock monitor in the south-east corner, so a leaf buffer in the middle can drive
# 500 um or more of wire, and the flops on it see over 150 ps at tt. The loads on the far side of
# such a driver move to a clkbuf_16 at their centroid. Where loads more than 100 um away stay on
# the driver, a second clkbuf_16 beside the driver takes the long wire to the first, so no
# register pin shares a net with it. The clk_adc and clk_pkt trees are balanced for their skew
# and port budgets, so a split there is only reported.
proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {pins micron} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_point $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins] / $micron}] [expr {$y / [llength $pins] / $micron}]]
}

set reference_pins {}
foreach pin [all_registers -clock_pins -clock clk_ref] {
  dict set reference_pins [get_full_name $pin] 1
}

set plans {}
dict for {name slews} $nets {
  set net [get_nets -quiet $name]
  set on_reference 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[dict exists $reference_pins [get_full_name $pin]]} {
      set on_reference 1
    }
  }
  if {!$on_reference} {
    utl::warn FLW 9006 "eco_clock: $name (worst [tcl::mathfunc::max {*}$slews] ns at tt) is on a balanced tree, so it is left"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 9005 "eco_clock: $name has no single cell driver, so it is left"
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set xs [lmap pin $loads {lindex [pin_point $pin] 0}]
  set ys [lmap pin $loads {lindex [pin_point $pin] 1}]
  set x_span [expr {[tcl::mathfunc::max $driver_x {*}$xs] - [tcl::mathfunc::min $driver_x {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max $driver_y {*}$ys] - [tcl::mathfunc::min $driver_y {*}$ys]}]
  if {$y_span >= $x_span} {
    set axis 1
    set origin $driver_y
  } else {
    set axis 0
    set origin $driver_x
  }

  # Loads within 100 um of the driver, the tree builder's balancing loads among them, stay
  set below {}
  set above {}
  set below_reach 0
  set above_reach 0
  foreach pin $loads {
    set offset [expr {[lindex [pin_point $pin] $axis] - $origin}]
    if {$offset < -100 * $micron} {
      lappend below $pin
      set below_reach [expr {max($below_reach, -$offset)}]
    } elseif {$offset > 100 * $micron} {
      lappend above $pin
      set above_reach [expr {max($above_reach, $offset)}]
    }
  }
  if {![llength $below] && ![llength $above]} {
    utl::warn FLW 9009 "eco_clock: every load of $name is within 100 um of its driver, so it is left"
    continue
  }
  if {$below_reach > $above_reach} {
    set far $below
    set relay [llength $above]
  } else {
    set far $above
    set relay [llength $below]
  }
  set location [centroid $far $micron]
  set driver_location [list [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]]
  lappend plans [list $net $far $location $relay $driver_location]
  utl::report [format "eco_clock: %s (%d loads, up to %.0f um away, worst %s ns at tt) to be split, %d loads to a buffer at (%.0f, %.0f)%s" \
    $name [llength $loads] [expr {max($below_reach, $above_reach) / double($micron)}] \
    [tcl::mathfunc::max {*}$slews] [llength $far] {*}$location [expr {$relay ? ", fed from a buffer at the driver" : ""}]]
}
utl::report "eco_clock: [llength $plans] clock nets to split"

# Signal nets near their slew limit at ss
# Sign-off's extraction can read a little more than the timing ECO's, where a net at 1.49992 ns
# failed the 1.5 ns limit, so a driver within 3% of a limit of 1 ns or more is sized up one step.
# The timing ECO's own slow extraction of this database gives the slews.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
sta::redirect_string_begin
report_check_types -max_slew -max_count 50 -digits 5
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\((VIOLATED|MET)\)$} $line -> name limit slew status]} {
    error "eco_clock: unparsed line '$line' in the slew report"
  }
  if {$limit < 1.0 || $slew < 0.97 * $limit} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 9007 "eco_clock: $name at $slew ns has no single cell driver, so it is left"
    continue
  }
  set cell [get_cells -of_objects $driver]
  dict set drivers [get_full_name $cell] [list $cell "$name at $slew ns"]
}
set resized 0
set resize_plans {}
dict for {cell_name plan} $drivers {
  lassign $plan cell reason
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    utl::warn FLW 9008 "eco_clock: $cell_name ($master), driver of $reason, has no stronger size, so it is left"
    continue
  }
  set stronger [[ord::get_db] findMaster $family[expr {$size * 2}]]
  if {$stronger eq "NULL"} {
    utl::warn FLW 9008 "eco_clock: $cell_name ($master), driver of $reason, has no stronger size, so it is left"
    continue
  }
  lappend resize_plans [list $cell [$stronger getName]]
  incr resized
  utl::report "eco_clock: $cell_name ($master), driver of $reason, to [$stronger getName]"
}
utl::report "eco_clock: $resized signal drivers near their slew limit to size up"

if {[llength $plans] || $resized} {
  remove_fillers
  global_route -start_incremental
  foreach plan $plans {
    lassign $plan net far location relay driver_location
    set net_args [expr {[llength $far] > 1 ? [list -net $net] : {}}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 {*}$net_args -load_pins $far \
      -location $location -buffer_name eco_clock_split_buffer -net_name eco_clock_split]
    set far_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    [sta::sta_to_db_net $far_net] setSigType CLOCK
    set text "eco_clock: [get_full_name $net] split by [get_full_name $buffer], which drives [get_full_name $far_net]"
    if {$relay} {
      set relay_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -load_pins [get_pins -of_objects $buffer -filter "direction==input"] \
        -location $driver_location -buffer_name eco_clock_relay_buffer -net_name eco_clock_relay]
      set relay_net [get_nets -of_objects [get_pins -of_objects $relay_buffer -filter "direction==output"]]
      [sta::sta_to_db_net $relay_net] setSigType CLOCK
      append text ", fed by [get_full_name $relay_buffer]"
    }
    utl::report $text
  }
  foreach plan $resize_plans {
    replace_cell {*}$plan
  }
  legalise_changed $block $routed {}

  # Wires of every net on a new, resized or moved cell are routed again
  set changed 0
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[as_placed $routed $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::report "eco_clock: $changed cells new, resized or moved, $rerouted wires destroyed"
  global_route -end_incremental -allow_congestion
  source $::env(FLOW_SCRIPTS)/clock_guides.tcl
  raise_clock_guides $block

  # The timing ECO's router settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_clock_drc.rpt -verbose 1]
  foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    append_env_var route_args $variable $option 1
  }
  source $::env(FLOW_SCRIPTS)/worker_edges.tcl
  release_worker_edge_nets $block
  detailed_route {*}$route_args
  antenna_rounds $block $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $route_args
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
