# Routed nets that the detailed router cannot take up again where they stand.
#
# The router's first iteration on a routed block works in tiles of 7 gcells from the grid's
# origin, and it gives a tile every pin that an existing wire of the net touches inside it. A pin
# that crosses a tile edge by a few nanometres, with its wire running over it across the edge, is
# then given to the far tile with none of its access points, and the run stops with DRT-1231
# (eco-6). We destroy the wires of such nets, so that they are routed afresh from their guides.
proc worker_edge_nets {block} {
  global worker_edges
  set tile_gcells 7
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set worker_edges [dict create \
    x [list [lindex $columns 0] [expr {$tile_gcells * ([lindex $columns 1] - [lindex $columns 0])}]] \
    y [list [lindex $rows 0] [expr {$tile_gcells * ([lindex $rows 1] - [lindex $rows 0])}]]]

  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Pin shapes of the net's cells, by layer, where a pin crosses a tile edge
    set shapes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set bbox [$iterm getBBox]
      if {[[$inst getMaster] isBlock] || ([tile x [$bbox xMin]] == [tile x [$bbox xMax]]
          && [tile y [$bbox yMin]] == [tile y [$bbox yMax]])} {
        continue
      }
      set place [$inst getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        error "worker_edge_nets: [$inst getName] has orientation $orient"
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set xl [$box xMin]
          set xh [$box xMax]
          set yl [$box yMin]
          set yh [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          }
          dict lappend shapes [$layer getName] [list [expr {[$place xMin] + $xl}] [expr {[$place yMin] + $yl}] \
            [expr {[$place xMin] + $xh}] [expr {[$place yMin] + $yh}]]
        }
      }
    }

    if {[dict size $shapes] && [wire_crosses_pin [$net getWire] $shapes]} {
      lappend nets $net
    }
  }
  return $nets
}

proc tile {axis coordinate} {
  global worker_edges
  lassign [dict get $worker_edges $axis] origin step
  return [expr {($coordinate - $origin) / $step}]
}

# Walks the wire's paths and looks for a segment that crosses a tile edge inside a pin shape of
# its own layer
proc wire_crosses_pin {wire shapes} {
  global worker_edge_decoder
  if {![info exists worker_edge_decoder]} {
    set worker_edge_decoder [odb::dbWireDecoder]
  }
  set decoder $worker_edge_decoder
  $decoder begin $wire
  set layer ""
  set previous ""
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in $via_ops} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in $point_ops} {
      lassign [$decoder getPoint] x y
      if {$previous ne "" && [dict exists $shapes $layer]
          && [segment_crosses_pin {*}$previous $x $y [dict get $shapes $layer]]} {
        return 1
      }
      set previous [list $x $y]
    }
  }
  return 0
}

proc segment_crosses_pin {x0 y0 x1 y1 rects} {
  global worker_edges
  if {$y0 == $y1} {
    set axis x
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set across $y0
  } elseif {$x0 == $x1} {
    set axis y
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set across $x0
  } else {
    return 0
  }
  lassign [dict get $worker_edges $axis] origin step
  for {set edge [expr {$origin + ([tile $axis $low] + 1) * $step}]} {$edge <= $high} {incr edge $step} {
    foreach rect $rects {
      lassign $rect xl yl xh yh
      if {$axis eq "x" && $edge > $xl && $edge < $xh && $across >= $yl && $across <= $yh} {
        return 1
      }
      if {$axis eq "y" && $edge > $yl && $edge < $yh && $across >= $xl && $across <= $xh} {
        return 1
      }
    }
  }
  return 0
}

proc release_worker_edge_nets {block} {
  set nets [worker_edge_nets $block]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "worker_edges: [llength $nets] nets over a tile edge to be routed afresh: [join [lmap net [lrange $nets 0 9] {$net getName}] {, }]"
}

# Antenna repair rounds after a detailed route, each followed by another detailed route. The
# checker decides whether a round is needed, because repair_antennas also answers 1 when it finds
# nothing to repair (eco-6).
proc antenna_rounds {block rounds route_args} {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    release_worker_edge_nets $block
    detailed_route {*}$route_args
  }
}
