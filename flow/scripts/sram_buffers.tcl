# A buffer beside each SRAM input and each SRAM read data output
# The macros' inputs carry 0.06 um2 of gate area in their run-time LEF copies, so a long wire into
# one needed dozens of antenna diodes (route-1: 41,000 diodes on 341 macro nets, up to 88 on one
# net, and the slew of those nets broke the limit). With a buf_6 beside the pin, the long wire ends
# on 0.495 um2 of gate and the wire into the macro stays a few microns long.
# The read data outputs are rated for 27.6 fF, which a read register more than a few tens of
# microns away exceeds (route-2: 193 of the 208 used dout1 pins, up to 230 fF, and 4.8 ns of slew
# on the diodes of those nets), so each drives a buf_6 beside it and the buffer drives the wire.
# The buffers of the outer pins go into the pin strips of the plan.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set offset [expr {4.0 * $micron}]

# Location in microns just outside the macro edge that holds the pin
proc sram_buffer_location {macro_box iterm offset micron} {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $offset}]] \
    [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $offset}]] \
    [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $offset}] $y] \
    [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $offset}] $y]]
  set nearest ""
  foreach {distance location} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set place $location
    }
  }
  lassign $place x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    # clock pins stay on the clock trees
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$mterm getName]]} {
      continue
    }
    set location [sram_buffer_location $macro_box $iterm $offset $micron]

    if {[$mterm getIoType] eq "INPUT"} {
      set pin_name "[$inst getName]/[$mterm getName]"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins $pin_name] \
        -location $location -buffer_name sram_input -net_name sram_input_net
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets [$net getName]] \
        -location $location -buffer_name sram_output -net_name sram_output_net
      incr outputs
    }
  }
}
utl::report "sram_buffers: $inputs buffers beside the SRAM inputs, $outputs beside the read data outputs"
