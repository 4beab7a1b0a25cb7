# Upper clock nets back on the clock layers
#
# The global router spills a clock net out of its layer range where met3 and met4 are full. In
# make-signoff-8 the root net of channel 0's tree took 426 um of met2 and 128 um of met1 in the
# west band (1.29 kOhm), and its sinks came 0.3 ns later than the clock tree stage had balanced
# them. Every guide of an upper clock net that runs along met1 or met2 is therefore moved to
# met3 or met4, which run the same way, with a via stack at each end down to where the route
# joined the lower layer. The detailed router makes room on the upper layers.

# Register and macro clock pins by master and pin, as the global router tells the leaves
proc register_clock_pin {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::register_clock_pins $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      error "clock_guides: no library pin $key"
    }
    dict set ::register_clock_pins $key [get_property $lib_pin is_register_clock]
  }
  return [dict get $::register_clock_pins $key]
}
set ::register_clock_pins {}

proc upper_clock_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [register_clock_pin $iterm]} {
      return 0
    }
  }
  return 1
}

proc raise_clock_guides {block} {
  set tech [ord::get_db_tech]
  set stack [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  set raise [dict create [lindex $stack 1] [lindex $stack 3] [lindex $stack 2] [lindex $stack 4]]
  set micron [$block getDbUnitsPerMicron]
  set nets 0
  set upper 0
  set moved 0
  foreach net [$block getNets] {
    if {![upper_clock_net $net]} {
      continue
    }
    incr upper
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set gcell [tcl::mathfunc::min {*}[lmap guide $guides {
      set box [$guide getBox]
      expr {min([$box dx], [$box dy])}
    }]]

    set runs {}
    foreach guide $guides {
      set layer [$guide getLayer]
      set box [$guide getBox]
      if {[dict exists $raise $layer] && [$guide getViaLayer] eq $layer && max([$box dx], [$box dy]) > $gcell} {
        lappend runs $guide
      }
    }
    if {![llength $runs]} {
      continue
    }

    foreach guide $runs {
      set layer [$guide getLayer]
      set up [dict get $raise $layer]
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $up $up [odb::new_Rect $xl $yl $xh $yh] 0
      set ends [list [list $xl $yl [expr {min($xh, $xl + $gcell)}] [expr {min($yh, $yl + $gcell)}]] \
        [list [expr {max($xl, $xh - $gcell)}] [expr {max($yl, $yh - $gcell)}] $xh $yh]]
      set from [lsearch $stack $layer]
      set to [lsearch $stack $up]
      foreach end $ends {
        for {set level $from} {$level < $to} {incr level} {
          odb::dbGuide_create $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] \
            [odb::new_Rect {*}$end] 0
        }
      }
      incr moved [expr {max($xh - $xl, $yh - $yl)}]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets
  }
  utl::report [format "clock_guides: %d of %d upper clock nets had %.0f um of guides on met1 and met2, now on met3 and met4" \
    $nets $upper [expr {double($moved) / $micron}]]
  return $nets
}
