# SETTINGS FROM MAKE
set top $::env(TOP)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# LIBRARIES
# Slow corner, every Vt flavour; the cell libraries come first, since the first file sets the units (ps, fF).
read_liberty {*}$::env(LIBERTY)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# The platform's list, and DFFHQx4, which has no scan twin. The clock gates that the RTL places stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SLVT counts as this much larger than its twins, which keeps it to the paths that need its speed.
set slvt_price 0.25
set_layout_estimate -figures [list leak_price $slvt_price]

# REGISTERS
# Registers keep their names, their polarity and their duplicates, so that the checks against the RTL pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A trial of another micro-TLB depth overrides the top's parameter; the design itself keeps its default.
set parameters {}
if {[info exists ::env(UTLB_ENTRIES)] && $::env(UTLB_ENTRIES) ne ""} {
  lappend parameters -parameter UTLB_ENTRIES=$::env(UTLB_ENTRIES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesis aims inside the period: another 15% on late cell delays, as room for the wires, scan muxes and clock skew that
# placement brings. With 5% more, the lanes missed by up to 290 ps after global placement; with 15% more, by 34 ps.
set_timing_derate -late 1.20 -cell_delay

# RESET SYNCHRONISERS
# Each synchroniser keeps its output net and its scan bypass as a cell of its own, which tools/reset_bypass.py then
# finds by that net. Otherwise synthesis folds the bypass into the logic behind it with a consensus term on the reset
# pin that case analysis on scan_mode cannot remove, so the raw pin reaches registers in functional mode: fab_rst_n 79
# fab_clk registers at 1,000 ps, and rst_n the AHB slave's read data at 850 ps once the core side read the slave's
# copy of rst_n.
set_dont_touch [get_cells {u_core_reset u_fabric_reset u_fabric_reset_edge u_core_reset_fabric}]

synthesize -effort high -stages $out/synth_stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

# Vt mix, counted in the written netlist
set counts {L 0 R 0 SL 0}
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+\S+_ASAP7_75t_(SL|L|R)\s} $line -> flavour]} {
    dict incr counts $flavour
  }
}
close $netlist
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out/synth_vt.txt w]
dict for {flavour count} $counts {
  puts $report [format "%-3s %7d" $flavour $count]
}
puts $report [format "SLVT share %.1f%% of %d kit cells" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] $cells]
close $report
