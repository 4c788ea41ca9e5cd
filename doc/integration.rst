Minuet-MMU integration notes
============================

Minuet-MMU is delivered to the core as one flat hard block, ``minuet_mmu``, in
two revisions. A0 is built with the base port budgets. B0 is a timing ECO on the
routed A0 database that moves the L2 port to the east end of the north edge for
the core's B0 floorplan. Both revisions have the same function, pins (apart from
the L2 group's position), clocks, resets and scan chains. The pins and their
behaviour are given in the interface specification.

Figures marked "to be measured" do not exist yet. They are filled in from the
signed-off runs of each revision.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - View
     - Content
     - A0
     - B0
   * - GDS
     - Merged layout of the block, macros as black boxes.
     - built (``build/minuet_mmu/finish.gds``)
     - to be built
   * - LEF
     - Abstract with the outline, pins, M1 to M7 obstructions and the supply
       pins on M7.
     - to be built
     - to be built
   * - Liberty
     - Timing model at the slow corner (SS, 0.63 V, 100 C) and the fast corner
       (FF, 0.77 V, 0 C).
     - to be built
     - to be built
   * - netlist
     - Final Verilog netlist with scan stitched.
     - built (``build/minuet_mmu/finish.v``)
     - to be built
   * - SPEF
     - Parasitics extracted from the final layout, at both corners.
     - to be built
     - to be built
   * - SDC
     - One file per mode (``func``, ``shift``) with the budgets of the
       revision.
     - to be built
     - to be built
   * - database
     - Routed database.
     - built (``build/minuet_mmu/finish.odb`` and ``.def``)
     - to be built
   * - ECO
     - The ECO script on the A0 database and its changed-cell count (at most
       4% of standard cells).
     - none
     - to be measured

The die is 207.09 x 104.76 um (21,695 um2) and the core 204.93 x 102.60 um,
from the first synthesis at 50% starting utilisation (run a0-route-1 in the
run table). LEF, Liberty, SPEF and SDC exports are not yet written by the
Makefile.

Pins
----

The north (long) edge abuts the load-store unit. Its pin groups run west to
east as follows.

.. list-table::
   :header-rows: 1

   * - Slot
     - Pins
     - A0
     - B0
   * - 1 (west end)
     - 164
     - L2 port (``l2_*``)
     - empty
   * - 2
     - 173
     - ``req_fetch_*`` then ``rsp_fetch_*``
     - same
   * - 3
     - 173
     - ``req_load0_*`` then ``rsp_load0_*``
     - same
   * - 4
     - 173
     - ``req_load1_*`` then ``rsp_load1_*``
     - same
   * - 5
     - 173
     - ``req_store_*`` then ``rsp_store_*``
     - same
   * - 6
     - 63
     - sideband (``sb_*``)
     - same
   * - 7 (east end)
     - 164
     - empty
     - L2 port (``l2_*``)

Only the L2 group moves in B0. Every other pin keeps its A0 position. The west
edge holds the AHB-Lite pins (``ahb_*``), ``clk``, ``fab_clk``, ``rst_n``,
``fab_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The exact pin positions and layers are those of the LEF of
each revision.

Port budgets
------------

The budgets are external delays, in ps, from the core's launching flop to our
pin or from our pin to the core's capturing flop. Every port is registered at
the pin except the three paths listed below the table. The minimum delay for
hold is 0 on every port.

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
  as soon as ``rst_n`` is asserted. This is an asynchronous path from
  ``rst_n`` to those pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - The core provides
   * - ``clk``
     - 850 MHz (1,176 ps) in ``func``, 100 MHz in ``shift``.
   * - ``fab_clk``
     - 250 MHz (4,000 ps), asynchronous to ``clk``, in ``func``. 100 MHz in
       ``shift``.
   * - ``rst_n``
     - Core reset, active low, asserted at any time. The block synchronises
       its release on ``clk`` and on ``fab_clk``. The core's L2 queue must be
       reset by the same ``rst_n``, because no L2 response may cross a core
       reset.
   * - ``fab_rst_n``
     - Fabric reset, active low, asserted at any time. The block synchronises
       its release on ``fab_clk``.
   * - ``scan_en``, ``scan_mode``
     - 0 in functional mode. Both 1 in ``shift``.

Each reset can be asserted alone, and the interface specification gives what
each side does then. Inside the block the clock tree is built for 80 ps of
skew. The insertion delay of each clock at each corner, which the core needs to
time the ports, is 196 to 265 ps at SS and 122 to 173 ps at FF for ``clk``,
and 126 to 161 ps at SS for ``fab_clk``; the skew over all clock pins is 69 ps
at SS (run a0-route-1).

IR drop
-------

The block is designed for a static drop of 2% per rail, measured from its M7
supply pins, at the workload's power. The sign-off limit of the block is 3% per
rail from those same pins. The drop in the core's M8 and M9 straps, from the
chip's supply down to our M7 pins, adds to ours, so the core's grid must keep
its own share for the sum to stay within the chip's 3%. With the block at its
2% (12.6 mV at 0.63 V), that share is 1% (6.3 mV). If the measured drop of the
block is above 2%, the core's share is 3% less the measured figure.

The block has no metal on M8 or M9. Its supply pins are vertical M7 straps
over the whole block, and the core's horizontal M8 straps feed them through
vias where they cross.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - static drop, VDD
     - 1.09% (7.6 mV)
     - to be measured
   * - static drop, VSS
     - 0.88% (6.2 mV)
     - to be measured

Power
-----

The power is taken on the testbench's workload run at the signed-off period,
with the final netlist and its parasitics. The macro figures are those of the
specification, and the IR-drop analysis uses them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - unified TLB and descriptor data macros (5 x 256x64)
     - 1.6 mW each
   * - descriptor tag macro (256x32)
     - 1.0 mW
   * - page-directory macros (2 x 64x28)
     - 0.4 mW each
   * - all macros
     - 9.8 mW
   * - standard cells and macros, internal
     - 24.9 mW (sign-off, TT, run a0-route-1)
   * - switching
     - 3.0 mW
   * - leakage
     - 1.1 mW
   * - total at the workload
     - 38.8 mW, of which the sign-off counts 29.2 mW in the macros

Scan
----

Full scan covers every flop of the block except the reset synchronisers. The
20 chains are stitched by location, each in one clock domain: chains 0 to 18
on ``clk`` with 471 or 472 flops, chain 19 on ``fab_clk`` with 125.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_in[19:0]``
     - Chain inputs, one per chain.
   * - ``scan_out[19:0]``
     - Chain outputs, one per chain.
   * - ``scan_en``
     - Shift enable, and the test enable of every clock gate.
   * - ``scan_mode``
     - Makes the reset synchronisers pass their pin straight through.

Shift runs at 100 MHz on both clock pins. The plan allows at most 500 flops a
chain.

Not yet measured
----------------

- Everything of B0: slack at the B0 budgets, the static drop and the
  changed-cell count of the ECO.
- LEF, Liberty, SPEF and SDC exports of A0.
