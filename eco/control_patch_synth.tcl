# SYNTHESIS OF THE CONTROL PATCH
# gatesyn script; words: the patch RTL, the output netlist, then the slow-corner Liberty files of the spares' flavour.
# The patch is built from the gates of the spare mix alone (eco/spare_cells.tcl), so that each gate has a spare.
lassign $argv rtl out
read_liberty {*}[lrange $argv 2 end]
source [file join [file dirname [info script]] spare_cells.tcl]

set_dont_use *
foreach {kind number} $spare_mix {
  unset_dont_use ${kind}_ASAP7_75t_$spare_flavour
}
read_rtl -top control_patch $rtl
read_sdc [file join [file dirname [info script]] control_patch.sdc]
synthesize -effort high
write_netlist $out
report_cell_usage
