# RELEASE 1.4, STEP 1: SPARE CELLS
# Environment: START_DB (a released routed database), BUILD (the level's 1.4 folder), and those of flow/setup.tcl.
# Islands of spare cells go into free sites of the routed layout, near the units that later changes touch. A site is
# free where the start has a filler. No start cell moves and none is removed; the fillers under the spares go, and the
# finishing stage fills around them again. Every spare input is tied low, by tie cells of the island's own, and no
# spare output is connected, so the tie nets are the only new wiring. The islands' contents, places and rules are
# argued in the plan (Spare cells and metal-only changes).
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

proc fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

define_corner_scenes
read_db [env_or START_DB ""]
# The start's extraction (flow/extract.tcl), read ahead of the constraints as sign-off reads it, so that the leaves
# that take spare flops are chosen by the slack of their registers on the start's own wires.
read_spef [env_or START_SPEF ""]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info procs time_extracted_wires] eq ""} {
  fail "the hooks give no way to time extracted wires as sign-off does"
}
time_extracted_wires
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]


# The B0 timing ECO left its registers, clock cells and clock nets dont_touch. Nothing here edits those cells, but the
# spare flops join clock leaves.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# FREE SITES
# Each row's occupied spans, from every cell that is not a filler. A site under a macro's halo, in a channel between
# macros or under a blockage counts as taken.
set fillers {}
set rows [$block getRows]
set row_by_y [dict create]
foreach row $rows {
  dict lappend row_by_y [lindex [$row getOrigin] 1] $row
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers $inst
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set keepout {}
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of one row: its extent less the taken spans and the keep-out boxes that cover it.
proc free_spans {row} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set cuts [dict get [dict merge [dict create $y0 {}] $::taken] $y0]
  foreach k $::keepout {
    lassign $k kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $ky1 > $y0} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  set spans {}
  set x [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set end [expr {min($c0, [$box xMax])}]
    if {$end > $x} {
      lappend spans [list $x $end]
    }
    set x [expr {max($x, $c1)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  return $spans
}

set free_sites 0
set spans_by_row [dict create]
foreach row $rows {
  set spans [free_spans $row]
  dict set spans_by_row $row $spans
  foreach span $spans {
    incr free_sites [expr {([lindex $span 1] - [lindex $span 0]) / $site_width}]
  }
}
set all_sites 0
foreach row $rows {
  incr all_sites [$row getSiteCount]
}
puts "spares: [llength $fillers] fillers; $free_sites of $all_sites row sites free clear of macros, channels and blockages"

# ISLAND CENTRES
# The mean place of the unit's named cells (registers keep their hierarchical names).
proc unit_centre {patterns} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    fail "no cell matches $patterns"
  }
  return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}] $count]
}

proc master {name} {
  set m [$::db findMaster $name]
  if {$m eq "NULL"} {
    fail "no cell $name"
  }
  return $m
}

