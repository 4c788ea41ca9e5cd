set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_libraries $platform $corner
read_layout_lefs $platform
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CLOCK PARASITICS
# The timer reads a SPEF of another layout, or a cut one, with warnings only, and times each net that it misses as a
# bare pin. A clock net without parasitics would shift every latency behind it, so the script stops here.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set bare_clock_nets 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$name in $clock_ports || ([llength $pin] > 0 && [sta::is_clock $pin])} {
    puts "FAIL clock net of $name has no parasitics in $::env(SPEF)"
    incr bare_clock_nets
  }
}
if {$bare_clock_nets} {
  exit 1
}
