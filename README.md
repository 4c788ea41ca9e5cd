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
pins and outline. Each level is swapped to slower threshold-voltage flavours
at its setup guard and carries islands of spare cells for changes in metal.

| A0 1.5 | B0 1.5 | 1 GHz grade 1.5 |
| --- | --- | --- |
| ![Routed A0 1.5](runs/routed_a0_1.5.png) | ![Routed B0 1.5](runs/routed_b0_1.5.png) | ![Routed 1 GHz grade 1.5](runs/routed_1ghz_1.5.png) |

## Status

**Release 1.5 is signed off: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit c4de892 gave
SIGNOFF PASS at the release bars on A0 1.5, B0 1.5 and the grade 1.5 (31 passed each), every own script passed, the
three final netlists were proved equal to the RTL and every checksum held.** Release 1.5 repairs three faults of the RTL and lays every level out again from it (commit
9ca1702, layouts built by the flow of commit 0c62aea; checksums in `eco/release_1.5.sha256`). The figures come from
the [release 1.5 run record](runs/2026-12-24-release-1.5.rst), the whole runs a0-1.5, b0-1.5 and 1ghz-1.5 recorded in
[runs/signoff.csv](runs/signoff.csv), and the own scripts on the same layouts.

- A page event (INVLPG from the sideband or AHB, a page fault from a lane or the miss unit) now drops every micro-TLB
  and stager entry of its page's 4 MB region, so every 4 KB piece of a 4 MB page goes with it. With CR0.PE 0 no
  access through CS is refused for its type. The AHB slave reads both resets through synchronisers whose second stage
  has no asynchronous set, so no fabric flop that a reset does not clear reads a reset that falls between edges
  (`make reset-data`, in CI), and it takes a command word one edge before it raises the crossing request.
- The bench covers each fault and fails on the RTL before the repair; bench 16 of 16, faults 19 of 19, mutants and
  coverage passed in every whole run.
- Each level: the flow's layout (B0 by its ECO on A0's), the threshold-voltage swap at its guard, and 372 spare cells
  with their tie cells; the grade's four lane islands clock their spare flops through a spare clock buffer each.

| Target | Required | A0 1.5 | B0 1.5 | Grade 1.5 |
| --- | --- | --- | --- | --- |
| Sign-off, whole run | SIGNOFF PASS | PASS, 30 (a0-1.5) | PASS, 30 (b0-1.5) | PASS, 30 (1ghz-1.5) |
| Setup at SS / hold at FF (sign-off) | >= 0 | +25.5 / +11.9 ps | +26.1 / +12.1 ps | +13.1 / +11.5 ps |
| Own setup guard after the swap, func SS | 25 ps (grade 15) | +25.0 ps | +25.2 ps | +15.1 ps |
| Own setup guard after the spares, func SS | 10 ps | +24.8 ps | +25.1 ps | +11.5 ps |
| Standard-cell leakage at SS, swap | >= 40% below the layout before it | 408.4 to 199.2 uW (51.2%) | 446.1 to 203.3 uW (54.4%) | 621.5 to 210.1 uW (66.2%) |
| Leakage added by the spares, SS | <= 1% | 0.3% | 0.3% | 0.5% |
| Leakage and power at the TT workload (sign-off) | no higher than 1.1's (leakage 1.126 mW, power A0 38.93 and B0 39.04 mW; no bar for the grade) | 1.048 mW, 38.49 mW | 1.048 mW, 38.61 mW | 1.050 mW, 44.90 mW at 1 GHz |
| SLVT share | <= 32% | 0.2% | 0.2% | 0.4% |
| Utilisation | reported | 58.3% | 58.5% | 57.7% |
| Clock skew of `clk`, all pins, SS / FF (own, rise and fall) | <= 80 ps | 62.5, 66.0 / 44.3, 48.7 ps | 64.6, 66.0 / 44.2, 48.7 ps | 73.1, 77.7 / 45.6, 49.3 ps |
| Static IR drop, VDD (sign-off) | <= 3% | 1.09% | 1.09% | 1.28% |
| B0 changed cells against A0 1.5 | <= 4% | - | 1.70% (sign-off), 1.71% (own) | - |
| Equivalence of the final netlist | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| Scan shift through every chain, four-state reset run (own) | pass | pass | pass | pass |
| Micro-TLB hits per cycle, hit latency 2 / 3 operands, unified hit | 4, <= 4 / <= 5, <= 7 cycles | 4, 4 / 4, 7 | 4, 4 / 4, 7 | 4, 4 / 4, 7 |

