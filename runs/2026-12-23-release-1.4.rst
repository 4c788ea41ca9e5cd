Release 1.4: spare cells and CONTROL by a metal-only change (open)
===================================================================

Release 1.4 adds spare cells to the three released layouts and then CONTROL, a
register that turns off the stager's prefetch and the descriptor prefetch (the
interface, CONTROL), mapped onto the spares and wired in metal. The plan is in
the plan's section Release 1.4: spare cells and metal-only changes. This record
gives what was run, in order. **Release 1.4 is not released**: on the layouts
of commit e2278d1 (A0, the grade) and 4555980 (B0), A0 1.4 and B0 1.4 passed
whole sign-offs and every own script; the grade 1.4 meets the plan's own
10 ps guard (+10.8 ps) but fails sign-off's clock slew at TT (60.97 ps against
60 ps at two lane spare flops), so ``make signoff`` fails on it, and no
clean-checkout release run was made. The last section gives that step; the
sections before it give the layouts of 1540eba, on which the grade missed the
own guard (+8.5 ps).

Earlier steps name their commits: 00711d9 (bases and the first change), 77897a0
(the change mended after A0's first whole run), 50e371b (the grade's reads),
a7136e9 (checksums; the first clean checkout), 1540eba (leaves, chains and the
own checks that followed from that checkout). Own timing is
``eco/vt_check.tcl`` on the layout's own extraction (``vt_timing.txt``);
leakage is ``scripts/check_leakage.py``.

RTL and bench
-------------

- The RTL change (commit 1e132df, kept as ``eco/rtl_1.4.patch``): CONTROL in
  the command unit, 0x01C mapped as a core register whose read crosses as code
  15, bit 0 clears the miss unit's held hint, bit 1 sends a hint from PREP to
  COMMIT without a read. It is the RTL's first change since release 1.1.
- The released case ``ahb`` changed: two transfers to 0x01C that expected the
  ERROR of an unmapped offset now expect OKAY (the read returns 0, the write of
  0 does nothing), because 0x01C is now CONTROL. No other released case changed;
  the fault patch ``g1_reset_transfer_served`` took one new context line.
- New cases sit at the end of the runs ``ahb``, ``core_reset`` and
  ``fabric_reset`` (design.json holds the twelve runs that sign-off allows):
  readback, word-only writes, each bit set and cleared in mid-traffic with
  hints and HINT_FAR flowing, FLUSH and INVLPG after a set, a write in the
  cycle in which a background walk starts (a sweep of 24 offsets), core and
  fabric resets with CONTROL set and an access in the first cycle after each.
- Sign-off on the RTL (``--only`` runs): design 14 of 14, bench 16 of 16,
  faults 19 of 19 (two new faults, one per bit, each caught), mutants 28 of 30
  and 20 of 20 (the two survivors lie in unchanged logic), coverage 99.6% of
  lines and 99.3% of branches. ``tb/pending`` is empty.
- The walker's protocol model gained CONTROL bit 0 writes at any time: ``make
  model`` 7,133,644 states in 119 s, no error; ``make model-faults`` all nine
  variants fail. It found that a lookup begun in cycle E+1 can start its walk
  as late as E+4, against the first interface text's E+2; the interface was
  corrected to E+5 for walks.

Step 1: the bases
-----------------

This section gives the bases of 00711d9; those of 1540eba, whose spare flops
take other leaves, are in the figures below.

``eco/spares.tcl`` on each released routed database. Free row sites clear of
the 6 um keep-out round the macros and of the blockages: A0 402,023 of
1,120,566, B0 401,651, the grade 412,641 of 1,123,359. Each base has 372 spares
(348 gates and 24 SDFHx1 in twelve sets) and 45 tie cells, 417 cells in all;
1,543 fillers were taken out under them and the finishing stage filled round
them. The spare flops hang on the nearest ungated leaf of their island's clock
(13 leaf nets on A0 and B0, 8 on the grade, routed again whole).

.. list-table::
   :header-rows: 1

   * - Base
     - Own timing, func SS setup / FF hold
     - Released layout
     - Leakage SS, standard cells
     - Changed cells against the release
   * - A0
     - +21.8 / +13.5 ps
     - +25.1 / +13.5 ps
     - 206.9 to 207.6 uW (+0.3%)
     - 417 added (all ``spare_*``), 0 removed, resized or moved
   * - B0
     - +19.2 / +13.5 ps
     - +25.2 / +13.5 ps
     - 210.5 to 211.2 uW (+0.3%)
     - the same
   * - Grade
     - +12.0 / +12.3 ps
     - +15.0 / +12.3 ps
     - 226.6 to 227.2 uW (+0.3%)
     - the same

