# PARASITICS OF A ROUTED LAYOUT
# The extraction that sign-off runs, from the DEF, for the open tool: the kit's rules, with the via resistances of
# the platform's RC file in ohms. The layout tool's own extraction read the worst B0 1.1 path 8.5 ps below sign-off's,
# this one within 0.3 ps. The kit has one set of rules, which serves every corner.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_layout_lefs $platform_dir
read_def $::env(DEF)

set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
