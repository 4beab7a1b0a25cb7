# Floorplan geometry, shared by pin and macro placement and by the floorplan check

set ::ddc_plan_settings {
  core_width 2116.46
  core_height 1629.28
  edge_keepout 40.0
  macro_keepout 40.0
  table_channel 60.0
  bus_gap 140.0
  die_margin_x 10.12
  die_margin_y 10.88
  sram_grid 6.9
  sram_top_offset 6.8
  tap_distance 14.0
  pin_strip 13.0
  site_width 0.46
}

proc ddc_setting {name} {
  return [dict get $::ddc_plan_settings $name]
}

proc ddc_snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Macro top edges sit 0.1 um below a line of the global route's 6.9 um grid. The router counts a
# gcell that holds a macro's north edge as closed to the vertical layers, and with the edges 0.8 um
# above a line it kept an overflow of 214 along the north edges of all seven macros (make-signoff-6,
# grt-20).
proc ddc_sram_top_below {limit} {
  set pitch [ddc_setting sram_grid]
  set offset [ddc_setting sram_top_offset]
  return [expr {floor(($limit - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

proc ddc_sram_top_above {limit} {
  set pitch [ddc_setting sram_grid]
  set offset [ddc_setting sram_top_offset]
  return [expr {ceil(($limit - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

proc ddc_sram_top_nearest {value} {
  set pitch [ddc_setting sram_grid]
  set offset [ddc_setting sram_top_offset]
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Macros by master and name: sine/cosine tables and delay lines per channel, then the shared ones
proc ddc_find_macros {block} {
  set roles [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set channel ""
    if {![regexp {g_channel\\?\[(\d+)} $name -> channel]} {
      regexp {(?:sine_table|delay_line)[^/.]*?_(\d+)} $name -> channel
    }
    set role ""
    switch -glob -- "[$master getName] $name" {
      "sky130_sram_1kbyte_* *sine_table*" { set role sine_table_$channel }
      "sky130_sram_1kbyte_* *delay_line*" { set role delay_line_$channel }
      "sky130_sram_1kbyte_* *coefficient*" { set role coefficient }
      "sky130_sram_1kbyte_* *segment*" { set role segment }
      "sky130_sram_2kbyte_* *packet_fifo*" { set role packet_fifo }
    }
    if {$role eq "" || [string match *_ $role]} {
      error "plan: macro $name ([$master getName]) has no place in the floorplan"
    }
    if {[dict exists $roles $role]} {
      error "plan: both [[dict get $roles $role] getName] and $name claim $role"
    }
    dict set roles $role $inst
  }
  foreach role {sine_table_0 sine_table_1 delay_line_0 delay_line_1 coefficient segment packet_fifo} {
    if {![dict exists $roles $role]} {
      error "plan: no macro found for $role"
    }
  }
  return $roles
}

# Macro places, channels and pin spans in microns, from the core box
proc ddc_plan {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($micron)}]
  set core_y0 [expr {[$core yMin] / double($micron)}]
  set core_x1 [expr {[$core xMax] / double($micron)}]
  set core_y1 [expr {[$core yMax] / double($micron)}]

  set macros [ddc_find_macros $block]
  set table_master [[dict get $macros sine_table_0] getMaster]
  set fifo_master [[dict get $macros packet_fifo] getMaster]
  set table_width [expr {[$table_master getWidth] / double($micron)}]
  set table_height [expr {[$table_master getHeight] / double($micron)}]
  set fifo_width [expr {[$fifo_master getWidth] / double($micron)}]
  set fifo_height [expr {[$fifo_master getHeight] / double($micron)}]

  set edge [ddc_setting edge_keepout]
  set keepout [ddc_setting macro_keepout]
  set gap [ddc_setting bus_gap]
  set site [ddc_setting site_width]

  # South row sets the width: table, delay line, bus gap, FIFO
  set channel [ddc_setting table_channel]
  set row [expr {2 * $edge + 2 * $table_width + $channel + $gap + $fifo_width}]
  if {$row > $core_x1 - $core_x0} {
    set channel $keepout
  }
  set table_x [ddc_snap_up [expr {$core_x0 + $edge}] $site]
  set delay_x [ddc_snap_up [expr {$table_x + $table_width + $channel}] $site]
  set gap_x0 [expr {$delay_x + $table_width}]
  set gap_x1 [ddc_snap_up [expr {$gap_x0 + $gap}] $site]
  if {$gap_x1 + $fifo_width > $core_x1 - $edge + 1e-6} {
    error "plan: the south row needs [format %.1f [expr {$gap_x1 + $fifo_width + $edge - $core_x0}]] um, the core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide"
  }

  # Row macros face port 0 toward the band: its 42 nets include the table and segment loads, a
  # bus that reaches every macro, and with port 0 outward those nets crossed the north macros
  # (grt-2). Port 1 (34 nets) takes the outer row. North row R0, south row MX.
  set north_top [ddc_sram_top_below [expr {$core_y1 - $edge}]]
  set north_y [expr {$north_top - $table_height}]
  set south_y [expr {[ddc_sram_top_above [expr {$core_y0 + $edge + $table_height}]] - $table_height}]
  set fifo_y [expr {[ddc_sram_top_above [expr {$core_y0 + $edge + $fifo_height}]] - $fifo_height}]

  # Coefficients in the middle of the band, between the delay lines
  set band_middle [expr {($south_y + $table_height + $north_y) / 2.0}]
  set coefficient_y [expr {[ddc_sram_top_nearest [expr {$band_middle + $table_height / 2.0}]] - $table_height}]
  set below [expr {$coefficient_y - ($south_y + $table_height)}]
  set above [expr {$north_y - ($coefficient_y + $table_height)}]
  if {$below < $keepout || $above < $keepout} {
    error "plan: the band leaves [format %.1f $below] and [format %.1f $above] um around the coefficient SRAM"
  }

  set plan [dict create]
  dict set plan macro sine_table_0 [list $table_x $north_y R0]
  dict set plan macro delay_line_0 [list $delay_x $north_y R0]
  dict set plan macro segment [list $gap_x1 $north_y R0]
  dict set plan macro sine_table_1 [list $table_x $south_y MX]
  dict set plan macro delay_line_1 [list $delay_x $south_y MX]
  dict set plan macro packet_fifo [list $gap_x1 $fifo_y MX]
  dict set plan macro coefficient [list $delay_x $coefficient_y R0]
  dict set plan instances $macros

  # Channels between row macros, kept free of logic by soft blockages
  dict set plan channels [list \
    [list [expr {$table_x + $table_width}] $north_y $delay_x $north_top] \
    [list [expr {$table_x + $table_width}] $south_y $delay_x [expr {$south_y + $table_height}]] \
    [list $gap_x0 $north_y $gap_x1 $north_top] \
    [list $gap_x0 [expr {min($south_y, $fifo_y)}] $gap_x1 [expr {max($south_y + $table_height, $fifo_y + $fifo_height)}]]]

  # Outer rows and side columns of the macro rows, kept free of logic by hard blockages. The strip
  # of each next to the macro keeps its rows under a soft blockage, for the buffers beside the
  # macros' outer pins (sram_buffers.tcl), which the placer otherwise leaves empty.
  set north_end [expr {$gap_x1 + $table_width + $keepout}]
  set south_end [expr {$gap_x1 + $fifo_width + $keepout}]
  set south_bottom [expr {min($south_y, $fifo_y)}]
  set strip [ddc_setting pin_strip]
  dict set plan outer_rows [list \
    [list $core_x0 [expr {$north_top + $strip}] $north_end $core_y1] \
    [list $core_x0 $north_y [expr {$table_x - $strip}] $north_top] \
    [list $core_x0 $core_y0 $south_end [expr {$south_bottom - $strip}]] \
    [list $core_x0 $south_y [expr {$table_x - $strip}] [expr {$south_y + $table_height}]]]
  dict set plan pin_strips [list \
    [list $core_x0 $north_top $north_end [expr {$north_top + $strip}]] \
    [list [expr {$table_x - $strip}] $north_y $table_x $north_top] \
    [list $core_x0 [expr {$south_bottom - $strip}] $south_end $south_bottom] \
    [list [expr {$table_x - $strip}] $south_y $table_x [expr {$south_y + $table_height}]]]

  # Pin spans along the die edges
  dict set plan span west_band [list [expr {$south_y + $table_height}] $north_y]
  dict set plan span east_band [list [expr {$fifo_y + $fifo_height}] $north_y]
  dict set plan span bus_gap [list $gap_x0 $gap_x1]
  dict set plan span test [list $delay_x [expr {$delay_x + $table_width}]]
  return $plan
}
