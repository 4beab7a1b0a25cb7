# Pin placement from the pin order: each group spread evenly over its span, on routing tracks
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/pin_order.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($micron)}]
set die_y1 [expr {[$die yMax] / double($micron)}]
set plan [ddc_plan $block]

# Edge: layer, track offset and pitch, pin size, and the pin centre across the edge
set edges [dict create \
  west  [list met3 0.34 0.68 {1.2 0.3} 0.6] \
  east  [list met3 0.34 0.68 {1.2 0.3} [expr {$die_x1 - 0.6}]] \
  north [list met2 0.23 0.46 {0.14 1.2} [expr {$die_y1 - 0.6}]] \
  south [list met2 0.23 0.46 {0.14 1.2} 0.6]]
set span_margin 5.0

foreach group [ddc_read_pin_order $::env(PIN_ORDER_FILE)] {
  lassign $group edge span pins
  lassign [dict get $edges $edge] layer offset pitch size fixed
  lassign [dict get $plan span $span] low high
  set first [expr {int(ceil(($low + $span_margin - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $span_margin - $offset) / $pitch))}]
  set count [llength $pins]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "pins: $count pins on the $edge edge need more than the $tracks tracks of span $span"
  }
  set step [expr {$count > 1 ? max(1, ($tracks - 1) / ($count - 1)) : 1}]
  set start [expr {$first + ($tracks - 1 - $step * ($count - 1)) / 2}]
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pins: $pin in the pin order is not a port of the design"
    }
    set along [expr {$offset + $pitch * $start}]
    if {$edge eq "west" || $edge eq "east"} {
      set location [list $fixed $along]
    } else {
      set location [list $along $fixed]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr start $step
  }
}

# Every port needs a place in the pin order
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is missing from the pin order"
  }
}
