# Minuet-MMU

Minuet-MMU is the segmentation and paging unit of one core of a four-core
32-bit x86-compatible processor. Every cycle it takes up to four logical
addresses (fetch, two loads, one store), forms their linear addresses from six
hidden segment registers with the limit check beside the add, and translates
them through a 48-entry micro-TLB in flops. Misses go to a 1,024-entry four-way
unified TLB in SRAM, a 16-entry array of 4 MB pages and a two-level walker with
a page-directory cache, which sets the accessed and dirty bits by
compare-and-swap over a 64-bit L2 port. Segment loads, invalidations and
control writes arrive on a sideband; an AHB-Lite slave on the fabric clock
gives invalidation, parity status and TLB inspection. The block is implemented
on ASAP7 at 850 MHz with eight SRAM macros, as one flat level, in two
revisions: A0, and B0, a timing ECO on the routed A0 that moves the L2 port to
the east end of the north edge and meets tighter request and response budgets.
A 1 GHz speed grade of B0 is a layout of its own from the same RTL, with B0's
pins and outline.

| A0 1.2 | B0 1.2 | 1 GHz grade 1.3 |
| --- | --- | --- |
| ![Routed A0 1.2](runs/routed_a0_1.1.png) | ![Routed B0 1.2](runs/routed_b0_1.1.png) | ![Routed 1 GHz grade](runs/routed_1ghz.png) |

The layouts of 1.2 are those of 1.1 with cells of slower flavours in the same places, so the pictures of 1.1 stand.
The grade's picture is its routed layout before its own swap, which changed no place or wire.

## Status

**Release 1.4 is open: A0 1.4 and B0 1.4 pass whole sign-offs (SIGNOFF PASS) and every own script; the grade 1.4
passes its own timing guard but fails sign-off's clock slew limit at TT (60.97 ps against 60 ps, at two lane spare
flops), so `make signoff` fails, and no clean-checkout release run of these layouts was made.** Release 1.3 below is
the released state. The state of 1.4, from the [release 1.4 run record](runs/2026-12-23-release-1.4.rst) (layouts of
commit e2278d1 for A0 and the grade and 4555980 for B0; A0's and B0's records in commits d52c2d0 and e83a27e):

- RTL, bench and model: CONTROL in the RTL (`eco/rtl_1.4.patch`), the interface and the reference model; sign-off
  on the RTL: bench 16 of 16, faults 19 of 19, mutants 28 of 30 and 20 of 20; the walker's model passes with CONTROL
  writes at any time.
- Bases (`eco/spares.tcl`): 372 spares and 81 tie cells on each level, no start cell moved, spare flops on leaves that
  drive flops alone and keep 40 ps of setup and 20 ps of hold slack, two to a leaf; A0's and B0's bases passed
  sign-off's frozen, DRC, LVS, timing and electrical checks (11 passed each), the grade's 10 of them (clocks failed);
  each is EQUIVALENT to the released RTL.
