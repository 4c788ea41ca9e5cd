Minuet-MMU integration notes
============================

Minuet-MMU is delivered to the core as one flat hard block, ``minuet_mmu``, in
two revisions. A0 is built with the base port budgets. B0 is a timing ECO on the
routed A0 database that moves the L2 port to the east end of the north edge for
the core's B0 floorplan and meets the B0 request and response budgets. Both
revisions have the same function, clocks, resets, scan chains and pins, apart
from the L2 group's position. The pins and their behaviour are given in the
interface specification.

These notes describe A0, B0 and the 1 GHz grade of release 1.5, which lays
every level out again from the RTL of commit 9ca1702: the flow's layout (B0 by
its ECO on A0's), a swap of logic cells to slower threshold-voltage flavours of
themselves at a setup guard, and islands of spare cells. The grade has a
section of its own (1 GHz speed grade).

The figures of the views, resets, CONTROL and spare cells, and of the clock
insertion, come from the whole sign-off runs a0-1.5, b0-1.5 and 1ghz-1.5 and
the own scripts on the layouts of release 1.5. The tables of port figures,
slack, IR drop, power and leakage further down, and the sections on the B0 ECO
and the grade, still give the figures of release 1.2 (a0-1.2 and b0-1.2 on the
layouts of commit 2b8a1ed) and 1.3 (1ghz-1.3), and say so; the release 1.5
port tables are in ``runs/views_ports_*_1.5.txt`` and its sign-off figures in
``runs/signoff.csv`` and the release 1.5 run record.

Views
-----

``make views`` (A0), ``make views-b0`` (B0) and ``make views-1ghz`` (the grade)
write the views of a level into ``build/minuet_mmu_a0_1.5/views``,
``build/minuet_mmu_b0_1.5/views`` and ``build/minuet_mmu_1ghz_1.5/views``,
and read each one back before they end. ``make views-cases`` shows that the
read-back, the leakage step, the widening and the port table catch nine bad
inputs. None of them is
committed.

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
     - ``build/minuet_mmu_a0_1.5/finish.odb``,
       ``build/minuet_mmu_b0_1.5/finish.odb`` and
       ``build/minuet_mmu_1ghz_1.5/finish.odb``.

The timing models carry the block's 5% OCV in their checks but not in their
delay arcs, so the core applies its own derate to them. They have no arcs from
``rst_n`` and ``fab_rst_n`` to the reset synchronisers; the core treats both
pins as asynchronous. The models count every delay from the clock pins, where
the block's own constraints count the outside delays from the mean arrival of
its registers. Timing models, under Clocks, gives that arrival and how to read
a model's port slack.

Pins
----

The die is 207.09 x 104.76 um and the core 204.93 x 102.60 um. Release 1.2
moved no pin. The pin sections of the 1.2 DEFs and the 1.2 abstracts are the
same as those of 1.1, and sign-off's ``frozen`` check found no change of
ports, pins, pin order or outline against 1.1. The north (long)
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

Slack
-----

Each mode is timed at SS, TT and FF with extracted parasitics and 5% OCV. The
worst slacks of runs a0-1.2 and b0-1.2 are given below in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A0 setup
     - A0 hold
     - B0 setup
     - B0 hold
   * - ``func``, SS
     - 25.3
     - 37.6
     - 25.5
     - 38.2
   * - ``func``, TT
     - 217.4
     - 22.9
     - 217.1
     - 22.9
   * - ``func``, FF
     - 317.3
     - 13.5
     - 312.4
     - 13.5
   * - ``shift``, SS
     - 843.9
     - 37.6
     - 844.5
     - 38.2
   * - ``shift``, TT
     - 953.0
     - 22.9
     - 953.4
     - 22.9
   * - ``shift``, FF
     - 1,013.8
     - 13.5
     - 1,014.1
     - 13.5

