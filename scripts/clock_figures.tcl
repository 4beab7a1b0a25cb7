# Clock tree figures of the clk_adc and clk_pkt trees for one mode and corner. Its first part,
# down to the parasitics, also loads the design for reset_timing.tcl.
foreach name {TIMING_DB TIMING_MODE TIMING_CORNER TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

# Design, constraints and parasitics
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob build/flow/views/*.lib] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc flow/constraints/ddc_$mode.sdc
set_propagated_clock [all_clocks]
set problems {}
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  set unconnected 0
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
      # An output without a net (unused SRAM read data, the tree builder's dummy loads) has
      # nothing to annotate
      if {$net in {"" NULL}} {
        incr unconnected
      } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
      }
    } elseif {![regexp {^(Found \d+ (partially )?unannotated drivers\.)?$} $line]} {
      error "unparsed line '$line' from report_parasitic_annotation"
    }
  }
  puts "unannotated drivers without a net: $unconnected"
  if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] loaded drivers without parasitics in $spef, such as [join [lrange $unannotated 0 4] {, }]"
  }
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

if {[info exists load_only]} {
  return
}

# Limits at the slow corner
set skew_limit 0.6
set insertion_limit 3.5
set limits_apply [expr {$corner eq "ss_100C_1v60"}]

# The Gray tick count, at every corner, within half a clk_adc period of its clk_ref edge. The
# slip threshold of 1.25 periods leaves a quarter period for the spread between the three bits,
# and we hold that spread to 1 ns.
set tick_limit [expr {12.207 / 2}]
set tick_spread_limit 1.0

set report [open $::env(TIMING_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Clock tree figures: mode $mode, corner $corner, [expr {$spef eq "" ? "placement parasitics" : "SPEF $spef"}]"
say "Database $::env(TIMING_DB)"

# Sinks: register and macro clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set registers {}
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}

# Trees by source port and domain root mux. In shift mode clk_scan reaches all three muxes, so a
# walk through the muxes of the other trees is cut.
set root_muxes {u_clock_mux_adc/u_cell u_clock_mux_pkt/u_cell u_clock_mux_ref/u_cell}
if {$mode eq "func"} {
  set trees {clk_adc {clk_adc u_clock_mux_adc/u_cell} clk_pkt {clk_pkt u_clock_mux_pkt/u_cell}}
} else {
  set trees {clk_adc {clk_scan u_clock_mux_adc/u_cell} clk_pkt {clk_scan u_clock_mux_pkt/u_cell}}
}

# Pins of registers and macros reached from the port through buffers, inverters, gates and the
# tree's own root mux
proc tree_sinks {port mux} {
  global clock_pins registers root_muxes
  set sinks {}
  set data_pins {}
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set instance [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $name]} {
        lappend sinks $pin
      } elseif {[dict exists $registers $instance]} {
        lappend data_pins $name
      } elseif {$instance ni $root_muxes || $instance eq $mux} {
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
          lappend nets {*}[lsearch -all -inline -not -exact [get_nets -quiet -of_objects $output] NULL]
        }
      }
    }
  }
  return [list $sinks $data_pins]
}

# Arrivals of the rising clock edge, late
set measured {}
dict for {tree spec} $trees {
  lassign $spec clock mux
  lassign [tree_sinks $clock $mux] sinks data_pins
  if {![llength $sinks]} {
    lappend problems "$tree: no sink reached from port $clock"
    continue
  }
  foreach name $data_pins {
    lappend problems "$tree: $clock reaches the data pin $name"
  }
  set arrivals {}
  set unclocked {}
  foreach pin $sinks {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    set time [get_property $pin arrival_max_rise]
    if {$clocks ne [list $clock] || $time eq "-INF"} {
      lappend unclocked "[get_full_name $pin] ([expr {[llength $clocks] ? $clocks : "no clock"}])"
    } else {
      lappend arrivals [list [get_full_name $pin] $time]
    }
  }
  if {[llength $unclocked]} {
    lappend problems "$tree: [llength $unclocked] sinks not clocked by $clock alone: [join [lrange $unclocked 0 9] {, }]"
  }
  dict set measured $tree [list $clock [llength $sinks] [lsort -real -index 1 $arrivals]]
}

# Fault copy: delay cells in front of the latest register of the first tree, then stop
set fault [expr {[info exists ::env(TIMING_FAULT)] ? $::env(TIMING_FAULT) : ""}]
if {$fault ne ""} {
  set delay_count 4
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlymetal6s6s_1]
  set arrivals [lindex [dict get $measured [lindex [dict keys $trees] 0]] 2]
  foreach item [lreverse $arrivals] {
    lassign $item name arrival
    set victim [dict get $clock_pins $name]
    if {![[[sta::sta_to_db_inst [$victim instance]] getMaster] isBlock]} {
      break
    }
  }
  set instance [sta::sta_to_db_inst [$victim instance]]
  set iterm [$instance findITerm [get_property $victim lib_pin_name]]
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 1} {$index <= $delay_count} {incr index} {
    set delay [odb::dbInst_create $block $master clock_fault_delay_$index]
    $delay setLocation {*}[$instance getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    [$delay findITerm X] connect $net
  }
  $iterm connect $net
  write_db $fault
  say [format "clock_figures: fault copy %s has %d delay cells in front of %s at %.3f ns" $fault $delay_count $name $arrival]
  close $report
  exit 0
}

# OpenSTA's own skew. It counts only launch and capture pairs with a path between them, with
# uncertainty and CRPR, so it can differ from the spread of the arrivals. report_clock_skew
# -clocks fails in this OpenSTA build, so every clock is reported and the figure picked out.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set text [sta::redirect_string_end]
set sta_skews {}
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> current]} {
  } elseif {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> value]} {
    dict set sta_skews $current $value
  } elseif {![regexp {^\s*$|^-+$|^\s*-?[0-9.]+ (source latency|target latency|clock uncertainty|CRPR)\M} $line]} {
    lappend problems "report_clock_skew: unparsed line '$line'"
  }
}

# Table and limits
say ""
say [format "%-8s %-9s %6s %10s %10s %8s %9s" tree clock sinks "earliest" insertion skew "STA skew"]
dict for {tree figures} $measured {
  lassign $figures clock count arrivals
  if {![llength $arrivals]} {
    say [format "%-8s %-9s %6d %10s %10s %8s %9s" $tree $clock $count - - - -]
    continue
  }
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  if {[dict exists $sta_skews $clock]} {
    set sta_skew [format %.3f [dict get $sta_skews $clock]]
  } else {
    set sta_skew none
    lappend problems "report_clock_skew has no figure for $clock"
  }
  say [format "%-8s %-9s %6d %10.3f %10.3f %8.3f %9s" $tree $clock $count $earliest $latest $skew $sta_skew]
  if {$limits_apply && $skew > $skew_limit} {
    set late [expr {[llength $arrivals] - 1 - [lsearch -index 1 -real -bisect $arrivals [expr {$earliest + $skew_limit}]]}]
    lappend problems [format "%s: skew %.3f ns over %.3f between the latest %s at %.3f ns and the earliest %s at %.3f ns. Sinks more than %.3f ns after the earliest: %d" \
      $tree $skew $skew_limit $latest_pin $latest $earliest_pin $earliest $skew_limit $late]
  }
  if {$limits_apply && $latest > $insertion_limit} {
    lappend problems [format "%s: insertion delay %.3f ns over %.3f at %s" $tree $latest $insertion_limit $latest_pin]
  }
}
say "STA skew is OpenSTA's report_clock_skew, for comparison only."

# Gray tick count: each bit's arrival at its first synchroniser stage less the clk_adc edge
# there, each with its own tree
if {$mode eq "func"} {
  set tick_bits [get_cells u_timebase_ref/tick_gray*]
  if {[llength $tick_bits] != 3} {
    lappend problems "tick count: [llength $tick_bits] registers, not 3"
  }
  say ""
  set tick_lates {}
  set tick_earlies {}
  foreach bit $tick_bits {
    set name [get_full_name $bit]
    set path [find_timing_paths -from $bit -to [get_clocks clk_adc] -path_delay max]
    if {[llength $path] != 1} {
      lappend problems "tick count: [llength $path] paths from $name into clk_adc, not one"
      continue
    }
    set data [get_property $path endpoint]
    set stage [get_full_name [$data instance]]
    set clock_pin [get_pins $stage/CLK]
    set late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) - [get_property $clock_pin arrival_min_rise]}]
    set early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall]) - [get_property $clock_pin arrival_max_rise]}]
    say [format "tick count %s into %s: %.3f ns late, %.3f ns early, after the clk_adc edge (limit %.3f either way)" $name $stage $late $early $tick_limit]
    if {$late > $tick_limit || $early < -$tick_limit} {
      lappend problems [format "tick count %s: %.3f to %.3f ns from the clk_adc edge, over %.3f" $name $early $late $tick_limit]
    }
    lappend tick_lates $late
    lappend tick_earlies $early
  }
  if {[llength $tick_lates] == 3} {
    set spread [expr {max([tcl::mathfunc::max {*}$tick_lates] - [tcl::mathfunc::min {*}$tick_lates],
                          [tcl::mathfunc::max {*}$tick_earlies] - [tcl::mathfunc::min {*}$tick_earlies])}]
    say [format "tick count spread between its bits: %.3f ns (limit %.3f)" $spread $tick_spread_limit]
    if {$spread > $tick_spread_limit} {
      lappend problems [format "tick count: spread %.3f ns between its bits, over %.3f" $spread $tick_spread_limit]
    }
  }
}
if {$mode eq "shift"} {
  say "In shift mode the STA skew is that of clk_scan over all its trees."
}
if {!$limits_apply} {
  say "Skew and insertion limits apply at ss_100C_1v60 only."
}

say ""
foreach problem $problems {
  say "FAIL $problem"
}
say "clock_figures: [expr {[llength $problems] ? "FAIL" : "PASS"}]"
close $report
exit [expr {[llength $problems] > 0}]
