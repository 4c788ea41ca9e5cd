Release 1.2 of B0: the late change judged against A0 1.2
========================================================

The first whole runs of release 1.2 left B0 1.2 open on one goal. Its
configuration started ``[frozen]`` at B0 1.1, so ``frozen_changed_pct``, which
counts cells added, removed, resized and moved against that start, read the
flavour swap itself: 9,625 of 54,781 cells, 17.6% against a limit of 4%. The
late-change terms count B0 against the routed A0 that it derives from. The
start had been right at release 1.0 (A0's final database) and moved to B0's
previous release at 1.1, where the goal read only the functional ECO.

Fix
---

B0's configuration now starts ``[frozen]`` at A0 1.2's final DEF and keeps
what release 1.0's B0 configuration kept: the clock tree, the logic, the ports,
the outline and every pin but the L2 group, which the late change moves. The
proof that the swap kept B0 1.1's layout moved to a configuration of its own,
``signoff/minuet_mmu_b0_swap.toml``, which runs the ``frozen`` check alone
from B0 1.1 with every place and every layer and via from M1 to M9 kept
(``make signoff`` runs it after B0's whole run). The pending row went. Neither
layout changed: the 1.2 DEF and netlists kept their checksums, which are now
committed (``eco/release_1.2.sha256``, ``make release-1.2-check``).

.. list-table:: B0 1.2 against its starts
   :header-rows: 1

   * - Run
     - Start
     - Added
     - Removed
     - Resized
     - Moved
     - Result
   * - b0-1.2 (before)
     - B0 1.1
     - 0
     - 0
     - 9,625
     - 0
     - ``frozen_changed_pct`` 17.57, open
   * - b0-1.2b
     - A0 1.2
     - 133
     - 145
     - 50
     - 167
     - ``frozen_changed_pct`` 0.9036, pass
   * - b0-swap-1.2 (``--only frozen``)
     - B0 1.1
     - 0
     - 0
     - 9,625
     - 0
     - 25 of 25 items passed, every layer unchanged

The own script (``eco/changed_cells.py``, ``changed_from_a0.txt``) counts 492
cells against A0 1.2, where sign-off counts 495. Three cells were both resized
and moved. The script counts each of them once, as resized (50 resized and
164 moved), while sign-off counts each in both figures (50 resized and 167
moved). The script also divides by A0 1.2's 54,793
cells and sign-off by B0 1.2's 54,781 placed cells, so both read 0.90%.

Runs
----

b0-1.2b is the whole sign-off of B0 1.2 with the record, at commit 7a424d3,
on the layouts of b0-1.2: SIGNOFF PASS, 30 passed. Its ``frozen`` check passed
6 of 6 items, with the 164 pin changes of the L2 group allowed by the
exception. The ``record`` check renewed ``runs/signoff.csv``, where
``cells_added_removed`` and ``cells_swapped`` of the swap's goals left B0 and
``frozen_changed_pct`` became 0.9036. Setup, hold, leakage and power are those
of b0-1.2 (+25.5 ps at SS, +13.5 ps at FF, 1.049 and 38.90 mW at TT).

    PASS  frozen       6 of 6 items passed, 267 s
            note: pins: frozen.except allows 164 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS minuet_mmu_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

b0-swap-1.2 ran ``signoff run signoff/minuet_mmu_b0_swap.toml --only frozen``
on the same layout:

    PASS  frozen       25 of 25 items passed, 147 s
    figures: cells_added=0 cells_removed=0 cells_resized=9625 cells_moved=0 nets_rerouted=0
    SIGNOFF PARTIAL minuet_mmu_b0_swap (not signed off): 1 passed; not run: ...

Release bars
------------

One ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6dcba95, with
``build/`` empty, rebuilt release 1.0 and 1.1 of both revisions against their
checksums, made 1.2 by the swap and signed off both (a0-clean-1.2b,
b0-clean-1.2b). ``make release-1.2-check`` in the same checkout then found
the 1.2 DEF and netlists equal to ``eco/release_1.2.sha256``.

    SIGNOFF PASS minuet_mmu: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS minuet_mmu_b0: 31 passed; not applicable: antenna, rebuilt, levels
    own scripts on build/minuet_mmu_b0_1.2: passed
    PASS  frozen       25 of 25 items passed, 112 s
    signoff: A0 1.2 and B0 1.2 signed off, own scripts passed

``lock`` passed (3 of 3) in both runs. The ``rtl`` check of both still rests
one compare point on random cycles (F-1 of the design review).
