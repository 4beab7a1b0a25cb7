# A buffer beside each SRAM input
# The macros' inputs carry 0.06 um2 of gate area in their run-time LEF copies, so a long wire into
# one needed dozens of antenna diodes (route-1: 41,000 diodes on 341 macro nets, up to 88 on one
# net, and the slew of those nets broke the limit). With a buf_6 beside the pin, the long wire ends
# on 0.495 um2 of gate and the wire into the macro stays a few microns long.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set offset [expr {4.0 * $micron}]
set added 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    # clock pins stay on the clock trees
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$mterm getName]]} {
      continue
    }

    # Just outside the macro edge that holds the pin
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

    set pin_name "[$inst getName]/[$mterm getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name sram_input -net_name sram_input_net
    incr added
  }
}
utl::report "sram_inputs: $added buffers beside the SRAM inputs"
