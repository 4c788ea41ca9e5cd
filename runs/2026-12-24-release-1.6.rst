Release 1.6: AHB crossing under a short core reset, laid out again
==================================================================

Release 1.6 repairs one fault of the AHB slave's command crossing and lays out
A0, B0 and the 1 GHz grade again from the repaired RTL. This record gives the
fault, the test that shows it, the three flow faults that the new layouts
exposed, and the sign-off and own-script results. The layouts are those of the
RTL of commit e3e7a9d built by the flow of commit 72449ae (checksums in
``eco/release_1.6.sha256``); every figure below names its run.

The fault
---------

Since release 1.5 the slave takes ``rst_n`` through ``u_core_reset_fabric``,
whose output falls at the first ``fab_clk`` edge after the pin (edge T). A
core-domain write whose command word the slave took at edge A+1 decides at A+2
whether to raise its crossing request from the copy's value before A+2. A core
reset of two ``clk`` edges that falls just after A+1 and rises before A+2 is
therefore not yet seen: the request rises at A+2, which is also T, and the
slave ends the write with the two-cycle ERROR and withdraws the request at
A+3. The core is out of reset about 3.7 ns after A+1, sees the request low,
arms, and then takes the request two ``clk`` edges after A+2, so the write
executes although the master was told that it failed. With release 1.4's set
copy the request could not rise during the pulse.

The mend is in ``rtl/mmu_ahb_core_side.sv``. After its own reset the core side
takes nothing until it has seen the slave's copy of ``rst_n`` low and then
high, through a new ``mmu_sync2``, and the request low after that. The copy is
low for at least one ``fab_clk`` cycle after the pin rises, while the core is
released two ``clk`` edges after it, so the core side always sees it. A
request raised up to T is gone by then. No fabric flop reads an
asynchronously asserted reset: ``make reset-data`` lists 0 endpoints. The
fault patch ``tests/faults/ahb_request_before_fabric_reset.patch`` puts the
1.5 rule back.

Tests
-----

The bench's ``core_reset`` run gained ``word_taken_at_reset``, written from
the interface. A reset of exactly two
``clk`` edges falls 1 + 100 k ps (k = 0 to 39) after the edge at which the
slave takes the word of a CONTROL write, a CONTROL read and a PARITY_INJECT
write. Each must end with the two-cycle ERROR and act nowhere: CONTROL, which
held 2, reads 0, and a HINT_FAR and a segment load then count no parity error.
The next accesses must be served.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench (``--only design,bench``)
     - Failing
   * - ab5e1be (before)
     - 15 of 16
     - ``core_reset``: the CONTROL write executed at 7 of 40 offsets (1 to
       701 ps) and the PARITY_INJECT write at 11 (1 to 1,101 ps); the read
       ended with ERROR at every offset. Seeds 2 to 6 failed as well.
   * - e3e7a9d
     - 16 of 16
     - none, and ``core_reset`` passed at seeds 2 to 8

A one-off sweep in 10 ps steps (not committed) passed at all 400 offsets on
e3e7a9d and failed at 82 (CONTROL) and 100 (PARITY_INJECT) on ab5e1be. The
faults check passed 20 of 20 with the new patch (build/m35_faults).

First build and the flow faults it found
----------------------------------------

``make release-1.6`` lays every level out from the RTL as release 1.5 did.

- **The grade stopped before detailed routing** at -21.0 ps on global routes
  (gate -10 ps): ``rst_n`` to ``l2_rsp_ready`` (549 ps budget) read -39.3 ps
  at SS. Three of the eight buffers on that net (``load_slew16018`` to
  ``16020``) came from the scan-enable slew repair, which runs with the port
  free, buffers every net near its limit, and ran after the timing repairs.
  It now runs before them (``flow/route.tcl``, commit 08339ad); A0 and the
  grade then met the gate with no TNS left on global routes.
- **B0's ECO over-repaired** (1,406 cells new, moved or resized; B0 1.6 3.49%
  of A0 1.6, limit 4%). Its log gave the cause listed as unknown since release
  1.5: at its start every end met (+15.4 ps, none failing), and the setup
  repair's first pass, which sizes every cell together for slack and area,
  made 64 ends miss, which 1,131 buffers then mended. With ``-few_cells
  -skip_cell_moves`` the repair changes nothing there (commit 96d3f0d).
