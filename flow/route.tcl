source [file join [file dirname [info script]] setup.tcl]

define_corner_scenes

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -case_ports

# SCAN ENABLE
# Case analysis holds scan_en in both modes, so the timer sees no edge on its
# tree and the repair above leaves its slew alone. Sign-off limits that slew
# all the same, so the tree is repaired once more with the port free. That
# repair buffers every net near its limit, the long rst_n net too, so it comes
# before the timing repairs.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]

repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells -hold_margin $hold_margin

# LEGALISATION
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

# ANTENNAS
# The kit's LEF states no antenna rules, so the check finds nothing here. It
# has no diode cell either, so a repair would take bridges alone.
if {[check_antennas -report_file $build_dir/route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

# REPORTS ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_tns
report_tns -min
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage global_route

set slack [worst_slack -max]
if {$slack < $route_start_slack} {
  error "route: setup slack $slack ps on global routes is below $route_start_slack ps; detailed routing is not started"
}

# DETAILED ROUTE
set_thread_count [env_or ROUTE_THREADS $threads]
detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/route_drc.rpt -verbose 1
set_thread_count $threads

save_stage route
