# RELEASE 1.4, STEP 2: CONTROL BY A METAL-ONLY CHANGE
# Environment: START_DB (a level's spare-cell base), PATCH (the synthesised patch netlist of eco/control_patch.sv),
# BUILD, and those of flow/setup.tcl; ECO_MAP (optional) forces gates onto named spares, "gate spare ...".
# Each patch port is bound by query to a net of the layout: a port's net after its input buffer, a register's QN or
# the net on its D pin. Each gate of the patch takes an unused spare of its own kit cell, the nearest within reach of
# the pins that it connects; a gate with no such spare stops the stage, which adds no cell. The two CONTROL flops are
# spare scan flops, clocked from the nearest leaf of the core clock tree, with scan enable and scan input left tied.
# Only pins are reconnected: no cell is added, removed, resized or moved, and the fill stays.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

define_corner_scenes
read_db [env_or START_DB ""]
# The base's extraction (flow/extract.tcl), read ahead of the constraints as sign-off reads it, so that the register
# outputs that the patch reads are chosen by their slack on the base's own wires.
read_spef [env_or START_SPEF ""]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info procs time_extracted_wires] eq ""} {
  fail "the hooks give no way to time extracted wires as sign-off does"
}
time_extracted_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# REGISTERS BY NAME
# Registers keep the RTL name with a suffix from synthesis ("name$_DFF_P_"); escapes are dropped for the lookup.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z_]+_$} $name -> base]} {
    dict set registers $base $inst
  } else {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port's net after its input buffer, where it has one.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set inst [[lindex $loads 0] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# BINDINGS
# Patch input ports to layout nets, and patch output ports to the register pins that they take over.
set inputs [dict create]
set outputs [dict create]
foreach port {ahb_hsel ahb_hready ahb_hwrite scan_mode} {
  dict set inputs $port [port_net $port]
}
dict set inputs ahb_htrans_1 [port_net {ahb_htrans[1]}]
for {set i 0} {$i < 12} {incr i} {
  dict set inputs "ahb_haddr\[$i\]" [port_net "ahb_haddr\[$i\]"]
}
for {set i 0} {$i < 3} {incr i} {
  dict set inputs "ahb_hsize\[$i\]" [port_net "ahb_hsize\[$i\]"]
}
foreach {port sync} {fab_core u_core_reset_fabric core u_core_reset} {
  dict set inputs ${port}_pin_n [pin_net [register $sync.u_second] SETN]
  dict set inputs ${port}_second_n [pin_net [register $sync.u_second] QN]
}
foreach {port reg} {
  cap_core_d u_ahb_slave.cap_core_q
  hresp_d u_ahb_slave.ahb_hresp
  error_first_d u_ahb_slave.error_first_q
  cap_reg_3_d {u_ahb_slave.cap_reg_q[3]}
  {rdata_d[0]} {u_ahb_core_side.rdata_q[0]}
  {rdata_d[1]} {u_ahb_core_side.rdata_q[1]}
  hint_valid_d u_miss_unit.hint_valid
  load_state_0_d {u_desc_loader.state_q[0]}
  load_state_2_d {u_desc_loader.state_q[2]}
} {
  set inst [register $reg]
  set old [regsub {(\[[0-9]+\])?$} $port {_old\1}]
  dict set inputs $old [pin_net $inst D]
  dict set outputs $port [$inst findITerm D]
}
# A register's QN is a weak pin, so a load on it slows every path through it. Of the nets that carry its value, the
# QN and the outputs of buffers and inverters after it (up to three cells on), the one of the same value whose driver
# has the most setup slack at SS on the base takes the patch, if that slack is at least read_slack_min ps: a long wire
# on a scan flop's QN cost up to 56 ps (the grade's command state, 83 um in the first mapping), and the guard of 25 ps
# must be left after it. Otherwise the copy of either value with the most slack is read, a net of the inverse value
# through a spare inverter beside it, charged read_inverter_cost ps for that gate and its wire. Where every copy of
# the value lies on a critical path, an inverted branch off that path costs the critical path nothing.
set read_slack_min 100.0
set read_inverter_cost 50.0
proc setup_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        return [get_property $pin slack_max]
      }
    }
  }
  return -1e30
}
# Each net with its parity against the start net: 0 for the same value, 1 for the inverse.
proc value_nets {net} {
  set result {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry n parity
      lappend result $entry
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master -> kind]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$parity ^ ($kind eq "INV")}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $result
}
# Returns the net and its parity.
proc register_output {inst} {
  set same ""
  set same_slack -1e30
  set best ""
  set best_score -1e30
  foreach entry [value_nets [pin_net $inst QN]] {
    lassign $entry net parity
    set slack [setup_slack $net]
    if {!$parity && $slack > $same_slack} {
      set same $entry
      set same_slack $slack
    }
    set score [expr {$slack - ($parity ? $::read_inverter_cost : 0.0)}]
    if {$score > $best_score} {
      set best [list $net $parity $slack]
      set best_score $score
    }
  }
  if {$same ne "" && $same_slack >= $::read_slack_min} {
    set best [list {*}$same $same_slack]
  }
  lassign $best net parity slack
  puts [format "eco: %s read from %s%s (%.1f ps of setup slack on the base)" [$inst getName] [$net getName] \
    [expr {$parity ? " through a spare inverter" : ""}] $slack]
  return [list $net $parity]
}

