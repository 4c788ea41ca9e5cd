# Hold buffers of a routed database by endpoint class, with the clock arrivals at launch and capture that make each
# class need them. Each buffer is judged by the worst minimum path through it at the fast corner.
# Environment: DEF and SPEF, or ODB; OUT (the report, OUT.paths); SLACK_PS (default 60); PREFIX (default hold);
# PLATFORM_DIR.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : "hold"}]

# LIBRARIES AND LAYOUT
# A routed DEF is timed with its extracted SPEF; a stage database (ODB) of the layout tool with wires estimated from the
# placement.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_libraries $platform FF
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_layout_lefs $platform
  read_def $::env(DEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ODB)]} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# WORST HOLD PATH OF EACH ENDPOINT
# One expanded report of the worst hold path to every endpoint that keeps under SLACK_PS of hold slack. Each buffer is
# counted once, on the first (worst) path that passes it; the report gives the clock arrival at the launch and capture
# pins and the last clock gate on each side.
set slack_limit [expr {[info exists ::env(SLACK_PS)] ? $::env(SLACK_PS) : 60}]
sta::redirect_file_begin $::env(OUT).paths
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
  -format full_clock_expanded -digits 2
sta::redirect_file_end
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    incr count
  }
}
puts "hold buffers: $count"
