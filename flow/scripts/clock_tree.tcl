# Clock structure ahead of the tree builder: each domain root mux beside its clock pin, and each
# channel root gate at the middle of the registers that it clocks
source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# Hooks are sourced inside a procedure, so the core box is shared through a global
set ::ddc_core [$block getCoreArea]
set core $::ddc_core

proc ddc_sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "clock_tree: [$net getName] has no sinks"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

proc ddc_move {inst x y} {
  set core $::ddc_core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Domain root muxes: the functional clock pin's net is the mux input that no other cell shares
set inset [expr {8 * $micron}]
set muxes 0
set roots {}
foreach inst [$block getInsts] {
  if {![string match "u_clock_mux_*/u_cell" [$inst getName]]} {
    continue
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "clk_scan" && [llength [$net getITerms]] == 1} {
        set pin_box [$bterm getBBox]
        set port [$bterm getName]
      }
    }
  }
  if {$pin_box eq ""} {
    error "clock_tree: no clock pin found for [$inst getName]"
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $inset}]
  }
  if {$y <= [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } elseif {$y >= [$core yMax]} {
    set y [expr {[$core yMax] - $inset}]
  }
  ddc_move $inst $x $y
  lappend roots $inst

  utl::report [format "clock_tree: %s beside pin %s at (%.1f, %.1f)" [$inst getName] $port \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  incr muxes
}
if {$muxes != 3} {
  error "clock_tree: expected 3 domain root muxes, found $muxes"
}

# Channel root gates at the centre of their branch
set gates 0
foreach inst [$block getInsts] {
  if {![string match "*u_clock_gate/u_cell" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  lassign [ddc_sink_centre $net] x y count
  ddc_move $inst $x $y
  lappend roots $inst
  utl::report [format "clock_tree: %s at (%.1f, %.1f), centre of %d sinks" [$inst getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] $count]
  incr gates
}
if {$gates == 0} {
  error "clock_tree: no channel root gates found"
}

detailed_placement

# The tree builder moves clock gates and muxes to the middle of their fanout, which would take
# the root muxes away from their pins, so the roots are fixed once legal
foreach inst $roots {
  $inst setPlacementStatus FIRM
}
