source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage [env_or STAGE detail_place]
load_stage $stage
read_constraints

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
  fail "timing setup is not clean (unconstrained endpoints, unclocked registers, several clocks or loops above)"
}

# MACROS
# Each macro is fixed, inside the core, on the placement grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, is on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not connected"
}

puts "verify $stage: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
