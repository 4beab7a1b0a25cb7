# Die and core of the outline frozen with the RTL, and the utilization that the synthesized cells
# give it once scan flops and taps are added
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_name [ddc_scan_twin [$master getName]]
  if {$scan_name ne ""} {
    set twin [$db findMaster $scan_name]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($micron * $micron) - $area}]
    incr flops
  }
}

# Taps stand one site wide every two tap distances along each row
set tap_share [expr {[ddc_setting site_width] / (2.0 * [ddc_setting tap_distance])}]

# The outline was sized at RTL freeze from the cell area at 45% and then frozen, so later netlists
# keep it (a change of 24 cells after the freeze moved a recomputed core by one site)
set core_width [ddc_setting core_width]
set core_height [ddc_setting core_height]
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {($cell_area + $scan_growth) / $free_area + $tap_share}]
set margin_x [ddc_setting die_margin_x]
set margin_y [ddc_setting die_margin_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

utl::report "Floorplan sizing"
utl::report [format "  standard cells      %10.0f um2" $cell_area]
utl::report [format "  scan growth         %10.0f um2 (%d flops)" $scan_growth $flops]
utl::report [format "  taps (estimate)     %10.0f um2" [expr {$tap_share * $free_area}]]
utl::report [format "  macros              %10.0f um2" $macro_area]
utl::report [format "  free core area      %10.0f um2, utilization %.1f%%" $free_area [expr {100 * $utilization}]]
utl::report [format "  core                %10.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
utl::report "  die area            $::env(DIE_AREA)"
utl::report "  core area           $::env(CORE_AREA)"
