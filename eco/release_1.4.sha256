# Checksums of the release 1.4 final DEF and netlist of each base and level, written by sha256sum from the folder build/
# of a build of commit 1540eba; make release-1.4-check checks a rebuild.
ea62ddf75fa934a8281d34e8afe94489268644dbb054e1ff62ed1d2e8ebc053d  minuet_mmu_a0_1.4_base/finish.def
14271e2da225d1ac1b3cf2436fac7c173b6f7b8cc3e00f39362e2c56909aa014  minuet_mmu_a0_1.4_base/finish.v
34f88c39c6029e5bcd615c08a2de97a33bceaff43cf171b7b594860b20c94903  minuet_mmu_b0_1.4_base/finish.def
77f58c26c8b988691bafa3f6e4d6a9b22ece984a0c2d3742f91c927a41eec2f4  minuet_mmu_b0_1.4_base/finish.v
199f6c4a02611c7d140b8a1324f9edc699b5f853caa4493eeeabab01e7830f31  minuet_mmu_1ghz_1.4_base/finish.def
5e3f0caddaaeaac97f61837f16262aa9ac3a4bbc50c72e6ec6c4e56034ab9044  minuet_mmu_1ghz_1.4_base/finish.v
01262cb641bc47d3f5c784f5924ea88ed934747c1a007f4a3e97f87d831cf1af  minuet_mmu_a0_1.4/finish.def
d462718ebee21ff4199db33055259e01dc38826fdcbc6ecf6e1c7fd6b642aff4  minuet_mmu_a0_1.4/finish.v
322403aa964933c42a1aaf826326522b1e34e0451735518f158e4b8e70d9fb3d  minuet_mmu_b0_1.4/finish.def
687c3894009e4e4e05a8072a53dfd45783c3f4adc913f30b24bc22dd369a0bc7  minuet_mmu_b0_1.4/finish.v
9834fba845f7512798467d1d9ba65cd89626dfe26eba3d9ff44e1c952af4646e  minuet_mmu_1ghz_1.4/finish.def
96868a0ed90a7bc5af87fc0a6772c92cab301136d69d8edfd4be6a57458be7c4  minuet_mmu_1ghz_1.4/finish.v
