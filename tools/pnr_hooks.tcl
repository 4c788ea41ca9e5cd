# TIMING AIM
# Port delays are fixed budgets of the core, not shares of the period.
set_signoff_aim -ports 0

# RESET GATES
# The AND gates that hold the ready outputs low in reset stay as written.
set_opt_config -keep_reset_gates 1

# ROUTED DESIGN CHECKS
# Opens and dead ends by metal alone, then the router's rule check with the
# fillers in place. Either kind of fault stops the stage.
proc check_routed_design {report} {
  set faults [check_wiring -verbose]
  detailed_route -check_only -output_drc $report
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
  puts "finish: $faults wiring faults, $markers rule markers"
  if {$faults > 0 || $markers > 0} {
    error "finish: the routed design has $faults wiring faults and $markers rule markers (see $report)"
  }
}
