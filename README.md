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

| A0 1.1 | B0 1.1 |
| --- | --- |
| ![Routed A0 1.1](runs/routed_a0_1.1.png) | ![Routed B0 1.1](runs/routed_b0_1.1.png) |

## Status

**Release 1.1: A0 1.1 and B0 1.1 are signed off.** Release 1.1 changes the RTL so that no AHB transfer taken
during the fabric reset has an effect (RTL commit 416e3cd, to which the freeze moved; the reset tables of
doc/interface.rst), settles two specification gaps (the page-directory cache across a page-fault broadcast, split
descriptor reads), and makes the change on both routed 1.0 databases by a functional ECO (`make release-1.1`,
eco/func_edit.tcl). One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit e78aca5, with
`build/` empty, rebuilt both 1.0 layouts byte for byte, made the ECO on each, and ended with SIGNOFF PASS at the
release bars for each whole run and with the own scripts passed on each routed layout (runs a0-clean-1.1 and
b0-clean-1.1). Details are in the [release 1.1 run record](runs/2026-12-22-release-1.1.rst) and the
[second-seed record](runs/2026-12-22-second-seed.rst); the [release note](doc/release.rst) lists the changed cells
and what is left.

- The ECO changed 43 of 54,794 standard cells on each revision (3 added, 4 removed, 36 resized, five of them
  placed again one site over: 0.08%, goal 0.5%) and routed 88 nets again; B0 1.1 is 445 cells (0.81%, limit 4%)
  from A0 1.1. The clock tree, macros, grid, pins, outline and every other register are held.
- A whole sign-off of each revision at a second seed (`--seed 7`) found no DRC marker in 47 other windows, but
  its mutant draw left 10 mutants alive (80%, bar 85%). Seven now fail new bench cases and three have
  equivalence reasoning. The whole sign-off of each revision at that seed then gave SIGNOFF PASS (29 of 30 and
  18 of 20; runs a0-seed2-1.1 and b0-seed2-1.1).
- `make views views-b0` built and read back the hand-off views of both 1.1 layouts in the same clean checkout.
- The `lock` check was not applicable in that clone, which has no locked copy beside it; `signoff lock` passed on the
  same limits files in the working checkout, and the release-bar runs there (a0-release-1.1, b0-release-1.1) passed
  it.
- Open: see the release note's listed misses (equivalence-argued mutants, bench weaknesses, RR-4 not directed).
  No sign-off item is pending.

Every figure below comes from runs a0-clean-1.1 and b0-clean-1.1 (commit e78aca5), recorded in
[runs/signoff.csv](runs/signoff.csv), or from the own scripts and views on the same layouts. The 1.0 figures are
kept in the release note.

