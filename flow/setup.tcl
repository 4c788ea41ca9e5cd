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
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $vt]
  }
}
foreach macro [lsort -unique [list $way_master $desc_data_master $desc_tag_master $pdc_master]] {
  read_liberty $lib_dir/$macro.lib
}

proc load_netlist {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [lsort -unique [list $::way_master $::desc_data_master $::desc_tag_master $::pdc_master]] {
    read_lef $lef_dir/$macro.lef
  }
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
