# The B0 core at 1 GHz: a layout of its own from the RTL, with B0's pin order and budgets kept as shares of the
# period. The constraints are those of B0 under CLK_PERIOD_PS.
include = ["signoff/minuet_mmu_1ghz.limits.toml"]
name = "minuet_mmu_1ghz"
design = "design_1ghz.json"
patience = 2

[files]
# The final netlist is compared with the RTL as synthesis builds it at the A0 settings: the equivalence
# checks compare next states, which the period does not change.
synth = "build/minuet_mmu/synth.v"
def = "build/minuet_mmu_1ghz_1.6/finish.def"
gds = "build/minuet_mmu_1ghz_1.6/finish.gds"

[power]
mode = "func"
corner = "TT"

# MODES
# B0's functional constraints at the grade's period.
[[mode]]
name = "func"
sdc = ["build/minuet_mmu_1ghz/constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# PORTS
[[timing.port]]
name = ["clk", "fab_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan, and the chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the pin, release through the two-flop reset synchronisers in clk and fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_fabric_side.cross_req", "u_ahb_core_side.cross_ack"]
reason = "request and acknowledge of the AHB command handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_fabric.u_second"]
reason = "the core reset as the AHB slave takes it on fab_clk, read by the AHB core side through a two-flop synchroniser before it takes a request after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_fabric_side.cross_reg", "u_ahb_slave.u_fabric_side.cross_vpn", "u_ahb_slave.u_fabric_side.cross_bits",
        "u_ahb_slave.u_fabric_side.cross_index", "u_ahb_core_side.rdata_q", "u_ahb_core_side.cross_inspect"]
reason = "held command and response words, stable while the synchronised request or acknowledge that guards them is high"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sb_rsp_code[3]"]
reason = "segment-load fault codes run from 0 to 4, so bit 3 of the four-bit field is always 0; the width leaves room for more codes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a single-beat register slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] matters"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]"]
reason = "no register of the map has a bit there: FLUSH and PARITY_INJECT use bits 2:0, INSPECT_INDEX bits 17:8 and 1:0, INVLPG bits 31:12"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]"]
reason = "INVLPG's VPN bits 9:8: its page event picks the unified TLB's set by VPN bits 7:0 and clears it whole, and the flop arrays and the 4 MB array compare VPN bits 19:10, since an entry may be a 4 KB piece of a 4 MB page (the plan, Invalidation and stale marking)"

# FAULTS
# The grade runs the RTL and bench of A0 and B0, so the same findings must fail the same runs.

[[fault]]
name = "dr1_three_operand_stall"
patch = "tests/faults/dr1_three_operand_stall.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "dr2_cas_line_address"
patch = "tests/faults/dr2_cas_line_address.patch"
fails = "bench:run/test=walk"

[[fault]]
name = "dr3_stale_fill_cached"
patch = "tests/faults/dr3_stale_fill_cached.patch"
fails = "bench:run/test=walk"

[[fault]]
name = "dr4_one_attribute_pair"
patch = "tests/faults/dr4_one_attribute_pair.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "dr5_registered_l2_ready"
patch = "tests/faults/dr5_registered_l2_ready.patch"
fails = "bench:run/test=walk"

[[fault]]
name = "dr6_read_data_late"
patch = "tests/faults/dr6_read_data_late.patch"
fails = "bench:run/test=ahb"

[[fault]]
name = "dr7_ungated_load0_ready"
patch = "tests/faults/dr7_ungated_load0_ready.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "dr8_held_response_reset"
patch = "tests/faults/dr8_held_response_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "r2_1_early_acknowledge"
patch = "tests/faults/r2_1_early_acknowledge.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name = "r2_2_held_walk_survives"
patch = "tests/faults/r2_2_held_walk_survives.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name = "r2_3_descriptor_unchecked"
patch = "tests/faults/r2_3_descriptor_unchecked.patch"
fails = "bench:run/test=segment"

[[fault]]
name = "r2_4_no_lane_drain"
patch = "tests/faults/r2_4_no_lane_drain.patch"
fails = "bench:run/test=segment"

[[fault]]
name = "r2_5_fault_keeps_entry"
patch = "tests/faults/r2_5_fault_keeps_entry.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name = "r2_6_window_access_dropped"
patch = "tests/faults/r2_6_window_access_dropped.patch"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "g1_reset_transfer_served"
patch = "tests/faults/g1_reset_transfer_served.patch"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "g2_pde_fill_ignores_stale"
patch = "tests/faults/g2_pde_fill_ignores_stale.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name = "g2_descriptor_no_wrap"
patch = "tests/faults/g2_descriptor_no_wrap.patch"
fails = "bench:run/test=segment"

# Each of these makes the RTL ignore one bit of CONTROL.

[[fault]]
name = "control0_hints_kept"
patch = "tests/faults/control0_hints_kept.patch"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "control1_hint_reads"
patch = "tests/faults/control1_hint_reads.patch"
fails = "bench:run/test=fabric_reset"

# This one puts back the core side's rule of release 1.5, which takes a request once it has seen it low after its own
# reset.

[[fault]]
name = "ahb_request_before_fabric_reset"
patch = "tests/faults/ahb_request_before_fabric_reset.patch"
fails = "bench:run/test=core_reset"

# SPARE CELLS
# The grade 1.6 is the swapped layout with the spare cells of eco/spares.tcl, which stand in free sites, tied low, and
# drive nothing: every cell of the swapped layout keeps its place, the tree its cells and sinks, and the logic its
# function.
[frozen]
start = "build/minuet_mmu_1ghz_swap/finish.def"
keep = ["placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "the spare cells and their tie cells are added in free sites; their inputs are tied low and their outputs are open"
