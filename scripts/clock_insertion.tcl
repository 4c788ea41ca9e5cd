source [file join [file dirname [info script]] routed_corner.tcl]

# REGISTER ARRIVALS
# Each rising-edge register of a clock, SRAMs aside, counts at the midpoint of its early and late arrival, as the port
# budgets count. The mean of these must equal the budgets' own reference, or the earliest and latest printed beside it
# would belong to another set of registers.
set failures 0
foreach clock {clk fab_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $clock: no register is clocked"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set reference [mean_clock_arrival $clock]
  if {abs($mean - $reference) > 0.05} {
    puts [format "FAIL %s: mean of %d registers %.2f ps, the budgets count from %.2f ps" \
      $clock [llength $arrivals] $mean $reference]
    incr failures
  }
  puts [format "insertion: %-8s %s mean %6.1f min %6.1f max %6.1f ps, %d registers" $clock $corner $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

if {$failures} {
  exit 1
}
