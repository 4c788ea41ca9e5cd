# Checksums of the release 1.6 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 9661c3d; make release-1.6-check checks a rebuild.
d8ee56b89c6f814b0167bb3cd7a7a72c4c4d07101f37de4d41282c01b2b67142  minuet_mmu_a0_1.6/finish.def
bce4a614be186bb46d2f9743c5dcaf4d2f0d36c90cd5bafcffaf5139b9a116a5  minuet_mmu_a0_1.6/finish.v
79ff0314bfdd051033234ec932f5fbda6d5760bb1017fd9bcc2094981cf483e5  minuet_mmu_b0_1.6/finish.def
702c5a196c90723116ba0d6e2b4c5e176f5b40ab9639954e43ebc6ea92d4d456  minuet_mmu_b0_1.6/finish.v
a56668e0450ee68298e69a314d2352ed269fefe638833e1bd79e5fe41815b319  minuet_mmu_1ghz_1.6/finish.def
cd0e0db49ca35d167ba094440829b190fccd4cadeec15d2ed4c3ce9fecb70974  minuet_mmu_1ghz_1.6/finish.v