The swap took the setup slack of functional mode at SS down to its guard of
25 ps. In 1.1 the worst path ran from ``l2_req_ready`` into the L2 request
register with 125.8 ps (A0) and 116.1 ps (B0). It now lies in the lanes'
linear-address stage. In the swap's own timing 1,546 of A0's 18,944 endpoints
have less than 200 ps, against 34 before. Hold moved by at most 0.5 ps
against 1.1 and is still tightest at FF. The worst output path at SS is
``l2_req_addr[29]`` with 255.4 ps on A0 (302.6 ps to ``l2_req_addr[16]`` in
1.1). On B0 it is the path from the ``rst_n`` pin through the block to
``l2_rsp_ready``, with 176.6 ps (245.9 ps to ``rsp_fetch_cross`` in 1.1).

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) in ``func``, ``fab_clk`` at 250 MHz
(4,000 ps), asynchronous to ``clk``. Both run at 100 MHz in ``shift``. The
tree was built once for A0 and is frozen, so B0 has the same insertion delay
and skew within the wires that the ECO rerouted. Release 1.2 swapped no
clock-tree cell, register or clock gate. The figures are the latency over
every register and macro clock pin, over both clock edges, measured again on
the 1.2 layouts with the extracted parasitics of runs a0-1.2 and b0-1.2
(``make clock-skew SKEW_CORNERS="SS TT FF"`` with ``SKEW_BUILD`` and
``SIGNOFF_OUT`` set to each revision's 1.2 folders). Every figure is that of
1.1 to the last digit.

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
(sign-off figure ``port_skew_ns`` of runs a0-1.2 and b0-1.2, as in 1.1).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the block's registers behind
each clock pin, so that mean is the insertion delay against which the core's
tree balances ``clk`` and ``fab_clk``. The core must clock each pin that much
ahead of its own registers at the block's ports. The mean is taken over the
rising-edge registers of the clock (the SRAMs aside), each midway between its
early and late arrival, with the constraints' BUFx8 driver at the pin, and the
earliest and latest registers are measured in the same way. The figures come
from ``make clock-insertion SKEW_BUILD=build/minuet_mmu_a0_1.5
SIGNOFF_OUT=build/signoff_a0`` and the same for B0 with
``build/minuet_mmu_b0_1.5`` and ``build/signoff_b0``, on the 1.5 layouts with
the parasitics of runs a0-1.5 and b0-1.5, over 8,966 ``clk`` and 135
``fab_clk`` registers. The target stops without a figure where the parasitics
miss a clock net, or where its mean differs from the reference that sign-off
counts the budgets from.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A0 mean (ps)
     - A0 registers (ps)
     - B0 mean (ps)
     - B0 registers (ps)
   * - ``clk``, SS
     - 226.5
     - 214.9 to 241.4
     - 226.5
     - 214.9 to 244.3
   * - ``clk``, TT
     - 169.6
     - 160.3 to 181.9
     - 169.6
     - 160.3 to 182.0
   * - ``clk``, FF
     - 138.2
     - 129.5 to 150.6
     - 138.2
     - 129.5 to 150.7
   * - ``fab_clk``, SS
     - 147.9
     - 144.3 to 150.8
     - 147.9
     - 144.3 to 150.8
   * - ``fab_clk``, TT
     - 111.2
     - 108.9 to 114.0
     - 111.2
     - 108.9 to 114.0
   * - ``fab_clk``, FF
     - 90.7
     - 87.6 to 93.5
     - 90.7
     - 87.6 to 93.5

Timing models
~~~~~~~~~~~~~

The timing models count every arc and check from the edge at the block's
clock pin, and their arcs include the tree inside the block. In the core, a
port slack read from a model is the real slack for the arrival that the core's
tree gives the pin.

The port budgets count from the block's reference register instead, so a
model timed alone under the block's own constraints has another reference. We
read a model as follows, and ``make views-ports`` (A0) and ``make
views-b0-ports`` (B0) do exactly this at SS, TT and FF.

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
belongs to the offsets below (251.6 ps in place of 239.7 ps for setup on
``clk`` at A0 SS). Sign-off counts the same budgets from its
reference register, the register nearest the mean arrival, and the open
timer takes that register's late arrival for setup and its early arrival for
hold. A slack read from a model therefore moves to sign-off's reference by
two offsets, the arrival at the reference register less the arrival at the
model's clock pin:

- an output's setup slack gains the setup offset, and its hold slack loses
  the hold offset,
- an input's setup slack loses the setup offset, and its hold slack gains the
  hold offset,
- the bound from ``rst_n`` to the ready outputs counts from the pin's edge and
  takes no offset.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Reference register, early and late (ps)
     - Model clock pin, early and late (ps)
     - Hold offset (ps)
     - Setup offset (ps)
   * - ``clk``, SS, A0
     - 210.4, 251.6
     - 10.4, 11.9
     - 200.0
     - 239.7
   * - ``clk``, SS, B0
     - 212.4, 250.8
     - 10.4, 11.9
     - 202.0
     - 238.9
   * - ``clk``, TT, A0
     - 159.0, 185.6
     - 7.1, 8.1
     - 151.9
     - 177.5
   * - ``clk``, TT, B0
     - 158.8, 186.6
     - 7.1, 8.1
     - 151.8
     - 178.5
   * - ``clk``, FF, A0
     - 128.6, 151.0
     - 5.2, 5.9
     - 123.4
     - 145.1
   * - ``clk``, FF, B0
     - 129.2, 151.1
     - 5.2, 6.0
     - 123.9
     - 145.2
   * - ``fab_clk``, SS, A0 and B0
     - 148.8, 172.6
     - 14.2, 16.1
     - 134.7
     - 156.5
   * - ``fab_clk``, TT, A0 and B0
     - 115.4, 133.3
     - 9.6, 10.9
     - 105.8
     - 122.4
   * - ``fab_clk``, FF, A0 and B0
     - 96.2, 110.3
     - 7.0, 8.0
     - 89.1
     - 102.3 (B0 102.4)

The reference registers are those that runs a0-1.2 and b0-1.2 name
(``u_seg_regs.g_seg[4].value_q[49]`` for ``clk`` on A0 at SS), and at TT
those of runs a0-clean-1.3 and b0-clean-1.3 (``u_miss_unit.job_la[11]`` on
A0), each timed in the open timer on the views' netlist, parasitics and SDC. The helper picks the
register nearest the mean, and a few hundredths of a ps decide between
neighbours, so a session of our own can pick another register with another
spread (0.8 ps further out on B0 at SS). The tables therefore take the arrival
at sign-off's register by name.

The models are written with their clock pins driven ideally, so the first net
of each tree lies inside every arc. A driver at the pin also sees that net's
whole capacitance, which puts the model's clock a few ps after the block's.
At A0 SS the model's arrival at ``l2_req_addr[29]`` comes 3.8 ps after
sign-off's on the late side and 2.3 ps after on the early side. As written,
the models read up to 5.1 ps better than sign-off on the input setup checks
(``ahb_hwdata[16]``) and 4.9 ps on the output hold checks
(``ahb_hrdata[18]``) at SS, and 0.2 ps on the hold check of
``ahb_hwdata[2]`` at FF, on both revisions. The views therefore lower every
early clock-to-output arc and raise every setup check by the whole delay of
the constraints' clock driver into the model's clock pin, and raise each hold
check by the delay of its own input's driver into its pin
(``scripts/views_ports.py``). The library comment of each model gives its
figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, A0 and B0 (ps)
     - ``fab_clk`` (ps)
     - Hold checks (ps)
   * - SS
     - 10.42 and 10.44
     - 14.17 and 14.16
     - 0.47 to 15.21
   * - TT
     - 7.07 and 7.09
     - 9.60
     - 0.34 to 10.49
   * - FF
     - 5.22 and 5.23
     - 7.05
     - 0.27 to 7.96

In the block the same driver delays the clock too, so a model widened by the
driver's whole delay reads the clock no later than the block does. The
widened models read no port better than sign-off (Port figures
below). The largest hold widening is that of the AHB write data, whose pins
carry up to 11.8 fF of wire.

The layout tool is not used for port figures. It times a budget's reference
register as a capture clock, early for setup and late for hold, and credits
the clock path that the reference shares with the launching register, where
the open timer takes the reference on the side of the data and credits
nothing. On ``l2_req_addr[29]`` at A0 SS, against sign-off's reference
register, the layout tool reads 220.8 ps of setup slack and the open timer
255.4 ps: the reference's spread of 41.2 ps (210.4 to 251.6 ps) less 6.6 ps of
shared path. With its own choice of reference register it read the outputs
up to 34 ps below sign-off at SS and 18 ps at FF (227.0 ps on
``l2_req_addr[29]``).

The models carry the tree only as its ends. Each has a ``min_clock_tree_path``
and a ``max_clock_tree_path`` arc on ``clk`` and on ``fab_clk``, for the
earliest and latest clock pin of registers and SRAMs, without OCV and over the
pin's transition. In A0 1.2's SS model the ``clk`` arcs read 200.9 and 241.0 ps
for a rising edge at zero transition, as in 1.1. They bracket the mean but do
not give it, so the core's tree must take the mean from the table above, not
from these arcs.

The models and the SPEF views rest on the extraction that sign-off runs. The
layout tool's own extraction read many lane paths of 1.2 over 20 ps lower, so
that the worst register path kept 2.9 ps (A0) and 1.9 ps (B0) in the first
1.2 views, against 25.1 ps and 25.2 ps on sign-off's parasitics. With
sign-off's extraction the models' ``minimum_period`` on ``clk`` at SS is
1,150.9 ps (A0) and 1,151.0 ps (B0) against the period of 1,176 ps, which
leaves the 25 ps of the swap's guard. The 1.1 models gave 995.0 and
1,004.3 ps.

The layout tool can't write the reference into the views. The following was
tried in the layout tool, on the A0 1.0 release database at SS with the
views' parasitics and model constraints.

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

Port figures
~~~~~~~~~~~~

The tables give the worst slack of each interface as read from the models
beside sign-off's, in ps, from ``make views-ports`` and ``make
views-b0-ports`` on the 1.2 layouts. The SS and FF columns were first taken
against runs a0-1.2 and b0-1.2. The TT columns come from the same targets
against the release runs a0-clean-1.3 and b0-clean-1.3, which timed the same
final DEFs and gave the SS and FF columns unchanged. Sign-off times every
corner in both modes, so its TT port figures are read exactly as those of SS
and FF. Sign-off records port slacks only at the outputs, so an input's
sign-off figure is that of the block in the open timer on the views' netlist,
parasitics and SDC, counted from sign-off's reference register. So counted,
that block gives sign-off's figure at all 826 output checks of each revision
and corner to 0.01 ps.

.. list-table:: A0 1.2
   :header-rows: 1

   * - Ports, check
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``req_*`` in, setup
     - 267.1
     - 275.0
     - 398.1
     - 402.8
     - 467.6
     - 470.9
   * - ``req_*`` in, hold
     - 67.5
     - 73.2
     - 43.5
     - 47.7
     - 27.1
     - 31.1
   * - ``req_*_ready`` out, setup
     - 341.1
     - 345.0
     - 450.9
     - 454.4
     - 514.7
     - 517.4
   * - ``req_*_ready`` out, hold
     - 176.6
     - 183.6
     - 114.0
     - 118.1
     - 80.2
     - 83.1
   * - ``rsp_*`` out, setup
     - 310.9
     - 315.2
     - 434.8
     - 438.5
     - 505.7
     - 508.4
   * - ``rsp_*`` out, hold
     - 126.5
     - 133.5
     - 80.8
     - 84.9
     - 55.5
     - 58.4
   * - ``l2_*`` in, setup
     - 18.9
     - 27.3
     - 212.2
     - 217.4
     - 313.6
     - 317.3
   * - ``l2_*`` in, hold
     - 77.9
     - 85.6
     - 58.7
     - 64.7
     - 44.5
     - 49.3
   * - ``l2_*`` out, setup
     - 251.6
     - 255.4
     - 374.4
     - 377.7
     - 437.5
     - 439.9
   * - ``l2_*`` out, hold
     - 196.8
     - 204.2
     - 130.6
     - 135.0
     - 92.6
     - 95.6
   * - ``sb_*`` in, setup
     - 353.7
     - 366.6
     - 485.9
     - 493.9
     - 552.8
     - 557.5
   * - ``sb_*`` in, hold
     - 96.4
     - 116.3
     - 55.4
     - 70.0
     - 31.9
     - 42.5
   * - ``sb_*`` out, setup
     - 425.1
     - 425.6
     - 526.4
     - 526.8
     - 583.2
     - 583.6
   * - ``sb_*`` out, hold
     - 110.1
     - 117.1
     - 71.9
     - 76.0
     - 50.8
     - 53.8
   * - ``ahb_*`` in, setup
     - 1,583.1
     - 1,603.4
     - 1,845.2
     - 1,858.3
     - 1,986.1
     - 1,995.6
   * - ``ahb_*`` in, hold
     - 44.7
     - 61.3
     - 22.5
     - 33.9
     - 12.9
     - 21.4
   * - ``ahb_*`` out, setup
     - 1,927.1
     - 1,933.6
     - 2,070.6
     - 2,075.2
     - 2,151.2
     - 2,154.6
   * - ``ahb_*`` out, hold
     - 113.5
     - 122.1
     - 73.5
     - 78.9
     - 50.7
     - 54.7

.. list-table:: B0 1.2
   :header-rows: 1

   * - Ports, check
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``req_*`` in, setup
     - 189.9
     - 197.5
     - 309.5
     - 314.2
     - 357.2
     - 360.8
   * - ``req_*`` in, hold
     - 61.6
     - 68.3
     - 38.2
     - 43.5
     - 22.7
     - 26.8
   * - ``req_*_ready`` out, setup
     - 323.6
     - 327.7
     - 440.4
     - 444.1
     - 506.4
     - 509.2
   * - ``req_*_ready`` out, hold
     - 185.2
     - 192.2
     - 121.8
     - 125.9
     - 85.5
     - 88.4
   * - ``rsp_*`` out, setup
     - 209.9
     - 214.0
     - 339.1
     - 342.5
     - 411.4
     - 414.1
   * - ``rsp_*`` out, hold
     - 127.6
     - 134.5
     - 83.1
     - 87.2
     - 56.5
     - 59.4
   * - ``l2_*`` in, setup
     - 33.4
     - 41.0
     - 212.6
     - 217.1
     - 309.3
     - 312.4
   * - ``l2_*`` in, hold
     - 110.5
     - 116.3
     - 79.6
     - 83.1
     - 60.8
     - 63.6
   * - ``l2_*`` out, setup
     - 175.9
     - 176.6
     - 321.6
     - 322.0
     - 404.3
     - 404.6
   * - ``l2_*`` out, hold
     - 201.6
     - 208.5
     - 140.5
     - 144.7
     - 102.9
     - 105.8
   * - ``sb_*`` in, setup
     - 363.8
     - 371.9
     - 488.1
     - 493.0
     - 554.0
     - 557.4
   * - ``sb_*`` in, hold
     - 101.6
     - 120.6
     - 58.1
     - 71.9
     - 35.6
     - 45.7
   * - ``sb_*`` out, setup
     - 385.1
     - 385.7
     - 497.0
     - 497.5
     - 560.6
     - 560.8
   * - ``sb_*`` out, hold
     - 109.9
     - 116.9
     - 73.3
     - 77.4
     - 51.2
     - 54.2
   * - ``ahb_*`` in, setup
     - 1,583.3
     - 1,603.6
     - 1,845.3
     - 1,858.5
     - 1,986.2
     - 1,995.7
   * - ``ahb_*`` in, hold
     - 44.6
     - 60.7
     - 22.4
     - 33.5
     - 12.8
     - 21.1
   * - ``ahb_*`` out, setup
     - 1,927.0
     - 1,933.5
     - 2,070.7
     - 2,075.2
     - 2,151.4
     - 2,154.9
   * - ``ahb_*`` out, hold
     - 113.5
     - 122.1
     - 73.5
     - 78.9
     - 50.7
     - 54.7

No port of either revision reads better from its model than from sign-off,
in either check at any corner. The closest is the bound from ``rst_n`` to
``l2_rsp_ready`` at FF, 0.2 ps below sign-off on A0, and every clocked port
reads at least 2.4 ps below. At TT the closest are the same bound, 0.3 ps
below on A0 and 0.4 ps on B0, and among the clocked paths the setup check of
``req_load0_ready`` on A0, 2.6 ps below. The table targets read every port,
not only the worst of each interface, and fail on a figure that they can't
read, on a block that departs from sign-off by more than 0.1 ps at an output,
and on any port where a model reads better than sign-off. On the models
before widening, whose sessions ``make views`` keeps as
``views_drivers_SS.tsv``, ``views_drivers_TT.tsv`` and
``views_drivers_FF.tsv`` in each revision's folder, ``scripts/views_ports.py
table`` fails on 2,932 port checks of A0 and 2,938 of B0, of which 974 and
977 are at TT. ``make views-cases`` shows the table failing on an SS model
whose arc to ``l2_req_addr[29]`` is 60 ps short, on a TT model whose setup
check on ``req_load0_base[0]`` is 60 ps short (read 55.5 ps optimistic), and
on a model session that lacks a port, and the widening refusing a model
widened before.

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
       its registers, and from the first or second ``fab_clk`` edge after the
       fall AHB accesses to the core domain end with ERROR. The core's L2 queue
       must take the same ``rst_n``, because no L2 response may cross a core
       reset.
   * - ``fab_rst_n``
     - 3 edges of ``fab_clk``
     - The AHB slave returns to idle; translation goes on. From the fall of
       the pin until the synchronised reset ends, every AHB transfer gets a
       zero-wait OKAY with ``hrdata`` 0. The slave's registers take the reset
       at the first or second ``fab_clk`` edge after the fall, so a
       core-domain write whose data phase had begun may still execute; a
       transfer taken later has no effect.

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
chains of A0, and release 1.2 keeps those of 1.1.

IR drop
-------

The block is designed for a static drop of 2% per rail, measured from its M7
supply pins, at the workload's power. Its sign-off limit is 3% per rail from
those pins. The drop in the core's M8 and M9 straps adds to the block's, so the
core's grid must keep its share within what is left of the chip's 3%. The
figures are those of runs a0-1.2 and b0-1.2.

.. list-table::
   :header-rows: 1

   * - Rail
     - A0
     - B0
     - Left to the core's grid (worse revision)
   * - VDD
     - 1.09% (7.62 mV)
     - 1.09% (7.62 mV)
     - 1.91%
   * - VSS
     - 0.88% (6.15 mV)
     - 0.88% (6.15 mV)
     - 2.12%

Both worst points are at the page-directory macros, as on A0 1.1. On B0 1.1
the worst VSS drop was 0.885% (6.19 mV) at an input buffer near the north-east
corner.

The block has no metal on M8 or M9. Its supply pins are vertical M7 straps
over the whole block, which the core's horizontal M8 straps feed through vias
where they cross.

Power
-----

The power is taken on the testbench's workload run at the signed-off period,
with the final netlist and its parasitics, at TT, in runs a0-1.2 and b0-1.2.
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
     - 38.79 mW
     - 38.90 mW
   * - of which in the macros (sign-off, Liberty and the figures above)
     - 29.18 mW
     - 29.18 mW
   * - internal
     - 24.91 mW
     - 24.91 mW
   * - switching
     - 3.03 mW
     - 3.14 mW
   * - leakage
     - 1.05 mW
     - 1.05 mW

Against the release-bar runs of 1.1 (38.93 and 39.04 mW) the total fell by
0.14 mW on each revision, all of it in the logic cells. Their leakage fell by
0.08 mW and their internal power by 0.06 mW. Nearly all the leakage that is
left at TT is the SRAMs' typical figure (1.03 mW).

Leakage
~~~~~~~

The standard-cell leakage below is the kit's state-average figure over every
cell of the routed netlist, from ``scripts/check_leakage.py``
(``leakage.txt`` in each 1.2 build folder), in uW with the figure of 1.1 in
parentheses. At SS it fell by 71.5% on A0 and 70.9% on B0, at TT and FF by
about 81%.

.. list-table::
   :header-rows: 1

   * - Corner
     - A0 standard cells
     - B0 standard cells
     - A0 model
     - B0 model
   * - SS (0.63 V, 100 C)
     - 206.9 (725.5)
     - 210.5 (722.9)
     - 1,238.1
     - 1,241.7
   * - TT (0.7 V, 25 C)
     - 19.5 (102.7)
     - 20.0 (102.3)
     - 1,050.7
     - 1,051.2
   * - FF (0.77 V, 0 C)
     - 11.8 (64.6)
     - 12.2 (64.3)
     - 1,043.0
     - 1,043.4

The timing models now carry the block's leakage at their corner as
``cell_leakage_power``, which the 1.1 models lacked. It is the state-average
standard-cell figure plus the SRAMs' 1,031.2 uW, their typical-only figure at
every corner, so it is an estimate. Sign-off's leakage at the workload takes
each cell in the state that the workload leaves it in, so it differs a little
from the model's figure at TT.

After the swap A0 has 53,095 RVT, 1,522 LVT and 176 SLVT cells (SLVT 0.3%,
against 10.3% in 1.1), and B0 53,025, 1,565 and 191 (SLVT 0.3%, against 10.2%).
Most of the LVT cells left are the 854 clock-tree buffers, which kept their
flavour with the registers and clock gates. At SS they leak 66.1 uW of A0's
206.9 uW.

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
B0 build folder. ``eco/changed_cells.py`` counts the standard cells in which a
B0 layout differs from the A0 that it derives from, and fails above 4%.

B0 1.2 is B0 1.1 with A0 1.2's swaps tried in A0's order, each kept only if
every path still has the swap's guard of 25 ps at the B0 budgets. It differs
from A0 1.2 by B0's own ECO and by 47 cells to which the B0 budgets refused
A0's flavour. Of these, 30 kept their 1.1 flavour and 17 went from SLVT to LVT
where A0 took RVT. The three cells that B0's own ECO resized also moved, and
are counted as resized.

.. list-table::
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Changed, share of 54,793 standard cells
   * - 133
     - 145
     - 50
     - 164
     - 492 (0.90%)

In 1.1 the count was 445 (0.81%), with 3 resized cells. Sign-off's goal
``frozen_changed_pct`` judges the same change, from the ``[frozen]`` start of
the B0 configuration, which is A0 1.2's final DEF: 0.90% in run b0-1.2b (133
added, 145 removed, 50 resized and 167 moved, of 54,781 placed cells). It
counts the three resized cells that also moved in both figures. That the swap
kept every place, wire and via of B0 1.1 is shown by a ``frozen`` check of
its own (``signoff/minuet_mmu_b0_swap.toml``).

