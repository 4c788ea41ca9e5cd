# Checksums of the release 1.6 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 96d3f0d; make release-1.6-check checks a rebuild.
78db486d4df21d49399081aa1e57fe31dc2c1eda5c279fb9bc6ffad2671713fb  minuet_mmu_a0_1.6/finish.def
677926768a1fa16d36ff07397fe48440066b9e8b760fa33f7a27b29ae83d6b3f  minuet_mmu_a0_1.6/finish.v
269f7656fd309a231db9193aaba9e59287f453a9e3db3eead47d808889b5ab59  minuet_mmu_b0_1.6/finish.def
ce35c79def75bc16557bf2eeb643cc6d4661a1b9197764273fab47c32e87c795  minuet_mmu_b0_1.6/finish.v
a56668e0450ee68298e69a314d2352ed269fefe638833e1bd79e5fe41815b319  minuet_mmu_1ghz_1.6/finish.def
cd0e0db49ca35d167ba094440829b190fccd4cadeec15d2ed4c3ce9fecb70974  minuet_mmu_1ghz_1.6/finish.v
