Minuet-MMU plan
===============

Minuet-MMU is the segmentation and paging unit of one core. Every cycle it
can take four logical addresses from the load-store unit, on the fetch, load0,
load1 and store ports. For each one it forms the linear address from a hidden
segment register, checks it against the segment, translates it and answers with
the physical frame of every page the access touches, or with one fault for the
whole access. A 48-entry micro-TLB in flops serves all four ports each cycle.
Its misses go to a 1,024-entry four-way unified TLB in SRAM beside a 16-entry
array of 4 MB pages, and from there to a two-level walker with a
page-directory cache. The walker reads the page tables and sets the A and D
bits over a 64-bit L2 port. Segment loads arrive on the sideband and are checked
against descriptors read over the same port. A 256-entry descriptor cache is
filled by far-transfer hints. An AHB-Lite slave on the fabric clock gives
software invalidation, parity status and TLB inspection.

Everything that can be seen at the pins and in the AHB registers is given in
the interface specification, which this plan does not repeat. The block is one
flat level, ``minuet_mmu``, timed in the modes ``func`` and ``shift``. We plan
about 50,000 standard cells and eight SRAM macros. The cell count is an estimate
until the first synthesis.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Work
   * - ``mmu_lane`` (four)
     - ``clk``
     - Port register, effective and linear address, segment checks, micro-TLB
       lookup, response register, miss register.
   * - ``mmu_utlb``
     - ``clk``
     - 48 flop entries with four lookups and one refill a cycle, invalidation,
       clear masks and an inspection read.
   * - ``mmu_stager``
     - ``clk``
     - Eight flop entries of next-page translations, searched by every lane.
   * - ``mmu_miss_unit``
     - ``clk``
     - Serves one miss at a time from the unified TLB (four way macros) and the
       4 MB array, refills the micro-TLB and stager, takes prefetch hints,
       checks parity and serves inspection reads of both arrays.
   * - ``mmu_walker``
     - ``clk``
     - One two-level walk at a time, the page-directory cache (two macros) and
       the compare-and-swap of A and D.
   * - ``mmu_l2_port``
     - ``clk``
     - Arbitration between the walker and the descriptor loader, one
       outstanding request, the request and response registers.
   * - ``mmu_inval_ctrl``
     - ``clk``
     - Queue of fault and command invalidations, one broadcast a cycle, the
       acknowledgement of a command.
   * - ``mmu_cmd_unit``
     - ``clk``
     - Sideband commands and core-side AHB accesses, one at a time, with the
       lane drain.
   * - ``mmu_seg_regs``
     - ``clk``
     - The six hidden segment registers, LDTR, GDTR, CR0, CR3 and CR4.
   * - ``mmu_desc_loader``, ``mmu_desc_cache``
     - ``clk``
     - Descriptor reads and checks of segment and LDTR loads, HINT_FAR fills,
       256 direct-mapped descriptors (two macros).
   * - ``mmu_ahb_slave``
     - ``fab_clk``
     - AHB-Lite protocol, decode, fabric registers.
   * - crossing
     - both
     - Request/acknowledge handshake with held command and response registers.

SRAMs, clock gates and synchronisers are used only through the wrappers
``mmu_sram_256x64``, ``mmu_sram_256x32``, ``mmu_sram_64x28``,
``mmu_clock_gate``, ``mmu_sync2`` and ``mmu_reset_sync``.

A few rules hold in every unit:

- Flops take the synchronised reset of their own domain synchronously, because
  the kit's scan flops have no reset pin. Only the reset synchronisers have an
  asynchronous clear.
- Payload registers and array contents take no reset. Valid bits, state
  machines, counters and control do.
- Every response, L2 request and sideband response field is 0 while its valid
  is 0.
- Port inputs go straight into a flop and outputs come straight from one, with
  the three exceptions given under timing budgets.

Lane pipeline
-------------

Each port has its own lane of fixed length. A lane takes one request a cycle,
so micro-TLB hits give four translations a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Cycle
     - Stage
     - Work
   * - 0
     - pins
     - The request is on the pins with ``req_<port>_ready`` from a flop. It is
       captured into the port register at the edge.
   * - 1
     - EA
     - ``base + (index << scale) + disp`` with one row of 3:2 carry-save adders
       and one 32-bit adder. EA is registered with the fields that the next
       stages need.
   * - 2
     - LA
     - Linear address, limit check, segment type checks and the page-crossing
       flag. LA, the crossing flag and any segmentation fault are registered.
   * - 3
     - TLB
     - Micro-TLB match, frame select, permission check and physical address.
       The stager is searched for the next page of a crossing access. The
       response is built and registered.
   * - 4
     - out
     - The response register drives the pins.

The EA stage shifts the index by 0 to 3 bits and zeroes the base or the index
when its enable is low. The carry-save row reduces the three operands to two, so
the single adder serves every address form in the same cycle, and a mix of two-
and three-operand requests keeps the full rate. The lanes read the hidden
segment registers without a bypass. Nothing can change a segment register under
a request in flight, because every command waits until the lanes are empty.

