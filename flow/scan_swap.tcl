source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# SWAP
# The kit's scan flops have no pin in common count with the plain ones, so each
# flop is rebuilt under its own name with the same nets; SI is tied by the
# stitch after the first placement.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    dict lappend kept $master_name [$inst getName]
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped to scan flops"
set unexpected {}
dict for {master_name names} $kept {
  puts "scan: [llength $names] $master_name left out: [lrange $names 0 19]"
  if {![string match DFFASRHQN* $master_name]} {
    lappend unexpected $master_name
  }
}
if {[llength $unexpected] > 0} {
  error "scan: flops with no scan twin: $unexpected"
}

save_stage scan_swap