- **A0's whole run a0-1.6a failed crossings** (not recorded): the raw ``rst_n``
  reached 66 of the slave's registers in functional mode. With the core side
  now reading ``core_rst_fab_n``, synthesis folded ``u_core_reset_fabric``'s
  scan bypass into the slave's logic with a consensus term on ``rst_n``, as it
  had done with ``fab_rst_n`` on the grade's first run. Every level's synthesis
  now keeps the synchronisers as cells and takes the term out
  (``tools/reset_bypass.py``, moved from the grade, commit 6a70a91); the
  grade's netlist came out byte for byte as before.
- **B0's whole run b0-1.6a failed frozen** (clock tree, 4 changes; stopped
  there, not recorded). A0 1.6 is the first A0 whose lane islands need spare
  clock buffers (lane 1 at 70.6 um, lane 3 at 64.7 um from their nearest
  leaves), and on B0 the mapped leaves fell short of the leaf slack rule, so
  B0 chose its own. B0's spares now take A0's leaf for every spare flop and
  clock buffer (commit 9661c3d); ``--only frozen`` then passed, and A0 and the
  grade came out byte for byte as before. That pair of whole runs (a0-1.6b and
  b0-1.6b, both SIGNOFF PASS) was superseded by the spare change below.
- **The grade's own skew check failed** after its whole run 1ghz-1.6a (SIGNOFF
  PASS, 30 passed): ``clk`` spread 80.8 ps rising and 83.0 ps falling at SS
  (target 80). The latest pins were the eight lane spare flops behind their
  islands' BUFx12f (274.5 to 281.3 ps, against 259.7 ps for the latest
  register). Their tap rule assumed 30 ps from the tap's arrival to the flops;
  the six buffers of A0 and the grade took 27.8 to 37.6 ps, more the farther
  the tap (10.7 to 47.3 um). With that delay (28.5 ps and 0.25 ps/um) no
  register leaf of A0 or the grade arrived early enough for a buffer within
  the target, and the stage stopped. A far island's flops now stand on the
  way to their nearest leaf driver, 55 um from it, and hang on the leaf
  without a buffer: 15 to 21 um from their island on A0 and B0, 25 to 57 um
  on the grade. No level takes a spare clock buffer now (commit 72449ae).

Layouts
-------

``make release-1.6`` at 72449ae (4 threads a stage, detailed routing on 4):

.. list-table::
   :header-rows: 1

   * - Step
     - A0
     - B0
     - Grade
   * - Synthesis (cells, registers)
     - 43,626, 9,080
     - A0's netlist
     - 44,544, 9,080
   * - Layout by the flow or ECO (standard cells)
     - 53,112
     - ECO: 88 added, 109 removed, 164 moved (0.68%)
     - 55,085
   * - Swap: worst setup before, after (guard)
     - +148.9, +25.3 ps (25)
     - +132.2, +25.0 ps (25)
     - +98.8, +15.1 ps (15)
   * - Swap: cells, leakage at SS
     - 5,981; 359.7 to 184.8 uW (48.6%)
     - 5,954; 361.3 to 185.8 uW (48.6%)
     - 11,980; 584.8 to 208.9 uW (64.3%)
   * - Spares: cells added, own timing at SS (guard 10)
     - 453, +25.2 ps
     - 453, +24.9 ps
     - 453, +13.5 ps
   * - Final cells, utilisation, SLVT
     - 53,565, 58.1%, 0.2%
     - 53,544, 58.1%, 0.2%
     - 55,538, 57.8%, 0.4%

B0 1.6 against A0 1.6 (``eco/changed_cells.py``): 393 cells, 0.73% (limit
4%). The equivalence checker proved all three final netlists equal to the RTL
(``make release-1.6-equiv``).

Sign-off
--------

