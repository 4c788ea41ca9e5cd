Minuet-MMU integration notes
============================

Minuet-MMU is delivered to the core as one flat hard block, ``minuet_mmu``, in
two revisions. A0 is built with the base port budgets. B0 is a timing ECO on the
routed A0 database that moves the L2 port to the east end of the north edge for
the core's B0 floorplan and meets the B0 request and response budgets. Both
revisions have the same function, clocks, resets, scan chains and pins, apart
from the L2 group's position. The pins and their behaviour are given in the
interface specification.

These notes describe A0, B0 and the 1 GHz grade of release 1.6, which lays
every level out again from the RTL of commit e3e7a9d, the repair of the AHB
crossing after a short core reset. Each level is the flow's layout (B0 by its
ECO on A0's), a swap of logic cells to slower threshold-voltage flavours of
themselves at a setup guard, and islands of spare cells. The grade has a
section of its own (1 GHz speed grade).

Every figure below is of the 1.6 layouts. Each names the whole sign-off run that
made it (a0-1.6, b0-1.6 and 1ghz-1.6, each SIGNOFF PASS with 30 checks passed),
or the own script or make target that was run on those layouts and on the
parasitics of those runs. The own scripts passed on every level. Two passages
rest on older work and say so: what was tried in the layout tool to put the
reference register into the views (Timing models), and the steps of a metal-only
change, last run in release 1.4.

Views
-----

``make views`` (A0), ``make views-b0`` (B0) and ``make views-1ghz`` (the grade)
write the views of a level into ``build/minuet_mmu_a0_1.6/views``,
``build/minuet_mmu_b0_1.6/views`` and ``build/minuet_mmu_1ghz_1.6/views``,
and read each one back before they end. ``make views-cases`` shows that the
read-back, the leakage step, the widening and the port table catch nine bad
inputs. None of them is committed.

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
       the functional SDC without its driving cells, with the block's leakage
       at that corner (Power gives the figures).
   * - ``minuet_mmu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout, extracted as sign-off extracts them
       (``flow/extract.tcl``).
   * - ``minuet_mmu_func.sdc``, ``_shift.sdc``
     - The constraints of each mode as the revision was signed off (B0: A0's
       with ``eco/func_b0.patch`` applied).
   * - database
     - ``build/minuet_mmu_a0_1.6/finish.odb``,
       ``build/minuet_mmu_b0_1.6/finish.odb`` and
       ``build/minuet_mmu_1ghz_1.6/finish.odb``.

The timing models carry the block's 5% OCV in their checks but not in their
delay arcs, so the core applies its own derate to them. They have no arcs from
``rst_n`` and ``fab_rst_n`` to the reset synchronisers; the core treats both
pins as asynchronous. The models count every delay from the clock pins, where
the block's own constraints count the outside delays from the mean arrival of
its registers. Timing models, under Clocks, gives that arrival and how to read
a model's port slack.

Pins
----

The die of A0 and B0 is 206.28 x 104.22 um and the core 204.12 x 102.06 um
(sign-off figures of a0-1.6 and b0-1.6). The grade has another outline (1 GHz
speed grade). The north (long) edge abuts the load-store unit. All its pins are
on M5, in the order below from west to east, on tracks 0.192 um apart with a
step of 0.144 um after every ninth or tenth pin. The table gives the pin
centres of the final DEFs.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - A0, x (um)
     - B0, x (um)
   * - L2 port (``l2_*``)
     - 164
     - 1.98 to 32.46
     - 173.82 to 204.30
   * - ``req_fetch_*``, ``rsp_fetch_*``
     - 110, 63
     - 32.65 to 64.81
     - same
   * - ``req_load0_*``, ``rsp_load0_*``
     - 110, 63
     - 65.00 to 97.16
     - same
   * - ``req_load1_*``, ``rsp_load1_*``
     - 110, 63
     - 97.36 to 129.52
     - same
   * - ``req_store_*``, ``rsp_store_*``
     - 110, 63
     - 129.71 to 161.82
     - same
   * - sideband (``sb_*``)
     - 63
     - 162.01 to 173.63
     - same

In A0 the edge east of the sideband is empty, and in B0 the edge west of
32.65 um. Only the L2 group moves in B0, in the same order and on the same
layer. The ``frozen`` check of run b0-1.6 finds no other change of ports, pins
or outline against A0 1.6. The west edge holds, on M4 from north to south, the
AHB-Lite pins (``ahb_*``, 86 pins, y from 102.20 down to 37.21 um), ``clk``,
``fab_clk``, ``rst_n``, ``fab_rst_n`` and the scan pins (42 pins, y from 33.37
down to 1.98 um). The exact shapes are those of each revision's LEF.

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

Slack
-----

Each mode is timed at SS, TT and FF with extracted parasitics and 5% OCV. The
worst slacks of runs a0-1.6 and b0-1.6 are given below in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A0 setup
     - A0 hold
     - B0 setup
     - B0 hold
   * - ``func``, SS
     - 25.8
     - 38.3
     - 25.7
     - 38.3
   * - ``func``, TT
     - 290.7
     - 23.5
     - 271.8
     - 23.5
   * - ``func``, FF
     - 374.9
     - 13.3
     - 356.5
     - 13.3
   * - ``shift``, SS
     - 799.0
     - 38.3
     - 799.0
     - 38.3
   * - ``shift``, TT
     - 922.6
     - 23.5
     - 922.6
     - 23.5
   * - ``shift``, FF
     - 994.5
     - 13.3
     - 994.5
     - 13.3

The swap takes the setup slack of functional mode at SS down to its guard of
25 ps in the layout tool's own timing (+25.3 ps on A0, +25.0 ps on B0), and the
spare cells then leave +25.2 ps and +24.9 ps there, above their guard of 10 ps
(``vt_timing.txt`` of the swapped and the final layouts). Sign-off times the
final layouts on the same parasitics at +25.8 ps and +25.7 ps. The worst path
ends in the response register of lane 3, from a micro-TLB entry on A0 and from
the lane's linear address on B0. Hold is tightest at FF. The worst output at
SS on A0 is the bound from the ``rst_n`` pin to ``req_fetch_ready``, with
237.1 ps, and on B0 the response path to ``rsp_fetch_paddr[5]``, with 209.1 ps.

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) in ``func``, ``fab_clk`` at 250 MHz
(4,000 ps), asynchronous to ``clk``. Both run at 100 MHz in ``shift``. The
tree was built once for A0 and is frozen, so B0 has the same insertion delay
and skew within the wires that the ECO rerouted. The swap changes no
clock-tree cell, register or clock gate. The spare flops hang on leaves of the
tree (Spare cells). B0's take A0's leaves, and the ``frozen`` check of run
b0-1.6 finds no change of the clock tree against A0 1.6.

