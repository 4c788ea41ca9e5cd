source [file join [file dirname [info script]] setup.tcl]

load_stage pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# MACROS BY MASTER AND NAME
proc find_macros {master_name include exclude count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match $include $name] || ($exclude ne "" && [string match $exclude $name])} {
      continue
    }
    lappend found $name
  }
  if {[llength $found] != $count} {
    error "macros: expected $count of $master_name matching $include, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set ways [find_macros $way_master $way_pattern "" 4]
set desc_data [find_macros $desc_data_master * $way_pattern 1]
set desc_tag [find_macros $desc_tag_master * "" 1]
set pdcs [find_macros $pdc_master * "" 2]

# PIN POSITIONS
proc pin_span {pattern} {
  set block [ord::get_db_block]
  set low 1e30
  set high -1e30
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set x [expr {double([lindex [$bterm getFirstPinLocation] 1]) / [$block getDbUnitsPerMicron]}]
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
  }
  return [list $low $high]
}

# The micro-TLB sits between the load0 and load1 pins, the walker under the L2
# pins and the descriptor loader under the sideband.
set way_centre [expr {([lindex [pin_span rsp_load0_*] 1] + [lindex [pin_span req_load1_*] 0]) / 2}]
set pdc_centre [expr {[tcl::mathop::+ {*}[pin_span l2_*]] / 2}]
set desc_centre [expr {[tcl::mathop::+ {*}[pin_span sb_*]] / 2}]

# GROUPS
# Every macro has its signal pins on the west side with the read data at the
# south end. R180 turns the pins east and MX keeps them west, and both bring the
# read data to the north end, next to the logic. Each pair faces one channel.
proc macro_width {name} {
  set block [ord::get_db_block]
  return [expr {double([[[$block findInst $name] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
}

proc pair {east_facing west_facing channel} {
  return [list [list $east_facing R180 0.0] [list $west_facing MX $channel]]
}

set groups [list \
  [list pdc $pdc_centre [pair [lindex $pdcs 0] [lindex $pdcs 1] $pdc_channel]] \
  [list ways $way_centre [concat [pair [lindex $ways 0] [lindex $ways 1] $way_channel] \
                                 [pair [lindex $ways 2] [lindex $ways 3] $way_channel]]] \
  [list desc $desc_centre [pair $desc_tag $desc_data $desc_channel]]]

proc group_width {members} {
  set width 0.0
  foreach member $members {
    lassign $member name orient gap
    set width [expr {$width + $gap + [macro_width $name]}]
  }
  return $width
}

# Each group is centred on its pins, then pushed apart and into the core.
set starts {}
set previous_end -1e30
foreach group $groups {
  lassign $group label centre members
  set start [expr {max($centre - [group_width $members] / 2, $core_lx, $previous_end + $macro_group_gap)}]
  lappend starts $start
  set previous_end [expr {$start + [group_width $members]}]
}
set next_start 1e30
for {set i [expr {[llength $groups] - 1}]} {$i >= 0} {incr i -1} {
  set members [lindex $groups $i 2]
  set start [expr {min([lindex $starts $i], $core_ux - [group_width $members], $next_start - $macro_group_gap - [group_width $members])}]
  if {$start < $core_lx - 0.001} {
    error "macros: the macro row does not fit in the core width"
  }
  lset starts $i $start
  set next_start $start
}

# PLACEMENT
set channels {}
foreach group $groups start $starts {
  lassign $group label centre members
  set x $start
  set top $core_ly
  foreach member $members {
    lassign $member name orient gap
    set x [expr {$x + $gap}]
    place_macro -macro_name $name -location [list $x $core_ly] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macros: %-8s %-28s %-4s at %8.3f %8.3f" $label $name $orient \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {$gap > 0} {
      set height [expr {max($top, double([$box yMax]) / $dbu)}]
      lappend channels [list $east_edge [expr {double([$box xMin]) / $dbu}] $height]
    }
    set top [expr {double([$box yMax]) / $dbu}]
    set east_edge [expr {double([$box xMax]) / $dbu}]
    set x $east_edge
  }
}

# KEEP-OUTS
# The placer would fill the channels and crowd their mouths; soft blockages keep
# global placement out and leave room for buffers that repairs add later.
foreach channel $channels {
  lassign $channel low high top
  set blockage [odb::dbBlockage_create $block \
    [expr {round($low * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round(($top + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# TAPS
# Rows are cut around the macros here, so the taps follow the macros.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
