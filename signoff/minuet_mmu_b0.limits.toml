# B0 PORT BUDGETS
# The specification's late change: the core's B0 floorplan leaves the request inputs 590 ps and the responses 560 ps.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.56]

# ECO SIZE
# At most 4% of the standard cells added, resized or moved; a removed buffer counts too.
[[goal]]
figure = "frozen_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4