| Target | Required | A0 1.1 | B0 1.1 |
| --- | --- | --- | --- |
| Core clock (`clk`), func | 850 MHz; setup and hold >= 0 at SS, TT and FF, 5% OCV | setup +125.8 ps (SS), hold +13.5 ps (FF) | +116.1 ps (SS), +13.5 ps (FF) |
| Fabric clock (`fab_clk`) | 250 MHz | met at every corner | met at every corner |
| Scan shift | 100 MHz | setup +843.9 ps (SS), hold +13.5 ps (FF); all 20 chains shift in simulation of the routed netlist | setup +844.5 ps (SS), hold +13.5 ps (FF); all 20 chains shift |
| Clock skew (own script, all clock pins) | <= 80 ps | 68.5 ps (SS), 50.5 ps (FF) | 68.5 ps (SS), 50.5 ps (FF) |
| Insertion delay (own script) | (reported) | 203 to 273 ps (SS), 121 to 175 ps (FF); mean `clk` 231.0 ps (SS) | 203 to 273 ps (SS), 121 to 175 ps (FF); mean `clk` 231.6 ps (SS) |
| Skew at port registers (sign-off) | (reported) | 13.8 ps | 14.8 ps |
| Port budgets | A0: request and response 470 ps; B0: request in 590 ps, response out 560 ps; L2 530 ps, sideband 420 ps, AHB 1.6 ns | all met at every corner | all met at every corner, at the B0 budgets |
| Micro-TLB hit throughput | 4 per cycle | 4.000 | 4.000 |
| Micro-TLB hit latency, 2 / 3 operands | <= 4 / <= 5 cycles | 4 / 4 | 4 / 4 |
| Unified-TLB hit latency | <= 7 cycles | 7 | 7 |
| Cells | about 50,000 (corrected to about 44,400 after the depth trial) | 44,506 after synthesis, 54,793 placed | 54,781 placed |
| Hold cells | (finding of the A0 review) | 2,840 (5,195 before) | 2,833 |
| SLVT share | <= 32% of cells | 10.3% | 10.2% |
| Outline, utilisation | about 2:1, 50% at the start | 207.09 x 104.76 um (1.98), 49.9%; 58.2% routed | same outline; 58.2% routed |
| Pins and layers | north and west as planned, signals on M1 to M7 | floorplan check 124 passed | L2 group at the east end; 124 passed |
| Static IR drop per rail | <= 3% (designed for 2%) | VDD 1.09%, VSS 0.88% | VDD 1.09%, VSS 0.88% |
| Power at the workload, TT | (reported) | 38.9 mW (SRAMs at the specification's figures) | 39.0 mW |
| Mutants, coverage | sign-off bars | 29 of 30 and 20 of 20; lines 99.5%, branches 99.3% | 29 of 30 and 20 of 20; lines 99.5%, branches 99.3% |
| Design-review faults | each caught by its bench run | 17 of 17 | 17 of 17 |
| DRC, LVS, routing | clean | clean | clean |
| Functional ECO changed cells | goal 0.5% against 1.0 | 43 of 54,794 (0.08%) | 43 of 54,794 (0.08%) |
| B0 changed cells | <= 4% against the A0 it derives from | - | 445 (0.81%) |
| Sign-off | SIGNOFF PASS, own scripts pass | SIGNOFF PASS at the release bars (30 passed); own scripts passed | SIGNOFF PASS at the release bars (30 passed); own scripts passed |

Closed: specification, protocol models, reference model and testbench, the RTL at full size (1.1 frozen at
commit 416e3cd), floorplan through GDS, the design-review findings (G-1 to G-4 included), the B0 ECO, the 1.1
functional ECO on both revisions, the hand-off views and the project's own checks on both revisions. Open: the
listed misses in the [release note](doc/release.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `minuet_mmu.sv` is the top |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the walker and invalidation protocol (`make model`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages in Tcl, one per stage, each saving its database; the views' scripts |
| `eco/` | the B0 ECO and the 1.1 functional ECO: their stages, the B0 constraint patch, the 1.1 RTL patch, the 1.0 checksums and the changed-cell count |
| `tools/` | everything that names the tools: synthesis script, make include, hooks, equivalence job, tool versions |
| `scripts/` | the project's own checks (utilisation, SLVT share, floorplan and scan, clock skew, scan shift, four-state reset run), the hold-buffer breakdown, the layout picture |
| `signoff/` | sign-off configurations of A0 and B0 and the locked limits |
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
| `make release-1.1` | the functional ECO on each 1.0 database: `build/minuet_mmu_a0_1.1/finish.*`, `build/minuet_mmu_b0_1.1/finish.*`, changed cells |
| `make signoff` | release 1.0 rebuilt, release 1.1 made from it, the whole sign-off of each 1.1 revision and the own scripts on each; fails if any fails (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views views-b0` | hand-off views of A0 1.1 and B0 1.1 (GDS, DEF, LEF, netlists, SPEF and Liberty at SS, TT and FF, SDC per mode), read back |
| `make final-checks-a0-1.1 final-checks-b0-1.1` | the own scripts on a released 1.1 layout |
| `make final-checks final-checks-b0` | the own scripts on the layouts of the RTL flow and the B0 ECO |
| `make checks place-report picture` | own checks of the placement, placement timing, layout picture |
| `make bench` | the testbench on the RTL under sign-off |
| `make equiv equiv-place equiv-final` | synthesized, placed and routed netlists proved equal to the RTL |
| `make early` | sign-off's early check of the constraints on the placed design |
| `make model` | the protocol models (outside CI; installs Debian's rumur if missing) |
| `make ci` | what CI runs; `.ci/run` calls it |

The test command is `make ci`.
