Minuet-MMU integration notes
============================

Minuet-MMU is delivered to the core as one flat hard block, ``minuet_mmu``, in
two revisions. A0 is built with the base port budgets. B0 is a timing ECO on the
routed A0 database that moves the L2 port to the east end of the north edge for
the core's B0 floorplan and meets the B0 request and response budgets. Both
revisions have the same function, clocks, resets, scan chains and pins, apart
from the L2 group's position. The pins and their behaviour are given in the
interface specification.

These notes describe release 1.1. Every figure below comes from the release-bar
runs of 1.1 (a0-release-1.1 and b0-release-1.1, ``signoff run --release`` on
the 1.1 layouts built at commit 0db0127) or from the project's own scripts and
views on the same layouts, unless another run is named. The layouts are those
of the recorded runs a0-eco-1.1 and b0-eco-1.1. Where a figure is still that of
release 1.0, the text says so.

Views
-----

``make views`` (A0) and ``make views-b0`` (B0) write the views of a revision
into ``build/minuet_mmu_a0_1.1/views`` and ``build/minuet_mmu_b0_1.1/views``, and read each
one back before they end. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - ``minuet_mmu.gds``, ``.def``
     - Final layout. The SRAMs are black boxes, since the kit has no layout of
       them.
   * - ``minuet_mmu.lef``
     - Abstract with the outline, every pin on its layer and edge, obstructions
       over the whole block on M1 to M7 and none on M8 or M9, and the supply
       pins as M7 straps.
   * - ``minuet_mmu.v``, ``minuet_mmu_sim.v``
     - Final netlist with scan, as laid out, and the same without fill, taps
       and other cells that have no function.
   * - ``minuet_mmu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with that corner alone, from
       the functional SDC without its driving cells.
   * - ``minuet_mmu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics extracted from the final layout.
   * - ``minuet_mmu_func.sdc``, ``_shift.sdc``
     - The constraints of each mode as the revision was signed off (B0: A0's
       with ``eco/func_b0.patch`` applied).
   * - database
     - ``build/minuet_mmu_a0_1.1/finish.odb`` and
       ``build/minuet_mmu_b0_1.1/finish.odb``.

The timing models carry the block's 5% OCV in their checks but not in their
delay arcs, so the core applies its own derate to them. They have no arcs from
``rst_n`` and ``fab_rst_n`` to the reset synchronisers; the core treats both
pins as asynchronous. The models count every delay from the clock pins, where
the block's own constraints count the outside delays from the mean arrival of
its registers. Timing models, under Clocks, gives that arrival and how to read
a model's port slack.

Pins
----

The die is 207.09 x 104.76 um and the core 204.93 x 102.60 um. The north (long)
edge abuts the load-store unit. All its pins are on M5, 0.188 um apart, in the
order below from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - A0, x (um)
     - B0, x (um)
   * - L2 port (``l2_*``)
     - 164
     - 1.98 to 32.60
     - 174.49 to 205.07
   * - ``req_fetch_*``, ``rsp_fetch_*``
     - 110, 63
     - 32.80 to 65.05
     - same
   * - ``req_load0_*``, ``rsp_load0_*``
     - 110, 63
     - 65.24 to 97.55
     - same
   * - ``req_load1_*``, ``rsp_load1_*``
     - 110, 63
     - 97.74 to 130.00
     - same
   * - ``req_store_*``, ``rsp_store_*``
     - 110, 63
     - 130.19 to 162.49
     - same
   * - sideband (``sb_*``)
     - 63
     - 162.68 to 174.30
     - same

In A0 the slots from 174.49 um to the east end are empty, and in B0 those west
of 32.80 um. Only the L2 group moves in B0, in the same order and on the same
layer. The west edge holds, on M4 from north to south, the AHB-Lite pins
(``ahb_*``, 86 pins, y from 102.78 down to 37.40 um), ``clk``, ``fab_clk``,
``rst_n``, ``fab_rst_n`` and the scan pins (42 pins, y from 33.52 down to 1.98
um). The exact shapes are those of each revision's LEF.

