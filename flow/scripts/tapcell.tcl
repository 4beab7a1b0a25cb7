# Taps every 14 um along the rows; rows stop 2 um short of each macro
source $::env(FLOW_SCRIPTS)/plan.tcl

# The outer rows beside the row macros hold no logic, so the rows there are cut before the taps
# go in. Leaving them in place, untapped, failed the sign-off tap check on 8.7% of the rows.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regions [lmap region [dict get [ddc_plan $block] outer_rows] {
  lmap value $region {expr {round($value * $micron)}}
}]
set minimum_sites 20
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x0 || $left >= $x1} {
        lappend kept $piece
        continue
      }
      if {$left < $x0} {
        lappend kept [list $left $x0]
      }
      if {$right > $x1} {
        lappend kept [list $x1 $right]
      }
    }
    set pieces $kept
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set start [$box xMin]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {$start + int(ceil(double($left - $start) / $pitch)) * $pitch}]
    set sites [expr {($right - $left) / $pitch}]
    if {$sites >= $minimum_sites} {
      odb::dbRow_create $block ${name}_[incr index] $site $left $y $orient $direction $sites $pitch
    }
  }
}
utl::report "tapcell: $cut rows cut around the outer rows"

tapcell -distance [ddc_setting tap_distance] -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2


# The row pieces in the pin strips beside the tables are 10.6 um long and fall between the
# points of the tap pattern, so each piece without a tap gets one in its middle
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set pitch [$row getSpacing]
  set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $pitch * $pitch}]
  set tap [odb::dbInst_create $block $tap_master TAP_PIN_STRIP_[incr added]]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
}
utl::report "tapcell: $added taps in short row pieces"
