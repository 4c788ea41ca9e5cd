Release 1.0, clean run
======================

We cloned commit fc07a6f into an empty folder with an empty ``build/`` and ran
``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
once, from start to end. It built A0 from the RTL to GDS (run a0-release), ran
the B0 ECO on it (run b0-release), gave the whole sign-off of each with the
record, and ran the project's own scripts on each routed layout. It ended with
``signoff: A0 and B0 signed off, own scripts passed`` after 89 minutes. In the
same checkout, ``make views views-b0`` then built and read back the hand-off
views of both revisions, and ``signoff run --release`` ran on both
configurations.

Since the first release runs (a0-route-3 and b0-eco-1, recorded in the run
record of 2026-12-21), the library lists of the flow moved into one file, the
bench gained descriptor tables at bases not divisible by 8 (with paging off,
and with the second read waiting behind the walker), and B0's configuration
gained the 14 design-review faults. Both routed databases came out the same as
before. The final DEF and netlist of A0 and of B0 have the same checksums as
those of a0-route-3 and b0-eco-1, and the record left ``runs/signoff.csv``
unchanged for both. Coverage rose with the new cases, and B0's faults ran for
the first time.

An earlier clean run of commit d5cfd5d, before the walker case, also ended
with both revisions signed off (runs a0-clean-1 and b0-clean-1, the same
layouts). Its release bars were stopped after eight minutes when the bench
gained that case, and the release was run again as above.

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
     - SIGNOFF PASS, 30 passed (record 19 of 19)
     - SIGNOFF PASS, 31 passed (record 20 of 20)

Sign-off excerpts
-----------------

A0, ``build/signoff_a0``:

::

   PASS  coverage     3 of 3 items passed, 385 s
   PASS  bench        16 of 16 items passed, 386 s
   PASS  slack        39 of 39 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 745 s
           note: not a full proof: 1 of 28159 compare points rest on 20000 random cycles (u_desc_cache.u_tag.u_macro/wd_in[0])
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1397 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 1539 s
   PASS  faults       14 of 14 items passed, 287 s
   SIGNOFF PASS minuet_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

B0, ``build/signoff_b0``:

::

   PASS  frozen       6 of 6 items passed, 301 s
   PASS  slack        39 of 39 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  faults       14 of 14 items passed, 280 s
   SIGNOFF PASS minuet_mmu_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

Coverage on the RTL is 99.55% of lines (1,325 of 1,331) and 99.25% of
branches (665 of 670), against 98.27% and 96.72% before the new cases.
Mutants are as before: 28 of 30 caught with the same two survivors, whose
reasoning is in the record of 2026-12-21, and 20 of 20 control mutants.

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

``make views views-b0`` took 5 minutes after the sign-off. The abstract of
each revision is 207.09 x 104.76 um with 1,051 signal pins and 2 supply pins,
and blocks M1 to M7. The abstract and the SS, TT and FF timing models read back
into the layout tool, and each corner's SPEF into the timer on the simulation
netlist. Every view of both revisions (DEF, LEF, both netlists, SPEF and
Liberty at SS, TT and FF, the SDC of each mode) has the same checksum as the
view of the first release runs, and the GDS differs only in the dates that its
library and cell headers carry.

``make views-ports views-b0-ports`` then timed each revision at each corner as
the block (its netlist with the view's SPEF) and as the timing model of that
corner in a wrapper, with the functional SDC. Both reports are the same as those
of the first release runs. Worst setup slack of each port group at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 block / model
     - B0 block / model
   * - ``req_*`` in
     - 282.5 / 535.1
     - 200.9 / 454.1
   * - ``rsp_*`` out
     - 297.5 / 75.3
     - 211.2 / -16.7
   * - ``l2_*`` in
     - 129.5 / 381.8
     - 107.6 / 360.9
   * - ``l2_*`` out
     - 267.5 / 45.2
     - 250.7 / 24.6

The block counts the outside delays from the mean clock arrival at its
registers (231 ps at SS), as sign-off does, and the wrapper from the model's
clock pin, so inputs gain about 252 ps of setup in the model and outputs lose
about 222 ps. With that offset taken out the two agree within 1.5 ps on inputs
and 10 ps on outputs; the record of 2026-12-21 explains the remainder and gives
hold. The B0 response outputs read -16.7 ps in the model only for that reason.
The block figures use the layout tool's extraction, not sign-off's.

Not run or not checked
----------------------

- ``views-cases`` (four bad views) was not run at release.
- The TT clock skew comes only from the first release runs (57.0 ps);
  ``make clock-skew`` runs SS and FF.
- Sign-off's DRC ran on 47 of 231 windows, and one compare point of the RTL
  check rests on random cycles, as its notes say.
- The new walker case of the segment test ran in the four-state simulator only
  by hand (``+test=segment +seed=1``, passed); sign-off runs the bench in
  Verilator and on the netlists.
