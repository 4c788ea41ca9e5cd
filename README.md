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
pin groups in a fixed outline of 207.09 x 104.76 um; A0 and B0, sized from
their netlist, are 206.28 x 104.22 um, so the grade has an abstract of its own.
Each level is swapped to slower threshold-voltage flavours at its setup guard
and carries islands of spare cells for changes in metal.

| A0 1.6 | B0 1.6 | 1 GHz grade 1.6 |
| --- | --- | --- |
| ![Routed A0 1.6](runs/routed_a0_1.6.png) | ![Routed B0 1.6](runs/routed_b0_1.6.png) | ![Routed 1 GHz grade 1.6](runs/routed_1ghz_1.6.png) |

## Status

**Release 1.6 is signed off: a clean checkout of commit d203e42 rebuilt every level with the checksums of
`eco/release_1.6.sha256` and gave SIGNOFF PASS at the release bars on A0 1.6, B0 1.6 and the grade 1.6 (30 passed
each; the lock check, which needs the lock folder beside the checkout, passed apart with `signoff lock`), every own
script passed and the three final netlists were proved equal to the RTL. The grade's release run was made twice, since
the first failed faults when the disk filled (run record).** Release 1.6 repairs the AHB slave's command crossing under a short core reset and lays every level out
again from the repaired RTL (commit e3e7a9d, layouts built by the flow of commit 72449ae; checksums in
`eco/release_1.6.sha256`). The figures come from the [release 1.6 run record](runs/2026-12-24-release-1.6.rst), the
whole runs a0-1.6, b0-1.6 and 1ghz-1.6 recorded in [runs/signoff.csv](runs/signoff.csv), and the own scripts on the
same layouts.

- A core-domain AHB access that the slave answers with ERROR for a core reset is never executed: after its own reset
  the core side takes no request until it has seen the slave's copy of `rst_n` low and then high, and the request low
  after that. The bench sweeps a minimum `rst_n` across the `fab_clk` cycle after the slave takes a command word
  (CONTROL write and read, PARITY_INJECT) and fails on release 1.5's RTL; `make reset-data` still lists no endpoint.
- The interface states the edge T at which the slave takes `rst_n`, which address phases see it, which descriptor reads
  fill the descriptor cache, and when the command word is taken behind another core-domain access.
- Flow: the scan-enable slew repair runs before the timing repairs on global routes; B0's ECO repairs setup with
  `-few_cells` and changes 0.73% of A0's cells instead of 3.49%; every level's synthesis keeps the reset synchronisers
  as cells and takes the consensus term out of their bypass; the spare flops of an island far from every clock leaf
  stand toward their leaf instead of behind a spare clock buffer, whose delay the old rule underestimated; B0's spares
  take A0's leaves.
- Bench 16 of 16, faults 20 of 20, mutants (29 of 30, the survivor as in 1.5) and coverage passed in every whole run.

| Target | Required | A0 1.6 | B0 1.6 | Grade 1.6 |
| --- | --- | --- | --- | --- |
| Sign-off, whole run | SIGNOFF PASS | PASS, 30 (a0-1.6) | PASS, 30 (b0-1.6) | PASS, 30 (1ghz-1.6) |
| Setup at SS / hold at FF (sign-off) | >= 0 | +25.8 / +13.3 ps | +25.7 / +13.3 ps | +14.1 / +10.9 ps |
| Own setup guard after the swap, func SS | 25 ps (grade 15) | +25.3 ps | +25.0 ps | +15.1 ps |
| Own setup guard after the spares, func SS | 10 ps | +25.2 ps | +24.9 ps | +13.5 ps |
| Standard-cell leakage at SS, swap | >= 40% below the layout before it | 359.7 to 184.8 uW (48.6%) | 361.3 to 185.8 uW (48.6%) | 584.8 to 208.9 uW (64.3%) |
| Leakage added by the spares, SS | <= 1% | 0.4% | 0.3% | 0.3% |
| Leakage and power at the TT workload (sign-off) | no higher than 1.1's (leakage 1.126 mW, power A0 38.93 and B0 39.04 mW; no bar for the grade) | 1.046 mW, 38.36 mW | 1.046 mW, 38.46 mW | 1.050 mW, 44.84 mW at 1 GHz |
| SLVT share | <= 32% | 0.2% | 0.2% | 0.4% |
| Utilisation | reported | 58.1% | 58.1% | 57.8% |
| Clock skew of `clk`, all pins, SS / FF (own, rise and fall) | <= 80 ps | 69.2, 69.5 / 47.9, 53.7 ps | 69.2, 69.5 / 47.9, 53.7 ps | 71.8, 73.8 / 51.2, 56.9 ps |
| Static IR drop, VDD (sign-off) | <= 3% | 1.09% | 1.09% | 1.28% |
| B0 changed cells against A0 1.6 | <= 4% | - | 0.73% (sign-off and own) | - |
| Equivalence of the final netlist | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| Scan shift through every chain, four-state reset run (own) | pass | pass | pass | pass |
| Micro-TLB hits per cycle, hit latency 2 / 3 operands, unified hit | 4, <= 4 / <= 5, <= 7 cycles | 4, 4 / 4, 7 | 4, 4 / 4, 7 | 4, 4 / 4, 7 |

