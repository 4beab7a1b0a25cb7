# Hand-off abstract and netlists of a block database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_OUT)

# Abstract
# Every layer up to met4 is full of our routing and is obstructed whole. The met5 obstruction is
# taken out again, so that the next level can route and strap over the block between our met5
# straps, which are the VDD and VSS pins. That is safe only while met5 holds nothing else, so
# supply shapes, signal wires and cells on met5 are checked first.
set met5 [[ord::get_db_tech] findLayer met5]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $met5} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set parts [list $box]
        lassign {0 0} x y
      } elseif {[set via [$box getBlockVia]] ne "NULL"} {
        set parts [$via getBoxes]
        lassign [$box getViaXY] x y
      } else {
        set parts [[$box getTechVia] getBoxes]
        lassign [$box getViaXY] x y
      }
      foreach part $parts {
        if {[$part getTechLayer] eq $met5} {
          lappend supply_shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
}
foreach shape $supply_shapes {
  lassign $shape x0 y0 x1 y1
  set covered 0
  foreach pin_box $pin_boxes {
    lassign $pin_box left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set microns [lmap value $shape {expr {$value / double([$block getDbUnitsPerMicron])}}]
    error "handoff: a met5 supply shape at ($microns) um lies outside the block pins"
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] eq $met5} {
      error "handoff: net [$net getName] is routed on met5"
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set shapes [lmap obstruction [$master getObstructions] {$obstruction getTechLayer}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[lmap box [$mpin getGeometry] {$box getTechLayer}]
    }
  }
  if {$met5 in $shapes} {
    error "handoff: [$master getName] has shapes on met5"
  }
}
utl::report "handoff: met5 holds [llength $supply_shapes] supply shapes, all inside the [llength $pin_boxes] pins"

set lef $out/lef/ddc.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set stream [open $lef.full r]
set text [read $stream]
close $stream
set obstruction {\n    LAYER met5 ;\n     RECT  [0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;\n(?=  END\n)}
if {[regsub $obstruction $text "\n" text] != 1} {
  error "handoff: $lef.full has no met5 obstruction at the end of its OBS"
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
file delete $lef.full

# Netlists
# The plain netlist leaves out the cells without signal pins (taps, decaps, fill). The
# power-aware one keeps every cell, because the next level's LVS finds them in the GDS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/netlist/ddc.v
write_verilog -include_pwr_gnd $out/netlist/ddc.pg.v
