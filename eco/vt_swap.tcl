# THRESHOLD-VOLTAGE SWAP
# Each logic cell of a faster flavour takes the slowest flavour of the same cell that keeps every path through it at
# the setup guard, at the slow corner in functional mode on the extracted wires of the routed database. The flavours
# of a cell share footprint and pins, so no cell moves and no wire changes. With SWAP_LIST the candidates are the
# cells of that list, each tried first at the flavour that the list gives (B0 from the swaps of A0), and the cells of
# ADDED_LIST.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db [env_or START_DB ""]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction of the 1.1 layout (flow/extract.tcl), which the swap leaves valid. It is read ahead of the
# constraints, as sign-off reads it, since the port budgets count from clock arrivals that the constraints take when
# they are read.
read_spef $build_dir/parasitics.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The layout tool adds its own margin for wires that it has only estimated. These wires are extracted, as sign-off
# extracts them, so that margin is taken off.
if {[info procs time_extracted_wires] eq ""} {
  error "vt_swap: the hooks give no way to time extracted wires as sign-off does"
}
time_extracted_wires

set setup_guard [env_or SETUP_GUARD ""]
if {$setup_guard eq ""} {
  error "vt_swap: SETUP_GUARD gives no setup guard"
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc report_worst {label} {
  puts "vt_swap: $label worst setup [format %.1f [worst_setup]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
}

# Worst setup slack at every register and macro input and every output, for the run record.
proc write_endpoints {file_name} {
  set output [open $file_name w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack < 1e29} {
      puts $output "[get_full_name $pin]\t[format %.1f $slack]"
    }
  }
  close $output
}

report_worst "before the swap,"
write_endpoints $build_dir/vt_endpoints_before.tsv

# CANDIDATES
# Logic cells of the SLVT and LVT flavours. Registers and clock gates keep theirs, as do the cells of the clock tree
# and anything held dont_touch.
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    return $suffix
  }
  return ""
}

proc in_flavour {master suffix} {
  regsub {_(SL|L|R)$} $master _$suffix name
  return $name
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# In ps, as the timer reports it.
proc output_slack {name} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc lib_cell {name} {
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# The swap times functional mode alone, where case analysis leaves the scan-enable tree untimed, so neither the paths
# through such a cell nor the slews that it drives are judged here. With HOLD_UNTIMED they keep their flavour: on the
# 1 GHz grade sign-off read 321.7 ps behind a swapped scan-enable inverter against the 320 ps limit.
set hold_untimed [env_or HOLD_UNTIMED 0]
set candidates {}
set held 0
if {[env_or SWAP_LIST ""] ne ""} {
  set list_file [open $::env(SWAP_LIST)]
  foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "vt_swap: $name of the list is not in this design"
      incr held
      continue
    }
    set master [[$inst getMaster] getName]
    lappend candidates [list $name $master [flavour $to]]
  }
  close $list_file

  # The cells that the start added to the list's layout (B0's ECO on A0) are not in the list, so they are tried as
  # any cell is without one.
  if {[env_or ADDED_LIST ""] ne ""} {
    set added_file [open $::env(ADDED_LIST)]
    foreach line [split [read $added_file] \n] {
      lassign [split $line \t] change name
      if {$change ne "added"} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[flavour $master] ni {SL L} || [clock_cell $inst]} continue
      lappend candidates [list $name $master R]
    }
    close $added_file
  }
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || [flavour $master_name] ni {SL L}} continue
    if {[$inst findITerm CLK] ne "NULL" || [string match ICG* $master_name] || [clock_cell $inst] || [$inst isDoNotTouch]} {
      incr held
      continue
    }
    if {$hold_untimed && [output_slack [$inst getName]] >= 1e29} {
      incr held
      continue
    }
    lappend candidates [list [$inst getName] $master_name R]
  }
}

