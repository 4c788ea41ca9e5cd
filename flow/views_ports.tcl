source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set build_dir $::env(BUILD)
set views_dir $::env(VIEWS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# The cells of this corner give the drivers of the constraints in both cases.
read_libraries $platform_dir $corner

# DESIGN
# The block is the routed database with its extracted wires. The model is the
# block's Liberty cell alone in a wrapper with the same ports, clocked ideally
# at its pins as a top sees it.
if {$design eq "block"} {
  read_db $build_dir/finish.odb
  read_spef $views_dir/minuet_mmu_$corner.spef
  set ::clock_tree_built 1
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/minuet_mmu.lef
  read_liberty $views_dir/minuet_mmu_$corner.lib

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
# The functional constraints as signed off, drivers and derates included. The
# model's checks already hold the block's derates, while its delays are bare
# and take the derates here, as they will at the top.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_HOOKS)] && $::env(VIEWS_HOOKS) ne ""} {
  source $::env(VIEWS_HOOKS)
}

# PORT SLACKS
set report [open $::env(OUT) w]
if {$design eq "block"} {
  foreach clock [all_clocks] {
    puts $report "clock\t[get_name $clock]\t[format %.1f [mean_clock_arrival [get_name $clock]]]"
  }
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set object [get_ports $port]
  if {$port in {clk fab_clk} || [get_property $object direction] ni {input output}} continue
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $object $property]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "untimed"}]
  }
  puts $report "port\t$port\t[get_property $object direction]\t[join $slacks \t]"
}
close $report
puts "views: port slacks of the $design at $corner in $::env(OUT)"