1 GHz speed grade
-----------------

The 1 GHz grade of the B0 core is a layout of its own, ``minuet_mmu`` from the
same RTL, delivered as release 1.3 in ``build/minuet_mmu_1ghz_1.3``. ``clk``
runs at 1,000 ps; ``fab_clk``, scan shift, resets, scan chains and function are
those of B0. Every signal pin has B0 1.2's position and layer (the 1,052
signal pins of the two DEFs are identical), so the grade drops into the B0
floorplan. The outline is B0's, 207.09 x 104.76 um. Only the supply straps, the
cells and the clock tree are its own. ``make views-1ghz`` writes its views, as
for the 850 MHz revisions, with the functional SDC at the grade's period set
in its first lines.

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

The minimum outside delay is 0 ps on every port, as in B0. The tree is the
grade's own, so the core balances ``clk`` and ``fab_clk`` to the insertion
below (``make clock-insertion SKEW_BUILD=build/minuet_mmu_1ghz_1.3
SIGNOFF_OUT=build/signoff_1ghz`` on the parasitics of run 1ghz-1.3), not to
B0's. The ``clk`` mean is 2.6 ps earlier than B0 1.2's at SS.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean (ps)
     - Registers (ps)
   * - ``clk``, SS
     - 229.0
     - 219.4 to 239.5
   * - ``clk``, TT
     - 171.3
     - 164.2 to 178.8
   * - ``clk``, FF
     - 139.2
     - 132.5 to 145.7
   * - ``fab_clk``, SS
     - 156.2
     - 153.7 to 165.5
   * - ``fab_clk``, TT
     - 121.1
     - 116.0 to 126.1
   * - ``fab_clk``, FF
     - 101.4
     - 94.0 to 104.1