Whole runs, one at a time, ``--record`` (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup SS / hold FF
     - Power, leakage (TT)
   * - a0-1.6a (not recorded)
     - A0 of 9c0c993
     - FAIL, 29 passed: crossings (raw ``rst_n`` at 66 slave registers)
     - +26.0 / +11.2 ps
     - 38.48 mW
   * - a0-1.6b
     - A0 of 6a70a91
     - SIGNOFF PASS, 30 passed (superseded)
     - +25.7 / +13.0 ps
     - 38.37 mW, 1.046 mW
   * - b0-1.6a (stopped, not recorded)
     - B0 of 6a70a91
     - FAIL: frozen (clock tree, 4 changes)
     - -
     - -
   * - b0-1.6b
     - B0 of 9661c3d
     - SIGNOFF PASS, 30 passed (superseded)
     - +24.2 / +13.0 ps
     - 38.47 mW, 1.046 mW
   * - 1ghz-1.6a
     - grade of 9661c3d
     - SIGNOFF PASS, 30 passed; own skew failed (80.8 / 83.0 ps)
     - +13.4 / +10.9 ps
     - 44.87 mW, 1.049 mW
   * - a0-1.6
     - A0 of 72449ae
     - SIGNOFF PASS, 30 passed
     - +25.8 / +13.3 ps
     - 38.36 mW, 1.046 mW
   * - b0-1.6
     - B0 of 72449ae
     - SIGNOFF PASS, 30 passed; ``frozen_changed_pct`` 0.73% against A0 1.6
     - +25.7 / +13.3 ps
     - 38.46 mW, 1.046 mW
   * - 1ghz-1.6
     - grade of 72449ae
     - SIGNOFF PASS, 30 passed
     - +14.1 / +10.9 ps
     - 44.84 mW, 1.050 mW

Static IR drop on VDD was 1.09% on A0 and B0 and 1.28% on the grade; mutants
29 of 30 (the survivor below) and faults 20 of 20 in every whole run.

Own scripts (``make final-checks-*-1.6`` on each whole run's parasitics)
passed on all three: scan shift through the 20 chains, the four-state reset
run, utilisation, SLVT share, floorplan, the changed cells and the timing and
leakage of the swap and spares. Clock skew of ``clk`` over every clock pin,
rise and fall:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - FF
   * - A0 1.6
     - 69.2, 69.5 ps
     - 47.9, 53.7 ps
   * - B0 1.6
     - 69.2, 69.5 ps
     - 47.9, 53.7 ps
   * - Grade 1.6
     - 71.8, 73.8 ps
     - 51.2, 56.9 ps

Views of all three were built and read back, and no port of a timing model is
optimistic against its whole run (``runs/views_ports_*_1.6.txt``, 5,976
checks each).

Clean checkout
--------------

A clone of commit d203e42 with an empty build folder (clean-1.6), ``make -j3
signoff THREADS=4 ROUTE_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``:
the three levels rebuilt with every checksum of ``eco/release_1.6.sha256``;
SIGNOFF PASS at the release bars on A0 1.6 and B0 1.6 (30 passed each, the
record check among them), their own scripts passed, the swaps' checks passed
and the three final netlists were EQUIVALENT. The grade's run failed faults,
13 of 20: seven patched benches did not compile (``Vbench__pch.h.slow.gch``,
Error 1) because the disk had filled to 98% with old build folders. With 52 GB
freed, the grade's whole run was made again in the same checkout with
``--release``: SIGNOFF PASS, 30 passed, faults 20 of 20, record 19 of 19, and
its own scripts passed again on that run. The lock check is N/A in a clone,
whose parent folder holds no lock; ``signoff lock`` in the repository gave
LOCK PASS. CI (``.ci/run`` in a clone of 430e719 with no HOME) passed 17
steps; the commits after it change documents, records, pictures and port
tables only.

Not done, and weaknesses
------------------------

- Mutant 20 of the default draw survives as in release 1.5 (bit 3 of the
  stager's clear mask), for the reason given in the release 1.5 record.
- The core side's arming rests on the slave's copy of ``rst_n`` staying low
  for a ``fab_clk`` cycle after the pin rises while the core is released two
  ``clk`` edges after it, which holds while ``fab_clk`` is slower than
  ``clk`` (250 against 850 and 1,000 MHz). A ``fab_clk`` faster than ``clk``
  could leave the core side unarmed until the next core reset. No check of the design
  states this beyond the interface's clocks.
- B0's ECO now changes no cell in its setup repair; the repair's first pass,
  taken back here, still reports 64 failing ends for a moment, which we did
  not look into further.
- Spare flops of a far island stand up to 57 um from it on the grade, so a
  change that uses them has less of its 80 um reach left there. The clock
  buffer that remains for a full leaf rests on six measured buffers.
