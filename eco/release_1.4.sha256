# Checksums of the release 1.4 final DEF and netlist of each base and level, written by sha256sum from the folder build/
# of a build of commit e2278d1; make release-1.4-check checks a rebuild.
f90c7208ed3a4a7e34075f5f7f153d19f12d1a906d2a9b400feb49457c2be31c  minuet_mmu_a0_1.4_base/finish.def
64557c6bd5571cd0890f92e8741b85a26eb17459a419e8b9ca54d16cfea48700  minuet_mmu_a0_1.4_base/finish.v
41e5ca194e0e289ba973ee3d4b57b2e00fdef02f8ad73ef5facb0a212049213f  minuet_mmu_b0_1.4_base/finish.def
44ab4139fadf7bc54751da668781039751e52e7caca2e06f73c7c5986fc004de  minuet_mmu_b0_1.4_base/finish.v
d1dbbf26d3c37ff3bbcb7bcf7de0109b49ef4be72e14f2ebff352903b701998e  minuet_mmu_1ghz_1.4_base/finish.def
c6dc4cc13ada7e8e917c1ccea99535bfc992b76911e7d7ef07bbe261475a905b  minuet_mmu_1ghz_1.4_base/finish.v
40d52f571892a307c082c82620b57dbcd933d008901737ac36d01aabf2536cc0  minuet_mmu_a0_1.4/finish.def
b4ebbcd8f0fb64b63149eec214baab4ee564d047a2600be1d76d00c6ceff49f3  minuet_mmu_a0_1.4/finish.v
c37419faa7bffdbd799ded6b696e63403ed89e7bd5cf0a1711952d18103bb696  minuet_mmu_b0_1.4/finish.def
d1b95b3f9a3c3550b702eef5168a3bb2383c066497774abc20121479d61272e9  minuet_mmu_b0_1.4/finish.v
ab5a52c8282b99296dde35474d37a78c23f3fb1c42e256f8f0b2178b11e22baf  minuet_mmu_1ghz_1.4/finish.def
583d0ffd8a62f85936ab81e91949d03f7f6941815f053c433014f01538e6e9e2  minuet_mmu_1ghz_1.4/finish.v