# PLACEMENT
# Each cell takes the free place nearest the island's centre where it fits on the site grid; the span it takes is
# cut out of the row's free spans.
proc place_near {master cx cy} {
  set width [$master getWidth]
  set best ""
  set best_distance 1e30
  dict for {row spans} $::spans_by_row {
    set ry [lindex [$row getOrigin] 1]
    set dy [expr {abs($ry + $::row_height / 2 - $cy)}]
    if {$dy >= $best_distance} {
      continue
    }
    set origin_x [lindex [$row getOrigin] 0]
    set index 0
    foreach span $spans {
      lassign $span s0 s1
      # first site at or after s0 on the row's grid
      set x0 [expr {$origin_x + (($s0 - $origin_x + $::site_width - 1) / $::site_width) * $::site_width}]
      set x_last [expr {$s1 - $width}]
      if {$x_last >= $x0} {
        set want [expr {$cx - $width / 2}]
        set x [expr {$origin_x + round(double($want - $origin_x) / $::site_width) * $::site_width}]
        set x [expr {max($x0, min($x, $origin_x + (($x_last - $origin_x) / $::site_width) * $::site_width))}]
        if {$x >= $x0 && $x + $width <= $s1} {
          set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $index $x]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    fail "no free place for [$master getName] near ($cx, $cy)"
  }
  lassign $best row index x
  set spans [dict get $::spans_by_row $row]
  lassign [lindex $spans $index] s0 s1
  set pieces {}
  if {$x > $s0} {
    lappend pieces [list $s0 $x]
  }
  if {$x + $width < $s1} {
    lappend pieces [list [expr {$x + $width}] $s1]
  }
  dict set ::spans_by_row $row [lreplace $spans $index $index {*}$pieces]
  return [list $x [lindex [$row getOrigin] 1] [$row getOrient]]
}

proc add_cell {name master_name cx cy} {
  set master [master $master_name]
  lassign [place_near $master $cx $cy] x y orient
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    fail "cannot add $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# CLOCK LEAVES
# Leaf nets of the tree with no clock gate between them and the clock port, by port. The spare flops hang on the
# nearest such leaf of their island's clock, so that a later change touches no clock net.
# A leaf qualifies only if every load on it is a flop's clock pin. A leaf that also feeds clock gates or buffers of
# the tree sits higher in it, and a spare flop there would arrive up to 150 ps before the registers and break the
# 80 ps skew target (the first base put two spare flops on such leaves at 117 ps against 268 ps).
proc register_leaf {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
# The leaf's registers: the worst setup slack of the paths that they launch (at their outputs) and the worst hold
# slack of those that they capture (at their data and scan inputs). A spare flop makes the leaf's edge later and
# slower: on the grade's first base, a lane register launched 3.9 ps later and its output came 3.3 ps later still.
proc leaf_slacks {net} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[sta::pin_direction $pin] ne "input"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [$pin instance]] {
      set direction [sta::pin_direction $other]
      set port [get_property $other lib_pin_name]
      if {$direction eq "output"} {
        set slack [get_property $other slack_max]
        if {$slack ne "" && $slack < $setup} {
          set setup $slack
        }
      } elseif {$port in {D SI}} {
        set slack [get_property $other slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  return [list $setup $hold]
}
set leaves [dict create]
set leaves_held 0
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [register_leaf $net]} {
    set root [clock_root $net]
    if {$root eq ""} {
      continue
    }
    lassign [leaf_slacks $net] setup hold
    if {$setup < $spare_leaf_setup || $hold < $spare_leaf_hold} {
      incr leaves_held
      continue
    }
    dict lappend leaves $root $net
  }
}
puts "spares: $leaves_held register leaves kept free of spare flops, for setup under $spare_leaf_setup ps or hold under $spare_leaf_hold ps"
# Each leaf takes at most spare_leaf_flops spare flops while another leaf of the clock has room: the first base of
# this rule put twelve on one leaf of the grade, up to 64 um from its driver, and its clock skew rose from 61.2 to
# 73.9 ps. Where every qualifying leaf is full (fab_clk on A0 and B0 has one), the least loaded takes the flop.
set leaf_flops [dict create]
# B0 is judged against A0 with the clock tree kept, so B0's base takes A0's base's leaf for every spare flop and
# clock buffer (LEAF_MAP, "spare leaf" lines), also where that leaf would not qualify on B0 by its slacks: a leaf of
# its own there would change the tree against A0 (on B0 1.6, lane 2 then took a clock buffer that A0 has not). The
# timing after the spares is checked at their guard all the same.
set leaf_map [dict create]
if {[env_or LEAF_MAP ""] ne ""} {
  foreach line [split [string trim [read [open [env_or LEAF_MAP ""]]]] \n] {
    dict set leaf_map [lindex $line 0] [lindex $line 1]
  }
}
# The mapped leaf of a spare cell by its name, or "" where the map has none.
proc mapped_net {cell} {
  if {![dict exists $::leaf_map $cell]} {
    return ""
  }
  set name [dict get $::leaf_map $cell]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "$cell: its mapped leaf $name is not a net here"
  }
  return $net
}
proc mapped_leaf {inst clock} {
  set net [mapped_net [$inst getName]]
  if {$net eq ""} {
    return ""
  }
  set name [$net getName]
  set qualifying {}
  if {[dict exists $::leaves $clock]} {
    foreach leaf [dict get $::leaves $clock] {
      lappend qualifying [$leaf getName]
    }
  }
  if {$name ni $qualifying} {
    puts "spares: [$inst getName] takes its mapped leaf $name, which would not qualify here"
  }
  dict incr ::leaf_flops $name
  return $net
}
# A cell's centre, and its Manhattan distance from a point.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_distance {inst x y} {
  lassign [inst_centre $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# A leaf's driver, and the distance from it.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc leaf_distance {net x y} {
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    return 0
  }
  return [inst_distance $driver $x $y]
}
# The nearest leaf of a clock to a point and its distance: a leaf with room first; where every leaf is full, the least
# loaded. nearest_leaf also counts the flop that takes it.
proc pick_leaf {clock x y} {
  if {![dict exists $::leaves $clock]} {
    fail "no leaf net of $clock without a clock gate"
  }
  set best ""
  set best_key {}
  foreach net [dict get $::leaves $clock] {
    set count [expr {[dict exists $::leaf_flops [$net getName]] ? [dict get $::leaf_flops [$net getName]] : 0}]
    set load [expr {$count < $::spare_leaf_flops ? 0 : $count}]
    set d [leaf_distance $net $x $y]
    if {$best eq "" || $load < [lindex $best_key 0] || ($load == [lindex $best_key 0] && $d < [lindex $best_key 1])} {
      set best $net
      set best_key [list $load $d]
    }
  }
  return [list $best [lindex $best_key 1]]
}
proc nearest_leaf {clock x y} {
  lassign [pick_leaf $clock $x $y] best best_distance
  dict incr ::leaf_flops [$best getName]
  return [list $best $best_distance]
}

# CLOCK TAPS
# The clock buffer of a far island takes its input from the nearest pin of a register leaf of the island's clock whose
# arrival, with the buffer's delay, keeps the spread of the clock's pins (as the own skew check reads it) within
# spare_clock_skew at the slow corner on the start's extraction. A buffer's input beside a pin adds about a flop's load
# and no long wire, so the leaf needs no slack rule, but it takes one buffer at most. Trunk nets take none: on the
# grade, buffers on them moved the clocks of the SRAMs and clock gates that hang from the trunk.
set tap_window [dict create]
proc tap_window {clock} {
  if {![dict exists $::tap_window $clock]} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -scenes slow
    set text [sta::redirect_string_end]
    set window ""
    foreach line [split $text "\n"] {
      if {$window eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> low high]} {
        set window [list [expr {$high - $::spare_clock_skew}] [expr {$low + $::spare_clock_skew}]]
      }
    }
    if {$window eq ""} {
      fail "no clock latency of $clock to place a spare clock buffer by"
    }
    dict set ::tap_window $clock $window
  }
  return [dict get $::tap_window $clock]
}

