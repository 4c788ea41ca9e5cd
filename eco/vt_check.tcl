# RELEASE 1.2: TIMING AFTER THE SWAP
# One mode at one corner, in a session of its own, on the finished database and the wires extracted from the 1.1
# layout, which are unchanged. The wires are read ahead of the constraints, as in the swap. Setup must keep
# MIN_SETUP ps and hold 0.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

set build_dir $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set min_setup $::env(MIN_SETUP)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_libraries $platform_dir $corner
read_db $build_dir/finish.odb
read_spef $build_dir/parasitics.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOKS)
time_extracted_wires

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "vt_check: %s %s setup %.1f ps (at least %s), hold %.1f ps" $mode $corner $setup $min_setup $hold]
if {$setup < $min_setup || $hold < 0} {
  puts "$line: FAIL"
  exit 1
}
puts "$line: PASS"