The loss of 3 to 6 ps comes from the leaf nets routed again. A first trial with
the flops' clocks tied low lost 0.6 ps on A0; the clocked form was kept so that
the change touches no clock net. The own check of each step now asks for 10 ps,
the flow's repair aim, which the swap's guard (25 ps, 15 ps on the grade) was
derived to leave after a later ECO's side effects.

A0's base was judged by sign-off (``signoff run
signoff/minuet_mmu_a0_base.toml --only
frozen,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,constrained``,
build/so_a0_base): 11 passed, antenna not applicable. ``frozen`` (8 of 8)
kept placement, clock_tree, logic, ports, pins, pin order and outline except
``spare*``; setup +23.0 ps, hold +13.5 ps; DRC and LVS clean. The B0 and grade
bases were not run through sign-off. ``make spares-equiv`` (the bases against
the released RTL) was not run.

Step 2: the change
------------------

``eco/control_patch.sv`` synthesised from the spare mix (``make
build/control_patch/patch.v``): 41 gates, and the two CONTROL flops with a
spare buffer each. ``eco/control_eco.tcl`` maps each onto the nearest free spare
of its cell within 80 um and reconnects pins only.

How the mapping came to its present form, each step judged by the own timing
at SS:

.. list-table::
   :header-rows: 1

   * - Mapping
     - A0
     - B0
     - Grade
     - Cause of the worst path
   * - each gate at the mean of its pins
     - -35.0 ps
     - -28.4 ps
     - -71.8 ps
     - rdata_q's OR gate pulled 80 um towards the CONTROL flops; QN of
       ``cmd_reg[3]`` loaded to 15 fF
   * - gates on a D pin at their register
     - -6.9 ps
     - -16.1 ps
     - -50.5 ps
     - QN of the loader's ``state_q`` loaded; ``l2_req_addr`` slowed
   * - loader reads its lookup flag's D, not its state
     - -2.4 ps
     - +0.7 ps
     - -13.0 ps
     - the late lookup flag through an AND3 taken from the miss island
   * - patch built with late inputs last, gates nearest a D pin mapped first,
       register outputs read from their copy with the most slack
     - +19.8 ps
     - +18.6 ps
     - -9.8 ps
     - grade: the CONTROL flops' own D path
   * - and the CONTROL outputs buffered (this record's commit)
     - +18.1 ps
     - +18.2 ps
     - -38.6 ps
     - grade: not yet read

Hold at FF stayed +13.5 ps (A0, B0) and +12.3 ps (grade) throughout.

A0 and B0 after the change of 00711d9: 43 spares used (23 at the AHB slave, 8
at the miss unit, 5 at the loader, 4 at the command path, 3 at the walker), 329
left; 108 to 110 nets routed again; no cell added, removed, resized or moved
against the base (``changed_cells.txt`` at 0%); leakage unchanged. The spares
stand in the same sites on A0 and B0: B0 1.4 against A0 1.4 counts 492 changed
cells (0.89%), the figure of 1.2, with no spare among them.

The whole run of A0 1.4 (``signoff run signoff/minuet_mmu.toml --out
build/signoff_a0 -j 8``, layout of 00711d9): SIGNOFF FAIL, 25 passed. Setup
+22.2 ps, hold +13.5 ps, power 38.82 mW (goal 38.93), DRC, LVS, IR, crossings,
frozen (base_layers, clock_tree, ports, pins, pin order and outline against the
base) passed. Failed:

- gatesim: on the final netlist, CONTROL read 0 after a write of 1 (runs ahb,
  core_reset, fabric_reset). Cause: the choice of a register's output copy
  counted inverters as buffers (a Tcl regexp took the whole match), so some
  gates read the complement.
- equiv and rtl: the same five registers, and the CONTROL flops paired with no
  RTL register, since they keep their spare names.
- electrical: slew up to 608 ps at inputs on the CONTROL nets, which one scan
  flop drove to four units; and eight ``ahb_haddr`` pins met logic with no
  buffer, where the input buffer was a delay cell that the tap did not pass.
- goals: a goal named ``nets_rerouted``, which is already a figure.

The working tree after this record's commit mends each: the inverter parity,
a spare BUFx4 after each CONTROL flop, delay cells taken as port buffers,
``[[retimed]]`` for ``u_cmd_unit.control_q*`` with its reason, and the goal
removed. The rebuilt A0 and B0 changes keep +18.1 and +18.2 ps of own setup
at SS and +13.5 ps of hold at FF, with 45 spares used (the two buffers added)
and 110 nets routed again on A0. Sign-off of the rebuilt A0 with ``--only
frozen,equiv,rtl,electrical,gatesim`` (commit 77897a0, build/so_a0_14_fix):
all five passed. ``equiv`` 6 of 6 against the resynthesised 1.4 RTL, ``rtl``
7 of 7 (one compare point, the descriptor tag's parity bit, rests on random
cycles as in every earlier release), ``gatesim`` 24 of 24 (the CONTROL cases
on the final netlist from three random starts and from all ones),
``electrical`` 13 of 13, ``frozen`` 6 of 6 against the base.

The whole run of the rebuilt A0 1.4 (``signoff run signoff/minuet_mmu.toml
--out build/signoff_a0 -j 10 --record``, commit 77897a0, run a0-1.4b): SIGNOFF
PASS, 30 passed, antenna, rebuilt, levels and record not applicable. Setup
+22.8 ps and hold +13.5 ps (worst of every mode and corner), power 38.83 mW
(goal 38.93 mW), 44,792 cells after synthesis, ``cells_changed`` 0, gatesim,
equiv, rtl, electrical, frozen, crossings, DRC, LVS and IR passed.
``runs/signoff.csv`` holds its figures.

The whole run of B0 1.4 (``signoff run signoff/minuet_mmu_b0.toml --out
build/signoff_b0 -j 10 --record``, commit 25c00e9, same layout as 77897a0, run
b0-1.4b): SIGNOFF PASS, 30 passed. Setup +19.5 ps, hold +13.5 ps, power
38.935 mW (goal 39.04 mW). The late change against A0 1.4:
``frozen_changed_pct`` 0.897% (133 added, 145 removed, 50 resized, 167 moved),
with no spare among the changes.

The grade's change (commit 50e371b)
-----------------------------------

The grade's change of 77897a0 missed setup at SS by 38.6 ps (own timing). The
paths, read on the grade's layout and its base:

- ``u_cmd_unit.sb_rsp_fault`` and ``code_q[0]`` (-38.6 and -26.0 ps),
  ``sb_sel_q[9]`` and a clock gate's enable, all from ``u_cmd_unit.state_q[1]``.
  On the base the same path has 18.5 ps. None of its cells is a spare: the
  QN of ``state_q[1]`` (an SDFHx1) went from 1.3 to 5.8 fF, its delay from
  90.1 to 125.0 ps and its slew from 38 to 84 ps, which slowed the two
  inverters after it by 21 ps more. The patch's command decode read the QN
  from a spare AND3 83 um away (Manhattan), drawn towards the command
  register and port inputs of the AHB side.
- Every copy of the same value (the QN and the output of the inverter pair
  after it) lies on that 18.5 ps path, so no same-value copy could take the
  load. An inverter off the path (``rebuffer1076``, on the inverse value)
  has 643.9 ps.

The change now reads a register through its best same-value copy only if that
copy has at least 100 ps; otherwise through the copy of either value with the
most slack, an inverted one through a spare INVx2 (charged 50 ps). On the
grade ``state_q[0]`` and ``state_q[1]`` are read through spare inverters;
A0 and B0 read as before and gave the same layouts byte for byte. The CONTROL
flops now take only spare flops on ungated ``clk`` leaves: a first try of the
rule mapped one onto an AHB island flop on ``fab_clk``, which the stage's own
check refused. The grade's change then kept 11.0 ps at SS (lane 0's
``rsp[2]``, as on the base) and hold +12.3 ps at FF.

