# Antenna rounds of the detailed route stage, in place of the stock loop, so that the nets that
# the router cannot take up again are routed afresh before each round (worker_edges.tcl)
source $::env(FLOW_SCRIPTS)/worker_edges.tcl
antenna_rounds [ord::get_db_block] $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $::all_args
