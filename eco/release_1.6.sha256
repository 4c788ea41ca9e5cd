# Checksums of the release 1.6 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 9c0c993; make release-1.6-check checks a rebuild.
78db486d4df21d49399081aa1e57fe31dc2c1eda5c279fb9bc6ffad2671713fb  minuet_mmu_a0_1.6/finish.def
677926768a1fa16d36ff07397fe48440066b9e8b760fa33f7a27b29ae83d6b3f  minuet_mmu_a0_1.6/finish.v
1acf4f513b9b3979ce6d98c2c8c40509ff64e3a6d3633cd45c72536a8a4f6438  minuet_mmu_b0_1.6/finish.def
c11c254980b6b13ecafad223df35229ce5caa61b95bdd91cc8040fc212cf6b1a  minuet_mmu_b0_1.6/finish.v
a56668e0450ee68298e69a314d2352ed269fefe638833e1bd79e5fe41815b319  minuet_mmu_1ghz_1.6/finish.def
cd0e0db49ca35d167ba094440829b190fccd4cadeec15d2ed4c3ce9fecb70974  minuet_mmu_1ghz_1.6/finish.v
