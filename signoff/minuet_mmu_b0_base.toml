# SPARE-CELL BASE OF B0 (RELEASE 1.4, STEP 1)
# The released layout of B0 1.2 with the spare cells of eco/spares.tcl. The base is timed, checked and compared with the
# release before the functional change starts; its netlist is proved equal to the released RTL by make spares-equiv.
# The B0 budgets come first, so that they bind ahead of the A0 entries of the same ports.
include = ["signoff/minuet_mmu_b0.limits.toml", "signoff/minuet_mmu.limits.toml"]
name = "minuet_mmu_b0_base"
design = "design.json"
patience = 2

[files]
def = "build/minuet_mmu_b0_1.4_base/finish.def"
gds = "build/minuet_mmu_b0_1.4_base/finish.gds"

# The spares stand in free sites, tied low, and drive nothing: every start cell keeps its place, the tree its cells and
# sinks, and the logic its function.
[frozen]
start = "build/minuet_mmu_b0_1.2/finish.def"
keep = ["placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "the spare cells and their tie cells are added in free sites; their inputs are tied low and their outputs are open"

[power]
mode = "func"
corner = "TT"

# MODES
# The functional constraints are those of A0 with the ECO's patch applied.
[[mode]]
name = "func"
sdc = ["build/minuet_mmu_b0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

