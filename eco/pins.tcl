source [file join [file dirname [info script]] .. flow setup.tcl]

# A0 DATABASE
# The routed A0 database, without its fill, which the finishing stage puts back.
read_db [env_or A0_DB build/minuet_mmu/finish.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
remove_fillers

# NORTH SLOTS
# The A0 slots run at one pitch from the west end, with as many left empty at the east end as the L2 group has pins.
set north {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName] [[$box getTechLayer] getName]]
  }
}
set north [lsort -real -index 0 $north]
set l2_pins {}
foreach item $north {
  if {[string match $reserved_group [lindex $item 1]]} {
    lappend l2_pins [lindex $item 1]
    if {[lindex $item 2] ne $north_layer} {
      error "eco: [lindex $item 1] lies on [lindex $item 2], not $north_layer"
    }
  }
}
if {[llength $l2_pins] == 0} {
  error "eco: no north pin matches $reserved_group"
}
set slots [expr {[llength $north] + [llength $l2_pins]}]
set north_start [expr {$die_lx + $pin_edge_margin}]
set north_pitch [expr {($die_ux - $die_lx - 2 * $pin_edge_margin) / ($slots - 1)}]
set grid [$block findTrackGrid [[$block getTech] findLayer $north_layer]]
lassign [$grid getGridPatternX 0] origin count step
set width [expr {double([[[$block getTech] findLayer $north_layer] getWidth]) / $dbu}]

# MOVE THE L2 GROUP
# The group keeps its order and layer and takes the reserved slots at the east end.
set slot [expr {$slots - [llength $l2_pins]}]
set last_x 0
foreach name $l2_pins {
  set x [expr {$north_start + $slot * $north_pitch}]
  set x [expr {double($origin + round(($x * $dbu - $origin) / double($step)) * $step) / $dbu}]
  place_pin -pin_name $name -layer $north_layer -pin_size [list $width $pin_length] \
    -location [list $x [expr {$die_uy - $pin_length / 2}]]
  set last_x $x
  incr slot
}
puts [format "eco: %d L2 pins moved to the east slots, %.3f to %.3f um" [llength $l2_pins] \
  [expr {$north_start + ($slots - [llength $l2_pins]) * $north_pitch}] $last_x]

# No other pin may share an x with a moved one.
set taken [dict create]
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set key [$box xMin]
    if {[dict exists $taken $key]} {
      error "eco: [$bterm getName] and [dict get $taken $key] share a slot"
    }
    dict set taken $key [$bterm getName]
  }
}

save_stage eco_pins
