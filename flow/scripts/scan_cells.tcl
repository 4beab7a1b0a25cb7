# Scan flops of sky130_fd_sc_hd and the clock tracing that scan stitching and its check share

# dfxtp_1 -> sdfxtp_1, edfxtp_1 -> sedfxtp_1: each flop of the library has a scan twin of the
# same drive and pins, plus SCD and SCE
proc ddc_scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master_name -> base]} {
    return sky130_fd_sc_hd__s$base
  }
  return ""
}

proc ddc_is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_\d+$} $master_name]
}

# The port that clocks a pin in mission mode: back through buffers, inverters and clock gates,
# and through the A0 (functional) input of the domain root muxes. Nets already traced are
# remembered, since every flop of a branch shares them.
proc ddc_clock_port {iterm} {
  global ddc_clock_cache
  set visited {}
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[info exists ddc_clock_cache($net)]} {
      set port $ddc_clock_cache($net)
      break
    }
    lappend visited $net
    set input ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input [$bterm getName]
      }
    }
    if {$input ne ""} {
      set port $input
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {A0 CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set iterm $next
  }
  foreach net $visited {
    set ddc_clock_cache($net) $port
  }
  return $port
}
