source flow/setup.tcl
load_stage detail_place

set block [ord::get_db_block]

# One standard cell loses its power pin's net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# One macro is moved onto its neighbour.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
set first [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
$first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]

write_db $build_dir/verify_bad.odb