A check of its own now times the paths through the change (the drivers of
every net that it touched and the outputs of every spare that it used) at the
level's guard after its swap, 25 ps on A0 and B0 and 15 ps on the grade
(``eco/change_paths.tcl``): A0 147.1 ps, B0 103.4 ps, the grade 24.8 ps (at the
core reset synchroniser's QN, which the patch reads), all passed. Held to
1,000 ps on A0 (``make change-paths-case``) it fails, as it must.

The whole run of the grade 1.4 (``signoff run signoff/minuet_mmu_1ghz.toml
--out build/signoff_1ghz -j 5 --record``, commit a7136e9, run 1ghz-1.4c):
SIGNOFF PASS, 30 passed. Setup +11.4 ps, hold +12.3 ps, power 45.05 mW, IR drop
1.28% of VDD.

The first clean checkout (commit a7136e9, clean-1.4a)
------------------------------------------------------

``make -j3 signoff THREADS=4 ROUTE_THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a clone with an empty build folder, 15:37 to
17:25:

- Releases 1.0 to 1.3 rebuilt with their checksums; the 1.4 bases and levels
  rebuilt with the checksums of ``eco/release_1.4.sha256`` (12 files, all OK).
- A0 1.4 and B0 1.4: SIGNOFF PASS at the release bars, 31 passed each.
- Grade 1.4: SIGNOFF FAIL on ``record`` alone (30 passed): the checkout
  predated the grade's recorded run, so runs/signoff.csv still held the grade
  1.3 figures.
- The frozen checks of the three bases, of B0's change and of B0's swap
  passed; ``make base-checks-1.4`` passed.
- ``make spares-equiv``: the three bases EQUIVALENT to the released RTL.
- ``make release-1.4-equiv``: A0 1.4 INCONCLUSIVE (exit 2): "no relation
  between the registers was found". Run again with both resets named (four
  cycles), it used up its budget after 2,682 s, again with no answer.
