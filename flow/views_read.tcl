source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS)
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$views_dir/minuet_mmu.lef"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set faults {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster minuet_mmu]
if {$master eq "NULL"} {
  error "views: $abstract has no macro minuet_mmu"
}
set width [$master getWidth]
set height [$master getHeight]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# OBSTRUCTIONS
# Each routing layer up to the top layer is blocked over the whole outline,
# and none above it holds any shape of the block.
set covered {}
set above {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [$layer getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  if {[$layer getName] ni $covered} {
    lappend faults "[$layer getName] is not blocked over the whole block"
  }
}
foreach name [lsort -unique $above] {
  lappend faults "$name has an obstruction, but the top routes there"
}

# PINS
# Signal pins lie on the layer and edge of their group, supply pins on the top
# layer.
proc edge_of {name} {
  foreach pattern $::north_groups {
    if {[string match $pattern $name]} { return north }
  }
  foreach pattern $::west_groups {
    if {[string match $pattern $name]} { return west }
  }
  return ""
}

set lef_pins [dict create]
set supply_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    lappend faults "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName], not $top_layer"
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set edge [edge_of $name]
  if {$edge eq ""} {
    lappend faults "pin $name belongs to no pin group"
    continue
  }
  set layer [expr {$edge eq "north" ? $north_layer : $west_layer}]
  foreach box $boxes {
    set on_edge [expr {$edge eq "north" ? [$box yMax] == $height : [$box xMin] == 0}]
    if {[[$box getTechLayer] getName] ne $layer || !$on_edge} {
      lappend faults "pin $name has a shape on [[$box getTechLayer] getName] off the $edge edge or its layer $layer"
    }
  }
}
puts "views: abstract [format %.2f [ord::dbu_to_microns $width]] x [format %.2f [ord::dbu_to_microns $height]] um,\
  [dict size $lef_pins] signal pins, $supply_pins supply pins, blocked: [join $covered { }]"

# TIMING MODELS
# Each corner's model has exactly the abstract's signal pins, with the same
# directions.
foreach corner $::env(CORNERS) {
  read_liberty $views_dir/minuet_mmu_$corner.lib
  set cell [get_lib_cells -quiet minuet_mmu_$corner/minuet_mmu]
  if {[llength $cell] == 0} {
    lappend faults "minuet_mmu_$corner.lib has no cell minuet_mmu"
    continue
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
      lappend faults "$corner model lacks pin $name"
    } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
      lappend faults "$corner model has pin $name as [dict get $lib_pins $name], the abstract as [dict get $lef_pins $name]"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend faults "$corner model has pin $name, which the abstract lacks"
    }
  }
  puts "views: $corner model, [dict size $lib_pins] pins"
}

foreach fault $faults {
  puts "views: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "views: [llength $faults] faults in the abstract and timing models"
}
puts "views: abstract and timing models read back"
