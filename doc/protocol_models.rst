Protocol models
===============

The walker's L2 reads and compare-and-swaps, the invalidation rules with stale
fills, the refills and the next-page stager are checked in two Murphi models
before the walker and invalidation RTL is written. ``make model`` generates the
verifiers with rumur, compiles them with ``gcc -O2 -mcx16`` and runs them on 4
threads. ``make model-faults`` runs the broken variants, each of which must
fail. Neither target runs in CI. The build products are placed in
``build/model/``.

Message model
-------------

``model/walker.m`` exchanges messages between the walker, the L2, the software
of this core and another core. A message that a state does not expect is an
error.

- Memory holds one page-directory word with PDE 0 and PDE 1, and two page-table
  words with two PTEs each. Address bit 2 picks the entry within a word. An
  entry has P, A, D, R/W and, for a PDE, the table it points to.
- The walker reads the PDE through the page-directory cache (one entry per PDE,
  filled only with P=1 and A=1), reads the PTE, checks P and R/W, sets A in the
  PDE and then A (and D for a store) in the PTE with a 32-bit compare-and-swap,
  and restarts from the PDE when a compare fails.
- The L2 request is offered, accepted and answered, with one request at a time.
  The L2 performs the read or compare-and-swap when it accepts it.
- A lane miss starts a demand walk. A lane may also give a next-page hint,
  which the miss unit holds, one at a time, until it starts a stager lookup. The
  lookup ends as a hit or starts a background walk of any of the three pages,
  when the walker and the lane are idle and no command is in progress. A lane
  miss drops a lookup and a running background walk.
- Software sets and clears CONTROL bit 0 at any time outside a command, also
  while a lookup or a background walk runs. Setting the bit drops the held hint,
  and no hint is taken while it is set. A lookup or walk under way goes on.
- Software retires table 0 (PDE 0 is pointed at table 1 or cleared), issues
  INVLPG, waits for the acknowledgement and then releases table 0.
- The other core may write two entries at any time (set A, set A and D, clear
  A and D, toggle R/W).

