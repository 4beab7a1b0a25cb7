# Clock ECO on the timing ECO's result: clock nets with register pins over the slew limit at tt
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
# 500 um or more of wire to a few flops, which then see over 150 ps at tt. The loads on the far
# side of such a driver, or all its loads where they lie on one side, move to a clkbuf_16 at
# their centroid, so the long wire carries one buffer pin and every flop gets a short net. The
# moved flops come one buffer later than their neighbours, which the sign-off's hold check covers.
proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set plans {}
dict for {name slews} $nets {
  set net [get_nets -quiet $name]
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

  set below {}
  set above {}
  set below_reach 0
  set above_reach 0
  foreach pin $loads {
    set offset [expr {[lindex [pin_point $pin] $axis] - $origin}]
    if {$offset < 0} {
      lappend below $pin
      set below_reach [expr {max($below_reach, -$offset)}]
    } else {
      lappend above $pin
      set above_reach [expr {max($above_reach, $offset)}]
    }
  }
  set far [expr {$below_reach > $above_reach ? $below : $above}]
  set far_x [lmap pin $far {lindex [pin_point $pin] 0}]
  set far_y [lmap pin $far {lindex [pin_point $pin] 1}]
  set location [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$far_x]] / [llength $far] / $micron}] \
    [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$far_y]] / [llength $far] / $micron}]]
  lappend plans [list $net $far $location]
  utl::report [format "eco_clock: %s (%d loads, up to %.0f um away, worst %s ns at tt) to be split, %d loads to a buffer at (%.0f, %.0f)" \
    $name [llength $loads] [expr {max($below_reach, $above_reach) / double($micron)}] \
    [tcl::mathfunc::max {*}$slews] [llength $far] {*}$location]
}
utl::report "eco_clock: [llength $plans] clock nets to split"

if {[llength $plans]} {
  remove_fillers
  global_route -start_incremental
  foreach plan $plans {
    lassign $plan net far location
    set net_args [expr {[llength $far] > 1 ? [list -net $net] : {}}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 {*}$net_args -load_pins $far \
      -location $location -buffer_name eco_clock_split_buffer -net_name eco_clock_split]
    set far_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    [sta::sta_to_db_net $far_net] setSigType CLOCK
    utl::report "eco_clock: [get_full_name $net] split by [get_full_name $buffer], which drives [get_full_name $far_net]"
  }
  legalise_changed $block $routed {}
  foreach plan $plans {
    odb::dbWire_destroy [[sta::sta_to_db_net [lindex $plan 0]] getWire]
  }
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