- Changes (`eco/control_eco.tcl`, routed by `eco/spare_route.tcl` with the edit's nets first): CONTROL on 45 spares
  (A0, B0) and 47 (the grade), its two flops joined to a scan chain by pins; no cell added, removed, resized or
  moved; each netlist EQUIVALENT to the RTL.

| Level (run) | Sign-off | Setup SS / hold FF (sign-off) | Own timing func SS (guard 10) | Paths through the change (guard) | Power | Own scripts |
| --- | --- | --- | --- | --- | --- | --- |
| A0 1.4 (a0-1.4d) | PASS, 30 | +21.7 / +13.5 ps | +18.7 ps | 147.8 ps (25) | 38.84 mW | passed |
| B0 1.4 (b0-1.4e) | PASS, 30 | +20.5 / +13.5 ps | +18.8 ps | 101.6 ps (25) | 38.95 mW | passed; 0.896% changed against A0 1.4 |
| Grade 1.4 (1ghz-1.4e, not recorded) | **FAIL, 29 passed: clocks** | +11.1 / +12.3 ps | +10.8 ps | 18.9 ps (15) | 45.09 mW | passed |

- Bases, sign-off subsets (12 checks): A0 11 passed, setup +25.3 / hold +13.5 ps; B0 11 passed, +25.5 / +13.5 ps;
  the grade 10 passed, +13.3 / +12.3 ps, and fails clocks on the same slew. Own timing at SS 23.9, 24.8 and 12.9 ps.
- Skew of `clk` at SS (own script on the whole runs' parasitics, target 80 ps): A0 64.9, B0 65.7, grade 61.8 ps.
  Utilisation 58.4% (A0, B0), 58.5% (grade); SLVT 0.3% and 0.6%; IR drop 1.09% (A0, B0) and 1.28% (grade) of VDD.
- Views of all three 1.4 layouts rebuilt and read back; no port of a timing model is optimistic at SS, TT or FF.
- Checksums of every 1.0 to 1.4 layout held in a clone with an empty build folder (clean-1.4c) on a new machine.
- Open: the grade's clock slew (no lane leaf of the grade has the 40 ps that the spare rule asks, so the lane
  islands' spare flops hang on leaves 70 to 83 um away, and the two of lane 0 reach 60.97 ps at TT); a clean-checkout
  release run; review findings T-12 (RVT-only lane spares at 1 GHz) and T-18 (a proof with CONTROL at 0 against the
  release, not done). The grade's change leaves 0.8 ps over its own 10 ps guard.

Targets of release 1.4 (the runs above; own scripts on the same layouts):

| Target | Required | A0 1.4 | B0 1.4 | Grade 1.4 |
| --- | --- | --- | --- | --- |
| Sign-off, whole run | SIGNOFF PASS | PASS (a0-1.4d) | PASS (b0-1.4e) | **FAIL: clock slew at TT** (1ghz-1.4e) |
| Own setup guard after each step, func SS | >= 10 ps | base +23.9, change +18.7 ps | +24.8, +18.8 ps | +12.9, +10.8 ps |
| Paths through the change, func SS | >= 25 ps (grade 15) | 147.8 ps | 101.6 ps | 18.9 ps |
| Hold, FF (own) | >= 0 | +13.5 ps | +13.5 ps | +12.3 ps |
| Change: cells added, removed, resized, moved | 0 | 0 (sign-off frozen, base_layers kept) | 0 | 0 |
| Nets routed again by the change | reported | 122 (sign-off: 140) | 122 | 130 (sign-off: 157) |
| B0 changed cells against A0 1.4 | <= 4% | - | 0.896% (own count 0.89%) | - |
| Spares used / left | reported | 45 / 327 | 45 / 327 | 47 / 325 |
| Standard-cell leakage at SS, from 1.2 (grade 1.3) | spares at most +1% | 206.9 to 207.6 uW | 210.5 to 211.2 uW | 226.6 to 227.2 uW |
| SLVT share | <= 32% | 0.3% | 0.3% | 0.6% |
| Utilisation | reported | 58.4% | 58.4% | 58.5% |
| Clock skew of `clk`, SS / FF (own) | <= 80 ps | 64.9 / 45.5 ps | 65.7 / 45.5 ps | 61.8 / 43.3 ps |
| Static IR drop, VDD | <= 3% | 1.09% | 1.09% | 1.28% |
| Equivalence, base and 1.4 netlist | EQUIVALENT | both | both | both |
| Scan shift, four-state reset run (own) | pass | pass | pass | pass |

| Spares on A0 1.4 (red: used by CONTROL) | Spares on B0 1.4 | Spares on the grade 1.4 |
| --- | --- | --- |
| ![Spares A0 1.4](runs/spares_a0_1.4.png) | ![Spares B0 1.4](runs/spares_b0_1.4.png) | ![Spares grade 1.4](runs/spares_1ghz_1.4.png) |

**Release 1.3: A0 1.2, B0 1.2 and the 1 GHz grade are signed off.** Release 1.3 adds the 1 GHz speed grade of the
B0 core (`make release-1.3`): a layout of its own from the release 1.1 RTL (commit 416e3cd, unchanged) in B0's
floorplan, with `clk` at 1,000 ps and B0's port budgets kept as shares of the period, closed at the first layout
and then swapped for leakage at a 15 ps guard that the plan derives. A0 1.2 and B0 1.2 are as released and rebuild
byte for byte. Details are in the [grade's run record](runs/2026-12-23-1ghz-grade.rst), the
[release 1.2 run record](runs/2026-12-23-release-1.2.rst), the [record of B0's late
change](runs/2026-12-23-b0-late-change.rst) and the [release note](doc/release.rst).

- The grade: SIGNOFF PASS in a whole run (1ghz-1.3, 30 passed), setup +15.5 ps at SS and hold +12.3 ps at FF, own
  scripts passed. Standard-cell leakage at SS is 226.6 uW (B0 1.2: 210.5 uW), SLVT 0.6%.
- A0 1.2 and B0 1.2: SIGNOFF PASS at the release bars from a clean checkout of commit 6dcba95 (a0-clean-1.2b and
  b0-clean-1.2b, 31 passed each), own scripts passed. B0's sign-off judges the late change against A0 1.2
  (`frozen_changed_pct` 0.90%, limit 4%), and a `frozen` check of its own shows that B0's swap kept B0 1.1's layout.
- One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 31084d0 gave SIGNOFF PASS on A0 1.2
  (a0-clean-1.3, 31 passed), B0 1.2 (b0-clean-1.3, 31 passed) and the grade (1ghz-clean-1.3, 31 passed); the own
  scripts passed on all three, and so did the frozen check of B0's swap. CI passed at the same commit.
- The 1.0, 1.1 and 1.2 layouts rebuild byte for byte (`make release-1.0`, `make release-1.1-check`, `make
  release-1.2-check`), and `make release-1.3-check` holds the grade to its checksums.
- Open: the listed misses in the release note, and the synchronisers' MTBF at 1 GHz, which the kit's Liberty gives no
  figure for.

Every A0 and B0 figure below comes from the whole runs a0-1.2 and b0-1.2b on the layouts of commit 2b8a1ed, and every
grade figure from the whole run 1ghz-1.3 on the layout of commit a24b70b, all recorded in
[runs/signoff.csv](runs/signoff.csv), or from the own scripts on the same layouts. The 1.1 figures are kept in the
release note.

| Target | Required | A0 1.2 | B0 1.2 | 1 GHz grade 1.3 (its own requirement where it differs) |
| --- | --- | --- | --- | --- |
| Core clock (`clk`), func | 850 MHz; setup and hold >= 0 at SS, TT and FF, 5% OCV | setup +25.3 ps (SS), hold +13.5 ps (FF) | +25.5 ps (SS), +13.5 ps (FF) | 1 GHz: setup +15.5 ps (SS), hold +12.3 ps (FF) |
| Setup guard of the swap (own sessions) | 25 ps on every path, func at SS | +25.1 ps | +25.2 ps | 15 ps (grade): +15.0 ps |
| Fabric clock (`fab_clk`) | 250 MHz | met at every corner | met at every corner | met at every corner |
| Scan shift | 100 MHz | setup +843.9 ps (SS), hold +13.5 ps (FF); all 20 chains shift in simulation of the routed netlist | setup +844.5 ps (SS), hold +13.5 ps (FF); all 20 chains shift | setup +673.7 ps (SS), hold +12.3 ps (FF); all 20 chains shift |
| Standard-cell leakage, 1.1 to 1.2 (own script) | at SS at least 40% below 1.1 | SS 725.5 to 206.9 uW (-71.5%), TT 102.7 to 19.5 uW, FF 64.6 to 11.8 uW | SS 722.9 to 210.5 uW (-70.9%), TT 102.3 to 20.0 uW, FF 64.3 to 12.2 uW | before to after its swap: SS 890.3 to 226.6 uW (-74.6%), TT 128.7 to 22.7 uW, FF 81.0 to 13.9 uW |
| Vt mix of standard cells | SLVT <= 32% | RVT 96.9%, LVT 2.8%, SLVT 0.3% | RVT 96.8%, LVT 2.9%, SLVT 0.3% | RVT 95.3%, LVT 4.1%, SLVT 0.6% (12.8% before the swap) |
| Leakage and power at the workload, TT (sign-off, SRAMs at their typical view) | no higher than 1.1's | leakage 1.048 mW (1.126), power 38.79 mW (38.93) | 1.049 mW (1.126), 38.90 mW (39.04) | at 1 GHz: leakage 1.052 mW, power 45.01 mW (no bar) |
| Cells swapped against 1.1 | none added, removed or moved | 9,741 resized in place (5,376 SLVT to RVT, 100 SLVT to LVT, 4,265 LVT to RVT) | 9,625 resized in place | 16,659 resized in place against its own routed layout |
| Clock skew (own script, all clock pins) | <= 80 ps | 68.5 ps (SS), 50.5 ps (FF) | 68.5 ps (SS), 50.5 ps (FF) | 63.4 ps (SS), 42.2 ps (FF) |
| Insertion delay (own script) | (reported) | 203 to 273 ps (SS), 121 to 175 ps (FF); mean `clk` 231.0 ps (SS) | 203 to 273 ps (SS), 121 to 175 ps (FF); mean `clk` 231.6 ps (SS) | mean `clk` 229.0 ps (SS), 171.3 ps (TT), 139.2 ps (FF); registers 219.4 to 239.5 ps (SS) |
| Skew at port registers (sign-off) | (reported) | 13.8 ps | 14.8 ps | 9.7 ps |
| Port budgets | A0: request and response 470 ps; B0: request in 590 ps, response out 560 ps; L2 530 ps, sideband 420 ps, AHB 1.6 ns | all met at every corner | all met at every corner, at the B0 budgets | B0's as shares of 1,000 ps: request in 502 ps, out 400 ps; response out 477 ps; L2 451 ps; sideband 358 ps; AHB 1.6 ns: all met at every corner |
| Micro-TLB hit throughput | 4 per cycle | 4.000 | 4.000 | 4.000 |
| Micro-TLB hit latency, 2 / 3 operands | <= 4 / <= 5 cycles | 4 / 4 | 4 / 4 | 4 / 4 |
| Unified-TLB hit latency | <= 7 cycles | 7 | 7 | 7 |
| Cells | about 50,000 (corrected to about 44,400 after the depth trial) | 44,506 after synthesis, 54,793 placed | 54,781 placed | 45,261 after synthesis, 56,498 placed (2,924 hold cells) |
| Outline, utilisation | about 2:1, 50% at the start | 207.09 x 104.76 um (1.98), 49.9%; 58.2% routed | same outline; 58.2% routed | B0's outline, 207.09 x 104.76 um; 58.3% routed |
| Pins and layers | north and west as planned, signals on M1 to M7 | floorplan check 124 passed | L2 group at the east end; 124 passed | B0 1.2's pin positions and layers; 124 passed |
| Static IR drop per rail | <= 3% (designed for 2%) | VDD 1.09%, VSS 0.88% | VDD 1.09%, VSS 0.88% | VDD 1.28%, VSS 1.04%, SRAMs at their 1 GHz power |
| Mutants, coverage | sign-off bars | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| Design-review faults | each caught by its bench run | 17 of 17 | 17 of 17 | 17 of 17 |
| DRC, LVS, routing | clean | clean | clean | clean |
| B0 changed cells | <= 4% against the A0 it derives from | - | 0.90% against A0 1.2 (sign-off: 133 added, 145 removed, 50 resized, 167 moved; own script 492 cells) | - |
| Sign-off | SIGNOFF PASS, own scripts pass | SIGNOFF PASS (30 passed), and at the release bars from a clean checkout (31 passed); own scripts passed | SIGNOFF PASS (30 passed), and at the release bars from a clean checkout (31 passed); own scripts passed | SIGNOFF PASS (30 passed), and at the release bars from a clean checkout (31 passed); own scripts passed |

Closed: specification, protocol models, reference model and testbench, the RTL at full size (frozen at commit
416e3cd), floorplan through GDS, the design-review findings (F-1 to F-3 included), the B0 ECO, the 1.1 functional
ECO and the 1.2 threshold-voltage swap on both revisions, the 1 GHz grade from plan and review to its swap and
sign-off, the hand-off views and the project's own checks on all three. Open: the listed misses in the [release
note](doc/release.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `minuet_mmu.sv` is the top |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the walker and invalidation protocol (`make model`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages in Tcl, one per stage, each saving its database; the views' scripts |
| `eco/` | the B0 ECO, the 1.1 functional ECO and the 1.2 threshold-voltage swap: their stages, the B0 constraint patch, the 1.1 RTL patch, the 1.0, 1.1 and 1.2 checksums and the changed-cell count |
| `tools/` | everything that names the tools: synthesis script, make include, hooks, equivalence job, tool versions |
| `scripts/` | the project's own checks (utilisation, SLVT share, floorplan and scan, clock skew, scan shift, four-state reset run, standard-cell leakage, bench runs), the hold-buffer breakdown, the layout and swap pictures |
| `signoff/` | sign-off configurations of A0, B0 and the 1 GHz grade, the frozen check of B0's swap from B0 1.1, and the locked limits |
| `grade/` | the 1 GHz grade: its make rules, layout and synthesis settings, the reset-bypass netlist edit and the 1.3 checksums |
| `doc/` | plan, interface specification, design review, integration notes, release note |
| `runs/` | run table, run records and `signoff.csv` |
| `tests/cases/`, `tests/faults/` | inputs the project writes for its own checks; the faults that sign-off puts back |

## Building

Tools needed: the machine's `signoff` command, which is the project's sign-off;
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD, Verilator and KLayout. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

`build/` holds every result; link it to a folder outside the checkout. Stages
rerun when the content of their inputs changes.

| Command | Does |
| --- | --- |
| `make synth` | synthesis into `build/minuet_mmu/synth.v` |
| `make place` | floorplan, pins, macros, grid, scan swap, global placement, scan stitching, detailed placement |
| `make layout` | clock tree, routing and finishing: `build/minuet_mmu/finish.{odb,def,gds,v}` |
| `make b0` | the B0 ECO on A0's final database: `build/minuet_mmu_b0/finish.*` and the changed-cell count |
| `make release-1.0` | both 1.0 layouts rebuilt in `build/release_1.0` with the 1.1 RTL change reversed, held to the 1.0 checksums |
| `make release-1.1` | the functional ECO on each 1.0 database: `build/minuet_mmu_a0_1.1/finish.*`, `build/minuet_mmu_b0_1.1/finish.*`, changed cells; `make release-1.1-check` holds them to the 1.1 checksums |
| `make release-1.2` | the threshold-voltage swap on each 1.1 database: `build/minuet_mmu_a0_1.2/finish.*`, `build/minuet_mmu_b0_1.2/finish.*`, the timing of each mode at SS and FF, the leakage against 1.1, changed cells, the swap picture; `make release-1.2-check` holds them to the 1.2 checksums |
| `make grade-place`, `make grade-layout` | the 1 GHz grade's synthesis and stages to placement, or to GDS, in `build/minuet_mmu_1ghz` |
| `make release-1.3` | the 1.2 checksums held, then the swap on the grade's layout: `build/minuet_mmu_1ghz_1.3/finish.*`, its timing, leakage, changed cells and picture; `make release-1.3-check` holds it to the 1.3 checksums |
| `make grade-probe`, `make grade-cases` | B0 1.1's endpoints at the grade's period; the grade's netlist edit on two bad inputs |
| `make signoff` | releases 1.0 to 1.3 rebuilt and checked, release 1.4 built (bases and CONTROL change on all three levels), the whole sign-off of A0 1.4, B0 1.4 and the grade 1.4 with the own scripts, the frozen checks of the bases, of B0's change and of B0's 1.2 swap, and the equivalence of bases and 1.4 netlists; fails if any fails (`SIGNOFF_FLAGS=--release` for the release bars). On the layouts of e2278d1 and 4555980 it fails on the grade 1.4's sign-off (clock slew at TT) |
| `make release-1.4` | the 1.4 bases and changes of the three levels with their own timing, leakage and changed cells, and the pictures of the spares |
| `make views views-b0 views-1ghz` | hand-off views of A0 1.2, B0 1.2 and the grade (GDS, DEF, LEF, netlists, SPEF and Liberty with leakage at SS, TT and FF, SDC per mode), read back; `-ports` targets compare the models' port figures with sign-off's |
| `make final-checks-a0-1.2 final-checks-b0-1.2 final-checks-1ghz` | the own scripts on a released layout (`-1.1` for 1.1) |
| `make final-checks final-checks-b0` | the own scripts on the layouts of the RTL flow and the B0 ECO |
| `make checks place-report picture` | own checks of the placement, placement timing, layout picture |
| `make bench` | the testbench on the RTL under sign-off |
| `make bench-run TEST=NAME`, `make bench-runs` | one run, or every run, of the testbench in the simulator; fails on a failing or missing BENCH line |
| `make equiv equiv-place equiv-final` | synthesized, placed and routed netlists proved equal to the RTL |
| `make early` | sign-off's early check of the constraints on the placed design |
| `make model` | the protocol models (outside CI; installs Debian's rumur if missing) |
| `make ci` | what CI runs; `.ci/run` calls it |

The test command is `make ci`.