- The own scripts failed on all three levels, which had not been run on a
  1.4 level before:

  - scan shift: "the chains hold 9084 flops, the netlist has 9108 scan
    flops"; floorplan and scan targets: "every scan enable on scan_en" and
    "every scan flop in a chain: 24 are not". The 22 unused spare flops and
    the two CONTROL flops were in no chain.
  - clock skew: ``clk`` 151.5 ps at SS on A0 (131.6 ps on the grade), over
    the 80 ps target. Two spare flops hung on leaves that also drive clock
    gates and tree buffers (``spare_command_sdfhx1_3`` at 116.7 ps of
    insertion against 268.1 ps at the latest register).

Fixes after the clean checkout (commit 1540eba)
-----------------------------------------------

- A spare flop hangs only on a leaf whose every load is a flop's clock pin.
  Skew of ``clk`` at SS on A0's base 64.9 ps (rise) and 68.5 ps (fall), 67.0
  and 68.7 ps on B0's, within 80 ps.
- A spare flop that a change uses joins a chain by pins alone: in front of
  the nearest chain flop on its own clock leaf, taking that flop's scan input
  link and scan enable. The stage walks the base's chains, checks each length,
  and writes the chain list with the new lengths. On A0 and B0 both CONTROL
  flops joined chain 10 (471 to 473 flops, in front of
  ``u_walker.large_page``), on the grade chain 12, in front of
  ``u_inval_ctrl.inval[20]`` and ``u_miss_unit.hint_vpn[6]``.
- The own scan checks (``scripts/sim/scan_chains.py``,
  ``scripts/check_floorplan.py``) count unused spare flops apart: named
  ``spare_*`` with nothing on their output. On the layout of a7136e9, where the
  CONTROL flops were in no chain, both still failed as they must: "the chains
  hold 9084 flops, the netlist has 9086 scan flops", "every scan enable on
  scan_en: spare_walker_sdfhx1_0, spare_walker_sdfhx1_1" and "every scan flop
  in a chain: 2 are not".
- ``make release-1.4-equiv`` gives the checker a copy of each netlist with the
  two CONTROL flops under the RTL register's name (``eco/control_names.py``).
  A0 1.4 of 1540eba: EQUIVALENT in about two minutes.

Figures of the layouts of 1540eba
---------------------------------