set tapped [dict create]
proc clock_tap {clock x y} {
  lassign [tap_window $clock] low high
  set best ""
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![register_leaf $net] || [clock_root $net] ne $clock
        || [dict exists $::tapped [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [inst_distance [$iterm getInst] $x $y]
      if {$d >= $best_distance} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} continue
      set arrival [get_property $pin arrival_max_rise]
      set delay [expr {$::spare_clock_delay + $::spare_clock_delay_um * double($d) / $::dbu}]
      if {$arrival eq "" || $arrival + $delay < $low || $arrival + $delay > $high} continue
      set best $net
      set best_distance $d
      set best_arrival $arrival
      set best_end [expr {$arrival + $delay}]
    }
  }
  if {$best eq ""} {
    fail [format "no register leaf of %s arrives in time for a spare clock buffer, within %.1f to %.1f ps less %.1f ps and %.2f ps/um" $clock $low $high $::spare_clock_delay $::spare_clock_delay_um]
  }
  puts [format "spares: tap %s arrives at %.1f ps, the buffer's flops at %.1f ps, window %.1f to %.1f ps" [$best getName] $best_arrival $best_end $low $high]
  dict set ::tapped [$best getName] 1
  return [list $best $best_distance]
}

# FLOPS OF A FAR ISLAND
# A spare flop stands at its island unless the island's nearest leaf driver is farther than spare_clock_wire. It then
# stands on the way from the island to that driver, spare_clock_flop_wire from the driver, so that it hangs on the leaf
# without a buffer and stays within a change's reach of its island. A buffer of the island's own, tapped from a leaf
# pin, came 28 to 38 ps after its tap on the 1.6 layouts and took the grade's spread of clk to 80.8 ps. B0 puts each
# flop toward A0's leaf for it.
proc flop_point {name clock cx cy} {
  set leaf [mapped_net $name]
  if {$leaf eq ""} {
    lassign [pick_leaf $clock $cx $cy] leaf
  }
  set distance [leaf_distance $leaf $cx $cy]
  if {$distance <= $::spare_clock_wire * $::dbu} {
    return [list $cx $cy]
  }
  lassign [inst_centre [leaf_driver $leaf]] dx dy
  set limit [expr {$::spare_clock_flop_wire * $::dbu}]
  set fraction [expr {double($distance - $limit) / $distance}]
  set x [expr {round($cx + ($dx - $cx) * $fraction)}]
  set y [expr {round($cy + ($dy - $cy) * $fraction)}]
  puts [format "spares: %s of the far island stands toward %s, %.1f um from its island" $name [$leaf getName] \
    [expr {double(abs($x - $cx) + abs($y - $cy)) / $::dbu}]]
  return [list $x $y]
}

