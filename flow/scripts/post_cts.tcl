# Macro clock pins and branch balancing, which reads the SDC again for the tree, then timing repair
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
# A hold buffer inserted at a macro's outer pin sits in a blocked outer row, and the default
# search (500 sites, 100 rows) failed to find it a site in cts-4
detailed_placement -max_displacement {1000 400}
check_placement -verbose
