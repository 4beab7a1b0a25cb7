# Timing ECO on the routed block: repair against extracted parasitics, then reroute what changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# Each ORFS stage sets these itself; the probe cells have pins on every layer
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_OUT).$corner.spef
}
set block [ord::get_db_block]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Cells as routed
source $::env(FLOW_SCRIPTS)/repair_common.tcl
set routed [placement_snapshot $block]

remove_fillers
global_route -start_incremental

# Shift-mode hold misses on data pins get a delay cell each. The flow's constraints cannot show
# them (eco_report.tcl), so the cell is chosen from the worst miss of each pin: its delay at a
# light load, at the corner of that miss, must cover the miss and 50 ps of margin.
set delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1 {slow 0.31 fast 0.10}
  sky130_fd_sc_hd__clkdlybuf4s25_1 {slow 0.41 fast 0.14}
  sky130_fd_sc_hd__dlygate4sd3_1 {slow 0.97 fast 0.35}
}
set worst {}
set misses [open $::env(ECO_OUT).shift_hold]
while {[gets $misses line] >= 0} {
  lassign $line name corner slack
  dict lappend worst $name [list $corner $slack]
}
close $misses
set added 0
dict for {name records} $worst {
  set choice ""
  foreach {master delays} $delay_cells {
    set covers 1
    foreach record $records {
      lassign $record corner slack
      if {[dict get $delays $corner] < -$slack + 0.05} {
        set covers 0
      }
    }
    if {$covers} {
      set choice $master
      break
    }
  }
  if {$choice eq ""} {
    error "eco: $name misses hold in shift mode ($records) by more than one delay cell covers"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::warn FLW 9001 "eco: $name misses hold in shift mode ($records) and is no cell pin, so it is left"
    continue
  }
  incr added
  insert_buffer -buffer_cell $choice -load_pins $pin -buffer_name eco_shift_hold -net_name eco_shift_hold_net
}
utl::report "eco: $added delay cells for shift-mode hold"

# A net routed far over its limits is split along its route by strong buffers before anything
# else, one for each 1,200 um of guides. In eco-9 two monitor bus nets that the router took
# round the bus gap (2.4 and 2.9 mm, 910 and 890 um between their pins) kept 76 slew misses
# with a buf_16 at the driver, and in eco-11 one cut at the middle of a 2,926 um net left
# 2,008 um of route behind its buffer and 1.59 ns at ss. Each buffer takes the loads and antenna
# diodes beyond its cut, and every piece keeps the old route's guides. Diodes are never deleted
# here: in eco-10 a net's deleted diodes crashed the antenna repair after the reroute (signal 11
# in RepairAntennas::setDiodeLoc).
source $::env(FLOW_SCRIPTS)/eco_guides.tcl
set long_net_buffer sky130_fd_sc_hd__buf_16
set micron [$block getDbUnitsPerMicron]
set split_length [expr {1500 * $micron}]
set piece_length [expr {1200 * $micron}]
set corridors {}
set split 0
dict for {name net} [nets_over_limits] {
  set db_net [sta::sta_to_db_net $net]
  set guides [net_guides $db_net]
  if {[$db_net getSigType] eq "CLOCK" || ![llength $guides]} {
    continue
  }
  set route [route_cuts $db_net $guides $piece_length]
  if {$route eq ""} {
    utl::warn FLW 9004 "eco: no path along the guides of $name from its driver to a load, so it is not split"
    continue
  }
  lassign $route length cuts
  if {$length < $split_length} {
    continue
  }
  set input_count [llength [get_pins -of_objects $net -filter "direction==input"]]
  set piece_net $net
  foreach cut $cuts {
    lassign $cut x y beyond
    set far_pins [lmap pin [get_pins -of_objects $piece_net] {
      expr {[lsearch -exact $beyond [sta::sta_to_db_pin $pin]] >= 0 ? $pin : [continue]}
    }]
    if {![llength $far_pins]} {
      continue
    }
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set net_args [expr {[llength $far_pins] > 1 ? [list -net $piece_net] : {}}]
    set buffer [insert_buffer -buffer_cell $long_net_buffer {*}$net_args -load_pins $far_pins \
      -location $location -buffer_name eco_route_split_buffer -net_name eco_route_split]
    foreach pin {A X} {
      dict set corridors [[[[sta::sta_to_db_inst $buffer] findITerm $pin] getNet] getName] $guides
    }
    set piece_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    utl::report [format "eco: %s cut at (%.1f, %.1f) of %.0f um of guides to its farthest load, %d of %d input pins beyond" \
      $name {*}$location [expr {$length / double($micron)}] [llength $far_pins] $input_count]
  }
  incr split
}
utl::report "eco: $split long nets split along their route, [expr {[dict size $corridors] / 2}] buffers"

