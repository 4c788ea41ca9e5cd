source [file join [file dirname [info script]] setup.tcl]

define_corner_scenes

load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Plain fillers of every flavour, since each row part takes the implant of the
# cells beside it. Decap cells put in after routing can break spacing to the
# wires.
filler_placement $filler_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $build_dir/finish_antennas.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}
if {[info procs check_routed_design] eq ""} {
  error "finish: the hooks give no check of the routed design"
}
check_routed_design $build_dir/finish_drc.rpt

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
save_stage finish 1
write_verilog $build_dir/finish.v

# GDS
# The cells stay instances of the kit's layouts. The SRAMs have no layout in
# the kit and stay empty. LEF paths in the technology file are absolute,
# since KLayout reads relative ones from the DEF's folder.
set lefs [layout_lefs $platform_dir]
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt_file [file normalize $build_dir/finish.lyt]
set output [open $lyt_file w]
puts -nonewline $output $technology
close $output

set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=minuet_mmu -rd in_def=[file normalize $build_dir/finish.def] \
  -rd in_files=$cell_gds -rd seal_file= -rd layer_map= -rd tech_file=$lyt_file \
  -rd out_file=[file normalize $build_dir/finish.gds] -r [env_or FLOW_HOME /opt/orfs/flow]/util/def2stream.py \
  >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -path_group clk -scenes fast -group_path_count 3 -digits 1