set register_outputs [dict create]
set read_inverters {}
proc bind_register_output {port reg} {
  lassign [register_output [register $reg]] net parity
  if {$parity} {
    set inverse "${port}_inverse"
    dict set ::inputs $inverse $net
    dict set ::register_outputs $inverse 1
    set name read_inverter_[regsub -all {[^A-Za-z0-9_]} [string trim $port _] _]
    lappend ::read_inverters [list $name INVx2_ASAP7_75t_$::spare_flavour [list A $inverse Y $port]]
  } else {
    dict set ::inputs $port $net
    dict set ::register_outputs $port 1
  }
}
foreach {port reg width} {
  cmd_state_n u_cmd_unit.state_q 3
  cmd_reg_n u_ahb_core_side.cmd_reg 4
  cmd_bits_n u_ahb_core_side.cmd_bits 2
  load_op_n u_desc_loader.op_q 4
} {
  for {set i 0} {$i < $width} {incr i} {
    bind_register_output "$port\[$i\]" "$reg\[$i\]"
  }
}
bind_register_output cmd_from_ahb_n u_cmd_unit.from_ahb_q
dict set inputs lookup_d [pin_net [register u_desc_loader.lookup_q] D]

# PATCH NETLIST
# The two CONTROL flops join it as gates of the spare flop's cell, D from control_d and QN to control_n.
set patch_file [env_or PATCH ""]
set text [read [open $patch_file]]
set gates {}
foreach {all master name body} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {p pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [string trim $net]
  }
  lappend gates [list $name $master $pins]
}
if {[regexp {\n\s*assign\s} $text]} {
  fail "the patch has an assign statement, which no spare can carry"
}
set flop ${spare_flop}_ASAP7_75t_$spare_flavour
# Each flop's QN goes through a spare buffer beside it, since the bits reach the AHB slave, the command path, the miss
# unit and the loader, further than a scan flop's output can drive within the slew limit.
for {set i 0} {$i < 2} {incr i} {
  lappend gates [list control_q_$i $flop [list D "control_d\[$i\]" QN "control_q_n\[$i\]"]]
  lappend gates [list control_buffer_$i ${spare_buffer}_ASAP7_75t_$spare_flavour [list A "control_q_n\[$i\]" Y "control_n\[$i\]"]]
}
set gates [concat $gates $read_inverters]
puts "eco: [llength $gates] gates in the patch, [dict size $inputs] inputs and [dict size $outputs] outputs bound"

