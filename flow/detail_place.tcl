source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
read_constraints
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# scan_en is under case analysis in the functional constraints; -case_ports
# still gives its 8,000 loads a buffer tree.
buffer_ports -inputs -outputs
repair_design -case_ports

# LEGALISATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

save_stage detail_place 1

# The placed netlist, scan included, for the equivalence check against the RTL.
write_verilog $build_dir/detail_place.v
