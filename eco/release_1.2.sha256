# Checksums of the release 1.2 final DEF and netlist of A0 and B0, written by sha256sum from the folder build/ of a
# build of commit 73718bc (a clean checkout of a314b41 gave the same DEF and netlists); make release-1.2-check checks a rebuild.
fa037723ed4d9ef54b3e8cfac59180f54c7c64d1a79a1c08706e07f99340151f  minuet_mmu_a0_1.2/finish.def
9e712d05ac5e58d242b8f4d48574a54cdeb47989b4eff53afb655153635a0768  minuet_mmu_a0_1.2/finish.v
39e8d08a298c0c93cbcd1c1ff85a5b6177bd85a9ab739895e46c3cf847dbd0e7  minuet_mmu_b0_1.2/finish.def
68ca065e7c1ef6ea67203287c543561194d36cb5b7a9ecfe060178628fb3dfcf  minuet_mmu_b0_1.2/finish.v
