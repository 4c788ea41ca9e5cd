# Setup slack of every endpoint of a routed database, at one corner in functional mode, on the wires extracted as
# sign-off extracts them. The period and budgets are those of the SDC under CLK_PERIOD_PS.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_libraries $platform_dir $::env(CORNER)
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOKS)
time_extracted_wires

# ENDPOINTS
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $::env(OUT)
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(OUT)]_paths.txt
