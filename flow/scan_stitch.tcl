source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST TRACING
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The clock root of a register: through clock gates by their CLK pin and
# through buffers and inverters by their one input.
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  if {[dict exists $::root_of_net [$net getName]]} {
    return [dict get $::root_of_net [$net getName]]
  }
  lassign [driver_of $net] kind driver
  set root none
  if {$kind eq "port"} {
    set root $driver
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [[$driver getMTerm] getName] ne "QN"} {
      set root [clock_root $clock_pin]
    } elseif {[set input [single_input $inst]] ne ""} {
      set root [clock_root $input]
    }
  }
  dict set ::root_of_net [$net getName] $root
  return $root
}
set root_of_net [dict create]

# What drives a data pin, through buffers and inverters: a register, a port or logic.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind ne "pin"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list register [$inst getName]]
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return [list logic ""]
    }
    set net [$input getNet]
  }
  return [list none ""]
}

# SCAN FLOPS
set flops {}
set domain_of [dict create]
set place_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lappend flops $name
  dict set domain_of $name [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict set place_of $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set registers [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}

# SYNCHRONISERS
# A first stage takes a register of another clock or an asynchronous input and
# feeds one register alone. It is stitched straight into that second stage, so
# that its output still feeds one register and no chain can end on it. Other
# registers that take data from another clock hold handshake data and are
# chained as usual.
proc loads_behind {net} {
  set found {}
  set todo [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $todo] > 0} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [single_input $inst]
      if {$input ne "" && [$inst findITerm CLK] eq "NULL"} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    if {[llength [$current getBTerms]] > 0} {
      lappend found port
    }
  }
  return $found
}

set second_of [dict create]
set held 0
foreach name $flops {
  set inst [$block findInst $name]
  lassign [data_source [$inst findITerm D]] kind source
  if {!(($kind eq "port" && $source in $asynchronous_inputs)
        || ($kind eq "register" && [dict get $registers $source] ne [dict get $domain_of $name]))} {
    continue
  }
  set loads [loads_behind [[$inst findITerm QN] getNet]]
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && $load ne "port" && [[$load getMTerm] getName] eq "D"
      && [dict exists $domain_of [[$load getInst] getName]]} {
    dict set second_of $name [[$load getInst] getName]
  } else {
    incr held
  }
}
set seconds [dict values $second_of]

# CHAIN COUNT
# Each clock gets chains of its own; spare chains go to the clock whose chains
# are longest.
set by_domain [dict create]
foreach name $flops {
  dict lappend by_domain [dict get $domain_of $name] $name
}
if {[dict exists $by_domain none]} {
  error "scan: [llength [dict get $by_domain none]] scan flops have no clock from a port"
}
set chains_of [dict create]
set total 0
dict for {domain names} $by_domain {
  set count [expr {int(ceil([llength $names] / double($scan_chain_max)))}]
  dict set chains_of $domain $count
  incr total $count
}
if {$total > $scan_chain_count} {
  error "scan: [llength $flops] scan flops need $total chains of at most $scan_chain_max, more than $scan_chain_count"
}
while {$total < $scan_chain_count && $total < [llength $flops]} {
  set longest ""
  set longest_length 0
  dict for {domain names} $by_domain {
    set length [expr {double([llength $names]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr total
}

# ORDER BY LOCATION
# A clock's flops are cut into vertical strips, one a chain, and each strip is
# walked in bands of rows from the top down, turning at every band, so that it
# ends near the scan pins at the foot of the west edge.
set band_height 2.7
proc by_x {a b} {
  return [expr {[lindex [dict get $::place_of $a] 0] < [lindex [dict get $::place_of $b] 0] ? -1 : 1}]
}
proc by_band {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $b 0] - [lindex $a 0]}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
}
proc snake {names} {
  set keyed {}
  foreach name $names {
    lassign [dict get $::place_of $name] x y
    set band [expr {int(floor($y / $::band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  set ordered {}
  foreach item [lsort -command by_band $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# GROUPS BY CLOCK GATE
# Within a strip the flops behind one clock gate follow each other, and the
# groups are walked in the same bands by their centres. A shift step between
# two branches of the tree meets their skew and costs hold buffers, so the
# chain changes branch only between groups.
proc gate_of {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  lassign [driver_of [$net getNet]] kind driver
  if {$kind eq "pin" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return root
}
proc snake_by_gate {names} {
  set groups [dict create]
  foreach name $names {
    dict lappend groups [gate_of $name] $name
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $members {
      lassign [dict get $::place_of $name] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {int(floor($sum_y / [llength $members] / $::band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $gate]
  }
  set ordered {}
  foreach item [lsort -command by_band $keyed] {
    lappend ordered {*}[snake [dict get $groups [lindex $item 2]]]
  }
  return $ordered
}

set chains {}
dict for {domain names} $by_domain {
  set leaders {}
  foreach name $names {
    if {$name ni $seconds} {
      lappend leaders $name
    }
  }
  set count [dict get $chains_of $domain]
  set per_chain [expr {double([llength $names]) / $count}]
  set strips {}
  set strip {}
  set filled 0
  foreach name [lsort -command by_x $leaders] {
    lappend strip $name
    incr filled [expr {[dict exists $second_of $name] ? 2 : 1}]
    if {$filled >= round($per_chain * ([llength $strips] + 1)) && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  foreach strip $strips {
    set chain {}
    foreach name [snake_by_gate $strip] {
      lappend chain $name
      if {[dict exists $second_of $name]} {
        lappend chain [dict get $second_of $name]
      }
    }
    lappend chains [list $domain $chain]
  }
}

# STITCH
proc output_net {inst_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# A scan output may still hang on a tie cell from synthesis; that cell goes
# once nothing else uses it.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set report [open $build_dir/scan_chains.txt w]
set index 0
foreach item $chains {
  lassign $item domain chain
  set previous [port_net scan_in\[$index\]]
  foreach name $chain {
    [[$block findInst $name] findITerm SI] connect $previous
    set previous [output_net $name]
  }
  drive_port scan_out\[$index\] $previous
  set last [lindex $chain end]
  if {[dict exists $second_of $last]} {
    error "scan: chain $index ends on the synchroniser first stage $last"
  }
  puts $report [list $index $domain [llength $chain] [lindex $chain 0] $last]
  puts [format "scan: chain %2d on %-8s %4d flops, %s to %s" $index $domain [llength $chain] [lindex $chain 0] $last]
  incr index
}
close $report
puts "scan: [llength $flops] flops in $index chains, [dict size $second_of] synchroniser first stages, $held registers of held data from another clock"

save_stage scan_stitch
