Minuet-MMU design review
========================

The plan of Minuet-MMU was reviewed against its requirements before design
work started. Each fault below was shown by a concrete case worked through the
plan, and each is fixed in the plan. The last column gives the result of the
test or run at the commit named in the README, or says what has not run yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 26 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - A three-operand request on load0 followed by a two-operand one. The
       second answers in 5 cycles, or ``ready`` drops and the rate falls to
       about 2.7 a cycle. A three-operand unified hit answers in cycle 8.
     - serious
     - A 3:2 carry-save row ahead of the one EA adder, so every address form
       takes one cycle (about 665 ps, estimate).
     - ``+test=workload`` with a random mix of address forms, and a
       three-operand unified hit (all four FIGURE goals).
     - pass: 4.000 a cycle, latency 4 and 4, unified 7
   * - DR-2
     - A first access to linear 0x0040_1000 needs A set in PDE 1 and PTE 1,
       both in the upper word of their 64-bit line. With a word address of
       bits 31:3 the swap compares the wrong half and fails forever, or
       overwrites the neighbour.
     - serious
     - ``l2_req_addr[31:2]``, with bit 2 choosing the word of a
       compare-and-swap and the old word returned in ``l2_rsp_data[31:0]``.
     - ``+test=walk`` with an L2 model that swaps only the addressed word,
       on pages with linear bits 12 and 22 set and clear. The message model
       holds two entries a word (``make model``).
     - pass: bench and protocol models
   * - DR-3
     - A miss reads P to F1 in cycle 5, INVLPG P clears every array in cycle 6
       and is acknowledged, and the refill at edge 7 writes P to F1 back.
     - serious
     - A broadcast marks every fill in flight stale. A stale fill answers its
       own request and writes no array, and the acknowledgement comes after.
     - ``+test=invalidate``, INVLPG and AHB flush at every cycle from 3 to 8 of a
       miss and during a walk's L2 read. The same interleavings in the
       pipeline model.
     - pass: bench and protocol models
   * - DR-4
     - A load at 0x000B_FFFC crosses from RAM (PCD 0) into a device page
       (PCD 1), and one attribute pair is wrong for half its bytes.
     - serious
     - ``rsp_<port>_pcd_next`` and ``pwt_next``, valid with ``cross``.
     - ``+test=random``, a directed crossing between pages of different
       attributes and random crossings.
     - pass
   * - DR-5
     - With ``l2_req_ready`` into a flop, a beat accepted at an edge is still
       offered in the next cycle, so a read transfers twice and the walker
       takes the wrong response.
     - serious
     - Named exception. ``l2_req_ready`` drives the request register's load
       enable, with 611 ps from either end of the north edge.
     - ``+test=random`` and ``+test=walk`` with ``l2_req_ready`` held high
       for runs and toggled at random. The B0 trial times the path with the
       L2 pins at the east end.
     - pass; B0 trial +151 ps
   * - DR-6
     - With ``hreadyout`` loaded at the address-phase edge, an IDLE waits, a
       read completes before its address is known, and the two-cycle ERROR
       cannot start.
     - serious
     - The address phase is decoded into the registered outputs, with
       2,365 ps for the path.
     - ``+test=ahb`` with protocol assertions (zero-wait OKAY on IDLE, read
       data, two-cycle ERROR while ``rst_n`` is low).
     - pass
   * - DR-7
     - ``rst_n`` falls just after an edge while the registered
       ``req_load0_ready`` is still 1. The next edge completes a transfer in
       reset, and no response ever comes. The same holds for
       ``sb_cmd_ready`` and ``l2_rsp_ready``.
     - serious
     - Each ``ready`` output is gated after its flop by the raw ``rst_n``.
     - ``+test=core_reset``, ``rst_n`` at random phases in mid-traffic. No valid
       and ready meet at an edge while it is low, and the first transfer
       after release is served.
     - pass
   * - DR-8
     - ``rst_n`` falls while an inspection read's data is held for the fabric
       side. The held register clears, the AHB read completes OKAY with 0,
       and the fabric side never sees the core reset.
     - serious
     - The held registers take no reset. ``rst_n`` is synchronised into
       ``fab_clk`` and core-domain accesses end with ERROR. After its reset
       the core side waits for the request to be low.
     - ``+test=core_reset``, ``rst_n`` over 16 core-cycle offsets around an
       inspection read, and ``+test=fabric_reset``, ``fab_rst_n`` over 16
       offsets around an AHB invalidation.
     - pass
   * - DR-9
     - The grid was sized for the whole 3%, while the core's M8 and M9 drop
       adds to it.
     - serious
     - The locked 3% from the block's M7 pins stays. The grid is designed for
       2%, and the integration notes give the core its share.
     - Sign-off ``ir`` on the routed A0 database, with the drop at or below
       2% in the run record.
     - pass: VDD 1.09%, VSS 0.88% (run a0-route-1)
   * - DR-10
     - At about 310 cells an entry, going from 32 to 48 entries adds about
       5,000 cells and about 90 ps to a lookup with about 120 ps of margin.
     - serious
     - Trial syntheses at 32 and 48 entries. The depth is the one within 24
       to 48 nearest 50,000 logic cells at which the lookup closes, else the
       planned size is corrected.
     - The two trial syntheses and placements, in their run record.
     - done: 48 entries, see Sizing in the plan
   * - DR-11
     - The macro pins were taken to be on a short side. They are on the west
       42 um side, on M4, with ``rd_out`` at its south end.
     - minor
     - The ways are mirrored in pairs around two channels and flipped north to
       south, so ``rd_out`` meets the logic band.
     - The floorplan check of the placed A0 macro row, and the slack of the
       read-data path.
     - pass: floorplan check; routed setup +163 ps at SS
   * - DR-12
     - A reset synchroniser swapped to a scan flop loses its asynchronous
       clear, and a chain that ends on a synchroniser's first stage shifts
       out a value captured from another domain.
     - minor
     - The synchronisers stay plain flops outside the swap, passed through by
       ``scan_mode``, and no chain ends on a first stage.
     - The scan script's list of unswapped flops and chain ends, the scan
       shift simulation, and sign-off ``crossings`` on the routed database.
     - pass: scan stitch, scan shift simulation, sign-off crossings

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - R2-1
     - A background (stager) walk older than an invalidation could still
       compare-and-swap a page table that software had freed.
     - Every older walk sends no further L2 access after the broadcast and is
       dropped. The acknowledgement waits for its outstanding L2 access.
     - ``+test=invalidate``, with the L2 model failing any swap into the freed
       table after the acknowledgement. The message model.
     - pass: bench and protocol models
   * - R2-2
     - A request accepted after the acknowledgement could join a stale walk.
     - Commands drain the lanes before they execute, older walks are dropped,
       and misses are served one at a time from the refreshed arrays.
     - ``+test=invalidate``, a request to the page right after the
       acknowledgement. The pipeline model.
     - pass: bench and protocol models
   * - R2-3
     - The descriptor cache returned the old descriptor after software
       rewrote the GDT.
     - Every protected-mode segment load reads the descriptor again and uses
       the cached copy only when all 64 bits match.
     - ``+test=segment``, a GDT entry rewritten and the segment reloaded
       with no invalidation.
     - pass
   * - R2-4
     - A segment load could change the base of a request accepted before it.
     - Every state-changing command waits, with request ``ready`` low, until
       every accepted request is answered. Requests accepted after its
       response use the new value.
     - ``+test=segment``, requests in flight around a segment load.
     - pass
   * - R2-5
     - A permission fault left the stale entry in place, so the retried
       access faulted forever.
     - A page-fault response drops that page in every structure and the
       page-directory cache, and marks fills in flight stale, before a retry
       can look up.
     - ``+test=invalidate``, a stale read-only entry, the PTE made writable
       with no invalidation, and a retried store that must succeed.
     - pass
   * - R2-6
     - An AHB write in the first cycle after the fabric reset could be
       acknowledged and lost.
     - The address phase is captured in flops that the synchronised fabric
       reset does not clear, and the slave serves it once its own reset ends.
       Since 1.1 the first cycle in which a master may start is the one after
       edge R+1 (RR-1), so the phase is taken at R+2.
     - ``+test=fabric_reset``, an INVLPG or FLUSH taken at R+2, which must
       take effect, and the fault ``r2_6_window_access_dropped``.
     - pass