The figures below are the latency over every register and macro clock pin, on
the rising and on the falling edge, from the own skew script
(``scripts/check_clock_skew.tcl``) on the extracted parasitics of runs a0-1.6
and b0-1.6. The own scripts of each revision run it at SS and FF, and ``make
clock-skew SKEW_CORNERS=TT`` with ``SKEW_BUILD`` and ``SIGNOFF_OUT`` set to
each revision's 1.6 folders gives TT. Each cell gives the earliest and latest
clock pin and, in parentheses, their difference, in ps.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A0, rising edge
     - A0, falling edge
     - B0, rising edge
     - B0, falling edge
   * - ``clk``, SS
     - 195.1 to 264.2 (69.2)
     - 198.1 to 267.6 (69.5)
     - 195.0 to 264.2 (69.2)
     - 198.1 to 267.6 (69.5)
   * - ``clk``, TT
     - 146.2 to 200.6 (54.5)
     - 149.7 to 208.2 (58.5)
     - 146.2 to 200.6 (54.5)
     - 149.7 to 208.2 (58.5)
   * - ``clk``, FF
     - 117.9 to 165.8 (47.9)
     - 121.2 to 174.8 (53.7)
     - 117.9 to 165.9 (47.9)
     - 121.2 to 174.8 (53.7)
   * - ``fab_clk``, SS
     - 135.1 to 165.6 (30.6)
     - 136.7 to 173.0 (36.4)
     - 135.1 to 165.6 (30.6)
     - 136.7 to 173.0 (36.4)
   * - ``fab_clk``, TT
     - 100.5 to 125.0 (24.4)
     - 102.5 to 129.2 (26.7)
     - 100.5 to 125.0 (24.4)
     - 102.5 to 129.2 (26.7)
   * - ``fab_clk``, FF
     - 81.4 to 102.5 (21.1)
     - 83.5 to 105.6 (22.1)
     - 81.4 to 102.5 (21.1)
     - 83.5 to 105.6 (22.1)

The skew target is 80 ps. The skew between the registers at the ports, which
the budgets depend on, is 13.5 ps in A0 and 13.3 ps in B0 (sign-off figure
``port_skew_ns`` of runs a0-1.6 and b0-1.6).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the block's registers behind
each clock pin, so that mean is the insertion delay against which the core's
tree balances ``clk`` and ``fab_clk``. The core must clock each pin that much
ahead of its own registers at the block's ports. The mean is taken over the
rising-edge registers of the clock (the SRAMs aside), each midway between its
early and late arrival, with the constraints' BUFx8 driver at the pin, and the
earliest and latest registers are measured in the same way. The figures come
from ``make clock-insertion SKEW_BUILD=build/minuet_mmu_a0_1.6
SIGNOFF_OUT=build/signoff_a0`` and the same for B0 with
``build/minuet_mmu_b0_1.6`` and ``build/signoff_b0``, on the parasitics of runs
a0-1.6 and b0-1.6, over 8,969 ``clk`` and 135 ``fab_clk`` registers. The
target stops without a figure where the parasitics miss a clock net, or where
its mean differs from the reference that sign-off counts the budgets from.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A0 mean (ps)
     - A0 registers (ps)
     - B0 mean (ps)
     - B0 registers (ps)
   * - ``clk``, SS
     - 223.1
     - 211.5 to 239.5
     - 223.1
     - 211.4 to 239.5
   * - ``clk``, TT
     - 167.0
     - 158.5 to 181.0
     - 167.0
     - 158.5 to 181.1
   * - ``clk``, FF
     - 136.1
     - 127.4 to 149.4
     - 136.1
     - 127.4 to 149.4
   * - ``fab_clk``, SS
     - 149.7
     - 147.0 to 153.4
     - 149.7
     - 147.0 to 153.4
   * - ``fab_clk``, TT
     - 112.6
     - 108.9 to 116.4
     - 112.6
     - 108.9 to 116.4
   * - ``fab_clk``, FF
     - 91.9
     - 87.8 to 95.7
     - 91.9
     - 87.8 to 95.7

Timing models
~~~~~~~~~~~~~

The timing models count every arc and check from the edge at the block's
clock pin, and their arcs include the tree inside the block. In the core, a
port slack read from a model is the real slack for the arrival that the core's
tree gives the pin.

The port budgets count from the block's reference register instead, so a
model timed alone under the block's own constraints has another reference. We
read a model as follows, and ``make views-ports`` (A0), ``make
views-b0-ports`` (B0) and ``make views-1ghz-ports`` (the grade) do exactly
this at SS, TT and FF.

- The open timer (``sta``) reads the corner's cell libraries, which the
  constraints' drivers and derates name, and ``minuet_mmu_<corner>.lib``.
- A netlist instantiates ``minuet_mmu`` with each pin on a port of its own
  name, and is linked.
- ``set ::clock_tree_built 1``, ``read_sdc minuet_mmu_func.sdc`` and
  ``set_propagated_clock [all_clocks]`` follow.

The helper of the SDC then finds the model's clock pins as the only
registers, so every budget counts from the clock's arrival at the block's
pin, behind the constraints' BUFx8. A session that also reads the abstract
(``openroad`` with ``minuet_mmu.lef``) takes the model for a macro, finds no
register and counts from the clock's edge, so the arrival at the pin then
belongs to the offsets below (242.6 ps in place of 228.3 ps for setup on
``clk`` at A0 SS). Sign-off counts the same budgets from its reference
register, the register nearest the mean arrival, and the open timer takes that
register's late arrival for setup and its early arrival for hold. A slack read
from a model therefore moves to sign-off's reference by two offsets, the
arrival at the reference register less the arrival at the model's clock pin:

- an output's setup slack gains the setup offset, and its hold slack loses
  the hold offset,
- an input's setup slack loses the setup offset, and its hold slack gains the
  hold offset,
- the bound from ``rst_n`` to the ready outputs counts from the pin's edge and
  takes no offset.

