source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# L2 PORT REGION
# The box holds the L2 port's registers and every cell on an L2 pin's net, such
# as the reset gate of l2_rsp_ready and the load enables behind l2_req_ready.
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match $l2_cells [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
if {[dict size $members] == 0} {
  error "place: no cell matches $l2_cells"
}
foreach bterm [$block getBTerms] {
  if {[string match $reserved_group [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      dict set members [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set low 1e30
set high -1e30
foreach bterm [$block getBTerms] {
  if {[string match $reserved_group [$bterm getName]]} {
    set x [expr {double([lindex [$bterm getFirstPinLocation] 1]) / $dbu}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
}
set die_ux [expr {double([[$block getDieArea] xMax]) / $dbu}]
set slot_centre [expr {$die_ux - $pin_edge_margin - ($high - $low) / 2}]
set centre [expr {(($low + $high) / 2 + $slot_centre) / 2}]
set width [expr {$area / $l2_box_density / $l2_box_height}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block l2_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($centre - $width / 2) * $dbu)}] \
  [expr {[$core yMax] - round($l2_box_height * $dbu)}] [expr {round(($centre + $width / 2) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region l2_port]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "place: %d L2 port cells (%.1f um2) in a %.1f x %.1f um box centred at %.1f um" \
  [dict size $members] $area $width $l2_box_height $centre]

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

save_stage global_place 1
