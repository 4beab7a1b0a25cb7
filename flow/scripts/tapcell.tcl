# Taps every 14 um along the rows; rows stop 2 um short of each macro
source $::env(FLOW_SCRIPTS)/plan.tcl
tapcell -distance [ddc_setting tap_distance] -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# The outer rows beside the row macros hold no logic, so their taps go too
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set removed 0
foreach region [dict get [ddc_plan $block] outer_rows] {
  lassign [lmap value $region {expr {round($value * $micron)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::report "tapcell: $removed taps removed from the outer rows"
