# Minuet-MMU B0 release 1.4: the frozen check of the metal-only change alone, run as `signoff run
# signoff/minuet_mmu_b0_change.toml --only frozen` (make signoff). The whole sign-off of B0 1.4 is
# signoff/minuet_mmu_b0.toml, which judges the late change against A0 1.4; this configuration shows that CONTROL,
# mapped onto spare cells, kept the base's cells and fill in their places, the clock tree, the ports, pins and outline.
include = ["signoff/minuet_mmu_b0.limits.toml", "signoff/minuet_mmu.limits.toml"]
name = "minuet_mmu_b0_change"
design = "design.json"

[files]
synth = "build/minuet_mmu/synth.v"
def = "build/minuet_mmu_b0_1.4/finish.def"
gds = "build/minuet_mmu_b0_1.4/finish.gds"

# The flavours of a cell share footprint and pins, so a swap changes no place, wire or via.
[frozen]
start = "build/minuet_mmu_b0_1.4_base/finish.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
