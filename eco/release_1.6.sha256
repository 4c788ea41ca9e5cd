# Checksums of the release 1.6 final DEF and netlist of each level, written by sha256sum from the folder build/ of a
# build of commit 72449ae; make release-1.6-check checks a rebuild.
f450dff33e9142b3359721d0ae274271f09c97221a6f4989c19accdea03851ce  minuet_mmu_a0_1.6/finish.def
d5468a9a05bfd853e075109d422513b755c49a68570d69382bfff0a39b741bdf  minuet_mmu_a0_1.6/finish.v
58cc769843e16a85c09669883a959816789dbaaa6b2b6ed2e75e7c7c64522401  minuet_mmu_b0_1.6/finish.def
60940a89276aa899ba377888cd08cb362f30d4229fc2780411e44bc1d25202ff  minuet_mmu_b0_1.6/finish.v
7cd10efc05967256158dcc78930838308f2ea4094e6243689a98ea8c7cc2c607  minuet_mmu_1ghz_1.6/finish.def
efe1ba95cf17223072c8515cf77617d7fe281ae482b5ec6c06083f31d78a7c98  minuet_mmu_1ghz_1.6/finish.v
