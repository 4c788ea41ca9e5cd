B0 timing ECO
=============

The core's B0 floorplan moves its L2 queue, so B0 moves the L2 port from the
west end of the north edge to the slots that A0 left free at the east end, and
meets the B0 budgets: request inputs 590 ps, response outputs 560 ps. We ran it
as ``make b0`` on the routed A0 database of the release checkout (commit
3406089, run b0-eco-1), with the clock tree, registers, clock gates,
macros, grid and every other pin held.

.. image:: routed_b0.png
   :width: 640

Pins moved
----------

``eco/pins.tcl`` found the 164 ``l2_*`` pins on M5 at x = 1.98 to 32.60 um and
placed them, in the same order and on the same layer and pitch (0.188 um), at
x = 174.49 to 205.07 um. No other pin moved (sign-off ``frozen``: pins, with
``l2_*`` excepted, 164 changes allowed).

Paths before repair
-------------------

With the pins moved and A0's port buffers beside the new pins, the nets still
ran to A0's repeaters near the west end. Global-route estimate, SS
(``build/minuet_mmu_b0/eco_repair.log``):

::

   worst slack max -376.75

After the repeaters behind the port buffers came out:

::

   l2_req_wdata[62] (output)             858.93 1120.67 -261.74 (VIOLATED)
   l2_req_wdata[63] (output)             859.08 1049.34 -190.26 (VIOLATED)
   l2_req_wdata[59] (output)             859.08 1044.88 -185.80 (VIOLATED)
   u_l2_port.l2_req_addr[20]$_DFFE_PP_/D 1350.85 1354.71   -3.85 (VIOLATED)

The L2 registers stand in a box midway between the two pin positions, about
70 um from the east slots, so the request outputs and response inputs now cross
that distance unbuffered. After repair of the L2 nets, three request-valid
paths still missed at the 590 ps input budget:

::

   req_fetch_valid (in)                  874.3
   input7756/Y (BUFx2_ASAP7_75t_R)  150.0 1024.3
   _52401_/Y (AND2x2_ASAP7_75t_R)   216.3 1240.6
   _80272_/Y (AO32x1_ASAP7_75t_R)    71.6 1312.2
   hold10285/Y (HB2xp67_ASAP7_75t_R) 50.2 1362.4
   hold12602/Y (HB1xp67_ASAP7_75t_R) 33.4 1395.8
   g_lane[0].u_lane.p_valid$_DFFE_PP_/D    1411.3   -62.3 slack (VIOLATED)

The port buffer and the AND gate behind it drive long wires with small cells,
and two of A0's hold cells sit on the shared tail, where they guard a short
path from another input. Setup repair found +24 ps but took it back for its
cost in hold (RSZ-9930).

What the ECO changed
--------------------

``eco/repair.tcl`` set every cell locked and took out the repeaters that A0's
repairs had put between the L2 port buffers and the logic for the west pins:
142 of 206 (the other 64 are delay cells, which the buffer removal does not
take). ``repair_design`` buffered the long L2 nets for slew and load (123
buffers, 23 cells sized), and hold repair added 15 delay cells. On the paths
that still missed, 3 of A0's hold cells came out (2 more would not) and
``input7756`` (BUFx2, then BUFx6f, then BUFx16f), ``_52401_`` (AND2x2 to AND2x6)
and ``_80272_`` (AO32x1 to AO32x2) took stronger cells of their kind; hold was
repaired again after each step. Only new and resized cells and the 164 port
buffers were free to move during legalisation. The nets of every changed cell
lost their wires and were routed again in detail (574 s on 8 threads, no marker
left), and A0's finishing stage found no wiring fault or rule marker. At the
global-route estimate the worst setup slack was +7.3 ps and hold +2.7 ps.

The first release build of B0 (commit 1f31e86) ended its repair with those
three paths missing by 70.8 ps at the estimate, and we stopped the release run
before B0's sign-off. The steps for paths that still miss were added then
(commit 3406089), and B0 was built again in the same checkout from the same A0
database. An earlier trial on another A0 placed the port
buffers beside the supply pins, because the script took the first block pin on
any of a buffer's nets; it takes signal nets only.

Changed cells
-------------

``eco/changed_cells.py`` against A0's final DEF, written by the ECO run
(``build/minuet_mmu_b0/changed_cells.txt``), and sign-off's own ``frozen``
figures agree:

.. list-table::
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Changed
     - Share of A0's standard cells
   * - 133
     - 145
     - 3
     - 164
     - 445
     - 0.81% of 54,794

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (a0-route-3)
     - B0 (b0-eco-1)
   * - request input budget / response output budget
     - 470 / 470 ps
     - 590 / 560 ps
   * - L2 pins
     - x = 1.98 to 32.60 um
     - x = 174.49 to 205.07 um
   * - setup, SS / TT / FF (sign-off)
     - +125.8 / +279.0 / +353.8 ps
     - +116.1 / +267.9 / +346.0 ps
   * - hold, FF / SS (sign-off)
     - +13.5 / +38.1 ps
     - +13.5 / +38.7 ps
   * - shift setup, SS
     - +843.9 ps
     - +844.5 ps
   * - skew at the port registers (sign-off)
     - 13.8 ps
     - 14.8 ps
   * - clock skew, SS / FF (own script)
     - 68.5 / 50.5 ps
     - 68.5 / 50.5 ps
   * - standard cells, cell area
     - 54,794, 8,101.1 um2
     - 54,782, 8,106.8 um2
   * - hold cells
     - 2,840
     - 2,833
   * - wire length
     - 495,679 um
     - 498,619 um
   * - static IR drop, VDD / VSS
     - 1.09% / 0.88%
     - 1.09% / 0.88%
   * - power at the workload, TT
     - 38.9 mW
     - 39.0 mW

Sign-off's ``frozen`` check counts 167 moved cells: the three resized cells
also moved, which the project's script counts as resized only, so its share
is 0.82% (the goal ``frozen_changed_pct``) against the script's 0.81%.

Sign-off
--------

``signoff run signoff/minuet_mmu_b0.toml --out build/signoff_b0 -j 8 --record``
(``signoff/minuet_mmu_b0.toml`` puts the B0 budgets ahead of the locked limits,
so that they bind):

::

   PASS  equiv        6 of 6 items passed, 262 s
   PASS  slack        39 of 39 items passed, 337 s
   PASS  frozen       6 of 6 items passed, 397 s
           note: pins: frozen.except allows 164 changes
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS minuet_mmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own scripts on B0 (``make final-checks-b0``) passed: the shift of all 20
chains through the routed netlist, the four-state reset run, utilisation
(58.2%), SLVT share (10.2%), the floorplan check with the L2 group at the east
end (124 passed), clock skew and insertion delay at SS and FF, and the changed
cells; a 0.1% limit on the changed cells and the A0 layout under the B0 pin
check were both caught. The faults of the design review run with A0's
configuration only, since B0 has the same RTL and bench.
