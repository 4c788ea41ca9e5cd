Release 1.0 runs
================

We cloned commit 1f31e86 into an empty folder with an empty ``build/`` and
ran ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. It built A0 from the RTL to GDS (run a0-route-3) in
about 9 minutes, ran the B0 ECO on it, and gave A0's whole sign-off and own
scripts. Its B0 had ended the ECO's repair with three request-valid paths
missing by 70.8 ps at the estimate, so we stopped the run before B0's
sign-off, added the steps for paths that still miss (commit 3406089), and in
the same checkout ran ``make b0``, B0's whole sign-off with ``--record`` and
``make final-checks-b0`` (run b0-eco-1). With the record committed (commit
9e13d51), ``signoff run --release`` ran on both configurations on the same
build. ``make views views-b0`` built and read back the hand-off views there
(``flow/views_spef.tcl`` as in commit b4bb046, which skips unconnected output
pins).

.. list-table::
   :header-rows: 1

   * - Step
     - A0
     - B0
   * - build to GDS
     - 9 min, no router marker
     - ECO 10 min (detailed route 574 s), no marker
   * - whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, about 40 min on 8 cores
     - SIGNOFF PASS, 29 passed, about 28 min
   * - own scripts
     - passed
     - passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed (record 19 of 19)
     - SIGNOFF PASS, 30 passed (record 20 of 20)
   * - views, read back
     - passed
     - passed

Sign-off excerpts
-----------------

A0, ``build/signoff_a0``:

::

   PASS  bench        16 of 16 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  slack        39 of 39 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 960 s
   PASS  rtl          7 of 7 items passed, 1299 s
           note: not a full proof: 1 of 28159 compare points rest on 20000 random cycles (u_desc_cache.u_tag.u_macro/wd_in[0])
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  gatesim      24 of 24 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1672 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1766 s
   PASS  faults       14 of 14 items passed, 346 s
   SIGNOFF PASS minuet_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

B0 is quoted in its own record, ``2026-12-21-b0-eco.rst``.

Own scripts
-----------

A0 (``make final-checks``, inside ``make signoff``):

::

   scan: PASS, 20 chains shift 536 cycles with the stitched lengths
   xprop: PASS, every output known in every sample after reset
   utilisation: cells 8199.4 um2, macros 4037.9 um2, core 21025.8 um2, 58.2%
   slvt: L 5687, R 43455, SL 5652, SLVT 10.3% of 54794 cells
   floorplan: 124 passed, 0 failed
   clock: clk      insertion  204.7 to  273.3 ps, skew  68.5 ps (at most 80)
   clock: clk      insertion  124.3 to  174.8 ps, skew  50.5 ps (at most 80)

The two clock lines are the falling edge at SS and at FF, the worse of each
pair. The utilisation script counts taps, which sign-off's cell area leaves
out.

Surviving mutants
-----------------

Two of the 30 drawn mutants survive the bench (sign-off ``mutants``; 20 of 20
control mutants caught). Neither can change what the pins show:

- ``rtl/mmu_cmd_unit.sv``, ``!ahb_cmd_bits[0]`` stuck at 1 in the non-global
  flush term. With bit 0 clear the term is already 1. With bit 0 set the same
  command also sets the flush-all request, and every reader of the non-global
  flush (the micro-TLB and stager arrays, the unified TLB and the 4 MB array)
  clears all its entries on flush-all. Nothing else reads the term, so the
  mutant is equivalent.
- ``rtl/minuet_mmu.sv``, bit 3 of the stager's clear mask. The bit is lost only
  when two or more lanes report a page fault in one cycle, and the
  invalidation controller then flushes everything in the next cycle, which
  clears that stager entry and drops any refill at that edge. In the one cycle
  between, only requests accepted two cycles before the fault response can
  look the entry up, and the interface specification lets those use the old
  translation and leaves their latency and next-page walk open.

Timing models against the block
-------------------------------

``make views-ports views-b0-ports`` times each revision twice at each corner
with the functional SDC and the driving cells and loads of sign-off: the block
on its own netlist and the view's SPEF, and the SS, TT or FF timing model of
that corner as one cell in a wrapper. Worst slack of each port group at SS, in
ps (the full tables for TT and FF are in ``build/*/views_ports.txt``):

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 setup, block / model
     - A0 hold, block / model
     - B0 setup, block / model
     - B0 hold, block / model
   * - ``req_*`` in
     - 282.5 / 535.1
     - 76.1 / -138.9
     - 200.9 / 454.1
     - 69.3 / -146.1
   * - ``req_*`` out
     - 320.3 / 97.9
     - 154.8 / 401.0
     - 312.6 / 84.8
     - 169.6 / 411.2
   * - ``rsp_*`` out
     - 297.5 / 75.3
     - 108.5 / 349.2
     - 211.2 / -16.7
     - 105.8 / 352.4
   * - ``l2_*`` in
     - 129.5 / 381.8
     - 79.4 / -135.7
     - 107.6 / 360.9
     - 104.8 / -110.8
   * - ``l2_*`` out
     - 267.5 / 45.2
     - 160.3 / 406.4
     - 250.7 / 24.6
     - 170.5 / 412.1

The block counts the outside delays from the mean clock arrival at its
registers (231 ps at SS), as sign-off does, while the wrapper can only count
them from the model's clock pin. Inputs therefore gain about 252 ps of setup
and lose about 215 ps of hold in the model, and outputs the reverse; the two
figures differ because the early and late derates of the 5% OCV act on the
latency. Within each group the offset varies by under 1.5 ps on inputs and by
up to 10 ps on outputs, where the block credits the clock path it shares with
the reference register and the model cannot. With the offset taken out, the
model and the block agree. A top that clocks the block's pin by the latency the
model states gets the block's figures back. The B0 response outputs read
-16.7 ps in the model at SS only for that reason; the block meets them by
211.2 ps. The block figures come from the layout tool's extraction; sign-off's
own port items, on its extraction, are in ``build/signoff_a0`` and
``build/signoff_b0``.

Not run or not checked
----------------------

- B0's configuration lists no faults: the design-review faults run with A0's,
  since both revisions have the same RTL and bench.
- The TT clock skew was taken by hand with the same script (57.0 ps for both
  revisions); ``make clock-skew`` runs SS and FF.
- The views' SPEF and the block columns of the port comparison come from the
  layout tool's extraction, not sign-off's. GDS, DEF and SDC views are not read
  back; ``views-cases`` (four bad views) was not run at release.
- The SDC views source the sign-off command's helper for the mean clock
  arrival, so they can only be read where that command is installed.
- Sign-off's DRC ran on 47 of 231 windows, and one compare point of the RTL
  check rests on random cycles, as its notes say.
