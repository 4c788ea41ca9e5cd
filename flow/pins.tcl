source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# PORT ORDER
# Bits keep the order of their port in the netlist, lowest index first.
set port_rank [dict create]
foreach bterm [$block getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] ""]
  if {![dict exists $port_rank $base]} {
    dict set port_rank $base [dict size $port_rank]
  }
}

proc pin_key {name} {
  set base [regsub {\[\d+\]$} $name ""]
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  return [list [dict get $::port_rank $base] $bit]
}

proc compare_pins {a b} {
  lassign [pin_key $a] rank_a bit_a
  lassign [pin_key $b] rank_b bit_b
  if {$rank_a != $rank_b} {
    return [expr {$rank_a - $rank_b}]
  }
  return [expr {$bit_a - $bit_b}]
}

set placed [dict create]
proc take_group {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $::placed $name]} {
      lappend names $name
      dict set ::placed $name 1
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lsort -command compare_pins $names]
}

set north_pins {}
foreach pattern $north_groups {
  set group [take_group $pattern]
  if {$pattern eq $reserved_group} {
    set reserved_count [llength $group]
  }
  lappend north_pins {*}$group
}
set west_pins {}
foreach pattern $west_groups {
  lappend west_pins {*}[take_group $pattern]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] belongs to no edge group"
  }
}

proc pin_width {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [$block getDbUnitsPerMicron]}]
}

proc on_track {layer_name value axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# NORTH EDGE
# Slots run at one pitch over the edge; the last slots stay empty for the
# relocated L2 port.
set slots [expr {[llength $north_pins] + $reserved_count}]
set north_start [expr {$die_lx + $pin_edge_margin}]
set north_pitch [expr {($die_ux - $die_lx - 2 * $pin_edge_margin) / ($slots - 1)}]
set north_size [list [pin_width $north_layer] $pin_length]
# In B0's floorplan the reserved group takes the empty slots and leaves its own empty.
set slot 0
set east_slot [llength $north_pins]
foreach name $north_pins {
  set index $slot
  if {$reserved_group_east && [string match $reserved_group $name]} {
    set index $east_slot
    incr east_slot
  }
  set x [on_track $north_layer [expr {$north_start + $index * $north_pitch}] x]
  place_pin -pin_name $name -layer $north_layer -pin_size $north_size \
    -location [list $x [expr {$die_uy - $pin_length / 2}]]
  incr slot
}
puts [format "pins: %d on the north edge at %.3f um, %d slots reserved, %s at the east end" \
  [llength $north_pins] $north_pitch $reserved_count [expr {$reserved_group_east ? $reserved_group : "empty"}]]

# WEST EDGE
set west_start [expr {$die_uy - $pin_edge_margin}]
set west_pitch [expr {($die_uy - $die_ly - 2 * $pin_edge_margin) / ([llength $west_pins] - 1)}]
set west_size [list $pin_length [pin_width $west_layer]]
set slot 0
foreach name $west_pins {
  set y [on_track $west_layer [expr {$west_start - $slot * $west_pitch}] y]
  place_pin -pin_name $name -layer $west_layer -pin_size $west_size \
    -location [list [expr {$die_lx + $pin_length / 2}] $y]
  incr slot
}
puts [format "pins: %d on the west edge at %.3f um" [llength $west_pins] $west_pitch]

save_stage pins
