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

# The edit's own nets (EDIT_STAGE_nets.txt: the tie and leaf nets of the base, or the nets that a change touched) go
# first and without timing, so that they keep to their guides' layers and shun their neighbours. Timed, they have the
# slack to run beside any wire: on the grade, a CONTROL net beside a unified-TLB net added 2.1 fF to it and took its
# path from 19.7 to 10.0 ps; routed this way the coupling was 0.6 fF.
set edit_nets_file $build_dir/[env_or EDIT_STAGE ""]_nets.txt
if {![file exists $edit_nets_file]} {
  puts "route: FAIL no list of the edit's nets, $edit_nets_file"
  exit 1
}
set edit_nets [split [string trim [read [open $edit_nets_file]]] \n]
puts "route: [llength $edit_nets] nets of the edit routed first, without timing"
proc route_edit {} {
  detailed_route -first_nets $::edit_nets -no_timing -droute_end_iter $::route_iterations \
    -output_drc $::build_dir/route_drc.rpt -verbose 1
}
set_thread_count [env_or ROUTE_THREADS $threads]
route_edit
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
  puts "route: round $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  repair_antennas
  route_edit
}
set_thread_count $threads

save_stage route
