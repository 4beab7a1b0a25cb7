# Floorplan and scan check on the flow's databases and settings
#   openroad -exit -no_splash scripts/check_floorplan.tcl
# FLOORPLAN_ODB and PLACED_ODB override the default databases under build/flow.

source flow/scripts/pin_order.tcl
source flow/scripts/scan_cells.tcl
source flow/constraints/ddc_scan_chains.tcl

set utilization_target 45.0
set utilization_band 2.0
set edge_keepout 30.0
set macro_keepout 40.0
set legal_orients {R0 MX MY R180}
set signal_layers {met1 met4}
set grid_layers {met4 met5}
set chain_count 8

# Outline frozen with the RTL (die, then core), in um
set frozen_die {0.000 0.000 2136.700 1651.040}
set frozen_core {10.120 10.880 2126.580 1640.160}

set floorplan_odb build/flow/floorplan.odb
set placed_odb build/flow/placed.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}

set failures 0
proc verdict {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr ::failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "check_floorplan: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc macros {block} {
  return [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
    list $inst [[$inst getMaster] getType]
  }] BLOCK]
}

# Utilization at the floorplan: standard cells and taps over the core that the macros leave free
set block [open_block $floorplan_odb]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.1f%% at the floorplan (%.0f um2 of cells in %.0f um2 free), target %.0f +/- %.0f" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $utilization_target $utilization_band]

# Macros on the placed database
set block [open_block $placed_odb]
set outline {}
foreach box [list [$block getDieArea] [$block getCoreArea]] {
  lappend outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [microns $block $value]
  }]
}
verdict outline [expr {$outline eq [list $frozen_die $frozen_core]}] \
  "die [lindex $outline 0], core [lindex $outline 1]; frozen die $frozen_die, core $frozen_core"

set core [$block getCoreArea]
set boxes {}
foreach item [macros $block] {
  set inst [lindex $item 0]
  set name [$inst getName]
  set box [$inst getBBox]
  verdict orientation [expr {[lsearch -exact $legal_orients [$inst getOrient]] >= 0}] "$name [$inst getOrient]"
  verdict fixed [expr {[$inst getPlacementStatus] eq "FIRM"}] "$name [$inst getPlacementStatus]"
  set edge [microns $block [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], \
    [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]]
  verdict edge_keepout [expr {$edge >= $edge_keepout}] [format "%s is %.1f um from the core edge" $name $edge]
  lappend boxes [list $name $box]
}
verdict macro_count [expr {[llength $boxes] == 7}] "[llength $boxes] macros"
for {set first 0} {$first < [llength $boxes]} {incr first} {
  lassign [lindex $boxes $first] name box
  set nearest ""
  set distance 1e9
  for {set second 0} {$second < [llength $boxes]} {incr second} {
    if {$second == $first} {
      continue
    }
    lassign [lindex $boxes $second] other other_box
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [microns $block [expr {max($gap_x, $gap_y)}]]
    if {$gap < $distance} {
      set distance $gap
      set nearest $other
    }
  }
  verdict macro_keepout [expr {$distance >= $macro_keepout}] [format "%s is %.1f um from %s" $name $distance $nearest]
}

# Pins on the edges and in the order of the pin order file
set die [$block getDieArea]
set listed {}
foreach group [ddc_read_pin_order flow/pin_order.cfg] {
  lassign $group edge span pins
  set wrong {}
  set previous -1e12
  set unordered 0
  foreach pin $pins {
    lappend listed $pin
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$pin (not placed)"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
    }
    if {!$on_edge} {
      lappend wrong $pin
    }
    if {$along <= $previous} {
      incr unordered
    }
    set previous $along
  }
  verdict pin_edge [expr {[llength $wrong] == 0}] "[llength $pins] pins on the $edge edge ($span)[expr {[llength $wrong] ? ", off the edge: [lrange $wrong 0 9]" : ""}]"
  verdict pin_order [expr {$unordered == 0}] "$edge edge ($span): $unordered pins out of order"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend unlisted [$bterm getName]
  }
}
verdict pin_list [expr {[llength $unlisted] == 0}] "ports missing from the pin order: [llength $unlisted] [lrange $unlisted 0 9]"

