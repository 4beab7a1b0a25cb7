# CI check of the placed database: constraints, macros, supplies and legality
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set problems {}

# Constraints: every endpoint and register clocked and constrained, every output budgeted.
# Inputs may go without a delay only where they are clocks, resets or static test controls.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    set section $message
    if {[regexp {unconstrained endpoints|no clock|combinational loop|missing set_output_delay|generated clock} $message]} {
      lappend problems $message
    }
  } elseif {[string match "*missing set_input_delay*" $section] && [regexp {^\s+(\S+)} $line -> port]} {
    if {![regexp {^(clk_adc|clk_pkt|clk_ref|clk_scan|rst_adc_n|rst_pkt_n|rst_ref_n|test_mode)$} $port]} {
      lappend problems "input $port has no delay"
    }
  }
}

# Macros: fixed, turned only by mirroring, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
    lappend problems "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 7} {
  lappend problems "[llength $boxes] macros placed, 7 expected"
}

# Supplies: every supply pin on VDD or VSS, and both grids reach every instance
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  lappend problems "[expr {$loose - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "grid $net: $message"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

foreach problem $problems {
  puts "check_placed: $problem"
}
if {[llength $problems]} {
  error "check_placed: [llength $problems] problems"
}
puts "check_placed: clean"
