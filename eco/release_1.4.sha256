# Checksums of the release 1.4 final DEF and netlist of each base and level, written by sha256sum from the folder build/
# of a build of commit 50e371b; make release-1.4-check checks a rebuild.
1a422c0522921c7cca26778155f826747d38f06f4b577ad6e7e2365af9800951  minuet_mmu_a0_1.4_base/finish.def
567a02a11acdd159ddce2516d19c8e4a1a0d7b644736e04d7ae2615c08ed28e2  minuet_mmu_a0_1.4_base/finish.v
48791b6d5ab71273318c86074f872733f9b193a5fdb3498577f06898e40d8ea1  minuet_mmu_b0_1.4_base/finish.def
de9cb01a271413a795c303858fbabbf432e841c596cd81e6b4a0ceccb8582058  minuet_mmu_b0_1.4_base/finish.v
04a9ac25b2b10c1c1a79f28b3d9e5430262b78759b0d644d8dbd6b11bf78eb95  minuet_mmu_1ghz_1.4_base/finish.def
27c73ab70ea125a004d529e54364221c5f359309eaff95cf87c1ba8a9be81f51  minuet_mmu_1ghz_1.4_base/finish.v
3c1ad4474f5259bb79af8b0de5c1e56fb4da7b135a9d5f5f0b70a9124b0874ce  minuet_mmu_a0_1.4/finish.def
b59a40d8fb36f8e01fe3a615b42fb15109951ab04d2b3c6e6dd00a72ed1d1367  minuet_mmu_a0_1.4/finish.v
17b988629873fee61ec6df1501ee74266a5d07e0e6778bc61912a31f1bd64486  minuet_mmu_b0_1.4/finish.def
a17cea0c864f103a7dabbda927bbaa4d01ea9e4539c6014b7e5b0db12e56f9da  minuet_mmu_b0_1.4/finish.v
f5923821a73b287118df6ec45317fa7b768db1da6634713122a16b575d4b935f  minuet_mmu_1ghz_1.4/finish.def
1adb7a82e54e922ec4180c77f671980e349b9a05cf9b5a28c41edaa5bef38071  minuet_mmu_1ghz_1.4/finish.v
