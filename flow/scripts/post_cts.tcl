# Own clock trees and their balancing, which reads the SDC again for the tree, then timing repair
source $::env(FLOW_SCRIPTS)/sram_buffers.tcl

set start [clock seconds]
source $::env(FLOW_SCRIPTS)/clock_branches.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
utl::report "post_cts: clock trees and balancing took [expr {[clock seconds] - $start}] s"

# The last balancing pass removes delay cells after its estimate, and repair refuses to start
# with parasitics left invalid (EST-0104)
estimate_parasitics -placement

set start [clock seconds]
repair_timing_helper
utl::report "post_cts: timing repair took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
source $::env(FLOW_SCRIPTS)/padding.tcl
# A hold buffer inserted at a macro's outer pin sits in a blocked outer row, and the default
# search (500 sites, 100 rows) failed to find it a site in cts-4
detailed_placement -max_displacement {1000 400}
check_placement -verbose
utl::report "post_cts: legalisation took [expr {[clock seconds] - $start}] s"
