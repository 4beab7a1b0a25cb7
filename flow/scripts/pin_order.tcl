# Reads the pin order file: a list of {edge span pins} with bus ranges expanded
proc ddc_read_pin_order {path} {
  set groups {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set pins {}
    foreach word [lrange $words 2 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend pins "$bus\[$bit\]"
        }
      } else {
        lappend pins $word
      }
    }
    lappend groups [list [lindex $words 0] [lindex $words 1] $pins]
  }
  close $handle
  return $groups
}
