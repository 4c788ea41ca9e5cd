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
on ASAP7 at 850 MHz with eight SRAM macros, as one flat level.

![Routed A0](runs/routed_a0.png)

## Status

**A0 is signed off**: the whole `signoff` run on the routed A0 database gave
SIGNOFF PASS (run a0-route-1, RTL at commit 67f0b94, flow at bc45f5c, bench at
aa706e9; record in [runs/2026-12-21-first-signoff.rst](runs/2026-12-21-first-signoff.rst)).
**B0 is not done**: the B0 timing ECO has not been run, so the block as a whole
is not signed off. The RTL is frozen at commit 67f0b94; from there on every RTL
change needs a reason from a report, a review or a failing test, and B0 changes
no RTL.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock (`clk`), func | 850 MHz, setup and hold >= 0 at SS and FF | setup +162.8 ps (SS), hold +10.3 ps (FF) | a0-route-1 |
| Fabric clock (`fab_clk`) | 250 MHz | met in every corner (sign-off slack) | a0-route-1 |
| Scan shift | 100 MHz on both clocks | setup +870.7 ps (SS), hold +10.3 ps (FF); all 20 chains shift in simulation of the routed netlist | a0-route-1 |
| Clock skew | <= 80 ps | 69.2 ps (SS), 50.8 ps (FF) over all clock pins; 12.9 ps at port registers | a0-route-1 |
| Insertion delay | (reported) | 196 to 265 ps (SS), 122 to 173 ps (FF) | a0-route-1 |
| Port budgets, A0 | request and response 470 ps, L2 530 ps, sideband 420 ps, AHB 1.6 ns | all met at SS and FF | a0-route-1 |
| Request in / response out for B0 | 590 ps / 560 ps | +451 / +214 ps of slack at placement; L2 pins moved east close with buffers (+151 ps) | a0-place-2, b0-trial |
| Micro-TLB hit throughput | 4 per cycle | 4.000 | a0-route-1 (bench) |
| Micro-TLB hit latency, 2 / 3 operands | <= 4 / <= 5 cycles | 4 / 4 | a0-route-1 (bench) |
| Unified-TLB hit latency | <= 7 cycles | 7 | a0-route-1 (bench) |
| Cells | about 50,000 (corrected to about 44,400) | 44,564 after synthesis, 57,030 placed | a0-route-1 |
| SLVT share | <= 32% of cells | 4.4% | a0-route-1 |
| Outline, starting utilisation | about 2:1, 50% | 207.09 x 104.76 um (1.98), 49.9%; 59.0% routed | a0-route-1 |
| Pin sides and order, layers | north and west as planned; signals M1 to M7 | floorplan check 124 passed, 0 failed | a0-route-1 |
| Static IR drop per rail | <= 3% (designed for 2%) | VDD 1.09%, VSS 0.88% | a0-route-1 |
| Power | (reported) | 38.8 mW at TT on the workload | a0-route-1 |
| DRC, LVS | clean | clean | a0-route-1 |
| B0 ECO changed cells | <= 4% | not run | |
| B0 sign-off | SIGNOFF PASS | not run | |

Closed: specification, protocol models, reference model and testbench (twelve
runs, mutants and coverage above the bars), the RTL at full size, the micro-TLB
depth decision, floorplan through GDS, and the A0 sign-off with the project's
own checks (utilisation, SLVT share, floorplan and scan targets, clock skew and
insertion delay, scan shift, four-state reset run). Open: the B0 timing ECO
and its sign-off configuration, and the hand-off views that the Makefile does
not build yet (LEF, Liberty, SPEF and SDC exports; GDS, DEF and netlist exist).
`signoff/pending` is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `minuet_mmu.sv` is the top |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the walker and invalidation protocol (`make model`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages in Tcl, one per stage, each saving its database |
| `tools/` | everything that names the tools: synthesis script, make include, hooks, equivalence job, tool versions |
| `scripts/` | the project's own checks (utilisation, SLVT share, floorplan and scan), the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs the project writes for its own checks |

## Building

Tools needed: the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, and the machine's
`signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

`build/` holds every result; link it to a folder outside the checkout. Stages
rerun when the content of their inputs changes.

| Command | Does |
| --- | --- |
| `make synth` | synthesis into `build/minuet_mmu/synth.v` |
| `make place` | floorplan, pins, macros, grid, scan swap, global placement, scan stitching, detailed placement |
| `make layout` | clock tree, routing and finishing: `build/minuet_mmu/finish.{odb,def,gds,v}` |
| `make checks-final clock-skew` | own checks of the routed design, clock skew and insertion delay at SS and FF |
| `make checks place-report picture` | own checks, placement timing by unit and mode, layout picture |
| `make bench` | the testbench on the RTL under sign-off |
| `make equiv equiv-place equiv-final` | synthesized, placed and routed netlists proved equal to the RTL |
| `make early` | sign-off's early check of the constraints on the placed design |
| `make b0-trial` | the placed A0 database with the L2 pins moved east, timed |
| `make model` | the protocol models (outside CI; installs Debian's rumur if missing) |
| `make signoff` | the whole sign-off on the routed design |
| `make ci` | what CI runs; `.ci/run` calls it |

The test command is `make ci`.
