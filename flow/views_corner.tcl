source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set build_dir $::env(BUILD)
set views_dir $::env(VIEWS)
set corner $::env(CORNER)
set model_sdc $::env(MODEL_SDC)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# This corner alone: with the others loaded too, a fast model takes the slow
# clock-to-output. The SRAMs have one view, which serves every corner.
read_libraries $platform_dir $corner

read_db $build_dir/finish.odb

# PARASITICS
# Sign-off's extraction (flow/extract.tcl), read ahead of the constraints as sign-off reads it. The layout tool's own
# extraction left the 1.2 models less than 3 ps of the setup margin that sign-off measures as 25 ps.
read_spef $views_dir/minuet_mmu_$corner.spef

# CONSTRAINTS
# The functional constraints without their driving cells, since the model
# would count the clock pin's driver into every arc.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_HOOKS)] && $::env(VIEWS_HOOKS) ne ""} {
  source $::env(VIEWS_HOOKS)
}

# TIMING MODEL
write_timing_model -library_name minuet_mmu_$corner -cell_name minuet_mmu $views_dir/minuet_mmu_$corner.lib
