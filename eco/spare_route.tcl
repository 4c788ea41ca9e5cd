# RELEASE 1.4: ROUTING OF AN EDITED DATABASE
# Environment: EDIT_STAGE (the stage that the edit saved: spares or control_eco), BUILD, and those of flow/setup.tcl.
# The router keeps every wire that the edit left and draws the nets that have none. Antenna faults on them are
# repaired and routed again, at most three rounds; the finishing stage then checks the whole layout.
source [file join [file dirname [info script]] .. flow setup.tcl]

define_corner_scenes
load_stage [env_or EDIT_STAGE ""]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_thread_count [env_or ROUTE_THREADS $threads]
detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
  puts "route: round $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  repair_antennas
  detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/route_drc.rpt -verbose 1
}
set_thread_count $threads

save_stage route
