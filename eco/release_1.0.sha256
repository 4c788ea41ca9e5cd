# Checksums of the release 1.0 final DEF and netlist of A0 and B0 (commit fdfa97f), written by sha256sum from
# the folder build/ of a build of that commit; make release-1.0 checks its rebuild against them.
64fb9192f79ec6f5f7ce54a2720e9cb526c1ce1197e0eb31c8863be9da1e25ed  minuet_mmu/finish.def
3380ad4f2866103a3c525c73b255f0511123f706b00b44f81e27ec9268638bd7  minuet_mmu/finish.v
5787bc2e7b6e7dbc9f86c69bb741f3b2b79e91090fe4b84d65baf610f7c331da  minuet_mmu_b0/finish.def
bf34279972a7aa0fe717bc50d689594e7f4b703f85d5a29e40a85562653c74fb  minuet_mmu_b0/finish.v
