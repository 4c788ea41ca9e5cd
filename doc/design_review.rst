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
     - The locked 3% from our M7 pins stays. The grid is designed for 2%, and
       the integration notes give the core its share.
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
     - ``+test=fabric_reset``, an INVLPG or FLUSH in the first cycle after
       ``fab_rst_n`` rises, which must take effect.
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