Own timing (``eco/vt_check.tcl`` on each layout's extraction, ps), setup at
SS in functional mode, then setup at FF, shift SS and shift FF, and hold at
FF in both modes; leakage of the standard cells at SS, TT and FF
(``scripts/check_leakage.py``, uW); SLVT share and utilisation
(``scripts/check_slvt.py``, ``scripts/check_utilisation.py``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup func SS
     - func FF / shift SS / shift FF
     - Hold func FF / shift FF
     - Leakage SS / TT / FF
     - Cells, SLVT
     - Utilisation
   * - A0 1.2 (release)
     - +25.1
     - +317.6 / +843.9 / +1013.7
     - +13.5 / +13.5
     - 206.9 / 19.5 / 11.8
     - 54,793, 0.3%
     - 58.2%
   * - A0 1.4 base
     - +23.0
     - +319.5 / +847.3 / +1015.0
     - +13.5 / +13.5
     - 207.6 / 19.5 / 11.9
     - 55,210, 0.3%
     - 58.4%
   * - A0 1.4
     - +19.1
     - +319.2 / +847.3 / +1015.0
     - +13.5 / +13.5
     - 207.6 / 19.5 / 11.9
     - 55,210, 0.3%
     - 58.4%
   * - B0 1.2 (release)
     - +25.2
     - +312.2 / +844.4 / +1014.0
     - +13.5 / +13.5
     - 210.5 / 20.0 / 12.2
     - 54,781, 0.3%
     - 58.2%
   * - B0 1.4 base
     - +16.5
     - +312.1 / +847.8 / +1015.3
     - +13.5 / +13.5
     - 211.2 / 20.1 / 12.2
     - 55,198, 0.3%
     - 58.4%
   * - B0 1.4
     - +16.4
     - +312.6 / +847.7 / +1015.2
     - +13.5 / +13.5
     - 211.2 / 20.1 / 12.2
     - 55,198, 0.3%
     - 58.4%
   * - Grade 1.3 (release)
     - +15.0
     - +299.6 / +673.8 / +833.2
     - +12.3 / +12.3
     - 226.6 / 22.7 / 13.9
     - 56,498, 0.6%
     - 58.3%
   * - Grade 1.4 base
     - +11.0
     - +299.3 / +672.8 / +832.7
     - +12.3 / +12.3
     - 227.2 / 22.8 / 13.9
     - 56,915, 0.6%
     - 58.5%
   * - Grade 1.4
     - **+8.5** (own guard 10: FAIL)
     - +288.3 / +660.1 / +827.7
     - +12.3 / +12.3
     - 227.2 / 22.8 / 13.9
     - 56,915, 0.6%
     - 58.5%

Cells counts are those of the DEF's standard cells less fill (the SLVT
script's count); the change adds none. Binding paths at SS: A0's base and
change, lane 2's ``rsp[42]`` and ``rsp[49]``; B0's base and change, the page
directory SRAM's ``wd_in[27]`` (16.5 ps), which lost 8.7 ps against B0 1.2
when the walker island's spare flops took their leaf; the grade's base the
unified TLB way 3 address (11.0 ps), its change lane 0's ``rsp[2]`` (8.5 ps).

The grade's change misses the plan's own 10 ps on a path that it does not
touch: lane 0's ``rsp[2]`` from ``la_addr[28]`` went from 11.4 ps on the base
to 8.5 ps, because the net of ``rebuffer1371`` (a BUFx6f, 82 um from x 63 to
145 um at y 60 um) gained 1.1 fF, from wires of the change routed beside it
(the CONTROL nets between the command and miss islands, and the chain and
scan enable nets at the miss island). Its cells are those of the base. The
paths through the change keep 23.2 ps (guard 15). Sign-off asks 0; the own
bar is missed and stays open.

Paths through the change (``eco/change_paths.tcl``): A0 147.1 ps, B0 104.1 ps,
the grade 23.2 ps, all at or over their guard.

Spares used and left, by island: A0 and B0 45 used (ahb 23, command 3, loader
5, miss 8, walker 6), 327 left; the grade 47 used (ahb 22, command 5, loader
4, miss 13, walker 3), 325 left; no lane spare used
(``runs/spares_*_1.4.txt``). Nets routed again by the change: 112 on A0, 116 on
the grade.

Sign-off of the bases (``--only
frozen,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,constrained``,
each with its own ``--out``): A0 base 11 passed (setup +25.3 ps, hold +13.5
ps), B0 base 11 passed (setup +17.6 ps, hold +13.5 ps), the grade's base 11
passed (setup +11.8 ps, hold +12.3 ps). Own skew check of ``clk`` at SS on
those runs' parasitics: A0 base 64.9 / 68.5 ps, B0 base 67.0 / 68.7 ps, grade
base 61.2 / 63.4 ps (rise / fall), at most 80.

Whole runs of the layouts of 1540eba, each with ``--record``:

- A0 1.4 (a0-1.4c, ``-j 10``): SIGNOFF PASS, 30 passed. Setup +23.7 ps, hold
  +13.5 ps, power 38.83 mW. Own scripts (``make final-checks-a0-1.4``): all
  passed: scan shift of 20 chains (chain 10 with 473 flops), four-state reset
  run, utilisation 58.4%, SLVT 0.3%, floorplan and scan targets 124 of 124,
  skew of ``clk`` 65.0 / 68.6 ps at SS and 45.5 / 50.6 ps at FF, own timing,
  paths through the change, changed cells 0.
- B0 1.4 (b0-1.4c, ``-j 10``): SIGNOFF PASS, 30 passed. Setup +17.5 ps, hold
  +13.5 ps, power 38.94 mW, ``frozen_changed_pct`` 0.897% against A0 1.4. Own
  scripts (``make final-checks-b0-1.4``): all passed, the count against A0
  1.4 too (492 cells, 0.89%); skew of ``clk`` 66.7 / 68.4 ps at SS.
- Grade 1.4 (1ghz-1.4d, ``-j 10``): SIGNOFF PASS, 30 passed. Setup +9.0 ps,
  hold +12.3 ps, power 45.05 mW, IR drop 1.28%. Own scripts (``make
  final-checks-1ghz-1.4``): FAIL on own timing alone (func SS +8.5 ps, guard
  10); scan shift of 20 chains, four-state reset run, utilisation 58.5%, SLVT
  0.6%, floorplan and scan targets 124 of 124, skew of ``clk`` 61.3 / 63.5 ps
  at SS, paths through the change 23.2 ps and changed cells 0 passed.

The floorplan and scan check first counted its line on the unused spare flops
as a passed item (125 of 125); that line is a note now, since it cannot fail,
and the script run again on the three final DEFs gives 124 of 124 each.

IR drop in the whole runs: A0 and B0 1.088% of VDD (7.62 mV), the grade 1.28%
(8.97 mV), at most 3%.

Equivalence (``make spares-equiv release-1.4-equiv``, 1540eba): the three
bases EQUIVALENT to the released RTL, the three 1.4 netlists EQUIVALENT to the
RTL. ``eco/release_1.4.sha256`` holds the checksums of the build of 1540eba,
whose final DEFs are those that the whole runs above signed.

The views of the three 1.4 layouts were rebuilt from 1540eba and read back
(``make views views-b0 views-1ghz`` and their ``-ports`` targets): no port of
a timing model is optimistic against the whole runs at SS, TT or FF. The port
tables are in ``runs/views_ports_*_1.4.txt`` (written by
``scripts/views_ports.py``).

A clean checkout of 023d4e4 (clean-1.4b)
----------------------------------------

``make -j3 -k release-1.4 release-1.4-check THREADS=4 ROUTE_THREADS=4`` in a
clone with an empty build folder. The first attempt, of 85d2fc1, stopped at
the bases: the rule that copies a base's chain list ran before the base's
folder existed (the change stage now depends on that list). The rule makes
its folder since 023d4e4, and the same clone, pulled to 023d4e4, went on:

- Releases 1.0 to 1.3: every checksum held.
- Release 1.4: the 12 final DEFs and netlists of the bases and levels have
  the checksums of ``eco/release_1.4.sha256`` (the layouts that the whole runs
  signed).
- Own timing, leakage, changed cells and paths through the change passed on
  every base and level but one: the grade 1.4's own timing, +8.5 ps at SS
  against 10 ps, as in the main build. ``release-1.4`` therefore fails, and
  with it ``make signoff``, which was not run.

The leaf and tie rules, and the layouts of e2278d1 and 4555980
---------------------------------------------------------------

The machine was replaced before this step. A first ``make -j3 -k
release-1.4`` from committed files on the new machine rebuilt every 1.0 to
1.4 layout with the checksums of 1540eba, and found the grade 1.4 at +8.5 ps
again. (The rule that copies the grade 1.3 chain list then made its folder;
f1a81f6.)

What the grade lost, read from the layouts and their extractions:

- The base: the binding path of the base (unified TLB way 3 ``addr_in[6]``,
  15.0 to 11.0 ps) lost 7.2 ps at its launch register
  ``g_lane[3].u_lane.blocked``: its leaf took spare flops and was routed
  again, and the register's clock came 3.9 ps later with a slew of 35.4
  against 26.3 ps, so its output 3.3 ps later still. Lane 0's ``rsp[2]``
  lost 3.0 ps at the OR5 ``_058104_``, whose net gained coupling to the tie
  nets of the command island (``spare_command_low_*``), 24 inputs a tie cell
  at the island's centre.
- The change: lane 0's ``rsp[2]`` lost 2.9 ps to CONTROL wires beside
  ``net1371`` (``eco_control_013`` 1.3 fF on M6, 0.06 um away over 7 um),
  and after the leaf rule below, lane 2's ``rsp[53]`` lost 9.7 ps to
  ``eco_control_005`` (2.1 fF) beside the unified-TLB net ``_016677_``.

Trials on the grade's change that were read and dropped (each a full change,
route, finish, extraction and own timing, outside the build):

- A spacing rule (twice and three times the layer's) on the change's nets:
  -1.8 and -1.1 ps; the router moved 2,314 and 2,475 other nets.
- The nets of the paths under 12 ps routed again with double spacing: +0.4
  ps; their capacitance fell (net1371 16.7 to 14.9 fF) but their wires went
  to slower layers and longer ways.
- The same nets routed again first, with timing: +5.2 ps.
- The nets under 20 ps of slack passed as first nets, not routed again: no
  change.
- Double spacing given to those nets without routing them again: no change
  (+10.0 against +10.0 ps): the router does not hold kept wires to it.
- The layout tool's routed-timing repair with every cell held: it found no
  way without a cell change.

Adopted (e2278d1), each in ``eco/spares.tcl``, ``eco/spare_cells.tcl`` or
``eco/spare_route.tcl``, and argued in the plan:

- Spare flops take a leaf only if its registers keep 40 ps of setup and
  20 ps of hold slack on an extraction of the start (``start.spef``, a new
  step of each base), at most two to a leaf while another has room
  (twelve on one leaf of the grade took its skew to 73.9 ps before this cap).
  79, 71 and 72 register leaves of the grade, A0 and B0 are kept free.
- Tie nets of 12 inputs, taken in the order of their cells' places, with the
  tie cell at their mean place: 81 tie cells a level (45 before).
- The edit's own nets are routed first without timing, so that they keep to
  their guides' layers and keep off their neighbours: ``eco_control_005`` to
  ``_016677_`` fell from 2.1 to 0.6 fF.
- ``clock_root`` is one procedure in ``eco/spare_cells.tcl`` for both stages.

B0's first whole run of these layouts (b0-1.4d, ``-j 8``, ``--record``)
failed ``frozen`` against A0 1.4: ten spare flops were on other leaves than
A0's, since each level chose its leaves by its own slack. That failing run
also wrote its figures to ``runs/signoff.csv``; the B0 rows were put back by
hand before any commit. Since 4555980 B0's base takes A0's base's leaf for
each spare flop where that leaf qualifies on B0; two command-island flops'
A0 leaf has under 40 ps on B0, and B0's sign-off lists those two under its
frozen exceptions with that reason. A0 and the grade rebuilt byte for byte
through both commits.

Results of the layouts of e2278d1 (A0, the grade) and 4555980 (B0); own timing
at SS / FF in functional mode, shift mode at SS / FF, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - func SS setup (guard 10)
     - func FF / shift SS / shift FF setup
     - hold func FF / shift FF
     - binding path at SS
   * - A0 1.4 base
     - +23.9
     - +318.3 / +843.8 / +1013.7
     - +13.5 / +13.5
     - lane 0 ``rsp[57]``
   * - A0 1.4
     - +18.7
     - +317.7 / +843.8 / +1013.7
     - +13.5 / +13.5
     - lane 0 ``rsp[57]``
   * - B0 1.4 base
     - +24.8
     - +312.4 / +844.4 / +1014.0
     - +13.5 / +13.5
     - lane 0 ``rsp[56]``
   * - B0 1.4
     - +18.8
     - +313.0 / +844.4 / +1014.0
     - +13.5 / +13.5
     - lane 0 ``rsp[33]``
   * - Grade 1.4 base
     - +12.9
     - +298.9 / +670.7 / +831.8
     - +12.3 / +12.3
     - lane 0 ``rsp[2]``
   * - Grade 1.4
     - +10.8
     - +284.9 / +667.4 / +830.4
     - +12.3 / +12.3
     - unified TLB entry 9 clock gate enable

Paths through the change: A0 147.8 ps, B0 101.6 ps (guard 25), the grade
18.9 ps (guard 15). Standard-cell leakage at SS, against 1.2 (the grade
against 1.3): A0 206.9 to 207.6 uW, B0 210.5 to 211.2 uW, the grade 226.6 to
227.2 uW (+0.3% each, all of it the spares; the change adds 0); TT and FF in
each level's ``leakage.txt``. Changed cells of each change against its base:
0 added, removed, resized or moved. Nets that the change touched and routed
again: 122 (A0, B0) and 130 (the grade); sign-off's ``frozen`` counts 140
rerouted nets on A0 and 157 on the grade. Spares used and left are as at
1540eba (45 and 327 on A0 and B0, 47 and 325 on the grade); the CONTROL flops
joined chain 7 on A0 and B0 (474 flops) and chain 16 on the grade (474).

Sign-off:

- A0 base (``--only`` the 12 checks above, build/so_a0_base): 11 passed,
  antenna n/a; setup +25.3 ps, hold +13.5 ps. B0 base: 11 passed, +25.5 /
  +13.5 ps. The grade's base: 10 passed, +13.3 / +12.3 ps; ``clocks`` failed
  (clock slew at TT, below).
- A0 1.4 (a0-1.4d, whole, ``-j 8``, ``--record``): SIGNOFF PASS, 30 passed;
  setup +21.7 ps, hold +13.5 ps, power 38.84 mW, IR drop 1.088% of VDD.
  Own scripts (``make final-checks-a0-1.4``): all passed; skew of ``clk``
  64.9 / 68.5 ps at SS, 45.5 / 50.5 ps at FF; utilisation 58.4%; SLVT 0.3%.
- B0 1.4 (b0-1.4e, whole, ``-j 8``, ``--record``): SIGNOFF PASS, 30 passed;
  setup +20.5 ps, hold +13.5 ps, power 38.95 mW, ``frozen_changed_pct``
  0.896% against A0 1.4 (own count 492 cells, 0.89%), IR drop 1.088%. Own
  scripts (``make final-checks-b0-1.4``): all passed; skew of ``clk`` 65.7 /
  68.5 ps at SS.
- The grade 1.4 (1ghz-1.4e, whole, ``-j 8``): SIGNOFF FAIL, 29 passed;
  ``clocks`` failed: clock slew 60.97 ps at TT (limit 60) at
  ``spare_lane0_sdfhx1_1/CLK``, 2 of 9,114 clock pins over, in both modes.
  Setup +11.1 ps, hold +12.3 ps, power 45.09 mW, IR drop 1.28%. The run wrote
  its figures to ``runs/signoff.csv`` although it failed; they were taken out
  again (the grade's rows are those of 1ghz-1.4d). Own scripts (``make
  final-checks-1ghz-1.4`` on that run's parasitics): all passed; skew of ``clk``
  61.8 / 63.4 ps at SS and 43.3 / 45.8 ps at FF; utilisation 58.5%; SLVT 0.6%.
- ``make spares-equiv release-1.4-equiv``: the three bases EQUIVALENT to the
  released RTL and the three 1.4 netlists EQUIVALENT to the RTL (B0's after
  4555980 too).
- Views: ``make views views-ports``, ``views-b0 views-b0-ports``,
  ``views-1ghz views-1ghz-ports``: no port optimistic in 5,988 checks at SS,
  TT and FF on each (the grade's against its failing run 1ghz-1.4e, after
  the trials above, on the restored layout of e2278d1); the port tables are
  in ``runs/views_ports_*_1.4.txt``.

Why the grade's slew fails: no register leaf in or near the grade's lanes has
the 40 ps of setup slack that the leaf rule asks, so the lane islands' spare
flops hang on the nearest qualifying leaves, whose drivers are 70 to 83 um
away; lane 0's pair on ``clknet_leaf_63_clk`` (77 um) reaches 60.97 ps at TT.
Four further rules were tried on the grade and dropped, each judged by the
own timing of the rebuilt base and change (the code of each trial is not
committed; the committed code rebuilds the layouts of e2278d1):

- A reach of 50 um, and within it the leaf with the most setup slack and
  room: the lanes' flops took leaves with 18.3 and 19.3 ps; the base fell to
  +8.2 ps and the change to +7.0 ps.
- Within reach, the qualifying leaf with a pin nearest the flop: lane 1's
  nearest such pin was 80.8 um away, on the same leaf 63.
- Within 50 um of a leaf's own pins, a leaf with at least 20 ps and room
  first: five spare flops on a leaf with 32.6 ps; base +5.4 ps, change +3.9
  ps, and the paths through the change 14.3 ps (guard 15).
- The clock of a spare flop whose nearest qualifying leaf's driver is over
  60 um away tied low with its other inputs (six lane flops): the remaining
  flops took other leaves, and the base fell to +8.2 ps, the change to
  +6.8 ps.

A last trial read the clock slew at TT in the layout tool on the own
extraction (not sign-off): the grade's base gives 60.98 and 60.99 ps at lane
0's two spare flops, as sign-off's 60.97 ps, and 43.6, 39.8 and 34.4 ps at
lanes 1 to 3, although lane 1's flops are farther (83 um) from their leaf's
driver. Routed again with timing (the base's leaf and tie nets routed first
but timed), lane 0 stays at 60.98 ps: the untimed routing is not the cause.
The leaf decides, not the distance: ``clknet_leaf_63_clk`` has no room for a
77 um branch. Not tried: choosing among qualifying leaves by their slew at TT
on the start's extraction; a clock buffer for a far island's flops placed in
the base as a spare of its own; a lane set without flops on the grade. Each
changes every base or the mix, and needs whole runs again.

Clean checkout (clean-1.4c): a clone of b1315a2 with an empty build folder,
``make -j2 -k release-1.2 release-1.3 release-1.4 THREADS=4
ROUTE_THREADS=4`` on the new machine: every 1.0 to 1.4 checksum held; pulled
to d52c2d0 (B0's leaf rule), ``make release-1.4`` rebuilt B0's base and
change, and ``make release-1.4-check`` held every checksum of
``eco/release_1.4.sha256``. No clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` was run: it would fail on the grade's sign-off, and
its three whole runs were not started after the grade's run failed.

Not run
-------

- A clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of the layouts of
  e2278d1 and 4555980 (nor of 1540eba, which stopped at the grade's own
  timing). The first one (of a7136e9) is above.
- A proof that the change with CONTROL at 0 equals the release (finding
  T-18).
- IR drop of the bases (sign-off's ``ir`` was not in their subsets); the
  changes add no cell, and their IR figures are those of the whole runs.
