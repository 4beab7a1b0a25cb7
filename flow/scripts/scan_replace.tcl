# Swap every flop for its scan twin; the chains are stitched after global placement
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set swapped [dict create]

# swapMaster needs equal pin lists, so each flop is rebuilt under its own name
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  set twin_name [ddc_scan_twin $old_master]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped "$old_master -> $twin_name"
}

set total 0
dict for {swap count} $swapped {
  utl::report [format "scan_replace: %6d  %s" $count $swap]
  incr total $count
}
utl::report "scan_replace: $total flops replaced"