Review of the signed-off A0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - A0-1
     - Four mutants survived: a page-directory valid bit stuck at 1, the
       AHB FLUSH bit-0 path, a stager clear-mask bit and a crossing's
       prefetch hint. A directory cache that hits an invalid entry returns a
       wrong frame.
     - Directed cases for the first, second and fourth. The two that
       survive can change nothing at the pins, by the reasoning in the
       release record.
     - ``directory_lines_after_flush`` and ``crossing_walks_once_stale``
       (``+test=walk``), ``descriptor_cache_drops`` (``+test=segment``);
       sign-off ``mutants``.
     - pass, 28 of 30 caught
   * - A0-2
     - A segment load without a cached descriptor answered 4 cycles after
       the read in Verilator and 5 in the four-state simulator.
     - The bench rounded the measured gap twice, so an exact 4-cycle gap was
       a tie; it now counts edges. The specification states 4 cycles, and 3
       with an equal cached copy.
     - ``+test=segment`` in both simulators and sign-off ``gatesim``, checked
       exactly.
     - pass
   * - A0-3
     - Hold repair added 5,195 buffers for 9,091 registers.
     - Chains by clock-gate group, a 20 ps skew bound, delay cells and no
       double margin. Clocking SRAMs and input registers earlier was tried
       and dropped, since it broke the 80 ps skew target.
     - Run a0-route-3, hold cells by class before and after.
     - 2,840 cells
   * - A0-4
     - The AHB slave drove ``hreadyout`` high in reset only from the third
       ``fab_clk`` edge after power-up.
     - The specification states each reset's minimum assertion (``rst_n`` 1
       ``clk`` edge, ``fab_rst_n`` 3 ``fab_clk`` edges) as a requirement on
       the system.
     - Every bench run powers up with exactly the minimum, with core and
       fabric resets of exactly that length in mid-traffic.
     - pass
   * - A0-5
     - CI did not run coverage, and ``make signoff`` ran no own script.
     - CI runs ``--only coverage``. ``make signoff`` runs both revisions'
       whole sign-off and the own scripts, and fails if any fails.
     - CI, and the release run of ``make signoff``.
     - pass
   * - A0-6
     - No sign-off run showed that the bench still catches the review's
       findings.
     - A ``[[fault]]`` entry for each finding whose test is in the bench.
     - Sign-off ``faults`` at every whole run of A0; DR-3 needed a new
       directed case in ``+test=walk``.
     - pass, 14 of 14