The offsets are those of the port tables (``views_ports.txt`` in each 1.6
folder) against runs a0-1.6 and b0-1.6.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Reference register, early and late (ps)
     - Model clock pin, early and late (ps)
     - Hold offset (ps)
     - Setup offset (ps)
   * - ``clk``, SS, A0
     - 203.7, 242.6
     - 12.6, 14.3
     - 191.1
     - 228.3
   * - ``clk``, SS, B0
     - 202.9, 243.3
     - 12.6, 14.3
     - 190.3
     - 229.0
   * - ``clk``, TT, A0
     - 154.0, 180.1
     - 8.5, 9.7
     - 145.5
     - 170.4
   * - ``clk``, TT, B0
     - 153.7, 180.3
     - 8.5, 9.7
     - 145.2
     - 170.7
   * - ``clk``, FF, A0
     - 126.2, 146.0
     - 6.3, 7.1
     - 119.9
     - 138.9
   * - ``clk``, FF, B0
     - 125.8, 146.4
     - 6.3, 7.1
     - 119.5
     - 139.3
   * - ``fab_clk``, SS, A0 and B0
     - 138.6, 161.6
     - 9.6, 11.0
     - 129.0
     - 150.6
   * - ``fab_clk``, TT, A0 and B0
     - 104.2, 120.7
     - 6.5, 7.5
     - 97.7
     - 113.2
   * - ``fab_clk``, FF, A0 and B0
     - 85.1, 98.7
     - 4.8, 5.5
     - 80.2
     - 93.2

The reference registers are those that the runs name
(``g_lane[3].u_lane.rsp[14]`` for ``clk`` on A0 at SS), each timed in the open
timer on the views' netlist, parasitics and SDC. The helper picks the register
nearest the mean, and a few hundredths of a ps decide between neighbours, so a
session of our own can pick another register with another spread. On B0 at SS
our session took ``u_utlb.u_array.g_entry[33].payload[17]``, whose early and
late arrivals lie 1.7 and 1.6 ps inside those of sign-off's register. The tables
therefore take the arrival at sign-off's register by name.

The models are written with their clock pins driven ideally, so the first net
of each tree lies inside every arc. A driver at the pin also sees that net's
whole capacitance, which puts the model's clock a few ps after the block's.
As written, the models of A0 1.6 read 2,971 port checks better than sign-off
and those of B0 1.6 2,967, about half of the checks at each corner, by up
to 4.2 ps at SS (the setup check of ``req_fetch_size[1]`` and the hold check of
``rsp_load0_paddr_next[19]`` on A0) and 2.5 ps at FF. These counts come from
``scripts/views_ports.py table`` on the model sessions before widening
(``views_drivers_<corner>.tsv``, which ``make views`` keeps in each folder).
The views therefore lower every early clock-to-output arc and raise every
setup check by the whole delay of the constraints' clock driver into the
model's clock pin, and raise each hold check by the delay of its own input's
driver into its pin (``scripts/views_ports.py``). The library comment of each
model gives the clock figures, which are the same on both revisions.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``fab_clk`` (ps)
     - Hold checks (ps)
   * - SS
     - 12.56
     - 9.59
     - 0.00 to 12.70
   * - TT
     - 8.52
     - 6.52
     - 0.00 to 8.89
   * - FF
     - 6.27
     - 4.82
     - 0.00 to 6.85

In the block the same driver delays the clock too, so a model widened by the
driver's whole delay reads the clock no later than the block does. The
widened models read no port better than sign-off (Port figures below). The
largest hold widening is that of the AHB write data (``ahb_hwdata[29]``).

The layout tool is not used for port figures. It times a budget's reference
register as a capture clock, early for setup and late for hold, and credits
the clock path that the reference shares with the launching register, where
the open timer takes the reference on the side of the data and credits
nothing. The two then differ by the reference's spread less the shared path,
and that spread is 38.9 ps (203.7 to 242.6 ps) for ``clk`` at A0 SS.

The models carry the tree only as its ends. Each has a ``min_clock_tree_path``
and a ``max_clock_tree_path`` arc on ``clk`` and on ``fab_clk``, for the
earliest and latest clock pin of registers and SRAMs, without OCV and over the
pin's transition. In A0 1.6's SS model the ``clk`` arcs read 191.1 and
236.8 ps for a rising edge at zero transition. They bracket the mean but do
not give it, so the core's tree must take the mean from the table above, not
from these arcs.

The models and the SPEF views rest on the extraction that sign-off runs, since
the layout tool's own extraction differs from it by several ps. The SS models
give ``clk`` a ``minimum_period`` of 1,150.9 ps (A0) and 1,151.2 ps (B0)
against the period of 1,176 ps. That is the layout tool's timing, which
leaves 25.1 and 24.8 ps, close to its own timing of the final layouts above
(+25.2 and +24.9 ps), where sign-off reads +25.8 and +25.7 ps on the same
parasitics.

The layout tool can't write the reference into the views. Its
``write_timing_model`` takes only the corner or scene and the library and cell
names. A source latency on ``clk`` before it leaves every arc of the model as
it was. A network latency makes both clock-tree arcs equal to it but leaves
the clock ideal, which changes every arc and check, so such a model no longer
describes the layout. These trials were made on the A0 database of release
1.0 and are not repeated for each release. The SDC views are the block's own
constraints as signed off. A source latency in them would move the block's
launch and capture together and tell the core nothing about the tree inside.

Port figures
~~~~~~~~~~~~

The tables give the worst slack of each interface as read from the models
beside sign-off's, in ps, from ``make views-ports`` and ``make
views-b0-ports`` against runs a0-1.6 and b0-1.6, which time every corner in
both modes. Sign-off records port slacks only at the outputs, so an input's
sign-off figure is that of the block in the open timer on the views' netlist,
parasitics and SDC, counted from sign-off's reference register. So counted,
that block gives sign-off's figure at all 826 output checks of each revision
and corner to 0.01 ps. The setup figure of the ready outputs (``req_*_ready``,
``sb_cmd_ready`` and ``l2_rsp_ready``) is the lower of the clocked path and the
bound from ``rst_n``.

