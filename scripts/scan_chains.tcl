# Scan chain trace and gate netlist of a flow database, for the scan shift simulation
source $::env(PROJECT_DIR)/flow/constraints/ddc_scan_chains.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_cells.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)

# Scan inputs and chain outputs reached from a net, through buffers and inverters. The flow
# may buffer a scan net (hold repair, long wires), so a chain link is not always a single net.
proc scan_sinks {net inverted} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && [ddc_is_scan_flop $master]} {
      lappend sinks [list flop $inst $inverted]
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set next [[$inst findITerm X] getNet]
      set flip $inverted
    } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv)_} $master]} {
      set next [[$inst findITerm Y] getNet]
      set flip [expr {!$inverted}]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend sinks {*}[scan_sinks $next $flip]
    }
  }
  return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [ddc_is_scan_flop [[$inst getMaster] getName]]
}

# Walk every chain from scan_in to scan_out
set broken 0
set chained 0
set chain_flops [dict create]
set chain_file [open $out_dir/chains.txt w]
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set from "scan_in\[$index\]"
  set inverted 0
  set length 0
  set visited [dict create]
  set problem ""
  while {$problem eq ""} {
    set sinks {}
    if {$net ne "NULL"} {
      set sinks [scan_sinks $net $inverted]
    }
    if {[llength $sinks] != 1} {
      set problem "$from drives [llength $sinks] scan inputs or chain outputs"
      break
    }
    lassign [lindex $sinks 0] kind target inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set problem "$from reaches $target"
      }
      break
    }
    if {[dict exists $visited $target]} {
      set problem "loop at [$target getName]"
      break
    }
    dict set visited $target 1
    dict lappend chain_flops $index $target
    incr length
    set from [$target getName]
    set net [[$target findITerm Q] getNet]
  }
  if {$problem ne ""} {
    puts "scan_chains: chain $index ($clock) is broken: $problem"
    incr broken
    continue
  }
  incr chained $length
  puts [format "scan_chains: chain %d  %-8s %6d flops%s" $index $clock $length \
    [expr {$inverted ? "  (inverting)" : ""}]]
  puts $chain_file "$index $clock $length $inverted"
}
close $chain_file

puts "scan_chains: $chained of $scan_flops scan flops in chains"
if {$broken || $chained != $scan_flops} {
  puts "scan_chains: FAIL"
  exit 1
}

# Fault that the simulation must find: the middle flop of one chain is bypassed
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  set chain [dict get $chain_flops $::env(SCAN_FAULT)]
  if {[llength $chain] < 3} {
    puts "scan_chains: chain $::env(SCAN_FAULT) is too short for the fault"
    exit 1
  }
  set middle [expr {[llength $chain] / 2}]
  set previous [lindex $chain [expr {$middle - 1}]]
  set next [lindex $chain [expr {$middle + 1}]]
  set scan_input [$next findITerm SCD]
  $scan_input disconnect
  $scan_input connect [[$previous findITerm Q] getNet]
  puts "scan_chains: fault in chain $::env(SCAN_FAULT): SCD of [$next getName] taken from Q of\
    [$previous getName], which bypasses [[lindex $chain $middle] getName]"
}

# Netlist without the physical-only cells
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*
  sky130_fd_sc_hd__diode_*} $out_dir/ddc_netlist.v