Port budgets
------------

The budgets are external delays, in ps, counted from the mean clock arrival of
the block's registers. Every port is registered at the pin except the three
paths listed below the table. The minimum delay for hold is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - A0
     - B0
   * - ``req_<port>_*``
     - in
     - ``clk``
     - 470
     - 590
   * - ``req_<port>_ready``
     - out
     - ``clk``
     - 470
     - 470
   * - ``rsp_<port>_*``
     - out
     - ``clk``
     - 470
     - 560
   * - ``l2_*``
     - in and out
     - ``clk``
     - 530
     - 530
   * - ``sb_*``
     - in and out
     - ``clk``
     - 420
     - 420
   * - ``ahb_*``
     - in and out
     - ``fab_clk``
     - 1,600
     - 1,600

Three paths pass through logic between a pin and a flop.

- ``l2_req_ready`` drives the load enable of the L2 request register. The core
  must deliver it within its 530 ps budget at whichever end of the edge the L2
  port sits.
- The AHB address-phase inputs feed the decode into the registered
  ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``.
- Every ready output (``req_<port>_ready``, ``sb_cmd_ready``,
  ``l2_rsp_ready``) is ANDed after its flop with the ``rst_n`` pin, so it falls
  as soon as ``rst_n`` is asserted.

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) in ``func``, ``fab_clk`` at 250 MHz
(4,000 ps), asynchronous to ``clk``. Both run at 100 MHz in ``shift``. The
tree was built once for A0 and is frozen, so B0 has the same insertion delay
and skew within the wires that the ECO rerouted. The figures are the latency
over every register and macro clock pin, with the release-bar runs' extracted
parasitics (``make clock-skew`` at SS and FF, ``make clock-skew
SKEW_CORNERS=TT`` at TT), over both clock edges.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A0 insertion (ps)
     - A0 skew (ps)
     - B0 insertion (ps)
     - B0 skew (ps)
   * - ``clk``, SS
     - 203 to 273
     - 68.5
     - 203 to 273
     - 68.5
   * - ``clk``, TT
     - 150 to 210
     - 57.0
     - 150 to 210
     - 57.0
   * - ``clk``, FF
     - 121 to 175
     - 50.5
     - 121 to 175
     - 50.5
   * - ``fab_clk``, SS
     - 147 to 182
     - 33.0
     - 147 to 182
     - 33.0
   * - ``fab_clk``, TT
     - 114 to 141
     - 23.3
     - 114 to 141
     - 23.2
   * - ``fab_clk``, FF
     - 93 to 119
     - 22.1
     - 93 to 119
     - 22.1

The skew target is 80 ps. The skew between the registers at the ports, which
the budgets depend on, is 13.8 ps in A0 and 14.8 ps in B0
(sign-off figure ``port_skew_ns``).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the block's registers behind
each clock pin, so that mean is the insertion delay against which the core's
tree balances ``clk`` and ``fab_clk``. The core must clock each pin that much
ahead of its own registers at the block's ports. The mean is taken over the
rising-edge registers of the clock (the SRAMs aside), each midway between its
early and late arrival, with the constraints' BUFx8 driver at the pin, and the
earliest and latest registers are measured in the same way. The figures come
from ``make clock-insertion SKEW_BUILD=build/minuet_mmu_a0_1.1`` and
``SKEW_BUILD=build/minuet_mmu_b0_1.1`` on the 1.1 layouts, with the parasitics
of the release-bar runs. The target stops
without a figure where the parasitics miss a clock net, or where its mean
differs from the reference that sign-off counts the budgets from.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A0 mean (ps)
     - A0 registers (ps)
     - B0 mean (ps)
     - B0 registers (ps)
   * - ``clk``, SS
     - 231.0
     - 221.0 to 244.8
     - 231.6
     - 221.1 to 246.4
   * - ``clk``, TT
     - 172.3
     - 163.0 to 183.9
     - 172.7
     - 163.1 to 184.1
   * - ``clk``, FF
     - 139.8
     - 130.8 to 151.5
     - 140.1
     - 130.8 to 151.6
   * - ``fab_clk``, SS
     - 161.8
     - 158.4 to 167.5
     - 161.8
     - 158.4 to 167.5
   * - ``fab_clk``, TT
     - 124.3
     - 122.9 to 125.3
     - 124.3
     - 122.9 to 125.3
   * - ``fab_clk``, FF
     - 103.3
     - 100.1 to 104.5
     - 103.3
     - 100.2 to 104.5

