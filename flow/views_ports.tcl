source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set views_dir $::env(VIEWS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/minuet_mmu_$corner.lib"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set spef $views_dir/minuet_mmu_$corner.spef

# LIBRARIES
# The cells of this corner give the drivers of the constraints in both cases.
read_libraries $platform_dir $corner

# DESIGN
# The block is the simulation netlist with its extracted wires. The model is
# the block's Liberty cell alone in a wrapper with the same ports, as the core
# reads it.
if {$design eq "block"} {
  read_verilog $views_dir/minuet_mmu_sim.v
  link_design minuet_mmu
  read_spef $spef
} else {
  read_liberty $model

  set netlist [open $views_dir/minuet_mmu_sim.v]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper_file [file rootname $::env(OUT)].v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module minuet_mmu_wrapper ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  minuet_mmu u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design minuet_mmu_wrapper
}

# CONSTRAINTS
# The functional SDC view, drivers and derates included. On the model the
# helper of the SDC finds the model's clock pins as the only registers, so
# every budget counts from the clock's arrival at the block's pin. The model's
# delays are bare and take the derates here, as they will in the core.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The search for the reference register leaves reduced nets that a later load
# does not reach, so the parasitics are read again, as sign-off reads them.
if {$design eq "block"} {
  read_spef $spef
}

set report [open $::env(OUT) w]

# REFERENCES
# The register that each clock's budgets count from, with the clock's early
# and late arrival there. The helper picks the register nearest the mean, and
# a few hundredths of a ps decide between neighbours, so the block also gives
# the arrivals at the registers that sign-off picked (REFERENCE_PINS, pairs of
# clock and pin).
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts $report "reference\t[get_name $clock]\t-\t0.00\t0.00"
    continue
  }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report "reference\t[get_name $clock]\t[get_full_name $pin]\t[format %.2f $early]\t[format %.2f $late]"
}
if {[info exists ::env(REFERENCE_PINS)]} {
  foreach {clock name} $::env(REFERENCE_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "views: no pin $name for the reference of $clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $report "signoff_reference\t$clock\t$name\t[format %.2f $early]\t[format %.2f $late]"
  }
}

# PORT SLACKS
# Each port's worst path, with its clock. The outputs give apart their worst
# path from the reset pins, which a bound counts from the pin's edge and not
# from a register. That path has a group of its own, and the search gives the
# worst path of each group.
proc worst {side args} {
  set clocked untimed
  set clock -
  set unclocked untimed
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [format %.2f [get_property $end slack]]
    if {[get_property $end startpoint_clock] eq "NULL"} {
      if {$unclocked eq "untimed" || $slack < $unclocked} {
        set unclocked $slack
      }
    } elseif {$clocked eq "untimed" || $slack < $clocked} {
      set clocked $slack
      set end_clock [get_property $end [expr {[llength $args] && [lindex $args 0] eq "-to" ? "endpoint_clock" : "startpoint_clock"}]]
      set clock [get_name $end_clock]
    }
  }
  return [list $clocked $clock $unclocked]
}

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output} || $port in $clock_ports} continue
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max $way $object] setup clock reset
  lassign [worst min $way $object] hold
  puts $report "port\t$port\t$direction\t$clock\t$setup\t$hold\t$reset"
}

# DRIVERS
# On the model, the early arrival at each input pin of the cell: for a clock
# pin the delay of its driver, for the others their driver behind the
# clock's, since every minimum input delay is 0.
if {$design eq "model"} {
  foreach pin [get_pins u_block/*] {
    if {[get_property $pin direction] ne "input"} continue
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {abs($early) > 1e6} continue
    puts $report "arrival\t[get_property $pin lib_pin_name]\t[format %.2f $early]"
  }
}
close $report
puts "views: port slacks of the $design at $corner in $::env(OUT)"
