source [file join [file dirname [info script]] pnr_hooks.tcl]

# TIMING ON EXTRACTED WIRES
# The layout tool's own margin for estimated wires is taken off where the wires are extracted as sign-off extracts
# them. With it, the worst setup path of A0 1.1 read 49.8 ps against sign-off's 125.8 ps; without it, 126.6 ps.
proc time_extracted_wires {} {
  set_signoff_aim -off
}
