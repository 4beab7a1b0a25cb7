# Hand-off sessions: libraries of one corner and the SPEF

proc read_corner_libraries {corner} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [glob build/flow/views/*.lib] {
    read_liberty $lib
  }
}

# The SPEF must give parasitics to every driver that has a load. The annotation report also lists
# the open outputs of the clock tree's dummy loads, which have no net to annotate.
proc read_annotated_spef {spef} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Found \d+ (partially )?unannotated drivers\.)?$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      error "handoff: unparsed line '$line' in the parasitic annotation report"
    }
    if {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $driver
    }
  }
  if {[llength $missing]} {
    error "handoff: [llength $missing] loaded drivers have no parasitics in $spef, such as [join [lrange $missing 0 4] {, }]"
  }
}