# ORDER
# SLVT cells first, since each saves several times what an LVT cell does, then the cells with most slack first.
set ordered {}
foreach candidate $candidates {
  lassign $candidate name master target
  set rank [expr {[flavour $master] eq "SL" ? 0 : 1}]
  lappend ordered [list $rank [expr {-[output_slack $name]}] $name $master $target]
}
set ordered [lsort -index 2 $ordered]
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
puts "vt_swap: [llength $ordered] candidates, $held cells held"

# SWAP
# A cell takes the first flavour, slowest first, under which the paths through it keep the guard.
set swapped [dict create]
foreach entry $ordered {
  lassign $entry rank slack name master target
  set tries [list $target]
  if {$target eq "R" && [flavour $master] eq "SL"} {
    lappend tries L
  }
  foreach suffix $tries {
    set cell [lib_cell [in_flavour $master $suffix]]
    if {$cell eq ""} continue
    replace_cell [get_cells $name] $cell
    if {[output_slack $name] >= $setup_guard} {
      dict set swapped $name [list $master [get_name $cell]]
      break
    }
    replace_cell [get_cells $name] [lib_cell $master]
  }
}
puts "vt_swap: [dict size $swapped] cells swapped"

# PATHS BELOW THE GUARD
# A swap also changes the load on the driver and the slew into the next cell, so paths that avoid the swapped cell
# can lose slack too. The swapped cells on the worst path go back one at a time, from its start, until the worst
# path keeps the guard, and so on.
proc restore {name} {
  set from [lindex [dict get $::swapped $name] 0]
  replace_cell [get_cells $name] [lib_cell $from]
  dict unset ::swapped $name
}

set restored 0
for {set round 0} {[worst_setup] < $setup_guard && $round < 200} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set names {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name] && $name ni $names} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    report_checks -path_delay max -to [$path pin] -fields {slew cap} -digits 1
    error "vt_swap: the path to [get_full_name [$path pin]] is below the guard with no swapped cell on it"
  }
  foreach name $names {
    restore $name
    incr restored
    if {[worst_setup] >= $setup_guard} break
  }
}
if {[worst_setup] < $setup_guard} {
  error "vt_swap: worst setup [format %.1f [worst_setup]] ps after $restored restores, below the $setup_guard ps guard"
}
puts "vt_swap: $restored swapped cells restored for paths below the guard"

# SLEW AND LOAD LIMITS
# A slower flavour drives less current. A swapped driver of a net over its slew or load limit goes back.
for {set round 0} {$round < 20} {incr round} {
  set nets {}
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $report \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 1} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set names {}
  foreach net [lsort -unique $nets] {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $name]} {
        lappend names $name
      }
    }
  }
  if {$names eq {}} break
  foreach name [lsort -unique $names] {
    restore $name
    incr restored
  }
}
with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report

report_worst "after the swap,"
write_endpoints $build_dir/vt_endpoints_after.tsv

# SWAP LIST
# A flat netlist names no unit for its gates, so each swap is given the unit of the register or port that ends the
# worst path through it: the first level of that endpoint's name.
proc endpoint_unit {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return unconstrained
  }
  set endpoint [get_full_name [$path pin]]
  if {[regexp {^([^./]+)[./]} $endpoint -> unit]} {
    return [regsub {\[\d+\]$} $unit ""]
  }
  return ports
}

set counts [dict create]
set units [dict create]
set list_file [open $build_dir/vt_swap.tsv w]
puts $list_file "# instance\tfrom\tto\tunit"
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] from to
  set unit [endpoint_unit $name]
  puts $list_file "$name\t$from\t$to\t$unit"
  dict incr counts "[flavour $from] to [flavour $to]"
  dict incr units $unit
}
close $list_file
dict for {kind count} $counts {
  puts "vt_swap: $kind $count"
}
foreach unit [lsort [dict keys $units]] {
  puts "vt_swap: unit $unit [dict get $units $unit]"
}
puts "vt_swap: [dict size $swapped] cells swapped in all"

save_stage route