# the patch's own flop outputs are its inputs too
set patch_driven [dict create]
foreach gate $gates {
  lassign $gate name master pins
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} {
    fail "no cell $master"
  }
  foreach {pin net} $pins {
    set mterm [$m findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set patch_driven $net $name
    }
  }
}
foreach gate $gates {
  foreach {pin net} [lindex $gate 2] {
    if {![dict exists $inputs $net] && ![dict exists $patch_driven $net]} {
      fail "patch net $net is neither bound nor driven in the patch"
    }
  }
}

# PLACES
# A bound net stands where its driver is, an output where the register pin is. A gate that drives a register's D pin
# aims at that register, so that the old next state's path gains no long wire; every other gate aims at the mean of
# its pins' places, those of other gates included, found in a few rounds, with a register's QN counted three times, so
# that a register's output, which other paths share, gets a short wire.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  fail "net [$net getName] has no driver"
}
set fixed [dict create]
dict for {port net} $inputs {
  dict set fixed $port [net_place $net]
}
dict for {port iterm} $outputs {
  dict set fixed $port [centre [$iterm getInst]]
}
set aim [dict create]
foreach gate $gates {
  lassign $gate name master pins
  set xs 0
  set ys 0
  set n 0
  foreach {pin net} $pins {
    if {[dict exists $fixed $net]} {
      lassign [dict get $fixed $net] x y
      incr xs $x
      incr ys $y
      incr n
    }
  }
  dict set aim $name [expr {$n ? [list [expr {$xs / $n}] [expr {$ys / $n}]] : {}}]
}
set anchored [dict create]
foreach gate $gates {
  lassign $gate name master pins
  set m [[ord::get_db] findMaster $master]
  foreach {pin net} $pins {
    if {[[$m findMTerm $pin] getIoType] eq "OUTPUT" && [dict exists $outputs $net]} {
      dict set anchored $name [dict get $fixed $net]
      dict set aim $name [dict get $fixed $net]
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach gate $gates {
    lassign $gate name master pins
    if {[dict exists $anchored $name]} {
      dict set next $name [dict get $anchored $name]
      continue
    }
    set xs 0
    set ys 0
    set n 0
    foreach {pin net} $pins {
      set places {}
      if {[string match control_n* $net]} {
        # the CONTROL bits are static and take the long wires
      } elseif {[dict exists $register_outputs $net]} {
        lappend places [dict get $fixed $net] [dict get $fixed $net] [dict get $fixed $net]
      } elseif {[dict exists $fixed $net]} {
        lappend places [dict get $fixed $net]
      }
      foreach other $gates {
        if {[lindex $other 0] ne $name && ![string match control_n* $net] && [lsearch -exact [lindex $other 2] $net] >= 0 \
            && [dict get $aim [lindex $other 0]] ne ""} {
          lappend places [dict get $aim [lindex $other 0]]
        }
      }
      foreach place $places {
        incr xs [lindex $place 0]
        incr ys [lindex $place 1]
        incr n
      }
    }
    if {$n == 0} {
      dict set next $name [dict get $aim $name]
    } else {
      dict set next $name [list [expr {$xs / $n}] [expr {$ys / $n}]]
    }
  }
  set aim $next
}
dict for {name place} $aim {
  if {$place eq ""} {
    fail "gate $name connects to nothing placed"
  }
}

# SPARES
# The spare flops hang on leaves of the tree since the base; one used for CONTROL must be on the core clock with no
# clock gate above it, so the CONTROL flops take only such spares.
# A spare is free while every input but a flop's clock is on a tie net of the spares and no output has a net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm getSigType] eq "CLOCK"} {
      continue
    } elseif {[$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

set forced [dict create]
foreach {gate spare} [env_or ECO_MAP ""] {
  dict set forced $gate $spare
}
# Gates take their spares in order of their distance, in gates, from a register's D pin: those on the old next
# state's path first, since a spare further off costs them most.
set level [dict create]
set frontier {}
dict for {name place} $anchored {
  dict set level $name 0
  lappend frontier $name
}
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set pins [lindex [lsearch -inline -index 0 $gates $name] 2]
    foreach other $gates {
      set other_name [lindex $other 0]
      if {[dict exists $level $other_name]} {
        continue
      }
      set m [[ord::get_db] findMaster [lindex $other 1]]
      foreach {pin net} [lindex $other 2] {
        if {[[$m findMTerm $pin] getIoType] eq "OUTPUT" && [lsearch -exact $pins $net] >= 0} {
          dict set level $other_name [expr {[dict get $level $name] + 1}]
          lappend next $other_name
          break
        }
      }
    }
  }
  set frontier $next
}
set ordered {}
foreach gate $gates {
  lappend ordered [list [expr {[dict exists $level [lindex $gate 0]] ? [dict get $level [lindex $gate 0]] : 99}] $gate]
}
set gates_by_level {}
foreach entry [lsort -integer -index 0 $ordered] {
  lappend gates_by_level [lindex $entry 1]
}

set reach [expr {round($spare_reach * $dbu)}]
set used [dict create]
set mapping {}
foreach gate $gates_by_level {
  lassign $gate name master pins
  lassign [dict get $aim $name] ax ay
  set best ""
  set best_distance 1e30
  if {[dict exists $forced $name]} {
    set best [$block findInst [dict get $forced $name]]
    if {$best eq "NULL" || [[$best getMaster] getName] ne $master} {
      fail "gate $name ($master) is mapped onto [dict get $forced $name], which is no spare of that cell"
    }
    if {[dict exists $used [$best getName]] || ![spare_free $best]} {
      fail "gate $name is mapped onto [$best getName], which is already used"
    }
    lassign [centre $best] x y
    set best_distance [expr {abs($x - $ax) + abs($y - $ay)}]
  } else {
    if {![dict exists $spares $master]} {
      fail "no spare of $master for gate $name"
    }
    foreach inst [dict get $spares $master] {
      if {[dict exists $used [$inst getName]] || ![spare_free $inst]} {
        continue
      }
      if {[string match control_q_* $name]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne "clk"} {
          continue
        }
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      fail [format "no free spare of %s within %.1f um of (%.2f, %.2f) for gate %s" $master $spare_reach \
        [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] $name]
    }
  }
  dict set used [$best getName] $name
  lappend mapping [list $name $master $best $best_distance]
}

# CONNECTIONS
global_route -congestion_report_file $build_dir/control_eco_congestion_start.rpt
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
set new_nets [dict create]
proc patch_net {net} {
  if {[dict exists $::inputs $net]} {
    return [dict get $::inputs $net]
  }
  if {![dict exists $::new_nets $net]} {
    set name eco_control_[regsub -all {[^A-Za-z0-9_]} [string trim $net _] _]
    set layout_net [odb::dbNet_create $::block $name]
    if {$layout_net eq "NULL"} {
      fail "cannot create net $name"
    }
    dict set ::new_nets $net $layout_net
    if {[dict exists $::outputs $net]} {
      set iterm [dict get $::outputs $net]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $layout_net
    }
  }
  return [dict get $::new_nets $net]
}

foreach entry $mapping {
  lassign $entry name master spare distance
  set gate [lsearch -inline -index 0 $gates $name]
  foreach {pin net} [lindex $gate 2] {
    set iterm [$spare findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set layout_net [patch_net $net]
    $iterm connect $layout_net
    touch $layout_net
  }
}

# CLOCK OF THE CONTROL FLOPS
# Checked again here for a flop that ECO_MAP forced.
foreach entry $mapping {
  lassign $entry name master spare distance
  if {[string match control_q_* $name]} {
    set clock [[$spare findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne "clk"} {
      fail "[$spare getName] for $name is not clocked from clk without a clock gate"
    }
    puts "eco: $name on [$spare getName], clocked from [$clock getName]"
  }
}

# SCAN
# A spare flop that a change uses is a register of the design and joins a chain, by pins alone: each CONTROL flop goes
# in front of the chain flop nearest to it on its own clock leaf, so that its scan output meets no skew, and behind
# that flop's predecessor. It takes the predecessor's link on its scan input, drives the flop's scan input from its
# QN, and joins that flop's scan enable. The chain list of the base, walked and checked here, is written again with
# one more flop in each chain that took one.
set chain_file [file join [file dirname [env_or START_DB ""]] scan_chains.txt]
if {![file exists $chain_file]} {
  fail "no chain list $chain_file"
}
# The flop whose scan input a link net reaches, through buffers and inverters of the link (as the stitching left
# them); "" at a port, and "" where more than one scan input is reached.
proc chain_next {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}
set chain_lines {}
set chain_of [dict create]
foreach line [split [string trim [read [open $chain_file]]] \n] {
  lassign $line index clock length first last
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    fail "chain $index starts on $first, which is not in the layout"
  }
  set count 0
  while 1 {
    dict set chain_of [$inst getName] $index
    incr count
    if {[$inst getName] eq $last} {
      break
    }
    set next [chain_next [pin_net $inst QN]]
    if {$next eq "" || $count > $length} {
      fail "chain $index breaks after [$inst getName]"
    }
    set inst $next
  }
  if {$count != $length} {
    fail "chain $index holds $count flops, the chain list $length"
  }
  lappend chain_lines [list $index $clock $length $first $last]
}
set added [dict create]
foreach entry $mapping {
  lassign $entry name master spare distance
  if {![string match control_q_* $name]} {
    continue
  }
  set leaf [[$spare findITerm CLK] getNet]
  lassign [centre $spare] sx sy
  set best ""
  set best_distance 1e30
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $spare || ![dict exists $chain_of [$inst getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [[$si getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre $inst] x y
    set d [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no chain flop behind another on [$leaf getName] for $name"
  }
  set link [[$best findITerm SI] getNet]
  set enable [[$best findITerm SE] getNet]
  set own [[$spare findITerm QN] getNet]
  foreach {pin net} [list SI $link SE $enable] {
    set iterm [$spare findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $own
  touch $own
  set index [dict get $chain_of [$best getName]]
  dict set chain_of [$spare getName] $index
  dict incr added $index
  puts [format "eco: %s joins chain %d in front of %s (%.1f um), scan enable %s" $name $index [$best getName] \
    [expr {double($best_distance) / $dbu}] [$enable getName]]
}
set chains [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  lassign $line index clock length first last
  if {[dict exists $added $index]} {
    incr length [dict get $added $index]
  }
  puts $chains [list $index $clock $length $first $last]
}
close $chains

# WIRES OF THE TOUCHED NETS
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/control_eco_congestion.rpt

# REPORT
set report [open $build_dir/control_eco.tsv w]
puts $report "gate\tcell\tspare\tdistance_um"
foreach entry $mapping {
  lassign $entry name master spare distance
  puts $report [format "%s\t%s\t%s\t%.1f" $name $master [$spare getName] [expr {double($distance) / $dbu}]]
}
close $report
set nets [open $build_dir/control_eco_nets.txt w]
puts $nets [join [lsort [dict keys $touched]] \n]
close $nets
set left [dict create]
dict for {master insts} $spares {
  foreach inst $insts {
    if {[spare_free $inst] && ![dict exists $used [$inst getName]]} {
      dict incr left $master
    }
  }
}
puts "eco: [llength $mapping] spares used, [dict size $touched] nets to route again"
dict for {master count} $left {
  puts "eco: left $count $master"
}
save_stage control_eco
