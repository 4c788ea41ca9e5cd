source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set views_dir $::env(VIEWS)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views_dir/minuet_mmu_$corner.spef"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

read_libraries $platform_dir $corner
read_verilog $views_dir/minuet_mmu_sim.v
link_design minuet_mmu
read_spef $spef

# ANNOTATION
# Every driver whose net reaches another pin or a port must have parasitics. A
# driver with nothing on its net (an unused SRAM read bit, a full adder's
# inner carry) has no wire, so the extraction writes none for it.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # An output pin left unconnected has no net, which the timer gives as NULL.
  if {[llength $net] == 0 || $net eq "NULL"} continue
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    lappend missing $name
  }
}
puts "views: $corner parasitics, [expr {$unannotated - [llength $missing]}] drivers without a load and without parasitics"
foreach name [lrange $missing 0 19] {
  puts "views: FAIL $corner net of $name has loads but no parasitics"
}
if {[llength $missing] > 0} {
  error "views: $corner parasitics miss [llength $missing] loaded nets"
}
puts "views: $corner parasitics read back on the simulation netlist"