.. list-table:: A0 1.6, against a0-1.6
   :header-rows: 1

   * - Ports, check
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``req_*`` in, setup
     - 294.9
     - 303.5
     - 418.4
     - 423.8
     - 474.6
     - 478.4
   * - ``req_*`` in, hold
     - 47.3
     - 52.9
     - 28.8
     - 33.1
     - 15.9
     - 19.2
   * - ``req_*_ready`` out, setup
     - 236.6
     - 237.1
     - 392.7
     - 393.3
     - 476.4
     - 476.6
   * - ``req_*_ready`` out, hold
     - 177.8
     - 185.8
     - 116.5
     - 121.6
     - 82.2
     - 85.8
   * - ``rsp_*`` out, setup
     - 302.9
     - 308.1
     - 429.0
     - 433.0
     - 500.7
     - 503.8
   * - ``rsp_*`` out, hold
     - 127.5
     - 135.4
     - 80.4
     - 85.4
     - 53.8
     - 57.4
   * - ``l2_*`` in, setup
     - 113.1
     - 131.1
     - 279.2
     - 290.7
     - 366.0
     - 374.9
   * - ``l2_*`` in, hold
     - 83.9
     - 91.8
     - 57.4
     - 63.2
     - 40.8
     - 45.4
   * - ``l2_*`` out, setup
     - 255.4
     - 260.2
     - 376.5
     - 380.2
     - 443.7
     - 446.8
   * - ``l2_*`` out, hold
     - 189.0
     - 197.2
     - 127.4
     - 132.5
     - 91.6
     - 95.1
   * - ``sb_*`` in, setup
     - 417.5
     - 427.9
     - 523.2
     - 530.5
     - 577.6
     - 582.6
   * - ``sb_*`` in, hold
     - 58.6
     - 71.9
     - 31.3
     - 40.4
     - 14.6
     - 21.0
   * - ``sb_*`` out, setup
     - 357.2
     - 357.8
     - 484.5
     - 484.9
     - 555.8
     - 556.0
   * - ``sb_*`` out, hold
     - 120.8
     - 128.8
     - 77.4
     - 82.4
     - 52.7
     - 56.2
   * - ``ahb_*`` in, setup
     - 1,619.4
     - 1,627.1
     - 1,866.4
     - 1,870.9
     - 2,002.4
     - 2,005.5
   * - ``ahb_*`` in, hold
     - 56.1
     - 63.0
     - 29.9
     - 35.3
     - 18.8
     - 22.9
   * - ``ahb_*`` out, setup
     - 2,049.8
     - 2,053.4
     - 2,152.5
     - 2,155.6
     - 2,210.9
     - 2,213.2
   * - ``ahb_*`` out, hold
     - 118.4
     - 125.1
     - 76.3
     - 80.1
     - 52.1
     - 54.9

.. list-table:: B0 1.6, against b0-1.6
   :header-rows: 1

   * - Ports, check
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``req_*`` in, setup
     - 170.4
     - 179.1
     - 296.0
     - 301.5
     - 352.7
     - 356.5
   * - ``req_*`` in, hold
     - 45.2
     - 51.7
     - 27.1
     - 32.0
     - 13.6
     - 17.4
   * - ``req_*_ready`` out, setup
     - 230.7
     - 230.8
     - 388.6
     - 389.2
     - 473.6
     - 473.9
   * - ``req_*_ready`` out, hold
     - 182.2
     - 190.3
     - 119.3
     - 124.5
     - 84.5
     - 88.1
   * - ``rsp_*`` out, setup
     - 203.5
     - 209.0
     - 333.5
     - 337.5
     - 407.4
     - 410.5
   * - ``rsp_*`` out, hold
     - 131.3
     - 139.2
     - 82.6
     - 87.6
     - 55.5
     - 59.1
   * - ``l2_*`` in, setup
     - 88.4
     - 106.7
     - 259.8
     - 271.9
     - 349.4
     - 358.2
   * - ``l2_*`` in, hold
     - 116.6
     - 122.7
     - 86.8
     - 91.0
     - 64.0
     - 67.2
   * - ``l2_*`` out, setup
     - 233.5
     - 236.4
     - 350.9
     - 354.8
     - 417.9
     - 421.0
   * - ``l2_*`` out, hold
     - 191.5
     - 199.4
     - 132.9
     - 138.0
     - 96.5
     - 100.1
   * - ``sb_*`` in, setup
     - 380.4
     - 394.0
     - 499.8
     - 508.4
     - 563.7
     - 569.4
   * - ``sb_*`` in, hold
     - 56.9
     - 69.7
     - 30.6
     - 39.2
     - 14.3
     - 20.2
   * - ``sb_*`` out, setup
     - 346.2
     - 346.8
     - 474.9
     - 475.3
     - 548.0
     - 548.3
   * - ``sb_*`` out, hold
     - 125.0
     - 133.0
     - 79.7
     - 84.7
     - 54.4
     - 57.9
   * - ``ahb_*`` in, setup
     - 1,619.5
     - 1,627.2
     - 1,866.5
     - 1,870.9
     - 2,002.4
     - 2,005.6
   * - ``ahb_*`` in, hold
     - 56.0
     - 62.8
     - 29.8
     - 35.2
     - 18.7
     - 22.8
   * - ``ahb_*`` out, setup
     - 2,049.8
     - 2,053.4
     - 2,152.4
     - 2,155.5
     - 2,210.8
     - 2,213.2
   * - ``ahb_*`` out, hold
     - 118.4
     - 125.1
     - 76.3
     - 80.1
     - 52.1
     - 54.9

