# Checksums of the release 1.5 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 0c62aea; make release-1.5-check checks a rebuild.
ef389ff3e4422d9454c155e1fc73daf2877a1f2d55c131ac506db93008c4d477  minuet_mmu_a0_1.5/finish.def
1d398e40169de310254dc4e329be4af77f8d81754dad8eb18aa27b1f8bb24394  minuet_mmu_a0_1.5/finish.v
f01fa65cd54abc971d2b1d7942687f42a475fc73fc095ffc9df22b21d3023d52  minuet_mmu_b0_1.5/finish.def
13829fd90da77a8ca3c1613afd4423b1130b41a335a6062348881ad568ac9d7b  minuet_mmu_b0_1.5/finish.v
27fd6fb1be048dff2a49139260dac7782705c0805a55e7081cfc71e6dba78e1f  minuet_mmu_1ghz_1.5/finish.def
99f89524f0cdcfc14f57030cb425d219f7509714a4f7b9159112997499c6b6ed  minuet_mmu_1ghz_1.5/finish.v
