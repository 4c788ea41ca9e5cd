Minuet-MMU release 1.0
======================

Release 1.0 delivers both revisions of the Minuet-MMU hard block to core
integration: A0 with the base port budgets, and B0, the timing ECO on the
routed A0 that moves the L2 port to the east end of the north edge for the
core's B0 floorplan and meets the B0 request and response budgets.

Release 1.1 (open)
------------------

Release 1.1 changes one function on both revisions and settles two gaps of the
specification. It is not signed off yet; this section says what was run, and
the sections after it keep the figures of release 1.0 for comparison.

- The change. An AHB-Lite transfer that a master offers while ``fab_rst_n`` is
  low, and holds to the release, was performed after the release in 1.0. In
  1.1 a data phase acts only if the synchronised fabric reset is high in its
  first cycle, an ERROR whose first cycle fell in the reset gets no second
  one, and while the synchronised reset is low the response outputs show a
  zero-wait OKAY with read data 0 (RTL commit 416e3cd). The interface
  specification's tables give, for every input port and each reset alone,
  what a transfer offered during the reset gets, and the system's rule for the
  release of ``fab_rst_n``. The 1.0 listed miss "an AHB transfer offered while
  ``fab_rst_n`` is low" is closed by it.
- The gaps. A walk whose miss began before a page-fault broadcast may cache
  its page-directory entry only if the walker read it after the broadcast; the
  two reads of a split descriptor need not be consistent, no second read
  follows an error on the first, and a table wraps modulo 2^32. No RTL change
  was needed; the bench tests each statement, and two faults put the other
  behaviour back. The 1.0 listed misses on the page-directory cache across a
  broadcast and on split descriptor reads are closed by these statements and
  tests.
- The ECO. Each revision's routed 1.0 database, rebuilt byte for byte from the
  committed files (``make release-1.0``), gets the change by query
  (``make release-1.1``): on each, 3 cells added, 4 removed, 36 resized and
  none moved, 43 of 54,794 standard cells (0.08%); 88 nets routed again; the
  clock tree, macros, grid, pins and outline held. B0 1.1 is B0 1.0 with the
  same ECO, 445 cells (0.81%) from A0 1.1. The cells, nets and their RTL lines
  are in the run record of release 1.1.
- Not yet done: see the README's status and the run record of release 1.1 for
  which sign-off runs ended, and with what.

Contents
--------

- RTL (frozen at commit 67f0b94), testbench, reference model and protocol
  models.
- Constraints by mode, the synthesis script, the layout stages in ``flow/`` and
  the ECO stages in ``eco/``, which rebuild both routed databases with
  ``make signoff`` from a clean checkout.
- Sign-off configurations of A0 (``signoff/minuet_mmu.toml``) and B0
  (``signoff/minuet_mmu_b0.toml``), with the locked limits.
- The hand-off views, built by ``make views views-b0``: GDS, DEF, LEF abstract,
  netlists, SPEF and Liberty at SS, TT and FF, and the SDC of each mode. The
  integration notes describe them.
- The B0 ECO script and its changed-cell count.

Figures of the release run
--------------------------

The release run, one ``make signoff`` from a clean checkout of commit fc07a6f,
is recorded in ``runs/signoff.csv`` and in the run record of the clean release
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run a0-release)
     - B0 (run b0-release)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - worst setup, SS / hold, FF
     - +125.8 / +13.5 ps
     - +116.1 / +13.5 ps
   * - clock skew, SS (own script)
     - 68.5 ps
     - 68.5 ps
   * - standard cells, hold cells
     - 54,794, 2,840
     - 54,782, 2,833
   * - utilisation, SLVT share
     - 58.2%, 10.3%
     - 58.2%, 10.2%
   * - static IR drop, VDD / VSS
     - 1.09% / 0.88%
     - 1.09% / 0.88%
   * - power at the workload, TT
     - 38.9 mW
     - 39.0 mW
   * - ECO changed cells
     - -
     - 445 of 54,794 (0.81%)
   * - translations per cycle, hit latency (2, 3 operands, unified)
     - 4.0; 4, 4, 7 cycles
     - 4.0; 4, 4, 7 cycles
   * - mutants, coverage
     - 28 of 30, 20 of 20; 99.5% lines, 99.3% branches
     - same
   * - design-review faults caught
     - 14 of 14
     - 14 of 14

Known limitations
-----------------

- The SRAMs have typical views only. Their timing is derated twice as far as
  the cells', and every figure that rests on them (SRAM paths, macro power, IR
  drop) is an estimate.
- The timing models have no arcs from the reset pins to the synchronisers; the
  core treats ``rst_n`` and ``fab_rst_n`` as asynchronous. They count the
  outside delays from the clock pin, where the block's sign-off counts them
  from the tree's mean arrival.
- The descriptor cache saves at most one cycle a segment load, since every load
  reads its descriptor again.
- Misses to the same page are served one after the other, the second hitting
  the entry the first one cached, rather than joined into one walk.
- GDTR and LDT bases are physical, the block never sets a descriptor's accessed
  bit, background walks never set A or D, and ``sb_cmd_ready`` waits for
  ``sb_cmd_valid``.
- The minimum reset lengths (``rst_n`` 1 ``clk`` edge, ``fab_rst_n`` 3
  ``fab_clk`` edges) are requirements on the system.

Listed misses
-------------

- Two mutants survive the bench. One (the non-global flush term with FLUSH
  bit 0) is equivalent; the other (bit 3 of the stager's clear mask) can only
  differ for requests that the specification lets use either translation. The
  reasoning is in the run record of the first release runs (2026-12-21).
- A variant of review row DR-3, the walker's directory-cache fill ignoring the
  stale mark, passes the bench: the PDE it caches was read after the broadcast,
  and the specification allows a later access to use either the old or the new
  entry after a table change without invalidation.
- A walk whose miss began before a page-fault broadcast but whose walker
  started after it caches its PDE in the page-directory cache. Whether that
  counts as a fill of the faulted page, which must not be cached, is not
  settled in the specification; the bench case for DR-3 changes only the PTE
  and so does not meet it.
- A walker read or compare-and-swap can fall between the two reads of a
  descriptor that a table base not divisible by 8 splits, and the bench makes
  it happen. A descriptor that another agent rewrites in that window is read
  half old and half new. The specification does not say whether a split read
  must be consistent, and the bench does not test it. Whether a second read
  follows an error on the first, and a table that wraps past address
  0xFFFFFFF8, are not stated either and are not checked.
- An AHB transfer offered while ``fab_rst_n`` is low would be served as if it
  came in the first cycle after release. AHB-Lite forbids it, so it is not
  tested.
- Hold repair still adds 2,840 cells. The input registers take one or two
  delay cells each, since their budget allows a minimum input delay of 0.