No port of either revision reads better from its model than from sign-off,
in either check at any corner (5,976 checks each). The closest are the bounds
from ``rst_n`` to the ready outputs, 0.1 ps below sign-off at FF
(``req_load0_ready`` on A0, ``l2_rsp_ready`` on B0) and at most 0.6 ps below
at any corner. Every clocked port reads at least 2.3 ps below sign-off, the
closest being the setup check of ``ahb_hreadyout`` at FF. The table targets
read every port, not only the worst of each interface, and fail on a figure
that they can't read, on a block that departs from sign-off by more than
0.1 ps at an output, and on any port where a model reads better than
sign-off. On the models before widening, ``scripts/views_ports.py table``
fails on 2,971 port checks of A0 and 2,967 of B0, of which 991 and 989 are at
TT. ``make views-cases`` shows the table failing on an SS model whose arc to
``l2_req_addr[29]`` is 60 ps short, on a TT model whose setup check on
``req_load0_base[0]`` is 60 ps short, and on a model session that lacks a
port, and the widening refusing a model widened before.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronisers inside the block. The system must hold each one low for a
minimum number of rising edges of its own clock, with that clock running, after
power-up and at every later assertion. The interface specification gives each
port's behaviour in its section Resets alone, and its table of transfers
offered during a reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum assertion
     - What it does alone
   * - ``rst_n``
     - 2 edges of ``clk``
     - Every ready output goes low at once, all core-domain state returns to
       its reset value and responses in flight are lost. The fabric side keeps
       its registers, which are served throughout. The AHB slave takes the
       reset at the first ``fab_clk`` edge after the fall, or at the second if
       the pin falls within a setup time of the first (edge T). An address
       phase taken at T is decoded before the reset, and every one taken after
       T sees it until the release. A core-domain access taken after T, one
       that acts in the core taken at T and one still waiting for the core at
       T end with the two-cycle ERROR and never execute, also after the
       release. The core's L2 queue must take the same ``rst_n``, because no
       L2 response may cross a core reset.
   * - ``fab_rst_n``
     - 3 edges of ``fab_clk``
     - The AHB slave returns to idle; translation goes on. From the fall of
       the pin until edge R+2 (below), every AHB transfer gets a zero-wait
       OKAY with ``hrdata`` 0, and an address phase taken from the fall up to
       R+1 has no effect. The slave's registers take the reset at the first
       ``fab_clk`` edge after the fall, or at the second if the pin falls
       within a setup time of the first. A core-domain access whose command
       word the slave took before the fall still executes in the core (a
       write with the ``hwdata`` of that edge), and its result is dropped. One
       whose word was not yet taken is dropped.

The slave takes the command word of a core-domain access at the first edge of
its data phase at which the handshake of the previous core-domain access has
returned to idle, and raises its request to the core at the next edge. That
edge ends the data phase's first cycle, except directly behind another
core-domain access (a CONTROL read followed at once by a CONTROL write, for
example), where it comes several ``fab_clk`` edges later. A fabric reset that
falls before that edge drops the access, and one that falls within a setup
time of it may either drop it or let it execute. After a fabric reset, a
core-domain access waits until any command handed to the core before the reset
has completed.

After a core reset, the ``fab_clk`` edges are counted from the first at which
``rst_n`` is high (F1). A core-domain access taken after T up to F2 gets the
ERROR, one taken at F3 gets the ERROR or is served (the synchroniser may miss
F1), and one taken at F4 or later is served. ``fab_rst_n`` must be the HRESETn
of the AHB-Lite interconnect and of every master that can select the slave,
and must rise just after a rising edge of ``fab_clk`` (edge R). A master may
then take its first address phase at R+2 at the earliest, which a master with
registered outputs on the same reset does. That transfer is served; one taken
at R+1 or earlier is not. This is narrower than AHB-Lite, which lets a master
start in the first cycle after HRESETn rises, so a master whose HTRANS follows
its reset combinationally must not be connected. The load-store unit, the
sideband sender and the L2 queue must take ``rst_n``. A request offered in the
first cycle in which ``ready`` rises after a core reset is served normally.
``scan_en`` and ``scan_mode`` are 0 in functional mode.

Scan
----

Full scan covers every flop except the reset synchronisers' own stages and the
spare flops. The chains are stitched by location after the first global
placement, each in one clock domain, and follow the clock-gate groups so that
a shift step seldom changes branch of the tree.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Ports
   * - 0 to 18
     - ``clk``
     - 471
     - ``scan_in[18:0]``, ``scan_out[18:0]``
   * - 19
     - ``fab_clk``
     - 123
     - ``scan_in[19]``, ``scan_out[19]``

``scan_en`` is the shift enable and the test enable of every clock gate.
``scan_mode`` makes the reset synchronisers pass their pin straight through.
Shift runs at 100 MHz on both clock pins, with 2.5 ns of the period outside the
block on each scan pin. Each scan flop passes its bit on inverted, so a chain
of odd length delivers its input inverted. Every chain of release 1.6 has odd
length, and the shift simulation of the routed netlist (``make
scan-sim-final``, in the own scripts of each level) found all 20 inverted, as
stitched, with 9,072 scan flops shifting 535 cycles. B0 keeps the chains of
A0.

IR drop
-------

The block is designed for a static drop of 2% per rail, measured from its M7
supply pins, at the workload's power. Its sign-off limit is 3% per rail from
those pins. The drop in the core's M8 and M9 straps adds to the block's, so the
core's grid must keep its share within what is left of the chip's 3%. The
figures are those of runs a0-1.6 and b0-1.6.

.. list-table::
   :header-rows: 1

   * - Rail
     - A0
     - B0
     - Left to the core's grid (worse revision)
   * - VDD
     - 1.09% (7.61 mV)
     - 1.09% (7.61 mV)
     - 1.91%
   * - VSS
     - 0.88% (6.15 mV)
     - 0.88% (6.15 mV)
     - 2.12%

Both worst points are at the page-directory macros, VDD at way 1 and VSS at
way 0.

The block has no metal on M8 or M9. Its supply pins are vertical M7 straps
over the whole block, which the core's horizontal M8 straps feed through vias
where they cross.

Power
-----

The power is taken on the testbench's workload run at the signed-off period,
with the final netlist and its parasitics, at TT, in runs a0-1.6 and b0-1.6.
The SRAM figures are the specification's (1.6 mW for each 256x64, 1.0 mW for
the 256x32 and 0.4 mW for each 64x28, 9.8 mW in all), since the SRAMs have
typical views only. Every figure that rests on them, the IR drop included, is
an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - total at the workload
     - 38.36 mW
     - 38.46 mW
   * - of which in the macros (sign-off, Liberty and the figures above)
     - 29.18 mW
     - 29.18 mW
   * - internal
     - 24.58 mW
     - 24.58 mW
   * - switching
     - 2.94 mW
     - 3.03 mW
   * - leakage
     - 1.05 mW
     - 1.05 mW

Nearly all the leakage at TT is the SRAMs' typical figure (1.03 mW).

Leakage
~~~~~~~

The standard-cell leakage below is the kit's state-average figure over every
cell of the routed netlist, from ``scripts/check_leakage.py``
(``leakage.txt`` in each 1.6 folder), in uW, with the figure of the layout
before the swap in parentheses (``leakage.txt`` of the swapped layouts). The
swap cut it by 48.6% at SS on both revisions and by about 61% at TT and FF, and
the spare cells then added 0.3 to 0.4%.