Review of the reset change
--------------------------

The specification of transfers offered during a reset (interface
specification, Resets alone) was reviewed twice against the requirements by
reviewers who had no part in the change and read neither RTL nor bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - RR-1
     - A master whose HTRANS follows its reset combinationally offers a FLUSH
       taken at R+1. It gets a zero-wait OKAY and the FLUSH never runs,
       although AHB-Lite lets a master start then.
     - None in the RTL. The registers see the pin only through the
       synchroniser, so they are in the same state at every edge of the reset
       up to R+1; serving R+1 would need ``hreadyout`` forced by the raw pin
       and the read data kept from the address phase. The release rule
       (first phase at R+2) is stated as narrower than AHB-Lite in the
       specification and the integration notes.
     - ``held_through_fabric_reset`` from R+1 in ``+test=fabric_reset``:
       no effect; the bench's master starts after R+1.
     - pass, rule stated
   * - RR-2
     - A master or interconnect not reset by ``fab_rst_n`` sees a read in
       wait states end with OKAY and 0, or an ERROR cut to one cycle, when
       the pin falls.
     - ``fab_rst_n`` is stated as the HRESETn of the interconnect and of
       every master that can select the slave.
     - Stated only; a master outside the reset is not modelled.
     - stated
   * - RR-3
     - A request or sideband command accepted just before ``rst_n`` falls gets
       no response, against the one-response rules.
     - The load-store unit and the sideband sender must take ``rst_n``, and
       the one-response rules hold between core resets.
     - ``+test=core_reset``, resets in mid-traffic.
     - pass
   * - RR-4
     - A core-domain access taken at R+2 while a command handed before the
       fabric reset still runs in the core could take that command's
       acknowledge.
     - The crossing's request flop is cleared only by the core reset, so a new
       command waits until the handshake is idle. The specification now says
       so, and that STATUS bit 1 reads 1 until then.
     - The DR-8 sweep in ``+test=fabric_reset`` resets across a running
       INVLPG or FLUSH; an access at R+2 while the command still runs is not
       a directed case.
     - open
   * - RR-5
     - "Handed to the core" was undefined, so a FLUSH whose data phase a
       fabric reset ends could both act and not act.
     - Defined as the edge at which the crossing request rises, with the
       outcome on each side of it, and the ordering of such a command.
     - The DR-8 sweep in ``+test=fabric_reset``.
     - pass
   * - RR-6
     - ``rst_n`` low across one edge, falling just before it, can leave a
       ready flop high for a cycle after the pin rises, so a request is
       taken while the lanes are still in reset and dropped.
     - The minimum assertion of ``rst_n`` becomes two edges of ``clk``.
     - Every run powers up with exactly two edges, and core resets in
       mid-traffic last exactly that long.
     - pass
   * - RR-7
     - A core-domain access taken at the third ``fab_clk`` edge after
       ``rst_n`` rises can get ERROR if the synchroniser misses the first.
     - Edges F1 and F2 get ERROR, F3 either, F4 and later are served; every
       edge number may come one edge later when a pin rises inside the setup
       time.
     - ``ahb_in_core_reset`` in ``+test=core_reset``: ERROR at F2, OKAY at
       F3 with a release that meets setup.
     - pass
   * - RR-8
     - The response outputs could show a valid at an edge at which ``rst_n``
       is low, and ``sb_cmd_valid`` had no exception for the sender's reset.
     - Neither carries a transfer while ``rst_n`` is low, and the sender may
       drop ``sb_cmd_valid`` in its reset.
     - Stated only.
     - stated
   * - RR-9
     - A phase taken at R+1 could be answered with ERROR from a flop on the
       raw pin.
     - Not adopted: a flop on the raw pin is a first synchroniser stage that
       feeds logic. The master's rule is repeated in the AHB-Lite section.
     - As RR-1.
     - rule stated

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - G-1
     - A NONSEQ write to FLUSH or INSPECT_INDEX offered in mid fabric reset
       and held to the release was performed after the release.
     - RTL 1.1: a data phase acts only if the synchronised fabric reset is
       high in its first cycle, and the response outputs are held at a
       zero-wait OKAY while it is low. Functional ECO on both routed
       databases.
     - ``held_through_fabric_reset`` and ``core_ports_in_fabric_reset``
       (``+test=fabric_reset``), ``held_through_core_reset`` and
       ``ahb_in_core_reset`` (``+test=core_reset``); fault
       ``g1_reset_transfer_served``; runs a0-eco-1.1 and b0-eco-1.1.
     - closed: whole sign-offs of A0 1.1 and B0 1.1 passed (a0-eco-1.1,
       b0-eco-1.1) and at the release bars (a0-release-1.1,
       b0-release-1.1); the fault caught in each
   * - G-2
     - A walk whose miss began before a page-fault broadcast, and split
       descriptor reads (torn, after an error, wrapping), were unstated.
     - Stated with no RTL change (interface specification, Paging and
       Sideband).
     - ``fault_beside_walk`` (``+test=invalidate``), ``split_read_rewritten``,
       ``descriptor_table_wrap`` and the first-read error counts
       (``+test=segment``); faults ``g2_pde_fill_ignores_stale`` and
       ``g2_descriptor_no_wrap``.
     - closed: bench passed and both faults caught in a0-eco-1.1,
       b0-eco-1.1 and both release-bar runs
   * - G-3
     - Release 1.0 signed off at the default seed only.
     - A whole sign-off of each 1.1 revision at another seed.
     - Runs a0-seed-1.1 and b0-seed-1.1; the same draw again after the new
       bench cases (record of the second seed).
     - closed: DRC clean on 47 other windows; the draw left 10 mutants
       alive (80%, bar 85%), seven now caught by new cases and three with
       equivalence reasoning; the whole runs at that seed then passed on
       both revisions (29 of 30 and 18 of 20; a0-seed2-1.1, b0-seed2-1.1)
   * - G-4
     - The timing models count from the ``clk`` pin, so a port slack in them
       reads differently from the block's.
     - The integration notes give the insertion of ``clk`` and ``fab_clk``
       per corner and how the models relate to it.
     - ``make clock-insertion`` on the routed 1.1 databases, with the
       parasitics of a0-release-1.1 and b0-release-1.1.
     - closed: both measured, in the integration notes (Clocks, Insertion
       delay); the layout tool cannot write the latency into the models

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - F-1
     - Sign-off's ``rtl`` check leaves one of 28,156 compare points,
       ``u_desc_cache.u_tag.u_macro/wd_in[0]``, undecided and rests it on
       random cycles.
     - None. The point is the tag word's parity over 103 terms, which
       synthesis grouped in its own order, and the check's solver stops at
       3,000 conflicts where about 20,000 are needed. No register moved, so
       ``[[retimed]]`` would be untrue, and ``patience`` does not raise the
       limit.
     - ``signoff run ... --only rtl`` on A0 1.1, the same solver on the
       leftover miter by hand, and the equivalence checker on the routed
       A0 1.1 and B0 1.1 netlists (run record of release 1.2).
     - cause recorded; proved equal by the equivalence checker
   * - F-2
     - The 1.1 targets entered the release-1.0 sub-make unless told
       ``--assume-old``.
     - The sub-make runs from a content stamp over the files that the 1.0
       build reads, and the 1.1 stamps depend on its result file.
     - ``make release-1.2`` and ``make release-1.1-check`` (checksums of
       the 1.1 final DEF and netlist).
     - closed
   * - F-3
     - A failing bench run exits 0, so a make target that runs the bench
       passes on a failing run.
     - ``make bench-run`` and ``bench-runs`` pass only on exit 0 with a
       ``BENCH PASS`` line and no ``BENCH FAIL``.
     - ``make bench-run-cases`` (in CI): a fault patch, a bench without its
       ``BENCH PASS`` line and a run cut short all fail.
     - closed
   * - F-4
     - B0 1.2's ``[frozen]`` start was B0 1.1, so ``frozen_changed_pct``
       counted the flavour swap (9,625 cells, 17.6%) and not the late change
       against A0, and B0 1.2 could not pass the release bars. Release 1.1
       had the same start one release back, so its goal read only the
       functional ECO (43 cells).
     - The start is A0 1.2's final DEF with release 1.0's keep list. The
       swap's proof from B0 1.1, with every layer, runs as a configuration
       of its own (``signoff/minuet_mmu_b0_swap.toml``, ``--only frozen``).
     - b0-1.2b (whole run, 0.90%), b0-swap-1.2 (25 of 25), and the clean
       run b0-clean-1.2b at the release bars.
     - closed

