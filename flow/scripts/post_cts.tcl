# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