# TIES
# Each island's inputs are shared among tie cells of at most spare_tie_fanout pins each. A flop's clock goes to the
# nearest leaf of the island's clock instead.
proc leaf_for {inst clock} {
  lassign [inst_centre $inst] x y
  set leaf [mapped_leaf $inst $clock]
  if {$leaf ne ""} {
    return [list $leaf [leaf_distance $leaf $x $y]]
  }
  return [nearest_leaf $clock $x $y]
}

proc hang_on_leaf {inst iterm leaf distance {from "its driver"}} {
  dict set ::spare_leaves [$inst getName] [$leaf getName]
  puts [format "spares: %s on %s, %.1f um from %s" [$inst getName] [$leaf getName] [expr {double($distance) / $::dbu}] $from]
  $iterm connect $leaf
  dict set ::clock_nets [$leaf getName] $leaf
}

proc tie_inputs {island clock insts cx cy} {
  set pins {}
  set clocks {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks [list $inst $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }

  # The flops' clocks: on the nearest leaf, or through the island's clock buffer where that leaf is far.
  if {[llength $clocks] > 0} {
    lassign [lindex $clocks 0] first
    lassign [leaf_for $first $clock] leaf distance
    if {$distance > $::spare_clock_wire * $::dbu} {
      dict incr ::leaf_flops [$leaf getName] -1
      set buffer [add_cell spare_${island}_clkbuf $::spare_clock_buffer $cx $cy]
      set tap [mapped_leaf $buffer $clock]
      if {$tap ne ""} {
        set wire 0
      } else {
        lassign [clock_tap $clock {*}[inst_centre $buffer]] tap wire
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          hang_on_leaf $buffer $iterm $tap $wire "its nearest pin"
        }
      }
      set net [odb::dbNet_create $::block spare_${island}_clk]
      $net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach entry $clocks {
        lassign $entry inst iterm
        $iterm connect $net
        dict set ::spare_leaves [$inst getName] [$leaf getName]
      }
      dict set ::clock_nets [$net getName] $net
      puts [format "spares: %s drives the %d spare flops of %s, whose nearest leaf is %.1f um away" [$buffer getName] \
        [llength $clocks] $island [expr {double($distance) / $::dbu}]]
      lappend ::clock_buffers $buffer
    } else {
      dict incr ::leaf_flops [$leaf getName] -1
      foreach entry $clocks {
        lassign $entry inst iterm
        lassign [leaf_for $inst $clock] leaf distance
        hang_on_leaf $inst $iterm $leaf $distance
      }
    }
  }
  set clocked [llength $clocks]
  # The pins in the order of their cells' rows and places in the row, so that each tie net serves neighbours; its
  # tie cell goes near their mean place.
  set placed {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend placed [list $iterm [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 2 $placed]]
  set ties {}
  set count 0
  for {set start 0} {$start < [llength $pins]} {incr start $::spare_tie_fanout} {
    set group [lrange $pins $start [expr {$start + $::spare_tie_fanout - 1}]]
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 2]
      incr sy [lindex $entry 1]
    }
    set tie [add_cell spare_${island}_tie_$count $::spare_tie_cell [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set net [odb::dbNet_create $::block spare_${island}_low_$count]
    [$tie findITerm $::spare_tie_pin] connect $net
    foreach entry $group {
      [lindex $entry 0] connect $net
    }
    lappend ties $tie
    incr count
  }
  return [list [llength $pins] $ties $clocked]
}

# ISLANDS
set spare_leaves [dict create]
set clock_buffers {}
set added {}
set summary {}
set clock_nets [dict create]
foreach {island spec} $spare_islands {
  set clock [lindex $spec 0]
  set patterns [lrange $spec 1 end-1]
  set sets [lindex $spec end]
  lassign [unit_centre $patterns] cx cy count
  set insts {}
  # the widest cells first, so that the small ones fill round them
  set cells {}
  foreach {kind number} $spare_mix {
    for {set i 0} {$i < $number * $sets} {incr i} {
      lappend cells [list $kind [[master ${kind}_ASAP7_75t_$spare_flavour] getWidth]]
    }
  }
  set n 0
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set kind [lindex $cell 0]
    set name spare_${island}_[string tolower $kind]_$n
    if {[string match SDF* $kind]} {
      lassign [flop_point $name $clock $cx $cy] x y
    } else {
      lassign [list $cx $cy] x y
    }
    lappend insts [add_cell $name ${kind}_ASAP7_75t_$spare_flavour $x $y]
    incr n
  }
  lassign [tie_inputs $island $clock $insts $cx $cy] tied ties clocked
  set added [concat $added $insts $ties]
  puts [format "spares: island %-7s at (%.2f, %.2f) um, from %d cells of %s: %d spares, %d inputs on %d tie cells, %d flops on %s" \
    $island [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $count $patterns [llength $insts] $tied [llength $ties] \
    $clocked $clock]
}
set added [concat $added $clock_buffers]

# FILLERS UNDER THE SPARES
set removed_fillers 0
foreach filler $fillers {
  set fbox [$filler getBBox]
  foreach inst $added {
    set box [$inst getBBox]
    if {[$fbox yMin] == [$box yMin] && [$fbox xMin] < [$box xMax] && [$fbox xMax] > [$box xMin]} {
      odb::dbInst_destroy $filler
      incr removed_fillers
      break
    }
  }
}
puts "spares: [llength $added] cells added, $removed_fillers fillers taken out under them"

# LEGALITY
# No spare overlaps a start cell or another spare.
foreach inst $added {
  set box [$inst getBBox]
  set spans [dict get [dict merge [dict create [$box yMin] {}] $taken] [$box yMin]]
  foreach span $spans {
    if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
      fail "[$inst getName] overlaps a start cell"
    }
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# ROUTING GUIDES
# The tie nets are new; the leaf nets that took a spare flop lose their wires and are routed again whole.
foreach name [lsort [dict keys $clock_nets]] {
  set net [dict get $clock_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [dict size $clock_nets] leaf nets of the tree took spare flops: [lsort [dict keys $clock_nets]]"
# The leaf of each spare flop, for B0's base.
set listing [open $build_dir/spare_leaves.txt w]
dict for {name leaf} $spare_leaves {
  puts $listing "$name $leaf"
}
close $listing
# The nets to route, for the routing stage.
set routed [lsort [dict keys $clock_nets]]
foreach inst $added {
  if {[string match *_tie_* [$inst getName]]} {
    lappend routed [[[$inst findITerm $spare_tie_pin] getNet] getName]
  }
}
set listing [open $build_dir/spares_nets.txt w]
puts $listing [join $routed \n]
close $listing
global_route -end_incremental -congestion_report_file $build_dir/spares_congestion.rpt

save_stage spares
