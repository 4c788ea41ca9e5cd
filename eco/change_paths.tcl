# RELEASE 1.4: TIMING OF THE PATHS THAT THE CHANGE MADE OR LENGTHENED
# One mode at one corner on a change's finished database and its extraction, read as eco/vt_check.tcl reads them.
# Every path through the change passes through the driver of a net that the change touched (control_eco_nets.txt:
# the new nets, the old next states that now enter the patch, the register outputs that it reads, and the tie nets
# that its spares left) or through an output of a spare that it used (control_eco.tsv). The worst setup slack over
# those pins must keep MIN_SETUP ps: the level's guard after the swap (25 ps on A0 and B0, 15 ps on the grade).
# Pins with no timed path (the tie cells) are counted apart; a list with no timed pin fails.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

set build_dir $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set min_setup $::env(MIN_SETUP)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "change_paths: FAIL $message"
  exit 1
}

read_libraries $platform_dir $corner
read_db $build_dir/finish.odb
read_spef $build_dir/parasitics.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOKS)
time_extracted_wires
set block [ord::get_db_block]

# The drivers of the touched nets, and the outputs of the spares used.
set pins [dict create]
foreach file {control_eco_nets.txt control_eco.tsv} {
  if {![file exists $build_dir/$file]} {
    fail "no $build_dir/$file"
  }
}
set names [split [string trim [read [open $build_dir/control_eco_nets.txt]]] \n]
if {[llength $names] == 0} {
  fail "control_eco_nets.txt lists no net"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name of control_eco_nets.txt is not in the layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
    }
  }
}
set rows [lrange [split [string trim [read [open $build_dir/control_eco.tsv]]] \n] 1 end]
if {[llength $rows] == 0} {
  fail "control_eco.tsv lists no gate"
}
foreach row $rows {
  set fields [split $row \t]
  if {[llength $fields] != 4} {
    fail "control_eco.tsv line not read: $row"
  }
  set inst [$block findInst [lindex $fields 2]]
  if {$inst eq "NULL"} {
    fail "spare [lindex $fields 2] of control_eco.tsv is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [lindex $fields 0]
    }
  }
}

set worst ""
set worst_slack 1e30
set timed 0
set untimed 0
dict for {name what} $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "pin $name is not in the timing graph"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr untimed
    continue
  }
  incr timed
  if {$slack < $worst_slack} {
    set worst $name
    set worst_slack $slack
  }
}
if {$timed == 0} {
  fail "no pin of the change has a timed path"
}
report_checks -path_delay max -through [get_pins $worst] -fields {slew cap fanout} -digits 1
set line [format "change_paths: %s %s setup %.1f ps through %s (at least %s), %d pins timed, %d with no timed path" \
  $mode $corner $worst_slack $worst $min_setup $timed $untimed]
if {$worst_slack < $min_setup} {
  puts "$line: FAIL"
  exit 1
}
puts "$line: PASS"
