source [file join [file dirname [info script]] .. flow setup.tcl]

define_corner_scenes

load_stage eco_pins
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set eco_hold_margin 3                       ;# ps, for ends that the ECO makes miss

# A0 CELLS
set a0_cells [dict create]
foreach inst [$block getInsts] {
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# FROZEN CELLS
# Registers, clock gates, the clock tree and the macros keep their cells, and every cell keeps its place unless it is
# one of the L2 port buffers below or a cell that the repair adds or resizes.
proc clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}
set frozen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match ICG* [$master getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr frozen
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [clock_net [$iterm getNet]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr frozen
      break
    }
  }
}
foreach net [$block getNets] {
  if {[clock_net $net]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "eco: $frozen registers, clock gates, clock buffers and macros held"

# L2 PORT CHAINS
# Each L2 pin reaches its logic through a port buffer and the repeaters that A0's repairs added for the west pins.
# The port buffers move beside the new pins; the repeaters behind them are taken out, and the repair below buffers the
# long nets again for the east slot.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
set port_buffers {}
set repeaters {}
foreach bterm [$block getBTerms] {
  if {![string match $reserved_group [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set first 1
  while {$net ne "NULL"} {
    set next "NULL"
    set members {}
    foreach iterm [$net getITerms] {
      if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
        lappend members $iterm
      }
    }
    if {[llength $members] == 1} {
      set inst [[lindex $members 0] getInst]
      if {[repeater $inst]} {
        if {$first} {
          lappend port_buffers $inst
        } else {
          lappend repeaters $inst
        }
        foreach iterm [$inst getITerms] {
          if {($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal])} {
            set next [$iterm getNet]
          }
        }
      }
    }
    set first 0
    set net $next
  }
}
puts "eco: [llength $port_buffers] port buffers to move, [llength $repeaters] repeaters behind them to take out"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# PORT BUFFERS BESIDE THE NEW PINS
set dbu [$block getDbUnitsPerMicron]
foreach inst $port_buffers {
  set bterm ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      set bterm [lindex [$net getBTerms] 0]
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 2 * $dbu}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

# GLOBAL ROUTE OF THE A0 WIRES
global_route -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set names {}
foreach inst $repeaters {
  lappend names [$inst getName]
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus LOCKED
}
estimate_parasitics -global_routing
puts "eco: after the move"
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
foreach kind {input output} {
  report_checks -path_delay max -through [get_ports l2_* -filter "direction == $kind"] -format end -group_path_count 3
}

# REPAIR AT THE B0 BUDGETS
# Buffers, sizes and swaps of like pins only, with no cell moved and the clock tree left as it is. Hold repair pads only
# the ends that miss, since every A0 end already met hold at sign-off, and it alone may use the delay cells.
# Without -few_cells the setup repair first sizes every cell together for slack and area, paths that met included: on
# B0 1.6 that pass took 15 cells down until 64 ends missed, and 1,131 buffers then mended them.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::setup_margin -sequence "buffer,size,unbuffer,swap,vt_swap" -skip_last_gasp \
    -few_cells -skip_cell_moves
}
proc repair_hold {} {
  repair_hold_with_delay_cells -hold_margin $::eco_hold_margin -hold_missed_only
}
repair_design -case_ports
repair_setup
repair_hold

# HOLD CELLS ON LATE PATHS
# A0's hold cells on the shared tail of a request input path guard a short path
# from another input. At the B0 input budget they make the long path miss, and
# setup repair takes back what it would gain there, for its cost in hold. They
# come out, and hold repair pads the short paths where setup allows.
set late_cells {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [file dirname [get_full_name [get_property $point pin]]]
    if {[string match hold* $name]} {
      lappend late_cells $name
    }
  }
}
set late_cells [lsort -unique $late_cells]
puts "eco: [llength $late_cells] hold cells on paths that miss setup"
if {[llength $late_cells] > 0} {
  remove_buffers {*}$late_cells
  repair_hold
  repair_setup
}

# DRIVERS OF PATHS THAT STILL MISS
# The port buffer and the gates behind it on such a path drive long wires with
# small cells. Each takes the strongest cell of its kind and threshold up to
# three times its drive, and hold is repaired again where that costs hold slack.
proc strongest {master} {
  if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    return $master
  }
  set best $master
  set best_size [string map {p .} $size]
  set limit [expr {3 * $best_size}]
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_} $name -> other other_size] && $other eq $kind
        && [string map {p .} $other_size] > $best_size && [string map {p .} $other_size] <= $limit
        && ![dont_use_cell $name]} {
      set best $name
      set best_size [string map {p .} $other_size]
    }
  }
  return $best
}
proc dont_use_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set sized 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match hold* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set target [strongest $master]
    if {$target ne $master} {
      replace_cell [$inst getName] $target
      $inst setPlacementStatus PLACED
      puts "eco: [$inst getName] $master to $target"
      incr sized
    }
  }
}
if {$sized > 0} {
  repair_hold
}
detailed_placement
check_placement

# CHANGED NETS
# Nets of cells that are new, moved or resized, and of the moved pins, lose their wires, and the router draws them
# again. Clock nets keep theirs.
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_cells $name] && [dict get $a0_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match $reserved_group [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set changed_nets [[$bterm getNet] getName] [$bterm getNet]
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, moved or resized; [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_clock_skew
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_tns
report_tns -min
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1

save_stage eco_repair
