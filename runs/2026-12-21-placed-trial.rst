Placed trial at 32 and 48 micro-TLB entries
===========================================

We synthesized the full RTL and took it through detailed placement twice, once
at the planned 32 micro-TLB entries and once at 48, with the same scripts
(``make place checks place-report``, 4 threads). The 48-entry build set the
top's parameter (``make place UTLB_ENTRIES=48 BUILD=build/utlb48``); the
design's default was then changed to 48 and rebuilt, and gave the same figures
to the picosecond. Timing below is the placement report of
``flow/timing_report.tcl``: slow corner, 5% OCV, the specification's
uncertainty, scan flops and clock gates in, ideal clocks, wires from placement.

.. image:: placed_a0_trial.png
   :width: 640

The picture is the 48-entry placement, drawn by ``scripts/picture.tcl`` from
the placed DEF and reduced to 640 pixels for this record.

Sizing
------

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells after synthesis
     - Registers
     - Cell area (um2)
     - Placed cells
     - Lookup path slack (ps)
     - Worst ``clk`` slack (ps)
   * - 32
     - 37,948
     - 8,273
     - 9,527
     - 43,187
     - more than +86 (not among the worst)
     - +86.1 (LA stage, ``la_next_vpn``)
   * - 48
     - 44,408
     - 9,090
     - 10,380
     - 50,937
     - +4.2 (``g_lane[0].u_lane.rsp``)
     - +4.2

Sixteen more entries cost 6,460 cells and about 82 ps of the one-cycle lookup.
The rule of the plan takes the depth within 24 to 48 that comes nearest 50,000
logic cells while the lookup still closes at the slow corner. At 48 it closes
by 4.2 ps at placement, so we set the depth to 48. The planned size of about
50,000 cells is corrected to 44,400 after synthesis (51,000 placed, with the
buffers and repairs of placement). The margin of the lookup is now small: the
clock tree's skew and routed wires will eat into it, and the next run must
watch this path first.

Outline and placement (48 entries)
----------------------------------

- Die 206.98 x 104.76 um, core 204.82 x 102.60 um (21,015 um2), aspect 1.98.
- Starting utilisation 49.9% (6,445 um2 of cells and 4,038 um2 of macros).
  Placed utilisation 55.9% (``scripts/check_utilisation.py``).
- SLVT share 0.8% after synthesis and 7.2% of 50,937 cells after placement
  (``scripts/check_slvt.py``), against the limit of 32%.
- ``scripts/check_floorplan.py``: 124 passed, 0 failed (pin sides and order,
  the free east slot, macro orientation, keep-outs, 20 chains of at most 471
  flops in one clock domain each, nothing above M7).
- Trial global route: 21.3% of the tracks used, no overflow after the router's
  extra iterations; the tightest gcell is 115% at (31, 5) um beside the
  page-directory macros.

Timing at placement (48 entries)
--------------------------------

::

   slack: func  clk      max      4.2 ps at g_lane[0].u_lane.rsp[51]$_DFF_P_/D
   slack: func  clk      min     -1.1 ps at g_lane[0].u_lane.p_base_en$_DFF_P_/SI
   slack: func  fab_clk  max   1379.4 ps at u_ahb_slave.ahb_hrdata[14]$_DFF_P_/D
   slack: shift clk      max   6990.8 ps at scan_out[14]
   slack: shift fab_clk  max   7012.5 ps at scan_out[19]
   ports: func  req_* input     435.8 ps at g_lane[0].u_lane.p_valid$_DFFE_PP_/D
   ports: func  req_* output    221.3 ps at req_fetch_ready
   ports: func  rsp_* output    199.6 ps at rsp_fetch_fault
   ports: func  l2_*  input     167.5 ps at u_l2_port.l2_req_wdata[44]$_DFFE_PP_/D
   ports: func  l2_*  output    217.8 ps at l2_rsp_ready

Every clock meets setup in both modes. The worst paths are the four lanes'
lookups into the response register (+4 to +45 ps), then the unified-TLB way
write data (+28 ps) and the page-directory macro write data (+60 ps). The
request inputs keep 436 ps and the response outputs 200 ps, both above the
150 ps that B0's 590 ps and 560 ps budgets take away. Hold is not repaired
before the clock tree; the -1.1 ps is a scan-in path with ideal clocks.

At 32 entries the worst path was the LA stage of the lanes (+86 ps), where the
segment base feeds the linear add and then the next-page increment.

B0 trial
--------

``make b0-trial`` moved the L2 pins of the placed 48-entry database to the free
east slot and repaired with buffers and repeater moves only::

   b0: A0     L2 from ports  163 paths, worst slack   167.5 ps
   b0: moved  L2 to   ports   98 paths, worst slack    63.0 ps at l2_req_wdata[43]
   b0: B0     L2 from ports  163 paths, worst slack   151.4 ps
   b0: B0     L2 to   ports   98 paths, worst slack   159.7 ps at l2_rsp_ready
   b0: B0     l2_req_ready worst slack   151.4 ps
   b0: 395 buffers and inverters placed again, 799 buffers added

The L2 paths, ``l2_req_ready`` into the request register's load enable among
them, close with buffers alone. The L2 registers sit in a box midway between
the A0 pins and the B0 slot; without it B0 missed by 19 ps in an earlier trial.
799 added buffers are 1.6% of the placed cells, inside the 4% that the ECO may
touch, but this trial did not hold the other cells fixed.

Equivalence
-----------

``make equiv`` proved the synthesized netlist equal to the RTL with
``scan_en`` held at 0 (``Verdict: EQUIVALENT``).

After the bench's reset fixes
-----------------------------

The testbench then found two reset faults (the lanes' response fields and an
AHB data phase taken just before a fabric reset). After their fixes (commit
1d70df3) the same flow gave 44,572 cells and one path 5.6 ps short::

   slack: func  clk      max     -5.6 ps at u_walker.pde[17]$_DFFE_PP_/D
   unit: func  g_lane[2]             9.3 ps      0 failing
   ports: func  req_* input     450.7 ps
   ports: func  rsp_* output    213.5 ps
   ports: func  l2_*  input     210.3 ps
   ports: func  l2_*  output    182.4 ps

The path starts at a page-directory macro's read data (257 ps with the 10%
derate of its typical-only view) and runs through the parity tree, which
synthesis built from full-adder cells, into the PDE register. It is within the
5% of the period that placement may miss by, and the lanes' lookup kept 9 ps.
Placing the parity check after a register, or building the parity tree from
XOR cells, would free it; we leave that for the clock-tree run to confirm.
Utilisation 55.9%, SLVT 7.3% of 50,982 cells, floorplan check 124 passed, no
overflow in the trial global route. The placed netlist, scan included, was
proved equal to the RTL (``make equiv-place``), and the early sign-off run of
the constraints on this DEF passed lock, placement (taps), constrained,
exceptions and sdc.

Not run
-------

No clock tree, routing, sign-off timing or power was run. The static drop
estimate of the layout tool (1.2% to 1.5% at an assumed activity of 0.2) is not
the sign-off figure and is not quoted as a result.
