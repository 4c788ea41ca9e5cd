# RESET SYNCHRONISERS
# Each synchroniser keeps its output net and its scan bypass as a cell of its own, which grade/reset_bypass.py then
# finds by that net. At 1,000 ps synthesis folded the fabric one into the logic behind it, with a consensus term on
# fab_rst_n that case analysis on scan_mode cannot remove, so the raw reset pin reached 79 fab_clk registers in
# functional mode.
set_dont_touch [get_cells {u_core_reset u_fabric_reset u_fabric_reset_edge u_core_reset_fabric}]
