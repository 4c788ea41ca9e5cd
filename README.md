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

![Placed A0 trial](runs/placed_a0_trial.png)

## Status

The design is **not signed off**. The RTL is complete at full size, the
testbench passes, and the layout reaches detailed placement. Clock tree,
routing, GDS, sign-off and the B0 ECO have not been run. Figures below come
from the runs named in the last column (run a0-place-2 is commit 1d70df3)
([runs/index.rst](runs/index.rst)).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock (`clk`, func, slow corner) | 850 MHz, setup slack >= 0 | -5.6 ps at placement, ideal clocks (one path) | a0-place-2 |
| Fabric clock (`fab_clk`) | 250 MHz | +1,528 ps at placement | a0-place-2 |
| Scan shift | 100 MHz on both clocks | +6,938 ps at placement; all 20 chains shift in simulation | a0-place-2 |
| Request input budget, A0 (B0) | 470 ps (590 ps) | 451 ps of slack left | a0-place-2 |
| Response output budget, A0 (B0) | 470 ps (560 ps) | 214 ps of slack left | a0-place-2 |
| L2 budget, each way | 530 ps | +210 ps in, +182 ps out; B0 pins east +151 ps after buffering | a0-place-2, b0-trial |
| Sideband / AHB budgets | 420 ps / 1.6 ns | +274 ps / +1,528 ps | a0-place-2 |
| Micro-TLB hit throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Micro-TLB hit latency, 2 / 3 operands | <= 4 / <= 5 cycles | 4 / 4 | bench `+test=workload` |
| Unified-TLB hit latency | <= 7 cycles | 7 | bench `+test=workload` |
| Cells | about 50,000 (corrected to about 44,400) | 44,572 after synthesis, 50,982 placed | a0-place-2 |
| SLVT share | <= 32% of cells | 7.3% | a0-place-2 |
| Outline, starting utilisation | about 2:1, 50% | 206.98 x 104.76 um (1.98), 49.9% | utlb48 |
| Pin sides and order, routing layers | north and west as planned; signals M1 to M7 | floorplan check 124 passed, 0 failed | utlb48 |
| Clock skew | <= 80 ps | not measured (no clock tree yet) | |
| Setup and hold at SS and FF, extracted, 5% OCV | >= 0 | not run | |
| Static IR drop per rail | <= 3% (designed for 2%) | not run | |
| DRC, LVS, antennas | clean | not run | |
| B0 ECO changed cells | <= 4% | not run (trial added 799 buffers, 1.6%) | b0-trial |
| Sign-off | SIGNOFF PASS | not run | |

Closed so far: the specification and interface, the reference model and
testbench (twelve runs pass on the RTL in both simulators), the protocol of
the four FIGURE goals, the micro-TLB depth decision, the floorplan through
detailed placement with scan stitched, the equivalence of the synthesized
netlist to the RTL, and the B0 pin-move trial. Open: clock tree, routing and
everything that needs a routed database, coverage, and the B0 ECO. Items the
sign-off command reports as failing stand in `signoff/pending` once a whole
sign-off run has been made.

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
| `make checks place-report picture` | own checks, placement timing by unit and mode, layout picture |
| `make bench` | the testbench on the RTL under sign-off |
| `make eqcheck eqcheck-place` | synthesized and placed netlists proved equal to the RTL |
| `make early` | sign-off's early check of the constraints on the placed design |
| `make b0-trial` | the placed A0 database with the L2 pins moved east, timed |
| `make model` | the protocol models (outside CI) |
| `make ci` | what CI runs; `.ci/run` calls it |

The test command is `make ci`.
