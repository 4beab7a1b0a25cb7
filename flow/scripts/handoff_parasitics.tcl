# Parasitics of one corner for the hand-off, extracted from the routed block
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

if {$::env(HANDOFF_PARASITICS) eq "estimate"} {
  # Test databases without routing only: placement estimates, the same at every corner
  source flow/scripts/handoff_common.tcl
  read_corner_libraries $corner
  read_db $::env(HANDOFF_DB)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  read_db $::env(HANDOFF_DB)
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
}
