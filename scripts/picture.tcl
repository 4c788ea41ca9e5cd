# VIEWS
# The open tool reads the DEF, since it cannot read the layout tool's database.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the pins on M4 and M5 show; the grid would cover the
# cells.
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M7
            Layers/M8 Layers/M9 Layers/Pad Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Layers/V9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
