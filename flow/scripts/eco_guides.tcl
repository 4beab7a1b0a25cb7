# Route guides of nets that the ECO routes again

proc net_guides {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
  }]
}

# Long side of each guide less one gcell, so that a single gcell counts nothing
proc guide_length {guides gcell} {
  set length 0
  foreach guide $guides {
    lassign $guide layer via xl yl xh yh
    incr length [expr {max($xh - $xl, $yh - $yl) - $gcell}]
  }
  return $length
}

proc pin_covered {x y guides} {
  foreach guide $guides {
    lassign $guide layer via xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return 1
    }
  }
  return 0
}

# Nearest point of the guides to a pin
proc nearest_point {x y guides} {
  set best ""
  foreach guide $guides {
    lassign $guide layer via xl yl xh yh
    set px [expr {min(max($x, $xl), $xh)}]
    set py [expr {min(max($y, $yl), $yh)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# Nets in corridors take the given guides whatever their new route's length
proc restore_detoured_guides {block old_guides {corridors {}}} {
  set tech [ord::get_db_tech]
  set stack [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  set micron [$block getDbUnitsPerMicron]
  set restored 0
  set patches 0
  dict for {name guides} [dict merge $old_guides $corridors] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength $guides]} {
      continue
    }
    set gcell [tcl::mathfunc::min {*}[lmap guide $guides {
      lassign $guide layer via xl yl xh yh
      expr {min($xh - $xl, $yh - $yl)}
    }]]
    set old_length [guide_length $guides $gcell]
    set new_length [guide_length [net_guides $net] $gcell]
    if {![dict exists $corridors $name] && $new_length <= 1.3 * $old_length + 50 * $micron} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via xl yl xh yh congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $xl $yl $xh $yh] $congested
    }

    # A pin that moved or joined the net is joined to the nearest old guide on every layer
    set pins [concat [$net getITerms] [$net getBTerms]]
    foreach pin $pins {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[pin_covered $x $y $guides]} {
        continue
      }
      lassign [nearest_point $x $y $guides] px py
      set xl [expr {min($x, $px) / $gcell * $gcell}]
      set yl [expr {min($y, $py) / $gcell * $gcell}]
      set xh [expr {(max($x, $px) / $gcell + 1) * $gcell}]
      set yh [expr {(max($y, $py) / $gcell + 1) * $gcell}]
      foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        odb::dbGuide_create $net $lower $upper [odb::new_Rect $xl $yl $xh $yh] 0
      }
      odb::dbGuide_create $net [lindex $stack end] [lindex $stack end] [odb::new_Rect $xl $yl $xh $yh] 0
      incr patches
    }
    utl::report [format "eco_guides: %s rerouted over %.0f um of guides, %.0f um before" $name \
      [expr {double($new_length) / $micron}] [expr {double($old_length) / $micron}]]
    incr restored
  }
  utl::report "eco_guides: $restored nets back on their old guides, $patches pin patches"
}

# Guides over a pin, or the nearest one
proc pin_guides {iterm boxes} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set index 0
  set over {}
  foreach guide $boxes {
    lassign $guide xl yl xh yh
    set distance [expr {abs(min(max($x, $xl), $xh) - $x) + abs(min(max($y, $yl), $yh) - $y)}]
    if {$distance == 0} {
      lappend over $index
    } elseif {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $index]
    }
    incr index
  }
  return [expr {[llength $over] ? $over : [lrange $nearest 1 1]}]
}

# Points that cut a net's guides from its driver to the load farthest along them into equal
# pieces no longer than piece_length, each the centre of a guide of that path: the route
# length, then for each cut from the driver outward its x, y and the input pins beyond it
proc route_cuts {net guides piece_length} {
  set count [llength $guides]
  set boxes [lmap guide $guides {lrange $guide 2 5}]
  set centres [lmap box $boxes {
    lassign $box xl yl xh yh
    list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]
  }]

  # Guides that touch are joined
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] xl yl xh yh
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] jxl jyl jxh jyh
      if {$xl <= $jxh && $jxl <= $xh && $yl <= $jyh && $jyl <= $yh} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }

  set driver ""
  set loads {}
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
      if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return ""
  }

  # Shortest distances along the guides from the driver
  set distance [lrepeat $count ""]
  set previous [lrepeat $count -1]
  set open {}
  foreach index [pin_guides $driver $boxes] {
    lset distance $index 0
    lappend open $index
  }
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach index $open {
      if {[lindex $distance $index] < [lindex $distance $best]} {
        set best $index
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    lassign [lindex $centres $best] x y
    foreach next [lindex $neighbours $best] {
      lassign [lindex $centres $next] nx ny
      set through [expr {[lindex $distance $best] + abs($nx - $x) + abs($ny - $y)}]
      if {[lindex $distance $next] eq "" || $through < [lindex $distance $next]} {
        if {[lindex $distance $next] eq ""} {
          lappend open $next
        }
        lset distance $next $through
        lset previous $next $best
      }
    }
  }

  # The farthest load, then back along its path to each cut
  set far -1
  foreach load $loads {
    foreach index [pin_guides $load $boxes] {
      if {[lindex $distance $index] ne "" && ($far < 0 || [lindex $distance $index] > [lindex $distance $far])} {
        set far $index
      }
    }
  }
  if {$far < 0} {
    return ""
  }
  set length [lindex $distance $far]
  set pieces [expr {max(1, int(ceil(double($length) / $piece_length)))}]
  set cuts {}
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set cut [expr {$length * $piece / $pieces}]
    set index $far
    while {[lindex $previous $index] >= 0 && [lindex $distance $index] > $cut} {
      set index [lindex $previous $index]
    }

    # Diodes and loads beyond the cut, by their nearest guide
    set beyond {}
    foreach iterm $inputs {
      set along ""
      foreach guide [pin_guides $iterm $boxes] {
        set reached [lindex $distance $guide]
        if {$reached ne "" && ($along eq "" || $reached < $along)} {
          set along $reached
        }
      }
      if {$along ne "" && $along > $cut} {
        lappend beyond $iterm
      }
    }
    set cuts [linsert $cuts 0 [list {*}[lindex $centres $index] $beyond]]
  }
  return [list $length $cuts]
}
