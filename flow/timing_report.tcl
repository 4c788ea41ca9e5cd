source [file join [file dirname [info script]] setup.tcl]

set stage [env_or STAGE detail_place]
set mode [env_or MODE func]
load_stage $stage
read_constraints
estimate_parasitics -placement

# WORST SLACK BY CLOCK
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -path_group $clock_name]
    if {[llength $paths] == 0} {
      puts [format "slack: %-5s %-8s %-3s untimed" $mode $clock_name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts [format "slack: %-5s %-8s %-3s %8.1f ps at %s" $mode $clock_name $kind \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# WORST ENDPOINTS BY UNIT
# The unit is the first level of the flattened instance name; ports stand alone.
set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set pin [$path pin]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set unit port
  } else {
    set instance [lindex [split $name /] 0]
    set unit [expr {[string first . $instance] < 0 ? "top" : [lindex [split $instance .] 0]}]
  }
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
  if {$slack < 0} {
    dict incr failing $unit
  } elseif {![dict exists $failing $unit]} {
    dict set failing $unit 0
  }
}
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts [format "unit: %-5s %-16s %8.1f ps  %5d failing  %s" $mode $unit $slack [dict get $failing $unit] $name]
}

# PORTS BY INTERFACE
foreach prefix {req_ rsp_ l2_ sb_ ahb_ scan_} {
  foreach {kind direction} {from input to output} {
    set ports [get_ports -quiet ${prefix}* -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      continue
    }
    set paths [find_timing_paths -path_delay max -$kind $ports -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "ports: %-5s %-5s %-6s untimed" $mode ${prefix}* $direction]
      continue
    }
    set path [lindex $paths 0]
    puts [format "ports: %-5s %-5s %-6s %8.1f ps at %s" $mode ${prefix}* $direction \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_tns
report_wns

# CONGESTION
if {[env_or CONGESTION 0]} {
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/${stage}_congestion.rpt
}

# POWER GRID
# An estimate only: every input toggles at 0.2 and the macros draw what their
# Liberty gives; sign-off's drop check uses the workload's activity.
if {[env_or IR 0]} {
  set_power_activity -input -activity 0.2
  set_power_activity -input_port [get_ports clk] -activity 2
  set_power_activity -input_port [get_ports fab_clk] -activity 2
  report_power
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $build_dir/${stage}_$net.voltage.csv
  }
}
