First routed A0 and whole sign-off
==================================

We took the 48-entry design from detailed placement through the clock tree,
routing and finishing (``make layout``: ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``) and ran the whole sign-off twice in both modes at SS, TT
and FF. The second run, ``signoff run signoff/minuet_mmu.toml --out
build/signoff_full2 --record -j 8`` on RTL commit 67f0b94 and flow commit
bc45f5c with the bench of aa706e9, gave **SIGNOFF PASS** (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable) and wrote
``runs/signoff.csv``.

.. image:: routed_a0.png
   :width: 640

The picture is the routed database, drawn by ``scripts/picture.tcl`` from the
final DEF (``make picture-route``) and reduced to 640 pixels.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router markers
   * - clock tree (placement estimate)
     - 80 s
     - -0.9
     - +24.3 / +3.2
     - -
     - -
   * - global route, after repair
     - 65 s
     - +39.7
     - +21.9 / +6.2
     - 0 (2,376 tracks before the router's extra passes)
     - -
   * - detailed route
     - 45 s
     - -
     - -
     - -
     - 0 after 6 iterations
   * - finish, extracted
     - 35 s
     - +56.4
     - +15.9 / +3.9
     - -
     - 0 wiring faults, 0 markers

The tree builder took the SRAM clock pins off the net and hung each SRAM on a
leaf buffer of its own afterwards; before that one leaf drove four SRAMs and
they were clocked 300 to 330 ps late. Hold repair added 4,698 buffers at the
clock tree and 494 on global routes (about 3.5% of the area): some 600 on
request inputs, whose minimum delay of 0 meets registers behind the port clock
gates, and some 350 on SRAM inputs, which need about 50 ps of hold.

A timing-only sign-off on the first layout found 70 ``scan_en`` pins over the
320 ps slew limit (worst 456 ps), because ``scan_en`` is under case analysis
and the layout repairs never saw it. Both repair stages now buffer that tree
with the port free, and electrical passed in the whole run.

Sign-off figures
----------------

::

   PASS  slack        39 of 39 items passed
   setup/func/SS  0.16275 ns, g_lane[3].u_lane.p_scale[0] to g_lane[3].u_lane.ea_addr[20]
   hold/func/FF   0.010304 ns
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/clk 0.01285 ns (at most 0.0588); 0 of 941 port registers over
   slew/func/TT 26.536 ps (at most 60)
   PASS  ir           drop/VDD 1.088 % (at most 3), 7.62 mV at u_walker.u_pdc.g_way[1].u_sram.u_macro
                      drop/VSS 0.87829 % (at most 3), 6.15 mV
   PASS  power        38.76 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules on 47 of 231 windows; 0 judged markers
   PASS  lvs          0 of 58555 nets open, 0 shorts
   PASS  mutants      26 of 30 caught (86.7%), control 20 of 20
   PASS  coverage     lines 98.1%, branches 96.4%
   PASS  gatesim      24 of 24 (synthesized and final netlists, three random starts and all ones)

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +162.8 / +323.1 / +384.5
     - +26.3 / +18.2 / +10.3
   * - shift
     - +870.7 / +963.7 / +1,016.6
     - +26.3 / +18.2 / +10.3

Other figures of the run: die 207.09 x 104.76 um (21,695 um2), core 204.93 x
102.60 um, 57,030 placed cells (8,271.5 um2 without fill), 44,564 cells after
synthesis, 9,091 registers, utilisation 59.0%, clock latency 224 ps and skew
27 ps (the command's figures), power 38.8 mW of which 29.2 mW are the macros'
stated figures, wire length 483 mm.

The project's own checks on the routed design (``make checks-final clock-skew``):

::

   utilisation: cells 8369.8 um2, macros 4037.9 um2, core 21025.8 um2, 59.0%
   slvt: L 7266, R 47268, SL 2496, SLVT 4.4% of 57030 cells
   floorplan: 124 passed, 0 failed
   clock: clk      insertion  196.1 to  265.4 ps, skew  69.2 ps (at most 80)   SS
   clock: fab_clk  insertion  126.1 to  160.6 ps, skew  34.5 ps (at most 80)   SS
   clock: clk      insertion  122.1 to  172.9 ps, skew  50.8 ps (at most 80)   FF

The skew script takes the spread of clock arrival over every register and
macro clock pin of a clock, which bounds the skew between the port registers
too; it fails on a 40 ps limit (``make clock-skew-cases``). The routed netlist
was proved equal to the RTL with scan held off (``make equiv-final``:
``Verdict: EQUIVALENT``).

What the first whole run found
------------------------------

The first whole run (``build/signoff_full``) failed on four items, none in
layout or timing:

- gatesim, every run: "AHB slave not idle with hreadyout high during the fabric
  reset" at about 5 ns. From a random start the slave's response registers,
  which take the synchronised reset, settle in three ``fab_clk`` edges, and the
  bench judged them after one. The bench now judges them after three edges of
  the first reset after power-up, and still after one edge of any later fabric
  reset. The interface specification states both.
- power and ir: the workload failed on the final netlist because the bench
  required ``scan_out`` to be 0, which holds in the RTL only; stitching drives
  it from the chains. That check is gone.
- structure: one constant output and six unread inputs, now listed with their
  reasons (``sb_rsp_code[3]``, ``ahb_htrans[0]``, ``ahb_hwdata[7:3]``).
- mutants: the pending row had nothing under it any more and was removed.

Not run or not judged
---------------------

- The scan shift simulation first stopped on the routed netlist because the
  filler cells had no simulation model; with empty models for them
  (``scripts/sim/filler_cells.sv``) all 20 chains shift with their stitched
  lengths on the routed netlist too (``make scan-sim-final``).
- The DRC deck ran on 47 of 231 windows, as the command draws them; 29,273
  markers of 14 rules that stock blocks also break are not judged. The SRAMs
  are black boxes with no layout.
- ASAP7 has no antenna rules, so antenna is not applicable.
- Four mutants survive: a page-directory valid bit stuck at 1, the AHB FLUSH
  bit 0 path, a stager clear-mask bit and a crossing's prefetch hint. The last
  three change nothing at the pins or only performance.