| Spares on A0 1.5 | Spares on B0 1.5 | Spares on the grade 1.5 |
| --- | --- | --- |
| ![Spares A0 1.5](runs/spares_a0_1.5.png) | ![Spares B0 1.5](runs/spares_b0_1.5.png) | ![Spares grade 1.5](runs/spares_1ghz_1.5.png) |

Open: the integration notes' port, slack, power and leakage tables, which are still those of releases 1.2 and 1.3
(the 1.5 port tables are in `runs/views_ports_*_1.5.txt`); the listed misses of the [release note](doc/release.rst).

## Earlier releases

Releases 1.0 to 1.3 (A0 and B0 to 1.2, the grade in 1.3) were signed off on the RTL before the three repairs of 1.5;
release 1.4 added spare cells and CONTROL as a metal-only change and was never closed (its grade failed clock slew at
TT). Their figures are in the [release note](doc/release.rst) and the run records in [runs/](runs/index.rst). The
scripts and patches that built them and that the 1.5 layouts no longer need (`eco/func.mk`, `eco/func_edit.tcl`,
`eco/func_route.tcl`, `eco/scan_chains_after.py`, `eco/rtl_1.1.patch`, `eco/rtl_1.4.patch`, `eco/control_*`,
`eco/change_paths.tcl`, `eco/release_1.[0-4].sha256`, `grade/release_1.3.sha256`, `signoff/minuet_mmu_*_base.toml`,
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
| `eco/` | the B0 ECO, the threshold-voltage swap, the spare cells and the release 1.5 rules (`eco/release.mk`), the B0 constraint patch, the changed-cell count and the 1.5 checksums; the scripts of releases 1.0 to 1.4 (outside the build) |
| `tools/` | everything that names the tools: synthesis script, make include, hooks, equivalence job, tool versions |
| `scripts/` | the project's own checks (utilisation, SLVT share, floorplan and scan, clock skew, scan shift, four-state reset run, resets read as data, standard-cell leakage, bench runs), the hold-buffer breakdown, the layout, swap and spare pictures |
| `signoff/` | sign-off configurations of A0, B0 and the 1 GHz grade and the locked limits; those of the 1.4 bases and changes (outside the build) |
| `grade/` | the 1 GHz grade: its make rules, layout and synthesis settings and the reset-bypass netlist edit |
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
| `make grade-place`, `make grade-layout` | the 1 GHz grade's synthesis and stages to placement, or to GDS, in `build/minuet_mmu_1ghz`; `make grade-cases` holds its netlist edit to three bad inputs |
| `make release-1.5` | every level: the swaps (`build/minuet_mmu_{a0,b0,1ghz}_swap`), the spares (`build/minuet_mmu_{a0,b0,1ghz}_1.5`), the timing of each mode at SS and FF, leakage, changed cells, B0 against A0, the swap and spare pictures; `make release-1.5-check` holds them to the 1.5 checksums and `make release-1.5-equiv` proves each final netlist equal to the RTL |
| `make signoff` | release 1.5 built, then the whole sign-off of A0 1.5, B0 1.5 and the grade 1.5 with the own scripts, the swaps' own checks, the equivalence and the checksums; fails if any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make final-checks-a0-1.5 final-checks-b0-1.5 final-checks-1ghz-1.5` | the own scripts on a 1.5 level, with `SIGNOFF_OUT` naming its whole run |
| `make views views-b0 views-1ghz` | hand-off views of the 1.5 levels (GDS, DEF, LEF, netlists, SPEF and Liberty with leakage at SS, TT and FF, SDC per mode), read back; `-ports` targets compare the models' port figures with sign-off's |
| `make release-pictures` | the routed pictures of the 1.5 levels, committed as `runs/routed_*_1.5.png` |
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