1 GHz speed grade
-----------------

The plan's section on the grade went to a reviewer with the requirements and
the grade's limits, and nothing else. S-1 to S-5, S-8 and S-12 were raised as
faults, the others as remarks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - S-1
     - The case for a layout of its own rested on the claim that the swap
       would find almost no room on B0 1.1, which has only 346 endpoints under
       100 ps at 1 GHz.
     - The plan argues from the routed trial: 114.2 ps against 6.4 ps, no
       endpoint under 100 ps, and twelve B0 1.1 endpoints under the swap's
       guard. The swap was also tried on B0 1.1 at the grade's constraints
       and guard, to compare leakage.
     - ``make grade-probe``; the trial 1ghz-route-trial; the swap trial of
       B0 1.1 (run record of the grade).
     - closed: the swap stops on B0 1.1, whose lane-1 path into
       ``la_next_vpn[19]`` falls below the guard with no swapped cell on it
   * - S-2
     - Hold at FF was carried over from B0's frozen tree, while the grade has
       a new tree, placement, chain order and more SLVT.
     - Hold is judged on the grade's own database, in both modes at FF,
       before and after the swap. Inputs and outputs keep a minimum outside
       delay of 0 ps.
     - Sign-off's ``slack`` check on the trial and on release 1.3.
     - closed: +9.7 ps at FF on the trial, +12.3 ps in both modes on
       release 1.3 (1ghz-1.3)
   * - S-3
     - The trial stopped at detailed placement and so showed no closure.
     - The trial was carried through the tree, routing and finishing, and
       the plan gives the routed figures.
     - 1ghz-route-trial (``signoff run --only`` timing, power and drop).
     - closed: setup +114.3 ps at SS
   * - S-4
     - Leakage had no figure before and after the swap.
     - Standard-cell leakage at SS, TT and FF before and after the swap,
       beside B0 1.1 and B0 1.2, and the Vt mix after it. SS is the kit's
       hottest corner (100 C); FF is at 0 C.
     - ``scripts/check_leakage.py`` in ``make release-1.3``.
     - closed
   * - S-5
     - The 15 ps guard was not derived in full, and it was not said whether
       it covers checks other than register setup.
     - The plan gives the sum (12.3 ps), the rounding and why no ECO margin
       is kept. The swap's slack is the worst of every maximum-delay check,
       bounds, recovery and gating included. The timing of our own tool
       and sign-off's are compared again on the grade.
     - ``vt_check`` after the swap against the whole sign-off of release
       1.3.
     - closed: 15.0 ps against sign-off's 15.5 ps on 1ghz-1.3
   * - S-6
     - The budget table left out the response inputs and merged the shift
       mode's budgets with AHB-Lite's.
     - The response ports are all outputs, so that share binds nothing. The
       table gives AHB-Lite and shift mode their own rows.
     - Sign-off's ``sdc`` check of the grade.
     - closed
   * - S-7
     - The shared SDC now depends on ``CLK_PERIOD_PS``, so A0 and B0 could
       change, and 47.7% of 1 ns is not exact in floating point.
     - At 1,176 ps the SDC writes the same constraints as before (3,218
       lines of ``write_sdc``, identical). The release checksums of 1.0 to
       1.2 must hold on a rebuild.
     - ``make release-1.1-check release-1.2-check`` in the clean run;
       sign-off's ``sdc`` check of the grade.
     - closed: ``sdc`` passed on the trial and on 1ghz-1.3; the 1.0, 1.1
       and 1.2 checksums held in the clean run of 31084d0
   * - S-8
     - The ``rst_n``-to-ready bound of one period would let ready fall after
       the sender's edge.
     - None needed. The bound ends at an output port, and the timer takes
       its output delay off the bound: the ready outputs must fall within
       600 ps of ``rst_n`` at 1 GHz (1,000 less 400), ``l2_rsp_ready``
       within 549 ps. Recovery and removal are in sign-off's ``slack``.
     - ``make grade-probe`` (required times 600.0 and 549.0 ps); the trial.
     - not a fault
   * - S-9
     - The drop estimate assumed the power and counted VDD alone.
     - Sign-off's ``ir`` check at the 1 GHz workload with the scaled SRAM
       power, per rail.
     - 1ghz-route-trial and 1ghz-1.3.
     - closed: 1.28% VDD, 1.04% VSS at 45.0 mW on release 1.3
   * - S-10
     - The synchronisers lose 176 ps of resolution time.
     - None. The kit's Liberty gives no resolution constant, so no MTBF
       figure can be computed here. The synchronisers stay as two flops with
       nothing between them.
     - Sign-off's ``crossings`` check of the grade.
     - open, listed
   * - S-11
     - A new tree changes the insertion delay that the core balanced for B0.
     - The grade's views and the integration notes give its insertion per
       corner.
     - ``make views-1ghz``, ``make clock-insertion`` on release 1.3.
     - closed
   * - S-12
     - The SRAMs have typical views only, and binding paths end on them.
     - Their arcs and checks are derated 10% either way in the SDC, as in
       B0, and sign-off marks such paths as estimates.
     - Sign-off's ``slack`` check.
     - closed

