source [file join [file dirname [info script]] setup.tcl]

load_stage detail_place
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

proc report_l2 {label} {
  set inputs [get_ports l2_* -filter "direction == input"]
  set outputs [get_ports l2_* -filter "direction == output"]
  foreach {kind objects} [list from $inputs to $outputs] {
    set paths [find_timing_paths -path_delay max -$kind $objects -group_path_count 1000 -endpoint_path_count 1]
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    puts [format "b0: %-6s L2 %-4s ports %4d paths, worst slack %7.1f ps at %s" $label $kind [llength $paths] \
      [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  }
  set ready [find_timing_paths -path_delay max -from [get_ports l2_req_ready] -group_path_count 1]
  puts [format "b0: %-6s l2_req_ready worst slack %7.1f ps at %s" $label \
    [sta::time_sta_ui [$ready slack]] [get_full_name [$ready pin]]]
}

estimate_parasitics -placement
report_l2 A0

# MOVE THE L2 PINS
# The north slots are laid out as in pins.tcl; the L2 group takes the reserved
# slots at the east end in its own order.
set north {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName]]
  }
}
set north [lsort -real -index 0 $north]
set l2_pins {}
foreach item $north {
  if {[string match $reserved_group [lindex $item 1]]} {
    lappend l2_pins [lindex $item 1]
  }
}
set slots [expr {[llength $north] + [llength $l2_pins]}]
set north_start [expr {$die_lx + $pin_edge_margin}]
set north_pitch [expr {($die_ux - $die_lx - 2 * $pin_edge_margin) / ($slots - 1)}]
set grid [$block findTrackGrid [[$block getTech] findLayer $north_layer]]
lassign [$grid getGridPatternX 0] origin count step
set width [expr {double([[[$block getTech] findLayer $north_layer] getWidth]) / $dbu}]
set slot [expr {$slots - [llength $l2_pins]}]
foreach name $l2_pins {
  set x [expr {$north_start + $slot * $north_pitch}]
  set x [expr {double($origin + round(($x * $dbu - $origin) / double($step)) * $step) / $dbu}]
  place_pin -pin_name $name -layer $north_layer -pin_size [list $width $pin_length] \
    -location [list $x [expr {$die_uy - $pin_length / 2}]]
  incr slot
}

# FIXED CELLS
# Everything stays but the buffers and inverters between the L2 pins and the
# logic behind them, which are placed again for the new pins, and the buffers
# that the repair adds.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set master [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL" && ![string match ICG* $master]}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
set free [dict create]
set nets {}
foreach name $l2_pins {
  lappend nets [[$block findBTerm $name] getNet]
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $free [$inst getName]] || ![repeater $inst]} {
      continue
    }
    dict set free [$inst getName] 1
    $inst setPlacementStatus PLACED
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$other getNet]
      }
    }
  }
}
set before [llength [$block getInsts]]
global_placement -incremental
detailed_placement
estimate_parasitics -placement
report_l2 moved

# BUFFERS ONLY
repair_timing -setup -sequence buffer -setup_margin $b0_setup_margin
detailed_placement
estimate_parasitics -placement
report_l2 B0
puts "b0: [dict size $free] buffers and inverters placed again, [expr {[llength [$block getInsts]] - $before}] buffers added"

report_checks -path_delay max -from [get_ports l2_req_ready] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [get_ports l2_* -filter "direction == input"] -digits 1
report_checks -path_delay max -to [get_ports l2_* -filter "direction == output"] -digits 1

save_stage b0_trial