| Spares on A0 1.6 | Spares on B0 1.6 | Spares on the grade 1.6 |
| --- | --- | --- |
| ![Spares A0 1.6](runs/spares_a0_1.6.png) | ![Spares B0 1.6](runs/spares_b0_1.6.png) | ![Spares grade 1.6](runs/spares_1ghz_1.6.png) |

Open: the listed misses of the [release note](doc/release.rst): mutant 20 (equivalent by reasoning), the arming
rule's need for a `fab_clk` slower than `clk`, and the grade's lane spare flops standing up to 57 um from their
islands. CI (`.ci/run`, empty HOME) passed 17 steps at commit 430e719.

## Earlier releases

Release 1.5 (A0, B0 and the grade, laid out from the RTL of commit 9ca1702) was signed off from a clean checkout of
commit c4de892; its build rules and checksums (`eco/release_1.5.sha256`) run at commit ab5e1be. Releases 1.0 to 1.3
(A0 and B0 to 1.2, the grade in 1.3) were signed off on the RTL before the three repairs of 1.5; release 1.4 added
spare cells and CONTROL as a metal-only change and was never closed (its grade failed clock slew at TT). Their figures
are in the [release note](doc/release.rst) and the run records in [runs/](runs/index.rst). The scripts and patches
that built them and that the 1.6 layouts no longer need (`eco/func.mk`, `eco/func_edit.tcl`, `eco/func_route.tcl`,
`eco/scan_chains_after.py`, `eco/rtl_1.1.patch`, `eco/rtl_1.4.patch`, `eco/control_*`, `eco/change_paths.tcl`,
`eco/release_1.[0-4].sha256`, `grade/release_1.3.sha256`, `signoff/minuet_mmu_*_base.toml`,
`signoff/minuet_mmu_b0_change.toml`, `signoff/minuet_mmu_b0_swap.toml`) stay in the tree outside the build and CI;
they run at commit d091af7.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `minuet_mmu.sv` is the top |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the walker and invalidation protocol (`make model`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages in Tcl, one per stage, each saving its database; the views' scripts |
| `eco/` | the B0 ECO, the threshold-voltage swap, the spare cells and the release 1.6 rules (`eco/release.mk`), the B0 constraint patch, the changed-cell count and the 1.5 and 1.6 checksums; the scripts of releases 1.0 to 1.4 (outside the build) |
| `tools/` | everything that names the tools: synthesis script and the reset-bypass netlist edit, make include, hooks, equivalence job, tool versions |
| `scripts/` | the project's own checks (utilisation, SLVT share, floorplan and scan, clock skew, scan shift, four-state reset run, resets read as data, standard-cell leakage, bench runs), the hold-buffer breakdown, the layout, swap and spare pictures |
| `signoff/` | sign-off configurations of A0, B0 and the 1 GHz grade and the locked limits; those of the 1.4 bases and changes (outside the build) |
| `grade/` | the 1 GHz grade: its make rules and layout settings |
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
| `make grade-place`, `make grade-layout` | the 1 GHz grade's synthesis and stages to placement, or to GDS, in `build/minuet_mmu_1ghz`; `make grade-cases` holds the reset-bypass netlist edit to three bad inputs |
| `make release-1.6` | every level: the swaps (`build/minuet_mmu_{a0,b0,1ghz}_swap`), the spares (`build/minuet_mmu_{a0,b0,1ghz}_1.6`), the timing of each mode at SS and FF, leakage, changed cells, B0 against A0, the swap and spare pictures; `make release-1.6-check` holds them to the 1.6 checksums and `make release-1.6-equiv` proves each final netlist equal to the RTL |
| `make signoff` | release 1.6 built, then the whole sign-off of A0 1.6, B0 1.6 and the grade 1.6 with the own scripts, the swaps' own checks, the equivalence and the checksums; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make final-checks-a0-1.6 final-checks-b0-1.6 final-checks-1ghz-1.6` | the own scripts on a 1.6 level, with `SIGNOFF_OUT` naming its whole run |
| `make views views-b0 views-1ghz` | hand-off views of the 1.6 levels (GDS, DEF, LEF, netlists, SPEF and Liberty with leakage at SS, TT and FF, SDC per mode), read back; `-ports` targets compare the models' port figures with sign-off's |
| `make release-pictures` | the routed pictures of the 1.6 levels, committed as `runs/routed_*_1.6.png` |
| `make reset-data reset-data-cases` | flops and clock gates that read an asynchronously asserted reset without being cleared by it, and its two bad inputs |
| `make final-checks final-checks-b0` | the own scripts on the layouts of the RTL flow and the B0 ECO, before the swap |
| `make checks place-report picture` | own checks of the placement, placement timing, layout picture |
| `make bench` | the testbench on the RTL under sign-off |
| `make bench-run TEST=NAME`, `make bench-runs` | one run, or every run, of the testbench in the simulator; fails on a failing or missing BENCH line |
| `make equiv equiv-place equiv-final` | synthesized, placed and routed netlists proved equal to the RTL |
| `make early` | sign-off's early check of the constraints on the placed design |
| `make model` | the protocol models (outside CI; installs Debian's rumur if missing) |
| `make ci` | what CI runs; `.ci/run` calls it |

The test command is `make ci`.
