source [file join [file dirname [info script]] setup.tcl]

define_corner_scenes

load_stage detail_place
read_constraints
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a tree of their own, clocked well before the
# registers. Their clock pins come off the clock now. Once the tree stands,
# each SRAM gets a buffer of its own at its clock pin, fed from the tree some
# levels above the nearest leaf buffer of the registers (sram_clock_levels_up),
# since the pin lies at the south edge up to 60 um from that leaf.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sram_clocks {}
set clock_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $macro_clock_pin]
  set clock_net [$clock_pin getNet]
  if {![dict exists $clock_registers [$clock_net getName]]} {
    set registers {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
        lappend registers [[$iterm getInst] getName]
      }
    }
    dict set clock_registers [$clock_net getName] $registers
  }
  lappend sram_clocks [list $clock_pin [$clock_net getName]]
  $clock_pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

set taken {}
set dbu [$block getDbUnitsPerMicron]
foreach item $sram_clocks {
  lassign $item clock_pin clock_name
  lassign [centre $clock_pin] x y
  set leaf_buffer ""
  set best 1e30
  foreach register [dict get $clock_registers $clock_name] {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni $taken} {
        lassign [centre [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set leaf_buffer [$iterm getInst]
        }
      }
    }
  }
  if {$leaf_buffer eq ""} {
    error "cts: no leaf of $clock_name is left for [[$clock_pin getInst] getName]"
  }
  lappend taken [$leaf_buffer getName]
  set driver $leaf_buffer
  for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set upper ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$level + 1 < $sram_clock_levels_up} {
      if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
        error "cts: no clock buffer above [$driver getName]"
      }
      set driver $upper
    }
  }
  $clock_pin connect $parent
  set sram [[$clock_pin getInst] getName]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $sram/$macro_clock_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "cts: %s clocked beside %s, %.1f um from the SRAM" $sram [$leaf_buffer getName] [expr {$best / double($dbu)}]]
}

# SMALL CLOCKS
# The tree builder may leave a gated clock of a few registers on its gate; each
# such net gets one buffer of the tree.
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0 && $sinks <= $small_clock_sinks} {
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] -buffer_name small_clock_$index -net_name small_clock_$index
    puts "cts: $sinks registers behind [$inst getName] get a buffer"
    incr index
  }
}

# PORT BUDGETS
# The budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells -hold_margin $hold_margin

# SCAN ENABLE
# Case analysis holds scan_en in both modes, so the timer sees no edge on its
# tree and the repairs above leave its slew alone. Sign-off limits that slew
# all the same, so the tree is repaired once more with the port free.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# LEGALISATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -path_group clk -scenes fast -group_path_count 3 -digits 1

save_stage cts