Timing models
~~~~~~~~~~~~~

The timing models count every arc and check from the edge at the block's
clock pin, and their arcs include the tree inside the block. In the core, a
port slack read from a model is the real slack for the arrival that the core's
tree gives the pin. A model timed alone, with the clock ideal at its pin and
the outside delays counted from the same edge, gives the slack for a core that
clocks its registers at the ports together with the pin. Against the block's
own constraints its outputs then lose about the mean insertion and its inputs
gain about as much (outputs 222 ps and inputs 252 ps at SS in ``make
views-ports`` on A0 1.1). The B0 response outputs read -16.7 ps in the SS model
for this reason alone. Counted from the mean arrival, as the budgets are, the
same outputs have 211.2 ps in the block.

The models carry the tree only as its ends. Each has a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on ``clk`` and on
``fab_clk``, for the earliest and latest clock pin of registers and SRAMs,
without OCV and over the pin's transition. In A0 1.1's SS model the
``clk`` arcs read 200.9 and 241.0 ps for a rising edge at zero transition.
They bracket the mean but do not give it, so the core's tree must take the
mean from the table above, not from these arcs.

The layout tool can't write the mean into the views. The following was tried
in the layout tool, on the A0 1.0 release database at SS with the views'
parasitics and model constraints.

- ``write_timing_model`` takes only the corner or scene and the library and
  cell names, and refuses any other option.
- A source latency of 231 ps on ``clk`` (``set_clock_latency -source``)
  before ``write_timing_model`` leaves every arc of the model as it was.
- A network latency of 231 ps on ``clk`` makes both clock-tree arcs 231 ps,
  but the clock is then ideal, with every register clocked at 231 ps and no
  slew from the tree. Every arc and check changes with it, at the smallest
  transitions by 9.8 ps on the rising arc of ``rsp_load0_paddr[0]`` and by
  26.7 ps on the setup check of ``req_load0_base[0]``. Such a model no longer
  describes the layout, and it is not shipped.
- The SDC views are the block's own constraints as signed off, which the
  project writes, not the tool. The tool's ``write_sdc`` does keep a
  ``set_clock_latency -source``, but a source latency moves the block's launch
  and capture together and tells the core nothing about the tree inside.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronisers inside the block. The system must hold each one low for a
minimum number of rising edges of its own clock, with that clock running, after
power-up and at every later assertion.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum assertion
     - What it does alone
   * - ``rst_n``
     - 2 edges of ``clk``
     - Every ready output goes low at once, all core-domain state returns to
       its reset value and responses in flight are lost. The fabric side keeps
       its registers, and AHB accesses to the core domain end with ERROR. The
       core's L2 queue must take the same ``rst_n``, because no L2 response may
       cross a core reset.
   * - ``fab_rst_n``
     - 3 edges of ``fab_clk``
     - The AHB slave returns to idle; translation goes on. From the fall of
       the pin until the synchronised reset ends, every AHB transfer gets a
       zero-wait OKAY with ``hrdata`` 0 and has no effect.

``fab_rst_n`` must be the HRESETn of the AHB-Lite interconnect and of every
master that can select the slave, and must rise just after a rising edge of
``fab_clk`` (edge R). A master may then take its first address phase at R+2 at
the earliest, which a master with registered outputs on the same reset does.
That transfer is served; one taken at R+1 or earlier is not. This is narrower
than AHB-Lite, which lets a master start in the first cycle after HRESETn
rises, so a master whose HTRANS follows its reset combinationally must not be
connected. The load-store unit, the sideband sender and the L2 queue must take
``rst_n``. A request offered in the first
cycle in which ``ready`` rises after a core reset is served normally. The
interface specification gives each port's behaviour in its section Resets
alone. ``scan_en`` and ``scan_mode`` are 0 in functional mode.