The grade's timing models are read as B0's (Timing models), with the offsets
of its own reference registers: at SS ``clk`` is taken by sign-off at
``u_desc_cache.valid_q[88]`` (209.7 ps early, 248.4 ps late) and reaches the
model's clock pin at 11.9 and 13.6 ps, for offsets of 197.8 ps (hold) and
234.8 ps (setup). At TT run 1ghz-clean-1.3 takes ``clk`` at
``u_miss_unit.u_unified.valid_bits[802]`` (158.4 and 184.2 ps), for offsets
of 150.3 and 175.0 ps. The SS model gives ``clk`` a ``minimum_period`` of
985.1 ps, against the 984.5 ps that sign-off's worst setup slack of 15.5 ps
leaves of the period, and ``fab_clk`` 792.8 ps (FF model: 653.7 and
409.0 ps). ``make views-1ghz-ports`` reads every port from the models beside
sign-off's. Against run 1ghz-1.3 it found none optimistic in 3,992 checks at
SS and FF. Against the release run 1ghz-clean-1.3, which timed the same final
DEF, it found none in 5,988 checks at SS, TT and FF, with the SS and FF
figures unchanged. At TT the closest is the bound from ``rst_n`` to
``req_load0_ready``, 0.15 ps below sign-off, and every clocked port reads at
least 3.3 ps below. Before widening, the TT model fails on 976 checks. The
worst slack of each group, model and sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``req_*`` in
     - 126.9 / 135.8
     - 53.8 / 58.6
     - 243.3 / 248.9
     - 33.1 / 37.0
     - 302.6 / 306.6
     - 18.9 / 22.0
   * - ``req_*`` out
     - 176.5 / 177.1
     - 176.9 / 184.9
     - 315.9 / 316.4
     - 114.7 / 119.8
     - 393.1 / 393.4
     - 80.6 / 84.3
   * - ``rsp_*`` out
     - 163.2 / 167.8
     - 133.6 / 141.6
     - 274.6 / 277.9
     - 85.6 / 90.6
     - 337.3 / 339.8
     - 59.1 / 62.6
   * - ``l2_*`` in
     - 56.4 / 65.1
     - 64.3 / 70.1
     - 212.6 / 218.0
     - 36.9 / 41.7
     - 295.8 / 299.6
     - 21.3 / 24.8
   * - ``l2_*`` out
     - 72.6 / 73.2
     - 138.7 / 146.7
     - 229.2 / 229.7
     - 91.4 / 96.5
     - 315.8 / 316.0
     - 65.0 / 68.5
   * - ``sb_*`` in
     - 265.8 / 284.0
     - 80.2 / 86.3
     - 386.0 / 396.9
     - 43.6 / 48.3
     - 448.2 / 455.5
     - 22.5 / 26.1
   * - ``sb_*`` out
     - 171.5 / 172.0
     - 133.2 / 141.1
     - 326.3 / 326.9
     - 86.9 / 91.8
     - 412.2 / 412.4
     - 61.3 / 64.9
   * - ``ahb_*`` in
     - 1,525.4 / 1,534.9
     - 58.9 / 66.1
     - 1,808.6 / 1,816.4
     - 31.8 / 37.1
     - 1,964.0 / 1,969.7
     - 19.8 / 23.7
   * - ``ahb_*`` out
     - 2,014.0 / 2,019.3
     - 136.3 / 144.2
     - 2,128.2 / 2,132.2
     - 88.3 / 93.4
     - 2,194.0 / 2,197.1
     - 60.5 / 64.1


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

