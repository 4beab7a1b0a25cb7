# The tree builder leaves each root mux driving the wire to its tree's first buffers, so a
# clkbuf_16 beside the mux takes that load
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach mux [$block getInsts] {
  if {![string match "u_clock_mux_*/u_cell" [$mux getName]]} {
    continue
  }
  set domain [string map {u_clock_mux_ "" /u_cell ""} [$mux getName]]
  set root_net [[$mux findITerm X] getNet]
  set trunk_net [odb::dbNet_create $block clock_trunk_$domain]
  $trunk_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clock_trunk_buffer_$domain]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $trunk_net
  lassign [$mux getLocation] x y
  $buffer setLocation $x [expr {$y + 2 * [[$mux getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_CONSTRAINTS)/ddc_shift_data.sdc
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
