# Checksums of the release 1.4 final DEF and netlist of each base and level, written by sha256sum from the folder build/
# of a build of commit 4555980; make release-1.4-check checks a rebuild.
f90c7208ed3a4a7e34075f5f7f153d19f12d1a906d2a9b400feb49457c2be31c  minuet_mmu_a0_1.4_base/finish.def
64557c6bd5571cd0890f92e8741b85a26eb17459a419e8b9ca54d16cfea48700  minuet_mmu_a0_1.4_base/finish.v
8a998c0ef662b9f2878d426bcdbb536e14d87f06547733a92d84f26c7cdd9996  minuet_mmu_b0_1.4_base/finish.def
be1d1c7d4c8f9b39e8fcf0b74aa0de01db5791091da3acf9a49925d5399aa1ab  minuet_mmu_b0_1.4_base/finish.v
d1dbbf26d3c37ff3bbcb7bcf7de0109b49ef4be72e14f2ebff352903b701998e  minuet_mmu_1ghz_1.4_base/finish.def
c6dc4cc13ada7e8e917c1ccea99535bfc992b76911e7d7ef07bbe261475a905b  minuet_mmu_1ghz_1.4_base/finish.v
40d52f571892a307c082c82620b57dbcd933d008901737ac36d01aabf2536cc0  minuet_mmu_a0_1.4/finish.def
b4ebbcd8f0fb64b63149eec214baab4ee564d047a2600be1d76d00c6ceff49f3  minuet_mmu_a0_1.4/finish.v
df4898073f7e5d2c62ed044c4215d37203867dc46feb8968eab8fc5fa9346b9a  minuet_mmu_b0_1.4/finish.def
82706b4a5ee7fe1a81ba6386ae144b38427914bb6835804c4d63a3f0196f5011  minuet_mmu_b0_1.4/finish.v
ab5a52c8282b99296dde35474d37a78c23f3fb1c42e256f8f0b2178b11e22baf  minuet_mmu_1ghz_1.4/finish.def
583d0ffd8a62f85936ab81e91949d03f7f6941815f053c433014f01538e6e9e2  minuet_mmu_1ghz_1.4/finish.v