Each 1.5 layout carries 372 spare cells in twelve sets of 29 gates (4 INVx2,
3 NAND2x1, 5 NOR2x1, 2 each of AND2x2, OR2x2, AND3x1, AND4x1, AO21x1, AO22x1
and BUFx4, 1 each of OR3x1, AOI21x1 and OAI21x1) and 2 SDFHx1, all RVT,
named ``spare_<island>_<cell>_<n>``, with 81 tie cells of up to 12 inputs
each (``spare_<island>_tie_<n>``). None is used. By island
(``runs/spares_a0_1.5.txt``, written by scripts/picture_spares.py; B0 and the
grade place the same): ahb, the AHB slave, 93 in three sets; command, the
command path, 62 in two; loader, miss, walker and each of the four lanes, 31.

The spare flops hang on ungated leaves of ``fab_clk`` (ahb) or ``clk`` (the
others) that drive flops alone and whose registers had 40 ps of setup and
20 ps of hold slack before the spares, at most two to a leaf where another
leaf has room; data, scan input and scan enable are tied low. Where that leaf's
driver is over 60 um from the island, the island's flops are clocked through a
spare BUFx12f of their own (``spare_<island>_clkbuf``), tapped from the nearest
pin of a register leaf whose arrival keeps the clock's spread within 75 ps at
SS; that is the case for the four lane islands of the grade, whose lane leaves
have under 40 ps of setup slack. B0's spare flops are on A0's leaves. The leaf
of each spare flop is in ``spare_leaves.txt`` of each level's build folder. The
spare flops are in no scan chain.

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
