source [file join [file dirname [info script]] setup.tcl]

load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is sized on the synthesized cells and the macros; scan flops, taps,
# port buffers and repairs come on top of this start.
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $start_utilisation}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_area / $core_width}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set sites [expr {int(ceil($core_width / $site_width))}]
if {$core_rows ne ""} {
  set rows $core_rows
  set sites $core_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan 1
