# Functional-mode figures of a routed database on its own extraction: the ECO's result is read
# after its reroute, not on the repair's estimates
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc flow/constraints/ddc_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_OUT).$corner.spef
}

source $::env(FLOW_SCRIPTS)/repair_common.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set over [nets_over_limits]
utl::report "eco_figures: [dict size $over] nets over their slew or capacitance limit"
foreach name [lrange [lsort [dict keys $over]] 0 19] {
  utl::report "eco_figures: over its limits: $name"
}
