Release 1.0, clean run
======================

We cloned commit d5cfd5d into an empty folder with an empty ``build/`` and ran
``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
once, from start to end. It built A0 from the RTL to GDS (run a0-release), ran
the B0 ECO on it (run b0-release), gave the whole sign-off of each with the
record, and ran the project's own scripts on each routed layout. It ended with
``signoff: A0 and B0 signed off, own scripts passed`` after 83 minutes 47
seconds. ``make views views-b0`` then built and read back the hand-off views of
both revisions in the same checkout, and ``signoff run --release`` ran on both
configurations there.

Since the first release runs (a0-route-3 and b0-eco-1, recorded in the run
record of 2026-12-21), the library lists of the flow moved into one file, the
bench gained descriptor tables at bases not divisible by 8, and B0's
configuration gained the 14 design-review faults. Both routed databases came
out the same as before. The final DEF and netlist of A0 and of B0 have the same
checksums as those of a0-route-3 and b0-eco-1, and the record left
``runs/signoff.csv`` unchanged for both. Coverage rose with the new case, and
B0's faults ran for the first time.

.. list-table::
   :header-rows: 1

   * - Step
     - A0 (a0-release)
     - B0 (b0-release)
   * - build to GDS
     - passed
     - ECO passed, 445 changed cells (0.81%)
   * - whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (faults included)
   * - own scripts
     - passed
     - passed
   * - views, read back
     - passed
     - passed
   * - ``signoff run --release``
     - see below
     - see below

Sign-off excerpts
-----------------

A0, ``build/signoff_a0``:

::

   PASS  slack        39 of 39 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 731 s
           note: not a full proof: 1 of 28159 compare points rest on 20000 random cycles (u_desc_cache.u_tag.u_macro/wd_in[0])
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  bench        16 of 16 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  gatesim      24 of 24 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 1313 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  faults       14 of 14 items passed, 294 s
   SIGNOFF PASS minuet_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

B0, ``build/signoff_b0``:

::

   PASS  slack        39 of 39 items passed, 350 s
   PASS  frozen       6 of 6 items passed, 372 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  faults       14 of 14 items passed, 246 s
   SIGNOFF PASS minuet_mmu_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

Coverage on the RTL is 99.55% of lines (1,325 of 1,331) and 99.10% of
branches (664 of 670), against 98.27% and 96.72% before the new case. Mutants
are as before: 28 of 30 caught with the same two survivors, whose reasoning is
in the record of 2026-12-21, and 20 of 20 control mutants.

Own scripts
-----------

::

   A0  scan: PASS, 20 chains shift 536 cycles with the stitched lengths
   A0  xprop: PASS, every output known in every sample after reset
   A0  utilisation: cells 8199.4 um2, macros 4037.9 um2, core 21025.8 um2, 58.2%
   A0  slvt: L 5687, R 43455, SL 5652, SLVT 10.3% of 54794 cells
   A0  clock: clk      insertion  204.7 to  273.3 ps, skew  68.5 ps (at most 80)
   B0  scan: PASS, 20 chains shift 536 cycles with the stitched lengths
   B0  utilisation: cells 8205.0 um2, macros 4037.9 um2, core 21025.8 um2, 58.2%
   B0  slvt: L 5657, R 43511, SL 5614, SLVT 10.2% of 54782 cells
   B0  clock: clk      insertion  204.8 to  273.3 ps, skew  68.5 ps (at most 80)
   B0  changed: 445 (0.81%, at most 4%)

Views
-----

Every view of both revisions (DEF, LEF, both netlists, SPEF and Liberty at SS,
TT and FF, the SDC of each mode) has the same checksum as the view of the first
release runs, and the GDS differs only in the dates that its library and cell
headers carry. The port slacks that the Liberty gives against the block's
figures therefore stand as recorded on 2026-12-21; ``make views-ports`` was not
run again.

Not run or not checked
----------------------

- ``views-cases`` (four bad views) was not run at release.
- The TT clock skew comes only from the first release runs (57.0 ps);
  ``make clock-skew`` runs SS and FF.
- Sign-off's DRC ran on 47 of 231 windows, and one compare point of the RTL
  check rests on random cycles, as its notes say.