.. list-table::
   :header-rows: 1

   * - Corner
     - A0 standard cells
     - B0 standard cells
     - A0 model
     - B0 model
   * - SS (0.63 V, 100 C)
     - 185.5 (359.7)
     - 186.4 (361.3)
     - 1,216.7
     - 1,217.6
   * - TT (0.7 V, 25 C)
     - 16.8 (42.8)
     - 16.9 (43.0)
     - 1,048.0
     - 1,048.1
   * - FF (0.77 V, 0 C)
     - 10.2 (26.2)
     - 10.3 (26.4)
     - 1,041.4
     - 1,041.5

The timing models carry the block's leakage at their corner as
``cell_leakage_power``. It is the state-average standard-cell figure plus the
SRAMs' 1,031.2 uW, their typical-only figure at every corner, so it is an
estimate. Sign-off's leakage at the workload takes each cell in the state that
the workload leaves it in, so it differs a little from the model's figure at
TT.

A0 has 52,118 RVT, 1,345 LVT and 102 SLVT cells (SLVT 0.2%), and B0 52,068,
1,370 and 106 (SLVT 0.2%). Half of the LVT cells are the 673 clock-tree
buffers, which keep their flavour with the registers and clock gates.

B0 ECO
------

The ECO is a set of Tcl stages in ``eco/`` that start from A0's final database
of the flow, before the swap; ``make b0`` runs them, and A0's own scripts and
RTL stay as they are.

#. ``eco/pins.tcl`` moves the L2 pins by query into the reserved east slots,
   keeping their order and layer, and checks that no slot is shared.
#. ``eco/repair.tcl`` holds registers, clock gates, clock tree and macros,
   locks every other cell in place, moves the L2 port buffers beside their new
   pins, takes out the repeaters that A0 placed for the west pins, and repairs
   setup and hold at the B0 budgets with buffers, sizes and swaps of like pins.
   The setup repair changes only the cells of failing paths and moves none.
   Nets of new, moved or resized cells lose their wires.
#. ``eco/route.tcl`` routes those nets in detail, and A0's finishing stage
   fills, checks and writes the DEF, GDS and netlist.

The B0 constraints are A0's with ``eco/func_b0.patch`` applied to a copy in the
B0 build folder. ``eco/changed_cells.py`` counts the standard cells in which a
B0 layout differs from the A0 that it derives from, and fails above 4%.

On release 1.6 the pin move left the L2 outputs 137.4 ps short at SS
(``l2_req_wdata[13]``, ``eco_repair.log``). Buffering the moved nets added 88
buffers and took the worst path to +20.8 ps, and the setup repair then had
nothing to mend. The ECO layout (``build/minuet_mmu_b0``) differs from A0's in
361 standard cells (0.68%), 88 added, 109 removed and 164 moved.

B0 1.6 is then swapped as A0 is, with A0's swaps tried in A0's order and the
cells that the ECO added tried after them, each kept only if every path still
has the swap's guard of 25 ps at the B0 budgets. Its spare flops take A0's
leaves. It differs from A0 1.6 by B0's own ECO and by 32 cells to which the B0
budgets refused A0's flavour, each kept one faster (``changed_from_a0.txt`` in
B0's 1.6 folder).

.. list-table::
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Changed, share of 53,565 standard cells
   * - 88
     - 109
     - 32
     - 164
     - 393 (0.73%)

Sign-off's goal ``frozen_changed_pct`` judges the same change, from the
``[frozen]`` start of the B0 configuration, which is A0 1.6's final DEF:
0.73% in run b0-1.6 (88 added, 109 removed, 32 resized and 164 moved, of
53,544 placed cells). The swap changes cells in place only, which
``eco/changed_cells.py --flavour-only`` checks on each swapped layout (5,954
cells of B0, all flavours of themselves in place).

1 GHz speed grade
-----------------

The 1 GHz grade of the B0 core is a layout of its own, ``minuet_mmu`` from the
same RTL, delivered as release 1.6 in ``build/minuet_mmu_1ghz_1.6``. ``clk``
runs at 1,000 ps; ``fab_clk``, scan shift, resets, function and the number and
length of the scan chains are those of B0. Its pins are in B0's order and on
B0's layers, with the L2 group at the east end, and ``make views-1ghz`` writes
its views, as for the 850 MHz revisions, with the functional SDC at the
grade's period set in its first lines.

The grade does not share B0 1.6's outline or pin positions. Its core is fixed
at 380 rows of 3,795 sites (``grade/settings_1ghz.tcl``), so its die is
207.09 x 104.76 um and its core 204.93 x 102.60 um (run 1ghz-1.6), where A0 and
B0 1.6 are sized from their synthesis at 206.28 x 104.22 um. Every pin
therefore lies elsewhere than on B0 1.6, by 0.1 to 0.8 um along the north edge
and by up to 0.6 um along the west edge, and the north edge lies 0.54 um
further out. The core's floorplan must place the grade from its own abstract.
The pin centres of its final DEF, from west to east and on the west edge from
north to south:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Grade (um)
   * - L2 port (``l2_*``)
     - 164
     - x 174.49 to 205.07
   * - ``req_fetch_*``, ``rsp_fetch_*``
     - 110, 63
     - x 32.80 to 65.05
   * - ``req_load0_*``, ``rsp_load0_*``
     - 110, 63
     - x 65.24 to 97.55
   * - ``req_load1_*``, ``rsp_load1_*``
     - 110, 63
     - x 97.74 to 130.00
   * - ``req_store_*``, ``rsp_store_*``
     - 110, 63
     - x 130.19 to 162.49
   * - sideband (``sb_*``)
     - 63
     - x 162.68 to 174.30
   * - AHB-Lite (``ahb_*``)
     - 86
     - y 102.78 down to 37.40
   * - ``clk``, ``fab_clk``, ``rst_n``, ``fab_rst_n``
     - 4
     - y 36.64 down to 34.28
   * - scan
     - 42
     - y 33.52 down to 1.98

The core's budgets are B0's, kept as the same share of the period and rounded
up to the ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input (ps)
     - Output (ps)
   * - request (``req_*``)
     - 502
     - 400
   * - response (``rsp_*``)
     - -
     - 477
   * - L2 (``l2_*``)
     - 451
     - 451
   * - sideband (``sb_*``)
     - 358
     - 358
   * - AHB-Lite (``ahb_*``, ``fab_clk``)
     - 1,600
     - 1,600
   * - scan ports in functional mode
     - 400
     - 400