# Routing layers: the flow's settings, the pins, and any routed signal wire
set config [open flow/config.mk]
set config_text [read $config]
close $config
foreach {variable expected} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers 1]] {
  set value ""
  regexp -line "^export $variable = (\\S+)" $config_text -> value
  verdict routing_layers [expr {$value eq $expected}] "$variable is '$value', expected $expected"
}
set tech [[$block getDb] getTech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
}
verdict signal_layers [expr {$high_wires == 0}] "$high_wires signal pins or nets above [lindex $signal_layers 1]"

# Power grid: met1 rails, straps on met4 and met5 only, met5 across every macro, macro rings joined
set strap_layers {}
set rail_misuse 0
set over_macro [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      # Via stacks leave small fill patches on met2 and met3
      if {[$sbox getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        if {$layer ne "met1"} {
          incr rail_misuse
        }
        continue
      }
      if {[lsearch -exact $strap_layers $layer] < 0} {
        lappend strap_layers $layer
      }
      if {$layer eq "met5"} {
        foreach item $boxes {
          lassign $item name box
          if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
            dict incr over_macro "$name [$net getName]"
          }
        }
      }
    }
  }
}
verdict grid_layers [expr {[lsort $strap_layers] eq $grid_layers && $rail_misuse == 0}] \
  "straps on [lsort $strap_layers], rails off met1: $rail_misuse"
foreach item [macros $block] {
  set inst [lindex $item 0]
  foreach {pin supply} {vccd1 VDD vssd1 VSS} {
    set net [[$inst findITerm $pin] getNet]
    set joined [expr {$net ne "NULL" && [$net getName] eq $supply}]
    set straps [expr {[dict exists $over_macro "[$inst getName] $supply"] ? [dict get $over_macro "[$inst getName] $supply"] : 0}]
    verdict macro_supply [expr {$joined && $straps > 0}] "[$inst getName] $pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], $straps met5 $supply straps across it"
  }
}

# Scan chains, traced through any buffers that repair added
proc buffer_like {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[ddc_is_scan_flop [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains_found 0
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set problem ""
  while {$net ne "NULL" && $problem eq ""} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set last [lindex $flops 0]
      incr length
      set domain [ddc_clock_port [$last findITerm CLK]]
      if {[lsearch -exact $domains $domain] < 0} {
        lappend domains $domain
      }
      set net [[$last findITerm Q] getNet]
      if {$length > $scan_flops} {
        set problem "loops"
      }
    } elseif {[llength $flops] == 0 && $ports eq [list "scan_out\[$index\]"]} {
      break
    } elseif {[llength $flops] == 0 && [llength $ports] == 0} {
      set problem "is not stitched past [expr {$length ? [$last getName] : "scan_in\[$index\]"}]"
    } else {
      set problem "branches to [llength $flops] flops and ports {$ports} after $length flops"
    }
  }
  if {$problem eq "" && $net eq "NULL"} {
    set problem "ends unconnected after $length flops"
  }
  if {$problem eq "" && $length == 0} {
    set problem "holds no flops"
  }
  if {$problem eq "" && $domains ne [list $clock]} {
    set problem "mixes or misses its domain: {$domains}, expected $clock"
  }
  if {$problem eq "" && [regexp {(^|[/.])stage_1($|[^0-9])} [$last getName]]} {
    set problem "ends on the synchroniser first stage [$last getName]"
  }
  if {$problem eq ""} {
    incr chains_found
    incr chained $length
  }
  verdict scan_chain [expr {$problem eq ""}] "chain $index ($clock): $length flops[expr {$problem eq "" ? "" : ", $problem"}]"
}
verdict scan_chains [expr {$chains_found == $chain_count && [llength $scan_chain_clocks] == $chain_count}] \
  "$chains_found of $chain_count chains complete"
verdict scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on the chains"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
