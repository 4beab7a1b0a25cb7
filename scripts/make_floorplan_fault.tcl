# Scratch copy of the placed database with one macro turned a quarter, for the floorplan check
read_db build/flow/placed.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "make_floorplan_fault: [$inst getName] turned to R90"
    break
  }
}
write_db build/flow/fault/rotated.odb