The minimum outside delay is 0 ps on every port, as in B0. Run 1ghz-1.6 gives
the grade's main figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1.6 (1ghz-1.6)
   * - worst setup, ``func`` at SS / TT / FF
     - +14.1 / +221.7 / +293.0 ps
   * - worst hold, ``func`` at SS / TT / FF
     - +29.7 / +18.4 / +10.9 ps
   * - static IR drop, VDD / VSS (both worst at page-directory way 0)
     - 1.28% (8.97 mV) / 1.04% (7.26 mV)
   * - power at the 1 GHz workload, TT
     - 44.84 mW, of which 34.31 mW in the macros and 1.05 mW leakage
   * - skew between the port registers (``port_skew_ns``)
     - 11.2 ps
   * - standard-cell leakage, SS / TT / FF (before the swap)
     - 209.5 (584.8) / 20.3 (78.6) / 12.4 (48.9) uW
   * - cells by flavour
     - 53,077 RVT, 2,237 LVT, 224 SLVT (0.4%)

The swap left +15.1 ps at SS in the layout tool's own timing (guard 15 ps),
and the spare cells +13.5 ps (guard 10 ps).

The tree is the grade's own, so the core balances ``clk`` and ``fab_clk`` to
the insertion below (``make clock-insertion
SKEW_BUILD=build/minuet_mmu_1ghz_1.6 SIGNOFF_OUT=build/signoff_1ghz`` on the
parasitics of run 1ghz-1.6), not to B0's. The ``clk`` mean is 3.2 ps later than
B0 1.6's at SS, and the ``fab_clk`` mean 31.1 ps earlier.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean (ps)
     - Registers (ps)
   * - ``clk``, SS
     - 226.3
     - 217.9 to 245.0
   * - ``clk``, TT
     - 168.9
     - 162.6 to 186.3
   * - ``clk``, FF
     - 136.9
     - 129.9 to 153.9
   * - ``fab_clk``, SS
     - 118.6
     - 116.4 to 122.0
   * - ``fab_clk``, TT
     - 88.6
     - 87.3 to 90.2
   * - ``fab_clk``, FF
     - 71.7
     - 70.2 to 73.6

The own skew script, in the grade's own scripts (``make
final-checks-1ghz-1.6``) at SS and FF and by ``make clock-skew
SKEW_CORNERS=TT`` at TT, on the parasitics of run 1ghz-1.6, reads the clock
pins below, in ps. The ``clk`` skew at SS, 71.8 ps on the rising and 73.8 ps on
the falling edge, is the closest of the three levels to the 80 ps target.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Rising edge
     - Falling edge
   * - ``clk``, SS
     - 200.5 to 272.2 (71.8)
     - 203.8 to 277.6 (73.8)
   * - ``clk``, TT
     - 149.8 to 207.2 (57.5)
     - 152.2 to 215.0 (62.7)
   * - ``clk``, FF
     - 120.1 to 171.3 (51.2)
     - 122.8 to 179.7 (56.9)
   * - ``fab_clk``, SS
     - 107.4 to 132.6 (25.2)
     - 109.3 to 135.3 (26.0)
   * - ``fab_clk``, TT
     - 80.8 to 97.2 (16.5)
     - 81.3 to 99.9 (18.6)
   * - ``fab_clk``, FF
     - 64.7 to 79.0 (14.3)
     - 65.6 to 80.8 (15.2)

The grade's timing models are read as B0's (Timing models), with the offsets
of its own reference registers from ``make views-1ghz-ports`` against run
1ghz-1.6.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Reference register, early and late (ps)
     - Model clock pin, early and late (ps)
     - Hold offset (ps)
     - Setup offset (ps)
   * - ``clk``, SS
     - 207.3, 245.3
     - 12.0, 13.7
     - 195.2
     - 231.6
   * - ``clk``, TT
     - 155.6, 182.2
     - 8.2, 9.3
     - 147.4
     - 172.9
   * - ``clk``, FF
     - 126.4, 147.3
     - 6.0, 6.8
     - 120.4
     - 140.5
   * - ``fab_clk``, SS
     - 109.2, 128.0
     - 5.5, 6.5
     - 103.8
     - 121.5
   * - ``fab_clk``, TT
     - 81.2, 95.9
     - 3.8, 4.5
     - 77.4
     - 91.4
   * - ``fab_clk``, FF
     - 66.1, 77.3
     - 2.9, 3.4
     - 63.3
     - 74.0

At SS sign-off takes ``clk`` at ``u_utlb.u_array.g_entry[34].payload[26]``.
The views widen the grade's models by 12.04 ps on ``clk`` and 5.49 ps on
``fab_clk`` at SS (8.17 and 3.79 ps at TT, 6.01 and 2.85 ps at FF), and its
hold checks by up to 8.14 ps at SS. Before widening its models read 2,928 port
checks better than sign-off, by up to 3.3 ps. The SS model gives ``clk`` a
``minimum_period`` of 986.6 ps, 13.4 ps short of the period where sign-off's
worst setup slack is 14.1 ps, and ``fab_clk`` 800.8 ps (FF model: 662.2 and
409.6 ps). ``make views-1ghz-ports`` found no port optimistic in 5,976 checks
at SS, TT and FF. The closest is the bound from ``rst_n`` to
``req_fetch_ready`` at FF, 0.3 ps below sign-off, and every clocked port reads
at least 0.9 ps below (the setup check of ``ahb_hreadyout`` at TT). The worst
slack of each group, model and sign-off, in ps:

.. list-table:: The grade 1.6, against 1ghz-1.6
   :header-rows: 1

   * - Ports, check
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``req_*`` in, setup
     - 104.7
     - 120.4
     - 226.5
     - 238.8
     - 288.8
     - 293.0
   * - ``req_*`` in, hold
     - 59.0
     - 63.4
     - 38.1
     - 41.8
     - 22.6
     - 25.5
   * - ``req_*_ready`` out, setup
     - 237.7
     - 238.3
     - 342.6
     - 343.2
     - 402.0
     - 402.3
   * - ``req_*_ready`` out, hold
     - 178.6
     - 186.8
     - 117.0
     - 122.1
     - 82.2
     - 85.9
   * - ``rsp_*`` out, setup
     - 191.8
     - 196.4
     - 298.8
     - 302.4
     - 357.2
     - 359.7
   * - ``rsp_*`` out, hold
     - 128.9
     - 137.1
     - 81.8
     - 86.9
     - 54.8
     - 58.4
   * - ``l2_*`` in, setup
     - 56.8
     - 65.7
     - 216.0
     - 221.7
     - 297.9
     - 301.9
   * - ``l2_*`` in, hold
     - 111.2
     - 117.1
     - 68.3
     - 72.7
     - 40.7
     - 44.1
   * - ``l2_*`` out, setup
     - 221.8
     - 222.7
     - 316.2
     - 316.9
     - 369.7
     - 370.0
   * - ``l2_*`` out, hold
     - 133.0
     - 141.3
     - 89.3
     - 94.7
     - 64.3
     - 67.9
   * - ``sb_*`` in, setup
     - 252.8
     - 262.1
     - 375.9
     - 381.8
     - 441.1
     - 445.2
   * - ``sb_*`` in, hold
     - 126.8
     - 134.2
     - 74.1
     - 80.8
     - 42.2
     - 48.3
   * - ``sb_*`` out, setup
     - 297.9
     - 298.8
     - 398.7
     - 399.2
     - 455.7
     - 456.1
   * - ``sb_*`` out, hold
     - 124.9
     - 133.2
     - 83.8
     - 89.0
     - 60.1
     - 63.7
   * - ``ahb_*`` in, setup
     - 1,651.4
     - 1,657.1
     - 1,884.1
     - 1,887.9
     - 2,014.2
     - 2,016.9
   * - ``ahb_*`` in, hold
     - 63.0
     - 66.3
     - 35.4
     - 37.8
     - 23.3
     - 25.3
   * - ``ahb_*`` out, setup
     - 2,030.7
     - 2,032.1
     - 2,142.6
     - 2,143.6
     - 2,204.2
     - 2,205.4
   * - ``ahb_*`` out, hold
     - 143.1
     - 147.4
     - 93.1
     - 96.1
     - 63.7
     - 65.7


CONTROL and spare cells
-----------------------

CONTROL, for system software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~
CONTROL (0x01C, the interface, CONTROL) turns off the two speculative units.
Both reset to on.

- Set bit 0 (STAGER_PREFETCH_OFF) when a fault is suspected in the next-page
  prefetch, or when page-table reads that no access asked for must stop, for
  instance while software rewrites tables without invalidating them. Write
  FLUSH after it: from the FLUSH's response on no background walk runs. The
  cost is the stager's gain: an access that crosses into a page that the
  stager would have held misses instead, and its second page is walked on
  demand, which takes the crossing access from 4 cycles to a walk's latency.
  Accesses that do not cross a page are not affected.
- Set bit 1 (DESC_PREFETCH_OFF) when a fault is suspected in the descriptor
  prefetch, or when descriptor tables may be read only on a segment load.
  HINT_FAR is still accepted and answered; the next segment load of that
  selector then reads its descriptor on demand and misses the descriptor
  cache once.
- The bench measured no change in translation results with either bit; it
  measured no throughput figure with the bits set.

Spare cells
~~~~~~~~~~~

Each 1.6 layout carries 372 spare cells in twelve sets of 29 gates (4 INVx2,
3 NAND2x1, 5 NOR2x1, 2 each of AND2x2, OR2x2, AND3x1, AND4x1, AO21x1, AO22x1
and BUFx4, 1 each of OR3x1, AOI21x1 and OAI21x1) and 2 SDFHx1, all RVT,
named ``spare_<island>_<cell>_<n>``, with 81 tie cells of up to 12 inputs
each (``spare_<island>_tie_<n>``). None is used. By island (``spares.txt`` in
each 1.6 folder, written by scripts/picture_spares.py; the three levels place
the same): ahb, the AHB slave, 93 in three sets; command, the command path, 62
in two; loader, miss, walker and each of the four lanes, 31.

The spare flops hang on ungated leaves of ``fab_clk`` (ahb) or ``clk`` (the
others) that drive flops alone and whose registers had 40 ps of setup and
20 ps of hold slack before the spares, at most two to a leaf where another
leaf has room; data, scan input and scan enable are tied low. Where an
island's nearest such leaf driver is over 60 um away, its two spare flops
stand on the way from the island toward that driver, 55 um from it, so that
they hang on the leaf without a clock buffer and stay within a change's reach
of the island. That is the case for lanes 1 to 3 on A0 and B0 (15 to 21 um
from their islands) and for all four lanes on the grade (25 to 57 um). B0's
spare flops take A0's leaves, also where a leaf would not qualify on B0 by its
slacks, so that B0 keeps A0's tree. The leaf of each spare flop is in
``spare_leaves.txt`` of each level's build folder (``spares.log`` gives each
flop's place). The spare flops are in no scan chain.

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps below are those by which release 1.4 made CONTROL in metal; their
scripts run at commit d091af7 and would need their make rules brought back.

1. Write the RTL change, and as ``eco/control_patch.sv`` does, a patch module:
   the new next state of each register it touches from the net on that
   register's D pin and from the registers and ports that it reads.
2. Bind its ports in the change stage (``eco/control_eco.tcl``: ports by name,
   registers by their RTL names) and synthesise it from the spare mix
   (``eco/control_patch_synth.tcl``, with the late inputs named in its SDC).
3. Run the change on the last released layout of each level. It stops, with
   nothing applied, where a gate has no free spare of its cell within 80 um;
   such a change needs new base layers.
4. A flop of the change takes a spare flop on an ungated ``clk`` leaf and
   joins the chain of the nearest chain flop on that leaf; the stage writes
   the new chain list.
5. The routing stage (``eco/spare_route.tcl``) takes the change's list of
   touched nets and routes them first, without timing, so that its wires keep
   off their neighbours; a change still costs the untouched paths 2 to 6 ps
   at SS through coupling (release 1.4: 2.1 ps on the grade, 5.2 and 6.0 ps
   on A0 and B0).
6. Judge it as release 1.4 does: own timing at 10 ps, the paths through the
   change at the level's guard (``eco/change_paths.tcl``), ``frozen`` with
   ``base_layers`` against the layout it started from, equiv, rtl, gatesim
   and the scan shift.