Scan
----

Full scan covers every flop except the reset synchronisers' own stages. The
chains are stitched by location after the first global placement, each in one
clock domain, and follow the clock-gate groups so that a shift step seldom
changes branch of the tree.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Ports
   * - 0 to 18
     - ``clk``
     - 471 or 472
     - ``scan_in[18:0]``, ``scan_out[18:0]``
   * - 19
     - ``fab_clk``
     - 124 (125 in release 1.0)
     - ``scan_in[19]``, ``scan_out[19]``

``scan_en`` is the shift enable and the test enable of every clock gate.
``scan_mode`` makes the reset synchronisers pass their pin straight through.
Shift runs at 100 MHz on both clock pins, with 2.5 ns of the period outside the
block on each scan pin. Each scan flop passes its bit on inverted, so a chain
of odd length delivers its input inverted (the shift simulation of the routed
netlist, ``make scan-sim-final``, prints each chain's polarity). B0 keeps the
chains of A0.

IR drop
-------

The block is designed for a static drop of 2% per rail, measured from its M7
supply pins, at the workload's power. Its sign-off limit is 3% per rail from
those pins. The drop in the core's M8 and M9 straps adds to the block's, so the
core's grid must keep its share within what is left of the chip's 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - A0
     - B0
     - Left to the core's grid (worse revision)
   * - VDD
     - 1.09% (7.6 mV)
     - 1.09% (7.6 mV)
     - 1.91%
   * - VSS
     - 0.88% (6.2 mV)
     - 0.88% (6.2 mV)
     - 2.12%

The block has no metal on M8 or M9. Its supply pins are vertical M7 straps
over the whole block, which the core's horizontal M8 straps feed through vias
where they cross.

Power
-----

The power is taken on the testbench's workload run at the signed-off period,
with the final netlist and its parasitics, at TT. The SRAM figures are the
specification's (1.6 mW for each 256x64, 1.0 mW for the 256x32 and 0.4 mW for
each 64x28, 9.8 mW in all), since the SRAMs have typical views only. Every
figure that rests on them, the IR drop included, is an estimate. The totals are
those of the 1.1 release-bar runs (38.93 and 39.04 mW); the split below it was
taken on release 1.0 (runs a0-release and b0-release) and not again for 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - total at the workload
     - 38.9 mW
     - 39.0 mW
   * - of which in the macros (sign-off, Liberty and the figures above)
     - 29.2 mW
     - 29.2 mW
   * - internal
     - 25.0 mW
     - 25.0 mW
   * - switching
     - 3.0 mW
     - 3.1 mW
   * - leakage
     - 1.1 mW
     - 1.1 mW

B0 ECO
------

The ECO is a set of Tcl stages in ``eco/`` that start from A0's final database;
``make b0`` runs them, and A0's own scripts and RTL stay as they are.

#. ``eco/pins.tcl`` moves the L2 pins by query into the reserved east slots,
   keeping their order and layer, and checks that no slot is shared.
#. ``eco/repair.tcl`` holds registers, clock gates, clock tree and macros,
   locks every other cell in place, moves the L2 port buffers beside their new
   pins, takes out the repeaters that A0 placed for the west pins, and repairs
   setup and hold at the B0 budgets with buffers, sizes and swaps of like pins.
   Nets of new, moved or resized cells lose their wires.
#. ``eco/route.tcl`` routes those nets in detail, and A0's finishing stage
   fills, checks and writes the DEF, GDS and netlist.

The B0 constraints are A0's with ``eco/func_b0.patch`` applied to a copy in the
B0 build folder. ``eco/changed_cells.py`` counts the standard cells that the
ECO changed against A0 and fails above 4%:

.. list-table::
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Changed, share of 54,794 standard cells
   * - 133
     - 145
     - 3
     - 164
     - 445 (0.81%)