The LA stage adds the segment base and, beside that adder, checks the limit
without a second adder. This is the scheme of the article "The 80386 memory
pipeline", section "Parallel relocation and limit check". With
``L = G ? {limit, 12'hFFF} : limit``, one 33-bit subtractor forms
``diff = L - EA``.

- An expand-up access fits when ``diff`` is not negative and either
  ``diff[31:4]`` is not zero or ``diff[3:0]`` is at least ``2^size - 1``. A wide
  NOR over ``diff[32:4]`` and a 4-bit compare decide this. The article tests the
  top 30 bits for an access of at most 4 bytes. We test the top 29 because an
  access here can be 16 bytes.
- An expand-down access faults when ``diff`` is not negative (``EA <= L``). Its
  upper bound test applies a NOR and compare of the same form to ``~EA``, which
  equals ``0xFFFFFFFF - EA``. With D/B clear the bound is 0xFFFF, so any set bit
  in ``EA[31:16]`` faults and the low half uses ``~EA[15:0]``.
- The reserved codes, the usable bit and the type checks are decoded in
  parallel and ordered as the interface specification lists them.

The access crosses a page when ``LA[11:4]`` is all ones and ``LA[3:0]`` is
above ``16 - 2^size``, which is a small compare behind the LA adder.

The TLB stage matches ``LA[31:12]`` against every micro-TLB entry, selects the
hit entry by a one-hot AND-OR and checks U/S against ``cpl``, R/W for a store
against ``cpl`` and CR0.WP, and D for a store. A crossing access also needs a
stager hit on the next page. With paging off the stage answers at once with
``paddr = LA``, the next frame when the access crosses, and attributes 0. A
segmentation fault is answered here without a lookup, with ``paddr = LA``.

Misses in a lane
~~~~~~~~~~~~~~~~

A lane never stalls from a combinational signal. When the TLB stage cannot
answer (a micro-TLB miss, a permitted store to an entry with D=0, or a crossing
access whose next page misses in the stager), the request goes into the lane's
miss register at the edge that ends cycle 3, and a ``blocked`` flop is set. The
pipeline still shifts at that edge, so the request behind enters the TLB stage
and one more request may have been accepted in cycle 3. From cycle 4 on, every
stage of the lane holds from the ``blocked`` flop, and ``ready`` stays low.

The miss unit answers with ``miss_done`` and the response in the cycle in
which the lane must register it. The lane loads its response register at that
edge and clears ``blocked``. In the next cycle the held request in the TLB stage
looks up again and sees the refill made at that same edge. A lane is busy while
its port register, EA, LA or TLB stage holds a request or it is blocked.

A miss stalls only its own lane. The other lanes go on hitting in the
micro-TLB.

Micro-TLB
~~~~~~~~~

The micro-TLB holds 48 entries in flops (the depth is a parameter, see Sizing),
each a valid bit and one 4 KB
translation (VPN, frame, U/S, R/W, D, PCD, PWT, global). Each of the four
lookups is a 20-bit equality on every valid entry. A fifth comparator serves
the refill port. A refill overwrites a valid entry with the same VPN,
otherwise the first invalid entry, otherwise a round-robin victim, so the array
holds no duplicates. A refill is written at the edge and seen by the next
lookup. An invalidation has a comparator of its own and wins over a refill at
the same edge. The clear mask of a fault (below) drops the entries that the
faulting lanes hit.

Miss unit and the 7-cycle unified hit
-------------------------------------

The miss unit serves one access at a time. Lane misses are taken round robin
ahead of prefetch hints, and the unit starts nothing while invalidation events
are queued. The unified TLB is four ways of 256 sets, set ``VPN[7:0]`` and tag
``VPN[19:8]``, one macro a way, with the valid and global bits in flops. The
4 MB array holds 16 flop entries keyed by ``VPN[19:10]``.

.. list-table:: Unified-TLB hit
   :header-rows: 1
   :widths: 8 40 52

   * - Cycle
     - Lane
     - Miss unit
   * - 3
     - The TLB stage misses. The miss register and ``blocked`` are set at the
       end of the cycle.
     -
   * - 4
     - Holds, ``ready`` low.
     - Arbitration. Set address and chip enable go to the four way macros and
       are captured at the edge.
   * - 5
     - Holds.
     - Read data of the four ways, tag compare with the valid flops, way
       select, parity check, 4 MB array search beside it. Registered.
   * - 6
     - Holds.
     - Permission check and response. ``miss_done`` goes to the lane, which
       registers the response at the edge. The micro-TLB is refilled at the
       same edge.
   * - 7
     - The response is on the pins and the lane moves again.
     - Free for the next miss.

A crossing access resolves the first page and then the second, refills the
micro-TLB with the first and the stager with the second, and answers once. The
first page's fault wins, and a fault on the second page reports
``{VPN+1, 12'h000}``. The two lookups count as contention, so this case is
outside the 7-cycle figure.

A unified miss, a parity error or a permitted store to a clean page goes to the
walker. Its result is written into the unified TLB (4 KB page) or the 4 MB
array, refills the micro-TLB with the 4 KB view and answers the lane. A
faulting result is never cached. A replaced unified entry is an invalid way of
the set if there is one, else the way of a round-robin pointer.

A parity error reads as a miss, clears that way's valid bit, counts, and lets
the walk refetch the entry. An armed PARITY_INJECT writes inverted parity into
the next unified write. Inspection reads of the unified TLB use the macro port
while no lookup is in progress.

Walker
------

The walker runs one walk at a time. It first looks the PDE up in the
page-directory cache, two ways of 64 sets with set ``LA[27:22]`` and tag
``LA[31:28]``. The cache holds only PDEs that are present, point to a page
table and have A set. On a miss the walker reads the PDE over the L2 port at
``{CR3[31:12], LA[31:22], 2'b00}`` and picks the 32-bit word by address bit 2.
For a 4 KB page it then reads the PTE.

When the walk finds no fault it sets the missing A and D bits in order:

- The PDE is swapped to ``PDE | A`` when its A bit is clear, and a 4 MB leaf
  gets D too for a store.
- The PTE is swapped when A is clear, or when the access is a store and D is
  clear.
- Each swap carries the value read as the expected word. A returned word that
  differs means the swap failed, and the walk restarts from the PDE read and
  bypasses the page-directory cache.

``l2_rsp_error`` ends the walk with BUS_ERROR. A PDE that was read present with
A set fills the page-directory cache, unless the walk has been marked stale.
The walk result carries the frame (the PTE frame, or ``{PDE[31:22], VPN[9:0]}``
for a 4 MB page), the effective U/S and R/W, D, PCD and PWT of the leaf, and
the global bit ``G && CR4.PGE``.

Stager and prefetch
-------------------

The stager holds eight next-page translations for streams that approach the end
of a page. When an access without fault and without crossing falls in the last
256 bytes of its page (``LA[11:8]`` all ones) with paging on, and the stager
misses the next page, the lane sends a one-cycle prefetch hint. The miss unit
keeps at most one pending hint and drops it when busy. It looks the next page
up in the unified TLB and fills the stager on a hit. On a miss it starts a
background walk only if the walker is idle and no lane miss waits, and fills
the stager from the result unless the result is stale or faulted.

A background walk writes no memory. It reads the PDE (or takes it from the
page-directory cache) and the PTE, and caches the next page only when both
entries are present and already have A set. Otherwise it is dropped, so a
prefetch never sets an A or D bit of a page that no access has touched. The
stager entry keeps the page's U/S, R/W and D bits, and the lane checks every
access against them. No request ever waits for a background walk.

Invalidation and stale marking
------------------------------

Invalidations come from commands and from page faults. The invalidation
controller broadcasts one event a cycle from a flop, and every structure acts
on the event at the next edge. Fault events are never queued: one fault in a
cycle is broadcast in the next cycle as a page event, and several faults in one
cycle merge into one event that drops every translation and the page-directory
cache. A command is broadcast in a cycle with no fault event.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Event
   * - WRITE_CR3, AHB FLUSH bit 1
     - Non-global translations and the page-directory cache.
   * - WRITE_CR4, a change of CR0.PG or CR0.WP
     - All translations and the page-directory cache.
   * - INVLPG (sideband or AHB)
     - The page, global or not, and the page-directory cache.
   * - FLUSH (sideband or AHB bit 0)
     - All translations, the page-directory cache and the descriptor cache.
   * - Page fault on page P
     - Page P (for a 4 MB page, all of it) and the page-directory cache.

The flop arrays compare ``VPN[19:10]`` of a page event. They hold a 4 MB page
as 4 KB entries that carry no page size, so a page event drops every entry of
its 4 MB region. That covers each 4 KB piece of a 4 MB page, also one whose
page the 4 MB array no longer holds, and it drops the other 4 KB pages of the
region too, which refill from the unified TLB. A page-size bit in each entry
would drop less but costs 56 flops and a wider refill path. The unified TLB clears the
four ways of set ``VPN[7:0]``, which can drop a neighbour and is allowed. A
non-global event clears the unified valid bits whose global bit is 0. The 4 MB
array compares ``VPN[19:10]``.

Any broadcast marks every fill in flight as stale. A stale fill still answers
the request that started it, which was accepted before the invalidation, but
writes no array. This covers micro-TLB and stager refills, unified and 4 MB
writes, page-directory fills and descriptor-cache fills. A background walk
that sees a broadcast sends no further L2 access, and is dropped when its
outstanding response has arrived. It answers and fills nothing. The walker is
quiet when no L2 access is outstanding and no background walk remains.

A command completes after its broadcast, once the walker is quiet. Because the
lanes are empty when the command executes and every older walk is dropped or
finished, a request accepted after the acknowledgement can only miss into the
refreshed arrays, one miss at a time.

A page fault is invalidated from two sides. The lane that answers a fault from
a micro-TLB or stager hit registers the faulting VPN and the masks of the
entries it hit, at the edge that registers the response. The masks clear those
entries at the next edge, while the response is on the pins, and the controller
broadcasts a page event one cycle later. The event drops the rest of the page's
4 MB region from the micro-TLB and the stager, so a 4 MB page leaves with every
4 KB piece that the lanes had touched, and it acts on the unified TLB, the 4 MB
array and the page-directory cache. A request accepted after the response
reaches its TLB stage only after both have acted, so a retried access uses no
entry cached before the fault. It can meet one that a walk of another port read
after the broadcast, which the interface specification allows.

A fault answered by the miss unit raises the same page event. The micro-TLB
can still hold that page (a store to a clean page whose walk now faults), and
only the broadcast drops it there. Because no event waits, it acts at the
second edge after the response is registered, before a retry can look up.

We first planned a queue that broadcast one page event a cycle. With several
faults in one cycle the third event would reach the arrays one cycle too late
for a retry accepted right after its response, and another lane's fill could
meanwhile write the old translation back. Merging simultaneous faults into one
wider event closes that window, and dropping more than was asked is always
safe.

Commands and the lane drain
---------------------------

The command unit takes sideband commands and the core-side part of AHB
accesses, one at a time. For every command but HINT_FAR it raises
``hold_accept`` from a flop at the accepting edge, which holds ``ready`` low
on all four ports, and waits until no lane is busy. It then executes the
command, responds and drops ``hold_accept``. A request accepted at the same
edge as the command is therefore older and uses the old state, and a request
accepted after the response uses the new state.

A segment load always reads its descriptor over the L2 port. The loader
compares the 64 bits read with the descriptor cache's copy and uses the copy
only when all 64 bits match. It then checks the descriptor and returns the new
hidden value or a fault code. A LOAD_LDTR is handled the same way. HINT_FAR
reads a descriptor for the cache alone and does not hold the lanes. Which reads
are written into the cache is stated in the interface, Segmentation. The cache is
direct mapped on ``sel[10:3]``, tagged with TI, ``sel[15:11]`` and check bits
of the table base.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 6 11 31 12 12

   * - Use
     - Macro
     - Count
     - Size (um)
     - Word
     - Parity
     - Valid bits in flops
   * - unified TLB, one way each
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - tag ``VPN[19:8]``, frame, U/S, R/W, D, PCD, PWT, parity (38 of 64
       bits)
     - even, over the word
     - valid and global, 4 x 256 each
   * - descriptor cache data
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - the 64-bit descriptor
     - in the tag word
     - valid, 256
   * - descriptor cache tags
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - TI, ``sel[15:11]``, table base check bits, parity of both words
     - even, over each word
     - shares the data's
   * - page-directory cache, one way each
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - parity, tag ``LA[31:28]``, page-table base, U/S, R/W, a spare bit
     - even, over the word
     - valid, 2 x 64

The macros cover 4,038 um2. Read data appear in the cycle after a cycle with
chip enable high, and a write returns the old word. After a cycle with chip
enable low the data are undefined, so every reader captures what it needs.
Keeping valid and global bits in flops lets a reset or a flush clear a whole
cache in one cycle, so no sweep holds off the ports. Parity is checked on every
read. An error reads as a miss, drops the entry and counts in PARITY_COUNT.

The flop arrays are the micro-TLB (32 x 47 bits), the stager (8 x 47) and the
4 MB array (16 entries of VPN[19:10], frame[19:10], attributes, valid and
global).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1,176 ps (850 MHz)
     - every unit but the AHB slave
   * - ``fab_clk``
     - 4,000 ps (250 MHz), asynchronous to ``clk``
     - the AHB slave, the fabric registers, the fabric side of the crossing
   * - both, in ``shift``
     - 10 ns (100 MHz)
     - the scan chains

.. list-table:: Synchronisers
   :header-rows: 1

   * - Signal
     - Into
     - Wrapper
     - Purpose
   * - ``rst_n``
     - ``clk``
     - ``mmu_reset_sync``
     - core reset release
   * - ``rst_n``
     - ``fab_clk``
     - ``mmu_reset_sync``, no asynchronous set
     - STATUS bit 0 and the ERROR of core-domain accesses
   * - ``fab_rst_n``
     - ``fab_clk``
     - ``mmu_reset_sync``
     - forces the AHB outputs in reset
   * - ``fab_rst_n``
     - ``fab_clk``
     - ``mmu_reset_sync``, no asynchronous set
     - the fabric reset of the AHB slave's registers
   * - crossing request
     - ``clk``
     - ``mmu_sync2``
     - qualifies the held command register
   * - crossing acknowledge
     - ``fab_clk``
     - ``mmu_sync2``
     - qualifies the held response register
   * - ``rst_n`` as the slave takes it
     - ``clk``
     - ``mmu_sync2``
     - arms the core side after a core reset

Each reset is asserted asynchronously at its pin and released through its own
synchroniser. The behaviour of each reset alone is given in the interface
specification. The design provides it as follows.

- The AHB slave reads both resets as data, not only to clear flops: they feed
  the crossing request, the held command's clock gate, the wait and ERROR
  flops and the response registers, most of which no reset clears. A reset
  that fell between edges would reach some of these flops before an edge and
  others after it, so a request could rise over an old command word, or a
  waiting access could end as a zero-wait OKAY. The slave's two synchronisers
  therefore have no asynchronous set on their second stage. Their output
  falls at the first ``fab_clk`` edge after the pin, or the second when the
  first stage goes metastable, and every slave flop sees it at that same
  edge. They release at the same edge as a synchroniser with the set, so the
  release rules do not move. The core flops take ``core_rst_n`` only as a
  synchronous clear.
- Every ``ready`` output (``req_<port>_ready``, ``sb_cmd_ready``,
  ``l2_rsp_ready``) is ANDed after its flop with the raw ``rst_n``, so no
  transfer completes at an edge while the pin is low.
- The held command and response registers of the crossing take no reset. Its
  request flop is cleared only by the core reset, so a command handed to the
  core completes across a fabric reset, and a new one waits until the
  handshake is idle. The acknowledge and state flops take their own domain's
  reset. The slave takes a core reset at a ``fab_clk`` edge that can come
  after the core's release, and a request it raised up to that edge is then
  ended with ERROR and withdrawn one edge later. After its own reset the core
  side therefore takes a new command only once it has seen the slave's copy
  of ``rst_n`` low and then high, through a synchroniser of its own, and the
  request low after that. The slave's copy stays low for at least one
  ``fab_clk`` cycle after the pin rises, longer than the core's release takes,
  so the core side always sees it.
- While the synchronised ``rst_n`` is asserted on ``fab_clk``, core-domain
  accesses end with the two-cycle ERROR.
- From the fall of ``fab_rst_n``, through a synchroniser with the asynchronous
  set, ``ahb_hreadyout`` is forced high and ``ahb_hresp`` and ``ahb_hrdata``
  low after their flops. The fabric side loads the held command at the first
  edge of a core-domain data phase at which the previous handshake is idle,
  whatever the resets, and raises the request one edge later only if the
  slave's own copy of each reset is still high. A master reset by the same pin may drive its reset values from the
  fall, and the slave's copy falls at the next edge, so a reset that falls in
  that first cycle stops the request before it can rise over such a word. The
  cost is one wait state on every core-domain access. The address-phase
  flops take no reset, so the phase taken at the edge that ends the
  synchronised reset, the second after ``fab_rst_n`` rises, is served and
  every earlier one has no effect. The registers see the pin only through the
  synchroniser, so they are in the same state at every edge of the reset up to
  the first after the rise. Serving a phase taken at that edge would need its
  wait state forced off by the pin itself at earlier edges, and its read data
  kept from its address phase, so the interface specification sets a release
  rule for the master instead.
- The L2 queue shares ``rst_n`` with the block, so no L2 response crosses a
  core reset.

Full scan replaces every functional flop except the reset synchronisers by a
scan flop after the floorplan. The synchronisers stay plain flops with an
asynchronous clear, and ``scan_mode`` makes them pass their pin straight
through. Synthesis keeps each synchroniser as a cell of its own, and the
consensus term that it builds into a bypass multiplexer is taken out of the
netlist (``tools/reset_bypass.py``), since case analysis on ``scan_mode``
cannot remove it and the raw pin would reach registers in functional mode.
Chains are stitched by location after the first global placement, on
the 20 ``scan_in`` and ``scan_out`` pairs. Each chain holds flops of one clock
domain, at most 500 of them, and no chain ends on the first stage of a
synchroniser. In ``shift`` both clock pins carry 10 ns, and ``scan_en`` and
``scan_mode`` are 1.

The first synthesis has 8,136 ``clk`` flops and 131 ``fab_clk`` flops that
take scan, besides six reset synchroniser flops. With one clock domain per
chain and at most 500 flops a chain that needs 18 chains, so we set the scan
ports at 20 (19 chains for ``clk`` and one for ``fab_clk``), about 430 flops a
chain. This stays close to the planned 16 and leaves room for growth.

Clock gates are kit ICG cells behind ``mmu_clock_gate``, with ``scan_en`` as
the test enable. They gate wide register groups with one enable: every
micro-TLB, stager and 4 MB entry, each hidden segment register and the payload
registers of the lane stages. Valid bits stay on the free-running clock.

Floorplan
---------

The outline is a rectangle of about 2:1 at 50% starting utilisation, macros
included.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - standard cells
     - about 6,500
     - 50,000 cells at about 0.13 um2, an estimate until the first synthesis
   * - macros
     - 4,038
     - 5 x 702.24, 351.12 and 2 x 87.78
   * - core at 50%
     - about 21,080
     - twice the sum
   * - outline
     - about 205 x 103 um
     - ``2h x h = 21,080``

The floorplan script takes the cell area of the synthesized netlist, so the
outline follows the real count.

The north (long) edge abuts the load-store unit. Its pins run west to east:

1. the L2 port (``l2_*``, 164 pins) in A0,
2. for fetch, load0, load1 and store in turn, the request pins (110) and then
   the response pins (63),
3. the sideband (``sb_*``, 63 pins),
4. an empty slot as wide as the L2 group, where B0 puts the L2 port.

That is 919 signal pins and 164 reserved positions, 1,083 in all, or about
0.19 um each on a 205 um edge. That is about four M5 tracks (48 nm) a pin, so
the edge is not pin limited. The west edge holds the AHB-Lite pins (86), the
clocks, the resets and the scan pins (38 in all), about 0.8 um each.

The logic lies in a band under the north edge, about 61 um deep above the
macro row. Each lane sits under its own pins. The micro-TLB sits in the middle
of the band between load0 and load1, because every lane searches all its
entries. The stager sits beside it. The walker sits at the west end near the
page-directory macros, the command unit and descriptor loader near the
sideband, and the AHB slave with the synchronisers at the west edge.

The macros lie in one row along the south edge, behind the logic. The four
unified-TLB ways sit under the micro-TLB. Their signal pins are all on the west
42 um side, on M4, with ``rd_out`` at the south end. We mirror the ways in
pairs so that each pair faces a vertical channel between its two macros, and
flip them north to south so that ``rd_out`` comes out at the band. The west
macro of a pair is placed ``S`` (pins east), the east one ``FS`` (pins west).
The descriptor-cache pair sits east of the ways, near the sideband, and the two
page-directory macros west of them, near the walker.

Each channel carries the 139 signal pins of each of its two macros (278
wires) north into the band. With half the vertical tracks of M3, M5 and M7 free
for signals that is about 32 wires per um, so a channel needs about 9 um. This
is an estimate, and the routed congestion sets the final width. The channel
mouths are kept free of cells.

The L2 port registers must reach both the A0 slot at the west end and the B0
slot at the east end, because B0 moves no flop. The B0 trial on the placed A0
database (below) shows whether they do.

Power grid
----------

The block uses M1 to M7 and leaves M8 and M9 to the core.

- M1 and M2 carry the rails of the standard-cell rows.
- M5 (vertical) and M6 (horizontal) straps spread the supply over the block.
  M5 straps cross the macros to reach their M4 supply pins.
- M7 (vertical) straps carry the block's supply pins. The core's M8 straps land
  on them.

The sign-off limit is a static drop of 3% per rail, measured from our M7 pins,
with the macros at 1.6 mW for each 256x64, 1.0 mW for the 256x32 and 0.4 mW for
each 64x28 (9.8 mW, about 15.6 mA at 0.63 V). The core's M8 and M9 drop adds to
ours, so the chip's 3% is split between the two levels. We design the block's
grid for 2% (12.6 mV at the slow corner's 0.63 V) at the workload's power and
leave 1% (6.3 mV) for the core's straps. The sign-off check still holds the
block to the locked 3%. The integration notes give the split to the core team.
The cell power, and with it the final strap pitch, comes from the workload run.

Timing budgets
--------------

The core clock is 1,176 ps. Setup uncertainty takes 35 ps, leaving 1,141 ps.
The 5% derate on cells and nets leaves about 1,087 ps, and a flop's
clock-to-q (about 90 ps at a light load at the slow corner) and setup leave
about 1,000 ps of logic. That is 20 to 25 gate levels, or about 44 ps a level,
which is the basis of the stage estimates below. Hold is checked at the fast
corner with 8 ps of uncertainty. The clock tree is built for at most 80 ps of
skew, because B0 keeps it frozen.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - External delay (ps)
     - Left of the period (ps)
     - Inside, after uncertainty (ps)
   * - request in, response out (A0)
     - 470
     - 706
     - 671
   * - L2, each way
     - 530
     - 646
     - 611
   * - sideband, each way
     - 420
     - 756
     - 721
   * - request in (B0)
     - 590
     - 586
     - 551
   * - response out (B0)
     - 560
     - 616
     - 581
   * - AHB-Lite on ``fab_clk``
     - 1,600
     - 2,400
     - 2,365

A registered port needs only a wire and perhaps a buffer inside, so these paths
have ample slack. B0 adds 120 ps to the request input delay and 90 ps to the
response output delay, and the ECO may not touch those paths. We therefore
close them in A0 with at least 150 ps of slack, which leaves at least 30 ps on
requests and 60 ps on responses in B0 with no cell changed.

Three paths are not registered at the pin, two for the protocol and one for
the reset.

- ``l2_req_ready`` drives the load enable of the L2 request register (about 96
  flops), since a valid/ready sender cannot hold its beat otherwise. The path
  has 611 ps, from either end of the north edge.
- The AHB address-phase inputs feed the decode into the registered
  ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, because AHB-Lite needs a
  zero-wait OKAY for IDLE and a two-cycle ERROR. The path has 4,000 - 1,600 -
  35 = 2,365 ps.
- Every ``ready`` output is gated after its flop by the raw ``rst_n``.

The macros' read data come 218 ps after the clock. The views are typical only,
so we derate them by 10% to 240 ps, and every figure that rests on them is an
estimate.

.. list-table:: Stage estimates (32 entries)
   :header-rows: 1
   :widths: 18 46 10 13 13

   * - Stage
     - Longest chain
     - Levels
     - Delay (ps)
     - Margin (ps)
   * - EA
     - scale shift, 3:2 carry-save row, 32-bit adder
     - 15
     - 665
     - 335
   * - LA
     - segment select by ``seg``, G mux on the limit, 33-bit subtractor, NOR of
       ``diff[32:4]``, fault select
     - 20
     - 885
     - 115
   * - TLB lookup
     - LA fan-out to 32 entries, 20-bit compare, 32-way AND-OR, permission
       check, response and miss decision
     - 20
     - 880
     - 120
   * - unified read (cycle 5)
     - macro read (240 ps), 12-bit tag compare with valid, 4-way select,
       parity, miss decision
     - 12
     - 770
     - 295

The unified read starts at the macro's clock, so its margin is taken against
1,065 ps (1,087 ps less setup), and it must also pay for the wires from the four
ways to the band. A limit check done as a serial last-byte add and compare would
need about 28 levels in the LA stage, more than the cycle holds, which is why
the limit check runs beside the relocation adder. The LA stage has as little
margin as the lookup. Selecting the segment register in the EA stage, beside
its adder, would take about three levels off it. Every figure in this table is
an estimate from gate levels. The placed slack of the trial syntheses replaces
it.

Micro-TLB depth
---------------

The micro-TLB depth is the one sizing parameter (``UTLB_ENTRIES``). We plan 32
entries, and any depth from 24 to 48 is allowed. The depth costs about 310
cells an entry. Going from 32 to 48 entries adds one level to the AND-OR
select and one buffer level to the LA fan-out, about 90 ps on a lookup that has
about 120 ps of margin. Both figures are estimates.

The depth is set to the value within 24 to 48 that comes nearest 50,000 logic
cells while the one-cycle lookup still closes at the slow corner. If the count
is still off 50,000 there, the planned size is corrected. Nothing is added or
cut to reach it.

Sizing
~~~~~~

The trial syntheses and placements at 32 and 48 entries decided the depth
(run record of 2026-12-21, placed trial). Slack is that of placement at the
slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells after synthesis
     - Registers
     - Placed lookup slack (ps)
   * - 32
     - 37,948
     - 8,273
     - above +86 (the LA stage binds at +86)
   * - 48
     - 44,408
     - 9,090
     - +4.2

Sixteen entries cost about 6,460 cells and 82 ps of the lookup. The lookup still
closes at 48, which is the depth nearest 50,000 cells, so the micro-TLB has 48
entries. The planned size of about 50,000 cells is corrected to about 44,400
after synthesis. The lookup keeps only a few picoseconds at placement, so the
clock tree and routing must be watched on this path first.

B0 ECO
------

B0 is a timing ECO on the routed A0 database. The ECO script moves the L2 pins
from the west end to the reserved slot at the east end of the north edge, then
buffers and resizes until the B0 budgets close. The clock tree, flops, clock
gates, macros, grid and all other pins stay fixed, and at most 4% of the
standard cells may be added, resized or moved (about 2,000 at the planned
count). The request and response paths need no cells, because A0 leaves them
at least 150 ps. The L2 paths, ``l2_req_ready`` among them, are the ECO's work.

The frozen A0 RTL and scripts stay as they are, so make still rebuilds the A0
database. Any RTL or test change that B0 needs is a patch in ``eco/`` that make
applies to a copy. B0 proves equivalent to the frozen RTL and signs off with
its own configuration, with the same limits, a ``[frozen]`` table and its own
budgets (request input 590 ps, response output 560 ps).

Before RTL freeze a trial on the placed A0 database moves the L2 pins east,
times the L2 paths and shows that they close with buffers alone.

Release 1.2: leakage by threshold-voltage swap
----------------------------------------------

Release 1.1 meets setup at SS with over 100 ps to spare on both revisions, yet
a tenth of its logic cells are SLVT. At SS an SLVT cell leaks roughly 50 times
as much as the same cell in RVT, so these cells carry about 70% of the
standard-cell leakage. Release 1.2 gives the spare slack back as leakage. The
three flavours of a kit cell share footprint and pins, so each revision's
routed 1.1 database takes slower flavours in place, with no cell moved and no
wire changed. The RTL stays frozen.

The swap (``eco/vt_swap.tcl``) times the functional mode at SS on the 1.1
layout's extracted wires, with the sign-off's uncertainty and 5% OCV. We
extract with the sign-off's own extractor from the DEF, because the layout
tool's extraction read the worst B0 path 8.5 ps below sign-off's. Each logic
cell of SLVT or LVT is tried at RVT, and an SLVT cell then at LVT. It keeps
the first flavour under which every path through it still has the setup
guard. SLVT cells go first, since each saves several times what an LVT cell
does, and within a flavour the cells with most slack go first. A swap also
changes the load on its driver and the slew into the next cell, so paths that
avoid a swapped cell can lose a little too. Swaps on any path that falls below
the guard go back, and so does any swapped driver of a net over its slew or
load limit. Each mode is then timed at SS and FF in a session of its own.
Slower data cells only add hold slack, so hold needs no guard.

The setup guard is 25 ps. A later timing ECO on this database, such as B0's,
needs the following from the paths that its own change does not reach:

* They must not fall under its repair's aim. The flow's repairs, and the B0
  ECO's, aim 10 ps above zero. A path that the swap left below that would be
  repaired too, and each cell mended so counts against the 4% of the late
  change.
* They must survive its side effects, which are new wires beside them and new
  loads and slews at the cells that it changes. The 1.1 functional ECO
  rerouted 88 nets and moved no untouched endpoint by more than 1.2 ps. The
  B0 ECO is larger. Timed with A0's constraints on both layouts, B0 1.1 takes
  more than 5 ps from 966 of the 5,108 endpoints outside the lanes and the L2
  port that have less than 600 ps of slack, more than 15 ps from 12 of them,
  and at most 36 ps, from the core reset synchroniser's recovery check, which
  keeps 447 ps.
* Our timing and sign-off's agree within 1.1 ps on the worst path of either
  revision.

10 ps of repair aim and 15 ps of side effects, which cover all but 12 of
those endpoints, make the 25 ps. A path that the
later ECO changes itself (a moved port, a new budget, a hold buffer) can lose
far more. The B0 ECO took up to 93 ps from lane registers behind the request
pins. The guard does not cover that. The ECO can take back swaps on such
paths in place, as the B0 ECO's repair may swap flavours, at one changed cell
each.

Registers, clock gates and clock-tree cells keep their flavours. Their clock
pins load the frozen tree, and a flavour's pin capacitance and clock-to-output
differ, so swapping them would move arrivals and skew that were closed and
frozen. The late-change terms also freeze flops and clock gates for B0 against
A0. Nearly all registers are RVT already. After the swap, the 310 LVT and SLVT
registers and clock gates leak 12.8 uW at SS and the 854 LVT clock buffers
66.1 uW, against 725.5 uW for all standard cells of A0 1.1.

B0 1.2 could be B0 1.1 with a swap of its own, or the B0 timing ECO run again
on A0 1.2. Running the ECO again would reroute B0's nets, and B0 1.2 must keep
every wire of B0 1.1. A swap of its own, chosen from B0's timing alone, would
choose differently from A0 wherever the slacks differ, and so would grow the
distance from A0 1.2. B0 1.2 is therefore B0 1.1 with A0 1.2's swaps tried in
A0's order, each kept only if it holds the guard at the B0 budgets. B0 1.2
then differs from A0 1.2 by B0's own ECO and the few swaps that B0's budgets
refused.

1 GHz speed grade
-----------------

The faster grade of the B0 core runs ``clk`` at 1,000 ps. ``fab_clk`` (4 ns),
scan shift (10 ns), uncertainty, OCV and the corners stay as they are. Every
core-clock budget keeps the share of the period that it has in B0, rounded up
to 0.1%, and the SDC files compute them from ``CLK_PERIOD_PS``. The SDC takes
each budget as written for 1,176 ps and scales it, rounding up to the ps, so
at the default period it reads exactly as before. The response ports are all
outputs, so the specification's response-input share binds nothing.

.. list-table::
   :header-rows: 1

   * - Budget
     - B0, 1,176 ps
     - Grade, 1,000 ps
   * - request in / out
     - 590 / 470 ps
     - 502 / 400 ps
   * - response out
     - 560 ps
     - 477 ps
   * - L2 in / out
     - 530 ps
     - 451 ps
   * - sideband in / out
     - 420 ps
     - 358 ps
   * - scan ports in functional mode
     - 470 ps
     - 400 ps
   * - AHB-Lite in / out (``fab_clk``)
     - 1.6 ns
     - 1.6 ns
   * - shift mode, every port / scan ports (10 ns clocks)
     - 420 ps / 2.5 ns
     - 420 ps / 2.5 ns
   * - crossing bound, reset assertion, ``rst_n`` to ready outputs
     - 1,176, 588 and 1,176 ps
     - 1,000, 500 and 1,000 ps

Binding paths
~~~~~~~~~~~~~

We timed every endpoint of the routed B0 1.1 at SS under these constraints,
on sign-off's extraction of its layout (``make grade-probe``, in the clean
checkout of commit 31084d0). Setup then
holds at every endpoint, by 6.4 ps at worst. Register-to-register paths lose
the full 176 ps, while port paths lose only the share of the budget that
leaves with the period. The ports therefore drop out of the top of the list,
except for the L2 ready input.

.. list-table::
   :header-rows: 1

   * - Endpoints of ``clk`` (18,730)
     - Worst
     - Under 25 ps
     - Under 50 ps
     - Under 100 ps
   * - lanes 0 to 3
     - 6.4 ps
     - 5
     - 23
     - 129
   * - miss unit (unified-TLB SRAM address)
     - 6.8 ps
     - 5
     - 21
     - 42
   * - L2 port (``l2_req_ready`` to the request registers)
     - 19.4 ps
     - 2
     - 6
     - 44
   * - descriptor loader, micro-TLB, stager, others
     - 36.3 ps
     - 0
     - 5
     - 131

The binding paths are the same four as at 850 MHz, less the port margin: the
segment-base add into ``la_next_vpn`` of lane 1, from the lane's
segment-select register; a lane's ``blocked`` flag into the address of the
four unified-TLB ways; the scaled-index add of the EA stage; and the L2 ready
input into the request address registers. None has slack to spare, and 346
endpoints have less than 100 ps.

A layout of its own
~~~~~~~~~~~~~~~~~~~

The grade is a layout of its own, not a timing ECO of routed B0 1.1. B0 1.1
passes at 1 GHz by 6.4 ps, but its netlist was synthesised and repaired for
another period. Twelve of its endpoints lie under the 15 ps guard of the
leakage swap (below), so the swap must leave every cell on those paths as it
is, and a repair that lifts them disturbs neighbours that have no slack
either. Tried on B0 1.1 at the grade's constraints, the swap stopped after
8,050 swaps: the lane-1 path into ``la_next_vpn[19]``, at 6.4 ps before, fell
to 4.6 ps through the loads of swapped neighbours with no swapped cell of its
own to give back. A fresh synthesis aims at the new period from the start, and a whole
run from synthesis to GDS takes about six minutes on this machine.

A trial placed the 1 GHz netlist with scan flops, clock gates, OCV and
uncertainty in. Its worst setup path after detailed placement was
-64.6 ps, from a micro-TLB payload flop (a scan flop of the smallest drive,
266 ps to its output with eleven loads) through the lane's hit multiplexer
into ``g_lane[0].u_lane.rsp[40]``. That is a sizing matter, which the repair
after the clock tree resolves at 850 MHz too (-24.8 ps at the same stage).
The walker's page-directory-cache SRAM enable followed at -54.1 ps. The
trial global route used 20.5% of the tracks with no overflow after its extra
iterations, and its static drop estimate was 1.17% on VDD and 0.91% on VSS.

The trial then ran on through the clock tree, routing and finishing. Timed
as the swap times it (SS, sign-off's extraction, 5% OCV), its worst setup
path has 114.2 ps, from the descriptor loader's select register into its
address register. No endpoint is under 100 ps and 15 are under 150 ps,
against 346 under 100 ps on B0 1.1 at the same period. The layout of its own
therefore gives the swap the room that B0 1.1 lacks, and its standard cells
leaked 962.9 uW at SS before the swap against 722.9 uW for B0 1.1.

The trial's whole sign-off then failed twice, on points that the timing did
not show. Its die came out one site wider than B0's, because the floorplan
sizes the core on the netlist, so the grade now fixes the core at B0's 380
rows of 3,795 sites. And synthesis had built the fabric reset
synchroniser's scan bypass as a hazard-free multiplexer, whose consensus term
let ``fab_rst_n`` reach 79 registers in functional mode. The grade's
synthesis keeps the three synchronisers as cells of their own, and the
redundant term is taken out of the netlist before the layout. The released
layout is that second run. The run record gives both.

What changes from the 850 MHz implementation:

* Synthesis aims at 1,000 ps with the same script, flavours and SLVT price.
  It gave 45,344 cells against 44,514 at 1,176 ps, and 1.7% SLVT against
  1.1%.
* The floorplan, outline, macro placement and channels stay as they are. The
  congestion of the trial gives no reason to move them, and the SRAM paths
  that bind come from lane logic, not from the channels.
* The pins take B0's order from the floorplan stage on: the L2 group stands
  in the reserved slots at the east end of the north edge, and its A0 slots
  stay empty, so the grade is pin-compatible with B0. Its clock insertion is
  its own, and the integration notes give it per corner.
* Clock tree, hold repair and the repair aim (10 ps) are unchanged. Hold does
  not depend on the period, but the tree, the placement and the flavours are
  new, so hold at FF is judged on the grade's own database in both modes.
  Every input and output keeps a minimum outside delay of 0 ps, as in B0.
* The start utilisation stays at 50%, for 57.9% after routing in the trial.
* The static drop scales with the power. At the workload B0 drew 38.9 mW at
  850 MHz with the SRAMs at their typical view, so about 46 mW is expected at
  1 GHz. The grid was sized for 50 mW and 2%.
* SLVT may take up to 32% of the cells. The trial's repairs brought it to
  15.0% before the leakage swap.
* The SRAMs have a typical view only, and their arcs and checks are derated
  by 10% either way, twice the OCV of the cells, as in B0. The SRAM paths of
  the tables above carry that derate.

Leakage recovery
~~~~~~~~~~~~~~~~

After timing closes, the grade takes the swap of release 1.2. Its guard is
15 ps, against 25 ps in release 1.2.

* 10 ps stay for the aim of a later ECO's repair, so that a functional ECO
  on the grade does not find paths to repair that it did not touch, each of
  which would count against its size.
* A functional ECO's side effects on untouched paths were 1.2 ps at most in
  release 1.1.
* Our timing and sign-off's differed by 1.1 ps on the worst path of B0 1.1.
  On the grade it is measured again after the swap, and the run record gives
  it.
* These add to 12.3 ps, which we round up to the next 5 ps, as the guard of
  release 1.2 was. The 10 ps that release 1.2 kept for a B0-sized timing ECO
  is not needed, because the grade is already B0 and no such ECO follows.

The swap's slack is the worst of every maximum-delay check, so the crossing,
reset-assertion and ``rst_n``-to-ready bounds, recovery and clock-gate
enables keep the guard as well as the register paths. Registers, clock gates
and the clock tree keep their flavours, as in release 1.2.

If a path cannot meet 1 GHz with the RTL of release 1.1, it is listed with
its best figure and the RTL change that would close it, after three attempts
that differ in cause.

Release 1.4: spare cells and metal-only changes
-----------------------------------------------

Release 1.4 adds spare cells to the three released layouts (A0 1.2, B0 1.2 and
the grade 1.3), and then makes the first change that uses them: CONTROL, a
register that turns off the stager's prefetch and the descriptor prefetch (see
the interface, CONTROL), wired in metal alone. Each level takes two stages,
each with its own database: the base (``eco/spares.tcl``) and the change
(``eco/control_eco.tcl``). ``eco/spare_cells.tcl`` holds every figure below that
the stages use.

What changes have needed
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it needed
     - Could spares have carried it?
   * - Release 1.1 (functional ECO)
     - 3 added, 4 removed, 36 resized, of which 34 response-port inverters
       that became 33 NOR2 and one NAND2 at the AHB slave's outputs
     - Yes, given 34 two-input gates within reach of the AHB ports
   * - B0 (timing ECO)
     - 133 added, 145 removed, 3 resized and 164 port buffers moved: its
       repair added 123 buffers and 15 delay cells and took out 145 of A0's
       repeaters and hold cells
     - No: it moved the L2 pins and their buffers, a base-layer change. Its
       repair part asks for buffers
   * - CONTROL (this release)
     - 43 gates and 2 flops (``make build/control_patch/patch.v``): 11 INV,
       7 NOR2, 5 AND4, 4 AND3, 4 AO22, 3 each of AND2, OR2, OR3 and AO21
     - Yes

CONTROL's gates split over four places: the AHB address decode (about 18
gates, fabric clock), the command path (the register, its write decode and
read-back, about 16), the descriptor loader (about 7) and one gate at the miss
unit's held hint.

Count and mix
~~~~~~~~~~~~~

A set holds 29 gates and 2 flops: 4 INVx2, 3 NAND2x1, 5 NOR2x1, 2 each of
AND2x2, OR2x2, AND3x1, AND4x1, AO21x1, AO22x1 and BUFx4, 1 each of OR3x1,
AOI21x1 and OAI21x1, and 2 SDFHx1. Twelve sets go in: three at the AHB slave,
two at the command path, and one each at the descriptor loader, the miss unit,
the walker and the four lanes. That is 348 gates and 24 flops, with a tie cell
for every 12 tied inputs of neighbouring spares (81 tie cells a level).

- Three changes of CONTROL's size fit in every kind that CONTROL uses: INV
  48 against 3 x 11, AO22 24 against 3 x 4, AND4 24 against 3 x 5, OR3 12
  against 3 x 3, NOR2 60 against 3 x 7, and 24 flops against 3 x 2. That
  leaves room for at least two more changes after CONTROL.
- A change of release 1.1's kind, 34 two-input gates at the response ports,
  finds 15 NOR2 and 9 NAND2 at the AHB slave, and the NOR2 and NAND2 of the
  command island and of lanes 0 and 1 within reach. That is 35 NOR2, but not
  on top of three CONTROL-sized changes.
- The 24 BUFx4 serve a repair. B0's pin move cannot be carried by spares.
- The counts hold die-wide. Within the 80 um reach of one island they are
  smaller: CONTROL's AHB decode, the largest group, took 20 of the AHB
  slave's 93 spares on A0.
- Area: the spares take about 55 um2, 0.25% of the die, and the utilisation
  rises by about 0.3 points. The 81 tie cells add about 2.7 um2.

Flavour
~~~~~~~

RVT throughout. After the swap of release 1.2, 95% or more of each level's
cells are RVT, and the paths that a metal change touches are those of
registers with slack to spare: at SS, the endpoints that CONTROL drives keep
at least 90.7 ps on the grade and 182 ps on A0 and B0 (the swap's endpoint
tables, ``vt_endpoints_after.tsv``). An RVT gate costs about 5 ps more than
LVT at SS, and RVT leaks about a seventh of LVT, so the 372 spares add well
under 1% of each level's standard-cell leakage. The base checks that figure
(at most 1% at SS, ``SPARE_LEAKAGE_MAX_PCT``). A fix that needs speed where
there is none is a base-layer change in any case.

Clock, scan and ties
~~~~~~~~~~~~~~~~~~~~

- Every input of a spare, the flops' scan enable, scan input and data too, is
  tied low by a TIELOx1 of its island. No output is connected. The inputs are
  taken in the order of their cells' rows and places, twelve to a tie cell
  that stands near their mean place, so that each tie net is short: with 24
  inputs to a tie cell at the island's centre, the tie nets of the grade's
  command island ran beside a lane's response logic and took 3 ps from it.
- The spare flops' clock pins go, in the base, to the nearest leaf net of
  their island's clock that has no clock gate above it and drives flops
  alone: ``fab_clk`` at the AHB slave, ``clk`` elsewhere. A later change then
  touches no clock net, and the tree keeps its cells, places and sinks
  through it. A leaf that also drives clock gates or buffers of the tree sits
  higher in it: the first bases put spare flops on such leaves at 117 ps
  against the registers' 268 ps, a skew of 151 ps against the 80 ps target.
  The base routes again the leaf nets that gained a flop and the tie nets; a
  spare flop adds about 0.6 fF to a leaf that drives about twenty flops.
- That load and the new leaf wire make the leaf's edge later and slower for
  every register on it. On the bases of release 1.4's first layouts, which
  took the nearest leaf alone, a lane register of the grade launched 3.9 ps
  later with an output 3.3 ps slower (unified TLB way 3's address, 15.0 to
  11.0 ps), and B0's walker leaf took its page-directory path from 25.2 to
  16.5 ps. A leaf therefore takes spare flops only if its registers keep
  40 ps of setup slack on the paths that they launch and 20 ps of hold slack
  on those that they capture, read on an extraction of the start
  (``spare_leaf_setup``, ``spare_leaf_hold``), and at most two spare flops
  while another leaf has room (``spare_leaf_flops``): twelve on one leaf of
  the grade took its skew from 61.2 to 73.9 ps. Where an island's nearest
  qualifying leaf driver is more than 60 um away (flops 75 um from theirs read
  60.97 ps of clock slew at TT on the grade 1.4), the island's flops stand on
  the way to that driver, 55 um from it, and hang on the leaf: 15 to 21 um
  from their island on A0 and B0 1.6, 25 to 57 um on the grade 1.6. A spare
  clock buffer at the island, tried in release 1.5 and on the first 1.6
  layouts, clocked its flops 28 to 38 ps after its tap and took the grade's
  spread to 83.0 ps; it is left for a leaf that is full. B0 is judged against
  A0 with the clock tree kept, so B0's base takes A0's leaf for each spare
  flop, also where that leaf would not qualify on B0.
- The unused spare flops are in no scan chain, and the base keeps the chains
  and their lengths. They hold no state of the design; the own scan checks
  count them apart. A spare flop that a change uses is a register of the
  design and joins a chain in the same change, by pins alone: it goes in
  front of the nearest chain flop on its own clock leaf, takes that flop's
  scan input link and scan enable, and drives that flop's scan input. The
  CONTROL flops join chains this way, each chain one flop longer.

Places
~~~~~~

A site is free where the released layout has a filler. The keep-out is 6 um
round each macro, which covers the halo and every channel, and every blockage.
Counted by ``eco/spares.tcl``: A0 1.2 has 402,023 free row sites of
1,120,566 clear of that keep-out, B0 1.2 401,651, and the grade 412,641 of
1,123,359. An island's centre is the mean place of its units' named
registers. Each spare takes the free place nearest the centre that fits it on
the site grid, the widest first, and the fillers under it go. The finishing
stage fills round the spares again. No start cell moves.

Mapping a change
~~~~~~~~~~~~~~~~

- The change is written as a patch module (``eco/control_patch.sv``): the new
  next state of each register that the RTL change touches, from the net on its
  D pin and from the registers and ports that the change reads. gatesyn builds
  it from the spare mix alone, so that each gate has a spare of its own cell.
- Each patch port is bound by query: a port's net after its input buffer, a
  register's QN, the net on a register's D pin. The reset synchronisers' scan
  bypass is built again in the patch from ``scan_mode``, the pin and the
  synchroniser's second stage, with no consensus term.
- A gate's aim is the mean place of the pins that it connects, found in a few
  rounds. It takes the nearest free spare of its cell within 80 um, Manhattan.
  Where there is none, the stage stops and adds no cell. The change is then a
  base-layer one, or the patch is built again from other cells.
- Only pins are reconnected. The nets that the change touched lose their wires,
  and the router draws them again with every other wire kept.

Timing with no cell resized
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each patched register keeps its old logic and gains one or two gates at its D
pin. The CONTROL bits are static, so only the paths through the old D nets
gain delay. At SS, before the change, those endpoints had:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - A0 1.2
     - B0 1.2
     - Grade 1.3
   * - ``u_miss_unit.hint_valid``
     - 268.4 ps
     - 262.1 ps
     - 90.7 ps
   * - ``u_desc_loader.state_q[0]``, ``[2]``
     - 182.3, 291.7 ps
     - 181.6, 291.0 ps
     - 176.1, 141.1 ps
   * - ``u_ahb_core_side.rdata_q[0]``, ``[1]``
     - 447.1, 445.9 ps
     - 447.2, 446.0 ps
     - 312.3, 309.9 ps
   * - AHB slave (``cap_core_q``, ``ahb_hresp``, ``error_first_q``,
       ``cap_reg_q[3]``)
     - 1,874 ps or more
     - 1,874 ps or more
     - 1,732 ps or more

A gate on an old next state's path has to stand by its register, and a
register's QN, a weak pin, must not drive a long wire: the first mapping, which
put each gate at the mean of its pins, lost up to 384 ps on the grade's
``rdata_q`` (the run record gives each step). The change therefore:

- aims every gate that drives a D pin at that register, and maps the gates in
  order of their distance from a D pin, so that those gates get the nearest
  spares;
- reads each register through the copy of its QN (the QN, or a buffer or a
  pair of inverters after it) that has the most setup slack on the base's
  extraction, if that slack is at least 100 ps: a long wire on a scan flop's
  QN cost up to 56 ps, and the 25 ps guard must be left after it. Where no
  copy of the same value has that slack, the copy of either value with the
  most slack is read, an inverted one (an inverter's output off the critical
  branch) through a spare inverter beside it, charged 50 ps for that gate and
  its wire. The grade's command state needs this: ``state_q[1]`` has 18.5 ps
  on every same-value copy, and its QN, wired to the command decode 83 um
  away (Manhattan), cost the grade 57 ps (setup -38.6 ps at SS); the inverted
  branch has 643.9 ps;
- takes for a CONTROL flop only a spare flop clocked from ``clk`` with no
  clock gate above it;
- builds the patch with its late inputs (the old next states, the loader's
  lookup flag) on the last gate, and buffers each CONTROL flop's output with a
  spare BUFx4 beside it;
- leaves the static CONTROL nets out of every aim.

The paths through the change keep the level's guard after its swap, 25 ps on
A0 and B0 and 15 ps on the grade, at SS in functional mode
(``eco/change_paths.tcl``, ``CHANGE_14_MIN_SETUP`` and
``GRADE_CHANGE_14_MIN_SETUP``): the worst setup slack at the driver of every
net that the change touched and at every output of a spare that it used. That
set holds every new path and every old next state that now enters the patch,
and some old paths besides (those through a register output that the patch
reads), so it errs on the safe side.

The swap's guard was set so that a later ECO's side effects on the paths it
does not change still leave the flow's 10 ps of repair aim. Release 1.4 is
that ECO, so every other path is held to 10 ps at SS after each step
(``ECO_14_MIN_SETUP``), and sign-off to 0 at every corner. With the leaf and
tie rules above the base takes about 2 ps on the grade (15.0 to 12.9 ps at
SS) and at most 1.2 ps on A0 and B0 (25.1 to 23.9 and 25.2 to 24.8 ps).

Wires of an edit, the tie and leaf nets of a base and the nets that a change
touches, are routed first and without timing (``eco/spare_route.tcl``), so
that they keep to their guides' layers and keep off their neighbours. Timed,
they have the slack to run on the next track beside any wire: on the grade a
CONTROL net beside a unified-TLB net added 2.1 fF to it and took that path
from 19.7 to 10.0 ps; routed first without timing, the coupling was 0.6 fF.
The change still takes 2.1 ps from the grade's worst untouched paths (12.9 to
10.8 ps at SS), and 5.2 and 6.0 ps from A0's and B0's (23.9 to 18.7 and 24.8
to 18.8 ps), through the coupling of its new wires; the guard holds on all
three, the grade's with 0.8 ps to spare.

Checks
~~~~~~

- Base: sign-off's ``frozen`` check against the release, with placement,
  clock_tree, logic, ports, pins, pin order and outline kept except the spares
  (its own configuration, ``signoff/*_base.toml``), and its timing, DRC and LVS
  (``--only``). The equivalence checker proves the base's netlist equal to the
  released RTL (``make spares-equiv``).
- Change: sign-off's ``frozen`` check against the base keeps ``base_layers``,
  clock_tree, ports, pins, pin order and outline; sign-off's ``equiv`` and
  ``rtl`` checks and the equivalence checker (``make release-1.4-equiv``) compare
  the netlist with the new RTL. No cell is added, removed, resized or moved
  (``changed_cells.txt``, at 0%).
- B0 1.4 is judged against A0 1.4. The islands take their centres from the
  registers, which B0's ECO did not move, and the same free sites, so the
  spares stand in the same places on both wherever B0's ECO left the sites
  free. The run record gives sign-off's ``frozen_changed_pct`` and the own
  count.

Verification
------------

The reference model (``tb/mmu_model_pkg.sv``) computes the architectural
response of every request and the expected memory image from the interface
specification alone. The self-checking testbench (``tb/minuet_mmu_tb.sv``) is
written from the same specification, independently of the RTL. It checks every
output against the model in every cycle, including the zero fields while a
valid is low, and it runs in two- and four-state simulation.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - Back-to-back micro-TLB hits on all ports with a random mix of address
       forms, a unified hit alone, the FIGURE lines and the power activity.
   * - ``+test=random``
     - Random traffic against the model with paging on and off, 4 KB, 4 MB and
       global pages, attributes, crossings, limits, every fault code,
       compare-and-swap failures, ``l2_rsp_error``, parity injection, inspection
       and a random ``l2_req_ready``.
   * - ``+test=segments``
     - Segment and LDTR loads with their checks, the descriptor cache,
       HINT_FAR and the order of loads against requests.
   * - ``+test=walks``
     - Word selection and order of the compare-and-swaps, restarts, bounded
       walks and the retry after a page fault.
   * - ``+test=inval``
     - Invalidations swept over the cycles of a miss and a walk, and against a
       background walk.
   * - ``+test=resets``
     - Each reset alone at random phases in mid-traffic, the first access
       after each release, and a minimum ``rst_n`` swept across the
       ``fab_clk`` cycle after the slave takes an AHB command word.
   * - ``+test=ahb``
     - AHB-Lite protocol assertions, the register map and ERROR responses.

The workload run prints the figures that the sign-off goals read.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Meaning
     - Goal
   * - ``hit_translations_per_cycle``
     - Translations per cycle over at least 1,000 cycles of back-to-back
       micro-TLB hits on all four ports
     - at least 4.0
   * - ``utlb_hit_latency``
     - Worst cycles from acceptance to response of a two-operand micro-TLB hit
     - at most 4
   * - ``utlb_hit_latency_3op``
     - The same for three-operand addresses
     - at most 5 (the design gives 4)
   * - ``unified_hit_latency``
     - Worst cycles for a unified-TLB hit with no other miss in flight and no
       crossing
     - at most 7

The walker, L2 port and invalidation rules are model-checked in Murphi before
their RTL, in a message model (walker, an L2 memory whose compare-and-swap acts
on the addressed 32-bit word only, software and a second memory agent) and a
cycle-by-cycle pipeline model with all its tables at the smallest size at which
requests collide. ``make model`` runs both outside CI, and each counterexample
becomes a directed testbench case.

Sign-off is ``signoff run`` on the block's configuration in ``signoff/``, with
the locked limits. Our own short scripts cover what it does not measure: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, the utilisation, the SLVT share (at most
32% of cells) and a check of the placed design against the floorplan and scan
targets. CI runs the lock, design and bench checks (with mutants once the
testbench passes, and coverage from RTL freeze), the flow through global
placement, the early sign-off check and the equivalence of that netlist with
the RTL. ``make signoff`` rebuilds A0 and B0 from a clean checkout and runs the
whole sign-off. The findings of the design review and the test or run that
covers each are in the design review table.
