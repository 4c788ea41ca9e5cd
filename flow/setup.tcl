# Environment: BUILD (stage databases, default build/minuet_mmu), NETLIST (default
# $BUILD/synth.v), SDC (default constraints/func.sdc), THREADS (default 4),
# PLATFORM_DIR (default $FLOW_HOME/platforms/asap7), PNR_HOOKS (optional Tcl file of
# the layout tool's own commands, sourced after the constraints).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [env_or BUILD build/minuet_mmu]
set netlist_file [env_or NETLIST $build_dir/synth.v]
set sdc_file [env_or SDC constraints/func.sdc]
set threads [env_or THREADS 4]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set hooks_file [env_or PNR_HOOKS ""]
file mkdir $build_dir
set_thread_count $threads

# LIBRARIES
# Placement is timed at the slow corner only. The SRAM views are typical-only;
# the constraints derate them.
source $flow_dir/libraries.tcl
read_libraries $platform_dir $slow_corner

# Stages after the tree time hold at the fast corner in a scene of its own.
proc define_corner_scenes {} {
  foreach file [cell_libraries $::platform_dir $::fast_corner] {
    read_liberty $file
  }
  set macros [macro_libraries $::platform_dir]
  define_scene slow -liberty [concat [cell_libraries $::platform_dir $::slow_corner] $macros]
  define_scene fast -liberty [concat [cell_libraries $::platform_dir $::fast_corner] $macros]
}

# Delay cells serve hold repair alone.
proc repair_hold_with_delay_cells {args} {
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::delay_cells]
}

proc load_netlist {} {
  read_layout_lefs $::platform_dir
  read_verilog $::netlist_file
  link_design minuet_mmu
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
  if {$::hooks_file ne ""} {
    uplevel #0 [list source $::hooks_file]
  }
}

proc save_stage {stage {with_def 0}} {
  write_db $::build_dir/$stage.odb
  if {$with_def} {
    write_def $::build_dir/$stage.def
  }
}
