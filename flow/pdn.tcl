source [file join [file dirname [info script]] setup.tcl]

load_stage macros
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the M7 straps, on which the core's M8 and M9
# grid lands. Sizes and the drop they give are derived in settings.tcl.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# MACRO GRID
# M5 straps cross every macro and land on its M4 supply pins; M6 straps of the
# macro's own take them up to the M7 feed.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach layer {M5 M6} {
  lassign [set macro_strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# Rows that run on past their last strap, as in the channels, get a short strap
# at the end; a lone via stack feeding a long rail piece dropped 17 mV there.
pdngen -feed_rail_ends

save_stage pdn
