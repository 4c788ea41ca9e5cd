# Checksums of the release 1.6 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 6a70a91; make release-1.6-check checks a rebuild.
d8ee56b89c6f814b0167bb3cd7a7a72c4c4d07101f37de4d41282c01b2b67142  minuet_mmu_a0_1.6/finish.def
bce4a614be186bb46d2f9743c5dcaf4d2f0d36c90cd5bafcffaf5139b9a116a5  minuet_mmu_a0_1.6/finish.v
308ef76f51b0f3d4a1417a4d002dc023781af0e99b4b93e0506bdcb0661ef9b7  minuet_mmu_b0_1.6/finish.def
4720d4f19a4020cd43a7275116a33c664e3fed5d9213320875890d6ea6e1088f  minuet_mmu_b0_1.6/finish.v
a56668e0450ee68298e69a314d2352ed269fefe638833e1bd79e5fe41815b319  minuet_mmu_1ghz_1.6/finish.def
cd0e0db49ca35d167ba094440829b190fccd4cadeec15d2ed4c3ce9fecb70974  minuet_mmu_1ghz_1.6/finish.v
