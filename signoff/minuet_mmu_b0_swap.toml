# Minuet-MMU B0 release 1.2: the frozen check of the flavour swap alone, run as `signoff run
# signoff/minuet_mmu_b0_swap.toml --only frozen` (make b0-swap-frozen). The whole sign-off of B0 1.2 is
# signoff/minuet_mmu_b0.toml, which judges the late change against A0 1.2; this configuration shows that the swap
# itself, from the routed B0 1.1, kept the clock tree, every cell's place, the ports, pins and outline, and every wire
# and via.
include = ["signoff/minuet_mmu_b0.limits.toml", "signoff/minuet_mmu.limits.toml"]
name = "minuet_mmu_b0_swap"
design = "design.json"

[files]
synth = "build/minuet_mmu/synth.v"
def = "build/minuet_mmu_b0_1.2/finish.def"
gds = "build/minuet_mmu_b0_1.2/finish.gds"

# The flavours of a cell share footprint and pins, so a swap changes no place, wire or via.
[frozen]
start = "build/minuet_mmu_b0_1.1/finish.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# MACROS, as in the whole configuration, so that the layouts can be read
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
