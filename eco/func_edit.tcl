# FUNCTIONAL ECO OF RELEASE 1.1: THE NETLIST EDIT
# Environment: START_DB (a revision's 1.0 final database), BUILD (the 1.1 revision's folder), and those of
# flow/setup.tcl. The RTL change (eco/rtl_1.1.patch) is made on the routed 1.0 database by query, with the cells found
# from the registers that the change names, never from gate or net names:
#   1. u_ahb_slave.cap_window_q goes. Its value is taken as 0: every gate that reads it is simplified, gates left with
#      no load are removed, and the scan chain that ran through it is joined across it.
#   2. Every use of u_ahb_slave.error_first_q in the response logic becomes error_first_q && fab_sync_rst_n.
#   3. The AHB response ports are gated by fab_sync_rst_n ahead of their port buffers, which stay: the inverter from
#      each response flop becomes a NOR2 (hrdata, hresp) or a NAND2 (hreadyout).
# Unchanged cells are locked; a resized cell keeps its place and orientation where its row has room; added cells are
# placed beside their pins. The nets whose pins changed lose their wires for the routing stage.
source [file join [file dirname [info script]] .. flow setup.tcl]

define_corner_scenes
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The B0 timing ECO left its registers and clock cells dont_touch in the database; this script holds cells by locking
# them and edits only the cells named above, so the flag is cleared.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

remove_fillers
global_route -congestion_report_file $build_dir/func_congestion.rpt
global_route -start_incremental

set status [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

set touched_nets [dict create]
set removed {}
set resized {}
set added {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched_nets [$net getName] $net
  }
}
proc fail {message} {
  puts "func: FAIL $message"
  exit 1
}
proc one_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}
proc kind {inst} {
  regexp {^([A-Z]+[0-9]*)(x|xp)} [[$inst getMaster] getName] -> kind
  return $kind
}
proc flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  return $vt
}
proc master {name} {
  set m [$::db findMaster $name]
  if {$m eq "NULL"} {
    fail "no cell $name"
  }
  return $m
}

# Replace INST by a cell of MASTER under the same name, with PINS mapping the new pin names to nets. The new cell keeps
# the old one's origin and orientation where it fits; otherwise it is left for detailed placement to put beside it.
proc replace {inst master_name pins} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set old_width [[$inst getMaster] getWidth]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block [master $master_name] $name]
  dict for {pin net} $pins {
    [$new findITerm $pin] connect $net
    touch $net
  }
  $new setOrient $orient
  $new setLocation {*}$location
  set fits 1
  if {[[$new getMaster] getWidth] > $old_width} {
    set box [$new getBBox]
    foreach other [$::block getInsts] {
      if {$other eq $new || [[$other getMaster] isBlock]} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        set fits 0
        break
      }
    }
  }
  $new setPlacementStatus [expr {$fits ? "LOCKED" : "PLACED"}]
  lappend ::resized "$name $old $master_name[expr {$fits ? {} : { (placed again)}}]"
  return $new
}

proc remove {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Add a cell of MASTER named NAME with PINS, at the mean of the pins it connects to.
proc add {name master_name pins} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  set xs 0
  set ys 0
  set count 0
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set box [[$iterm getInst] getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added "$name $master_name"
  return $inst
}

# THE SYNCHRONISED FABRIC RESET
# fab_sync_rst_n is the output of the fabric reset synchroniser's scan multiplexer; its net is followed through any
# buffers to the one that feeds the AHB slave's gates.
set second [one_inst {u_fabric_reset.u_second}]
set sync_net ""
foreach iterm [loads [[output_iterm $second] getNet]] {
  set inst [$iterm getInst]
  if {[string match {AO*} [kind $inst]]} {
    set sync_net [[output_iterm $inst] getNet]
  }
}
if {$sync_net eq ""} {
  fail "no multiplexer after u_fabric_reset.u_second"
}
while {[llength [loads $sync_net]] == 1 && [kind [[lindex [loads $sync_net] 0] getInst]] eq "BUF"} {
  set sync_net [[output_iterm [[lindex [loads $sync_net] 0] getInst]] getNet]
}
puts "func: fab_sync_rst_n is net [$sync_net getName]"

# 1. CAP_WINDOW_Q
# The flop's inverted output, followed through inverters, gives nets of known value. Each gate that reads one is
# simplified by the rules below; a kind without a rule stops the script.
set window [one_inst {u_ahb_slave.cap_window_q*}]
set qn [[$window findITerm QN] getNet]
set si_net [[$window findITerm SI] getNet]
set known [dict create [$qn getName] 1]
set queue [list $qn]
foreach iterm [loads $qn] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    # The next flop of the chain takes the removed flop's scan input.
    $iterm disconnect
    $iterm connect $si_net
    touch $si_net
    puts "func: scan chain joined at [[$iterm getInst] getName] across [$window getName]"
  }
}
remove $window
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set value [dict get $known [$net getName]]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set k [kind $inst]
    set vt [flavour $inst]
    set out [[output_iterm $inst] getNet]
    set pins [dict create]
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        dict set pins [[$other getMTerm] getName] [$other getNet]
      }
    }
    set result ""
    switch -glob -- "$k:$value" {
      INV:* { set result [expr {!$value}] }
      AND*:0 { set result 0 }
      NAND*:0 { set result 1 }
      OA21:0 {
        set keep [expr {$pin eq "A1" ? "A2" : "A1"}]
        replace $inst AND2x2_ASAP7_75t_$vt [dict create A [dict get $pins $keep] B [dict get $pins B] Y $out]
      }
      OA211:0 {
        set keep [expr {$pin eq "A1" ? "A2" : "A1"}]
        replace $inst AND3x2_ASAP7_75t_$vt [dict create A [dict get $pins $keep] B [dict get $pins B] C [dict get $pins C] Y $out]
      }
      default {
        # A gate whose only load is a removed flop goes with the sweep below.
        if {[llength [loads $out]] == 0} {
          continue
        }
        fail "no rule for [$inst getName] ([[$inst getMaster] getName]) with $pin at $value"
      }
    }
    if {$result ne ""} {
      dict set known [$out getName] $result
      lappend queue $out
      remove $inst
    }
  }
}
# Sweep: gates that drove a net of this change and now drive nothing. Registers are never swept.
set swept 1
while {$swept} {
  set swept 0
  set candidates [dict create]
  foreach net [dict values $touched_nets] {
    if {[$block findNet [$net getName]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set candidates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  foreach inst [dict values $candidates] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set outputs 0
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
          incr driven
        }
      }
    }
    if {$outputs > 0 && $driven == 0} {
      remove $inst
      set swept 1
    }
  }
}

