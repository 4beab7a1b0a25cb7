# Macro placement from the plan, fixed, with soft blockages over the channels between row macros
# and the pin strips beside them, and hard ones over the rows outside them
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set plan [ddc_plan $block]

dict for {role place} [dict get $plan macro] {
  lassign $place x y orient
  set inst [dict get $plan instances $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron / 5) * 5}] [expr {round($y * $micron / 5) * 5}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "macro %-13s %-50s %s at (%.3f, %.3f) to (%.3f, %.3f)" $role [$inst getName] $orient \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# The placer would otherwise fill these channels and global routing overflow at their mouths
foreach channel [dict get $plan channels] {
  create_blockage -region $channel -soft
}

# Logic placed between a row macro and the core edge drew nets straight across the macro (grt-3),
# so those rows hold only taps and the routes to the macros' outer pins
foreach row [dict get $plan outer_rows] {
  create_blockage -region $row
}
foreach strip [dict get $plan pin_strips] {
  create_blockage -region $strip -soft
}