The model runs three walks over three pages (PDE 0 with PTE 0 and PTE 1, and
PDE 1 with PTE 1, the case of the design review's compare-and-swap finding).

A CONTROL write is one step, which stands for cycles E and E+1 of the
specification. A lookup that the held hint starts in cycle E+1 is, for the
model, the same as one started before the write. The next command executes in
cycle E+4 at the earliest, so the hint has been dropped by then. The INVLPG of
the model drops a background walk and a lookup as FLUSH does, so it also stands
for the FLUSH that follows a CONTROL write.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - How
   * - No access to a table after its release was acknowledged
     - Assertion when the L2 accepts a read or compare-and-swap
   * - A compare-and-swap changes only its own entry
     - The neighbouring entry is compared before and after
   * - A compare fails only because its entry was written
     - A flag per entry, set by writes of others, cleared by the walker's read
   * - A before D, PDE before PTE
     - Assertions when the walker offers a compare-and-swap
   * - Every walk ends and software gets its acknowledgement
     - Liveness: a quiet end state is reachable from every state
   * - One L2 request at a time, and no unexpected message
     - Assertions in the walker and the L2
   * - No lookup begins with bit 0 set, and no background walk from such a
       lookup
     - A flag on the lookup, passed to its walk
   * - No background walk runs after an invalidation answered with bit 0 set,
       until the bit is cleared
     - A flag set at the response. A dropped walk issues nothing more and does
       not count

Left out: U/S checks, 4 MB pages, ``l2_rsp_error``, descriptor reads (and so
CONTROL bit 1), stager and TLB contents, the page of a hint and the filter of a
repeated hint, the three cycles from a lookup to its walk request, CONTROL
writes that leave bit 0 as it is, and two commands at once. FLUSH and a CR3
write drop the whole page-directory cache as INVLPG does, so the model issues
INVLPG only. An AHB command differs from a sideband one only by the
synchroniser delay in each direction, which the free interleaving of the model
already covers.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per clock edge. The rule computes the next
state of every table and register from the current one, with the inputs of the
cycle chosen freely: a request per lane, and one software event.

- Two lanes. A request is accepted into a lookup register (the EA and LA stages
  are merged, since they read no translation state), looks up the micro-TLB
  (one entry) and, for an access that crosses from page 0 into page 1, the
  stager (one entry, page 1 only). A hit answers at once. A miss waits in the
  lane's miss register, and the next request of the lane waits behind it.
- One miss unit, with lanes taking turns: a unified-TLB lookup (one set per
  page), then on a miss a PDE read when the page-directory cache is empty and a
  PTE read. Each L2 read returns in the next cycle. The answer goes to every
  lane that waits on that page, and the refill goes into a refill register that
  writes the micro-TLB or the stager at the next edge. A walk also writes the
  unified TLB and the page-directory cache.
- A lookup of page 0 while page 1 is not staged asks for a background lookup,
  which runs when the miss unit is idle and no command is in progress.
- Commands: INVLPG of page 0 or 1, and FLUSH. Request ready is low from the
  edge after the command until its response. The command executes at the edge
  after which no request is unanswered, drops its pages, marks every fill in
  flight stale and drops a background walk. It is acknowledged when no L2 read
  is outstanding.
- A page-fault response drops the page from the micro-TLB, the unified TLB and
  the stager, empties the page-directory cache and marks fills in flight stale,
  all at the edge that loads the response.
- Each page maps to frame A, becomes not present, or is remapped to frame B.
  The run allows one such change, one command and one replacement of a
  unified-TLB entry by a page outside the model.

Each request records, when it is accepted, the oldest mapping of each of its
pages that it may still use. That limit rises for a page when an invalidation
of it is acknowledged (to the mapping that memory held when the command was
issued) and when a page fault on it is answered. Every answer is checked against
the limit, against the order of its lane, and for exactly one answer per
request. Rumur's deadlock check is on. A served miss must gain a page or be
answered, and the lanes take turns at the miss unit, so no wait is unbounded.

Left out: A and D bits and the compare-and-swap (covered by the message model),
PDE changes, permission checks, the 4 MB array, the descriptor cache, parity
errors, L2 latencies other than one cycle and the response register.

Results
-------

.. list-table:: Runs on 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 7,133,644
     - 28,380,700
     - 119 s (with the liveness pass)
     - No error
   * - Pipeline model
     - 4,652,387
     - 85,628,344
     - 89 s
     - No error

Earlier versions of both models ran for more than five minutes (47 million
states for the message model with unbounded walks and four pages, and a
liveness pass on the pipeline model that did not finish in 15 minutes). The
bounds above are the result. The first message model with CONTROL counted two
writes and gave cycle E+1 a step of its own. It reached 27,190,930 states in
523 s, so a write now only toggles the bit and takes E+1 with it. Before
CONTROL, the message model had 1,977,646 states and ran in 28 s.

With the rules of the specification and the decisions listed below, neither
model finds a violation. Each broken variant below is found.

.. list-table:: Broken variants (``make model-faults``)
   :header-rows: 1

   * - Variant
     - Change
     - Found
   * - walker 1
     - The compare-and-swap ignores address bit 2
     - CAS changed the neighbouring entry, or CAS failed though its entry was
       not written (the first one found depends on the threads)
   * - walker 2
     - A page-directory fill in flight is not marked stale
     - Read of a page table after its release was acknowledged
   * - walker 3
     - A background walk is not dropped by the invalidation
     - Read of a page table after its release was acknowledged
   * - walker 4
     - The acknowledgement counts only an accepted L2 request, not an offered one
     - Read of a page table after its release was acknowledged
   * - walker 5
     - The miss unit ignores CONTROL bit 0, so it keeps the held hint and takes
       new ones
     - A lookup begins with bit 0 set
   * - walker 6
     - An invalidation leaves a stager lookup in flight
     - Background walk after an invalidation answered with bit 0 set
   * - pipeline 1
     - No stale marking
     - First or second page answered from a dropped translation
   * - pipeline 2
     - A page-fault response does not drop the stager entry
     - Second page answered from a dropped translation
   * - pipeline 3
     - A refill wins over a drop at the same edge
     - First page answered from a dropped translation

Counterexample traces
---------------------

Each trace is shortened to the steps that matter and is a directed test.

Walker 1. PDE 0 and PDE 1 hold the same value (software pointed PDE 0 at table
1). A walk of a page under PDE 1 finds A clear in PDE 1 and issues the
compare-and-swap with ``l2_req_addr[2]`` = 1. The L2 acts on PDE 0, whose value
matches, and sets A there. When the values differ, the compare fails without a
write (the model flags this too) and the walk restarts for ever.

Walker 2. A background walk under PDE 0 offers its PDE read. Software clears
PDE 0 and issues INVLPG, which executes while the read is outstanding. The read
returns the old PDE 0, which fills the page-directory cache. The invalidation is
acknowledged and software releases table 0. The next walk under PDE 0 hits the
cached PDE and reads table 0.

Walker 3. A background walk has read the old PDE 0. Software clears PDE 0 and
issues INVLPG, which executes with no L2 access outstanding and is
acknowledged. Software releases table 0, and the walk then offers its PTE read
to table 0.

Walker 4. A walk takes PDE 0 from the page-directory cache and offers its PTE
read to table 0, and the L2 holds ``l2_req_ready`` low. Software clears PDE 0
and issues INVLPG, which executes and is acknowledged because no request has
been accepted. Software releases table 0, and the L2 then accepts the read. A
compare-and-swap in the same place writes the released table.

Walker 5. A lane gives a hint, and software sets CONTROL bit 0. The hint is
kept, and the miss unit starts its stager lookup with the bit set.

Walker 6. A hint starts a stager lookup, software sets CONTROL bit 0 and then
issues an invalidation. The invalidation executes with the lookup still in
flight, is acknowledged and answered, and the lookup then starts a background
walk. In the test the invalidation is a FLUSH written just after CONTROL.

Pipeline 1. Page 1 is in the unified TLB with frame A. Software unmaps page 1,
a crossing access from page 0 is accepted on lane 0, and INVLPG of page 1 is
issued behind it. The access misses both pages. Page 1 is answered from the
unified TLB, and that answer drains the lanes, so INVLPG executes at the same
edge while the refill of page 1 into the stager sits in the refill register.
Without the stale mark the refill writes the stager after the drop. After the
response, a crossing access from page 0 takes frame A from the stager.

Pipeline 2. A background walk stages page 1 with frame A, and the unified TLB
then loses page 1 to a replacement. Software unmaps page 1 without an
invalidation. A load of page 1 misses, walks and gets a page fault. The fault
drops page 1 everywhere but the stager. A crossing access from page 0 accepted
after the fault response takes frame A from the stager.

Pipeline 3. Lane 1 misses page 0 and the walk reads frame A. Software unmaps
page 0. The miss is answered and the refill register loaded at edge E, where
INVLPG of page 0 is also accepted. At edge E+1 the lanes are drained, INVLPG
drops page 0 and the refill writes the micro-TLB at the same edge. If the write
wins, page 0 stays with frame A, and a request accepted after the response hits
it.

Decisions the specification did not state
-----------------------------------------

These were decided to build the models. Each should be added to the
specification, and the first three fail in the models when decided the other
way.

- The walker's outstanding L2 access, which an invalidation waits for, lasts
  from the edge at which ``l2_req_valid`` rises until its response transfers. An
  offered request cannot be withdrawn, so it counts (walker 4).
- A command can execute at the edge that answers the last unanswered request.
  The refill of that answer is then still in flight and is marked stale
  (pipeline 1). "Lanes drained" does not imply that no refill is pending.
- A drop and a refill at the same edge leave the entry dropped (pipeline 3).
- No background lookup or walk starts while a command is in progress, from its
  acceptance to its response. Otherwise background walks can hold off the
  acknowledgement without bound. This holds for an invalidating command. A
  CONTROL write holds off neither, so the model lets it fall anywhere in a
  lookup or walk.
- A demand miss drops a running background walk, which issues nothing more and
  ends when its outstanding access returns. This is how the model reads "no
  request waits for a background walk".
- The page-directory cache holds only PDEs with P=1 and A=1, so a hit needs no
  compare-and-swap, and a restart after a failed compare goes through the cache
  again.
- A walk restarts once for each write by others to an entry it is about to swap,
  with no other bound. Under writes that never stop, the walk never ends. The
  specification should say that the number of restarts is unbounded.
- A stale fill answers every request that waits on it, not only the one that
  started it. All of them were accepted before the invalidation or the fault
  response.
- With one miss unit, no fill other than the faulting walk's own is in flight at
  a page-fault response, so the stale mark at a fault changes nothing in this
  microarchitecture. Its test is that nothing is written after the fault.
- A request of the faulting port that was accepted before the fault response
  may also use the old translation. The specification names other ports only.
- A port drives one response per cycle, so a request held behind its lane's
  miss looks up in the cycle after the miss is answered.
- A fault in the second page of a crossing drops VPN+1.
- A stager lookup that began by cycle E+1 of a write that sets CONTROL bit 0
  still starts its background walk, which runs to its end. The miss unit takes
  three cycles from a lookup to its walk request, so the walk can start as late
  as cycle E+4. A first text of the specification said that no background walk
  starts for a hint from cycle E+2; checked for walks, the model failed on it (a
  lookup starts, the write sets the bit and the walk starts). The specification
  now gives cycle E+2 for lookups and cycle E+5 for walks, and the model checks
  the promise for lookups.
