source [file join [file dirname [info script]] .. flow setup.tcl]

load_stage eco_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The router keeps the A0 wires that are left and draws the nets that lost theirs.
set_thread_count [env_or ROUTE_THREADS $threads]
detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/route_drc.rpt -verbose 1
set_thread_count $threads

save_stage route
