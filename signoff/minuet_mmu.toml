include = "signoff/minuet_mmu.limits.toml"
design = "design.json"
patience = 2                         # about 50,000 cells and eight macros, flat

[files]
synth = "build/minuet_mmu/synth.v"
def = "build/minuet_mmu_a0_1.6/finish.def"
gds = "build/minuet_mmu_a0_1.6/finish.gds"

# POWER
# The workload's activity in functional mode, at the typical corner for which the grid was sized. The supply is fed over
# the M7 straps, the block's pins, where the core's grid lands.
[power]
mode = "func"
corner = "TT"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification sets no driver or load. Our inputs come from registered mid-size buffers of the neighbouring units,
# the clocks from the last buffers of the core's tree, and each output meets an abutting unit some 15 um away.
[[timing.port]]
name = ["clk", "fab_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The scan pins keep a core port's budget in functional mode, where they may carry another block's chain. In shift mode
# the tester and the core's scan routing take a quarter of the 10 ns period, and the other pins keep the tightest
# functional budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
# Each reset pin is asserted asynchronously and released through a synchroniser of its own domain. In test mode
# scan_mode passes the pins straight on, which shift mode holds released.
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
# Each patch puts one design-review finding, or the reset behaviour of release 1.0, back
# into the RTL, and the bench run that covers it must then fail.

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
# A0 1.6 is the swapped layout with the spare cells of eco/spares.tcl, which stand in free sites, tied low, and drive
# nothing: every cell of the swapped layout keeps its place, the tree its cells and sinks, and the logic its function.
[frozen]
start = "build/minuet_mmu_a0_swap/finish.def"
keep = ["placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "the spare cells and their tie cells are added in free sites; their inputs are tied low and their outputs are open"

# Leakage and power of the TT workload no higher than release 1.1's (a0-release-1.1).
[[goal]]
figure = "leakage_power_mw"
max = 1.1261

[[goal]]
figure = "power_mw"
max = 38.93
