# Checksums of the release 1.1 final DEF and netlist of A0 and B0, written by sha256sum from the folder build/ of a
# build of commit 0db0127 (a clean checkout of e78aca5 gave the same); make release-1.1-check checks a rebuild.
6c45b5a7f614282473daacc0ba6525f75112d9db3bf4140c2e9b561ba1884189  minuet_mmu_a0_1.1/finish.def
75df978f607df177dd195821b21275c54d4681eeb286bfed8cbb5e77bd996d4b  minuet_mmu_a0_1.1/finish.v
844b16fa0f2dfd5f67224394c17f4b2cf7a37f986374ccde4fb6e45b7b3c0f4a  minuet_mmu_b0_1.1/finish.def
250dd371494d5e8a6543bdc9dc6cfc56d9545b2c7bb5cbea21463ecc2822dadb  minuet_mmu_b0_1.1/finish.v
