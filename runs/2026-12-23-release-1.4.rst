Release 1.4: spare cells and CONTROL by a metal-only change (open)
===================================================================

Release 1.4 adds spare cells to the three released layouts and then CONTROL, a
register that turns off the stager's prefetch and the descriptor prefetch (the
interface, CONTROL), mapped onto the spares and wired in metal. The plan is in
the plan's section Release 1.4: spare cells and metal-only changes. This record
gives what was run. **Release 1.4 is not signed off as a release**: A0 1.4
passed a whole sign-off (a0-1.4b) after a first run failed and was mended, B0
1.4 is given below, and the grade's change misses setup.

Layouts and figures come from commit 00711d9 (bases, and the change of that
commit) and from the working tree that follows it (the change rebuilt with the
fixes of the commit that adds this record). Own timing is ``eco/vt_check.tcl``
on the layout's own extraction (``vt_timing.txt``); leakage is
``scripts/check_leakage.py``.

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

Not run
-------

- A whole run of the grade 1.4, a clean-checkout release run, and the own
  scripts (scan shift, clock skew, utilisation, SLVT, floorplan) of the 1.4
  levels.
- The views of 1.4 (the views' port tables now cover TT, checked on the 1.2 and
  1.3 layouts: 5,988 checks each, none optimistic).
- ``make spares-cases``, ``make release-1.4-equiv``, the own scripts of the 1.4
  levels, and ``eco/release_1.4.sha256``, which does not exist yet.