# Slew and capacitance first: the global route's repair is skipped, and the antenna diodes
# load their nets after it (1,880 slew misses at ss in finish-1). A buffer that repair_design adds
# here drives a net without parasitics, which looks like its pins alone, and is routed only later:
# in eco-8 it chose a clkbuf_1 and a clkbuf_2 that then drove 2.70 and 2.11 ns at ss. The weakest
# buffers are therefore kept out while it runs, and the limits get no margin: with 10% in hand
# (eco-12) it added 35 buffers in place of 17, and their nets came out up to 646 fF.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
set_dont_use $weak_buffers
repair_design -verbose
unset_dont_use $weak_buffers

# Nets that the router took round a macro or through a full channel are up to three times as long
# as the Steiner estimate that repair_design buffers along (mixer_valid: 2,034 um routed, 710 um
# estimated, 1.95 ns at ss in eco-7), so it leaves them over their limits. Each such net gets a
# strong buffer at its driver, or a buffer driver is swapped for the strongest one.
set over [nets_over_limits]
set buffered 0
set swapped 0
dict for {name net} $over {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 9002 "eco: $name is over its limits and has no single cell driver, so it is left"
    continue
  }
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    utl::warn FLW 9003 "eco: the clock net $name is over its limits, so it is left to the clock tree"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_} $master]} {
    replace_cell $cell $long_net_buffer
    incr swapped
  } else {
    # At the driver's pin, not its origin: in make-signoff-6 a buffer for a read data output on
    # the coefficient SRAM's north edge went to the macro's south-west corner (113 fF at tt).
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    insert_buffer -buffer_cell $long_net_buffer -net $net -location $location \
      -buffer_name eco_long_net_buffer -net_name eco_long_net
    incr buffered
  }
  utl::report "eco: $name over its slew or capacitance limit after repair, driven by [$inst getName] ($master)"
}
utl::report "eco: [dict size $over] nets over their limits after repair, $buffered buffered at the driver, $swapped drivers swapped"

# Functional setup, then hold. Nets that repair makes have no extracted parasitics and fall
# back to wire-load estimates, which know nothing of distance: in eco-2 a gate cloned 415 um
# away from its driver left a 560 fF input net and -23.6 ns at sign-off. Setup is therefore
# repaired by sizing and pin swaps alone, which keep every routed net, with 0.1 ns in hand.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# The route stage's antenna repair places diodes without the tie cells' padding: in make-signoff-5
# a diode abutted a conb_1 and failed the placement check here. A cell within a site of a tie
# cell on its row is therefore left free to move, and is routed again like a new one.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
set crowded {}
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set box [$tie getBBox]
  lassign [$tie getLocation] x y
  foreach inst [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
    set other [$inst getBBox]
    if {$inst ne $tie && [$other xMax] > [$box xMin] - $site_width && [$other xMin] < [$box xMax] + $site_width} {
      dict set crowded [$inst getName] 1
    }
  }
}
utl::report "eco: [dict size $crowded] cells within a site of a tie cell are free to move"

legalise_changed $block $routed $crowded

# Wires of every net on a new, resized or moved cell are routed again
set changed 0
set rerouted 0
set old_guides {}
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
    if {![dict exists $old_guides [$net getName]]} {
      dict set old_guides [$net getName] [net_guides $net]
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco: $changed cells new, resized or moved, $rerouted wires destroyed"
# The global route keeps the one-track overflow edges that it was left with (grt-12)
global_route -end_incremental -allow_congestion

# After read_db the global router knows the other nets only by their wires, which leave little
# room, so it sent some rerouted nets far around: in closure-1 a 605 um net came back at 3,650 um
# and broke the slew and capacitance limits. Such a net gets its old guides again, with a patch
# from each pin that they miss, and the detailed router makes room along them.
restore_detoured_guides $block $old_guides $corridors
source $::env(FLOW_SCRIPTS)/clock_guides.tcl
raise_clock_guides $block
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
source $::env(FLOW_SCRIPTS)/worker_edges.tcl
release_worker_edge_nets $block
detailed_route {*}$route_args
# As many antenna rounds as the detailed route stage takes (eco-4 left 128 nets after its reroute)
antenna_rounds $block $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $route_args
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