# A net of known value that still has a load would be a gate left reading a constant.
dict for {name value} $known {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [loads $net]] > 0} {
    fail "net $name of known value $value still has [llength [loads $net]] loads"
  }
}

# 2. ERROR_FIRST_Q
# Its loads, except the next flop's scan input, read error_first_q && fab_sync_rst_n: through the inverter that the
# netlist has after the flop, loads of the true value get an AND2 and loads of the inverted value a NAND2.
set error_first [one_inst {u_ahb_slave.error_first_q*}]
set error_qn [[$error_first findITerm QN] getNet]
set true_net ""
set inverted_loads {}
foreach iterm [loads $error_qn] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  if {[kind $inst] eq "INV" && $true_net eq ""} {
    set true_net [[output_iterm $inst] getNet]
  } else {
    lappend inverted_loads $iterm
  }
}
if {$true_net eq ""} {
  fail "no inverter after [$error_first getName]"
}
set true_loads [loads $true_net]
set gated [odb::dbNet_create $block eco_error_first_gated]
set gated_n [odb::dbNet_create $block eco_error_first_gated_n]
foreach iterm $true_loads {
  $iterm disconnect
  $iterm connect $gated
}
foreach iterm $inverted_loads {
  $iterm disconnect
  $iterm connect $gated_n
}
add eco_error_first_gate AND2x2_ASAP7_75t_R [dict create A $true_net B $sync_net Y $gated]
add eco_error_first_gate_n NAND2xp5_ASAP7_75t_R [dict create A $true_net B $sync_net Y $gated_n]
puts "func: error_first_q gated for [llength $true_loads] true and [llength $inverted_loads] inverted loads"

# 3. AHB RESPONSE PORTS
# Each response port keeps its port buffer; the inverter between its response flop and that buffer takes the gate:
# hrdata and hresp = !QN && fab_sync_rst_n, a NOR2 of QN and the inverted reset; hreadyout = !QN || !fab_sync_rst_n,
# a NAND2 of QN and the reset. One inverter of fab_sync_rst_n feeds the 33 NOR2 gates.
set port_reset_n [odb::dbNet_create $block eco_fabric_reset_n]
set port_gates {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {ahb_hrdata*} $name] && $name ne "ahb_hresp" && $name ne "ahb_hreadyout"} {
    continue
  }
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [kind [lindex $drivers 0]] ne "BUF"} {
    fail "port $name has no single port buffer"
  }
  set in_net [[[lindex $drivers 0] findITerm A] getNet]
  set inverter ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || [kind $inverter] ne "INV" || [llength [loads $in_net]] != 1} {
    fail "$name has no inverter of its own behind the port buffer"
  }
  set flop_net [[$inverter findITerm A] getNet]
  if {$name eq "ahb_hreadyout"} {
    lappend port_gates [replace $inverter NAND2xp5_ASAP7_75t_[flavour $inverter] [dict create A $flop_net B $sync_net Y $in_net]]
  } else {
    lappend port_gates [replace $inverter NOR2xp33_ASAP7_75t_[flavour $inverter] [dict create A $flop_net B $port_reset_n Y $in_net]]
  }
}
if {[llength $port_gates] != 34} {
  fail "[llength $port_gates] AHB response ports gated, not 34"
}
add eco_fabric_reset_inverter INVx4_ASAP7_75t_R [dict create A $sync_net Y $port_reset_n]

# PLACEMENT
# Only added cells and resized cells that did not fit move; every other cell is locked.
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

foreach net [dict values $touched_nets] {
  if {[$block findNet [$net getName]] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/func_congestion.rpt

set report [open $build_dir/func_changes.txt w]
foreach {title items} [list added $added removed $removed resized $resized] {
  puts $report "$title [llength $items]"
  foreach item $items {
    puts $report "  $item"
  }
}
puts $report "nets rerouted [dict size $touched_nets]"
close $report
puts "func: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [dict size $touched_nets] nets to route again"

estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
save_stage func_edit