Release 1.4: spare cells and CONTROL
------------------------------------

The plan's section on spare cells and metal-only changes and the interface's
CONTROL text went to a reviewer with the requirements, and nothing else. T-1 to
T-6 were raised as faults, the others as weaknesses or notes. The state is that
of the release 1.4 run record, on the layouts of commits e2278d1 (A0, the
grade) and 4555980 (B0).

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 24 8

   * - No.
     - Case
     - Fix adopted
     - Test or run
     - Result
   * - T-1
     - Spare reach at 1 GHz: one gate and 80 um of wire was asserted to cost
       under 50 ps; the aim averaged towards the CONTROL flops.
     - Gates on a D pin aim at their register and are mapped first; register
       outputs are read from their copy with most slack, through a spare
       inverter off the critical branch where every same-value copy has under
       100 ps; late inputs go on the last gate; CONTROL nets pull no aim. The
       80 um reach stands. The paths through the change are held to 25 ps
       (15 ps on the grade) by ``eco/change_paths.tcl``.
     - Own timing of each change (run record): A0 +18.7 ps, B0 +18.8 ps, the
       grade +10.8 ps (from -38.6 ps at the first change and +8.5 ps at
       1540eba, which missed the own 10 ps on an untouched lane path through
       coupling); paths through the change 147.8, 101.6 and 18.9 ps. Since
       e2278d1 spare flops take only leaves with slack to spare, tie nets are
       short, and an edit's nets are routed first without timing.
     - closed
   * - T-2
     - B0's spares may stand in other sites than A0's, and the 4% late-change
       limit is only reported.
     - None needed: the islands' centres come from registers that B0's ECO
       did not move, and the spares stand in the same sites. The own script
       holds B0 against A0 at 4% as a pass or fail.
     - ``eco/changed_cells.py`` A0 1.4 against B0 1.4: 492 cells, 0.89%, no
       spare among them; sign-off's ``frozen_changed_pct`` 0.896% (b0-1.4e).
       Since e2278d1 each level chooses its spare flops' leaves by its own
       slack: B0's first whole run of that commit (b0-1.4d) failed
       ``frozen`` clock_tree on ten spare flops. B0's base now takes A0's
       leaves where they qualify on B0; two command-island flops do not, and
       are listed under B0's frozen exceptions with the reason.
     - closed
   * - T-3
     - The bases and changes are judged by sign-off subsets only.
     - Each 1.4 level is signed off in a whole run by ``make signoff``; the
       bases get their ``frozen`` run there, and A0's base was judged by a
       subset with DRC, LVS, timing and electrical.
     - Base subsets: A0 and B0 11 passed each, the grade 10 (clocks failed).
       Whole runs with the record: a0-1.4d and b0-1.4e PASS (30 passed); the
       grade's 1ghz-1.4e FAIL on clock slew at TT.
       A clean checkout of a7136e9 passed A0 and B0 at the release bars and
       found the own scripts failing on every 1.4 level (scan, skew), mended
       in 1540eba.
     - open: no clean-checkout release run of e2278d1 and 4555980 (the grade
       fails sign-off's clock slew; clean-1.4c rebuilt every layout with its
       checksums)
   * - T-4
     - The CONTROL flops are in no scan chain and are unknown in capture.
     - The change puts each CONTROL flop into the chain of the nearest chain
       flop on its clock leaf, by pins alone, and writes the new chain list.
       Unused spare flops stay out of the chains and the own scan checks
       count them apart; a used one out of a chain still fails them.
     - Scan shift of A0 1.4 and B0 1.4: 20 chains (chain 7 with 474 flops at
       e2278d1), PASS; the layout of a7136e9, with the CONTROL flops out of
       the chains, fails both scan checks.
     - closed
   * - T-5
     - A write whose data phase a fabric reset cuts: whether it executes, and
       with which data; the read rule spoke of a completed write.
     - The interface states that it executes if the crossing request rose
       before the reset, with the data held when it rose, and that a read
       returns the last executed write.
     - Bench, ``fabric_reset``: a 16-offset sweep of ``fab_rst_n`` across a
       write reaches both outcomes and reads back what happened.
     - closed
   * - T-6
     - The walk bound after a set ignored a busy walker, and a FLUSH might
       answer before a late walk.
     - A lookup's walk request lasts one cycle and a busy walker drops it;
       no command executes before E+4, so a FLUSH's invalidation drops a walk
       started by then. The interface says both.
     - Walker model (``make model``), and the bench's FLUSH and INVLPG after
       a set with a background walk's read held.
     - closed
   * - T-7
     - A HINT_FAR read may outlive its response.
     - The loader's change acts only in PREP; an issued read completes and
       fills before the response. The interface says so.
     - Bench, ``ahb``: HINT_FAR with each value of CONTROL.
     - closed
   * - T-8
     - Cycle E cannot be seen at the pins.
     - The interface bounds E by the write's address phase and response.
     - The bench checks from the response on, with one cycle of slack.
     - closed; "no other command before E+4" has no check
   * - T-9
     - A write pending at a core reset.
     - The interface: it gets ERROR and never executes.
     - Bench, ``core_reset``.
     - closed
   * - T-10
     - Byte and halfword writes; a sideband command against a CONTROL write.
     - The interface: ERROR for other sizes and addresses; free order with a
       sideband command.
     - Bench, ``ahb`` (sizes and 0x01D to 0x01F).
     - closed
   * - T-11
     - Spare flops on clock leaves shift those leaves' sinks; new short paths.
     - Measured: hold at FF unchanged. The first bases hung two spare flops
       on leaves that also drive clock gates, and the own skew check failed
       (151 ps); a spare flop now takes only a leaf that drives flops alone,
       whose registers keep 40 ps of setup and 20 ps of hold slack, at most
       two to a leaf (twelve on one leaf of the grade gave 73.9 ps).
     - Own skew check of ``clk`` at SS on the whole runs' parasitics: A0 1.4
       64.9 / 68.5 ps, B0 1.4 65.7 / 68.5 ps, the grade 1.4 61.8 / 63.4 ps; at
       most 80. Sign-off's clock slew failed on the grade 1.4 at TT (60.97 ps,
       limit 60) at two lane spare flops on a leaf 77 um away. In release 1.5
       an island whose leaf driver is over 60 um away clocks its flops
       through a spare BUFx12f tapped near it (the grade's lanes): 1ghz-1.5
       passed ``clocks``, and the own skew check read 73.1 / 77.7 ps at SS.
     - closed
   * - T-12
     - RVT-only lane spares at 1 GHz.
     - None: CONTROL uses no lane spare.
     - none
     - open, listed
   * - T-13
     - 24 inputs on one TIELO, and each change rerouting it.
     - Since e2278d1 12 inputs of neighbouring spares to a TIELO near them,
       for shorter tie nets (the grade's command-island tie nets had taken
       3 ps from a lane path); tie nets are constant, and sign-off's
       electrical check passed on them.
     - A0 base and A0 1.4 fixed electrical (13 of 13).
     - closed
   * - T-14
     - Spare leakage not computed from the library.
     - Computed per cell: +0.3% at SS, TT and FF on each level, at most 1%.
     - ``leakage.txt`` of each base.
     - closed
   * - T-15
     - IR drop where fillers are taken out.
     - The fillers are plain fillers, no decap; IR is judged by sign-off.
     - A0 1.4 whole run: ``ir`` passed.
     - closed for A0
   * - T-16
     - Arithmetic of the plan (INV 48, B0's added cells, release 1.1's 36).
     - Mended in the plan.
     - none
     - closed
   * - T-17
     - Greedy mapping; a stop must leave nothing applied.
     - The mapping ends before any edit; ``make spares-cases`` shows a gate
       with no spare and a spare used twice stop with no database saved.
     - ``make spares-cases`` at 1540eba: both stop with the expected message
       and no database saved.
     - closed
   * - T-18
     - Prove the change with CONTROL at 0 equal to the release.
     - Not done. With CONTROL at 0 the block still differs from the release
       at one offset (0x01C answers OKAY), so the proof needs that offset
       held out as a constraint. Release 1.5 lays out CONTROL from the RTL,
       and each final netlist is proved equal to that RTL.
     - ``make release-1.5-equiv``: three netlists EQUIVALENT.
     - closed by release 1.5, not done for 1.4
   * - T-19
     - The RTL change as a patch that make applies.
     - ``eco/rtl_1.4.patch``, reversed to rebuild releases 1.0 to 1.3.
     - ``make release-1.2-check release-1.3-check``: checksums held.
     - closed
