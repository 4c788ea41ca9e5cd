Minuet-MMU interface
====================

Minuet-MMU translates the logical addresses of one core's load-store unit into
physical addresses. This note gives everything that can be seen at its pins and
in its AHB registers, with enough detail to verify the block from it. Cycle
numbers count rising edges of ``clk``. A request that transfers at the edge that
ends cycle 0 is said to be accepted in cycle 0, and its response is seen in the
cycle in which ``rsp_<port>_valid`` is high. Latency is the difference of the
two cycle numbers.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz. Every port except AHB-Lite is timed on it.
   * - ``fab_clk``
     - in
     - Fabric clock, 250 MHz, asynchronous to ``clk``. Clocks the AHB-Lite slave.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchroniser on ``clk``.
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, asserted asynchronously, released through a
       two-flop synchroniser on ``fab_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate. Held at 0 in
       functional mode.
   * - ``scan_mode``
     - in
     - Scan test mode. When 1 the reset synchronisers pass their pin straight
       through. Held at 0 in functional mode.
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs, one per chain. Unused in functional mode.
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs. Driven low in the RTL and connected by scan stitching.

Request ports
-------------

There are four request ports with identical signals. ``<port>`` is one of
``fetch``, ``load0``, ``load1`` and ``store``. The port fixes the access type.
Fetch is an instruction fetch (execute), the two load ports read and the store
port writes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``req_<port>_valid``
     - in
     - A request is offered.
   * - ``req_<port>_ready``
     - out
     - The block accepts the request at this edge. Registered, and forced low
       while ``rst_n`` is low.
   * - ``req_<port>_base[31:0]``
     - in
     - Base register value.
   * - ``req_<port>_base_en``
     - in
     - The base term is used. When 0 the base term is zero.
   * - ``req_<port>_index[31:0]``
     - in
     - Index register value.
   * - ``req_<port>_index_en``
     - in
     - The index term is used. When 0 the index term is zero.
   * - ``req_<port>_scale[1:0]``
     - in
     - The index is shifted left by this amount (factor 1, 2, 4 or 8).
   * - ``req_<port>_disp[31:0]``
     - in
     - Displacement, already sign-extended by the core.
   * - ``req_<port>_seg[2:0]``
     - in
     - Segment register: 0 ES, 1 CS, 2 SS, 3 DS, 4 FS, 5 GS. Codes 6 and 7 are
       reserved.
   * - ``req_<port>_size[2:0]``
     - in
     - Access size as log2 of the byte count, 0 to 4 (1 to 16 bytes). Codes 5 to
       7 are reserved.
   * - ``req_<port>_cpl[1:0]``
     - in
     - Current privilege level of the access. Level 3 is user, 0 to 2 are
       supervisor.

A request transfers at a rising edge of ``clk`` at which both ``valid`` and
``ready`` are high. The block samples the fields only then. The effective
address is ::

   EA = (base_en ? base : 0) + (index_en ? index << scale : 0) + disp   (mod 2^32)

and the linear address is ``LA = segment base + EA`` (mod 2^32). Every address
form, with or without base and index, takes the same pipeline.

``ready`` is high whenever the port can take a request. It is low while the
core reset is asserted and in the first cycles after its release (see Resets
alone), from the cycle after the lookup in which a request of that port misses
(cycle 4 of that request) until the cycle in which that miss is answered,
and while a sideband or AHB command is being executed (see Ordering).

Response ports
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``rsp_<port>_valid``
     - out
     - One cycle per accepted request.
   * - ``rsp_<port>_paddr[31:0]``
     - out
     - Physical address of the first byte, or the faulting linear address when
       ``fault`` is 1.
   * - ``rsp_<port>_cross``
     - out
     - The access spans two 4 KB pages.
   * - ``rsp_<port>_paddr_next[31:12]``
     - out
     - Frame of the second page, valid with ``cross``.
   * - ``rsp_<port>_pcd``, ``rsp_<port>_pwt``
     - out
     - Cache attributes of the first page.
   * - ``rsp_<port>_pcd_next``, ``rsp_<port>_pwt_next``
     - out
     - Cache attributes of the second page, valid with ``cross``.
   * - ``rsp_<port>_fault``
     - out
     - The access faults. No byte of it may be performed.
   * - ``rsp_<port>_fault_code[3:0]``
     - out
     - Reason for the fault (table below).

Responses of one port return in request order, and every accepted request gets
exactly one response. The order between ports is free. There is no back
pressure on responses. Every response field is 0 in a cycle in which ``valid``
is 0. When ``fault`` is 1, ``cross``, ``paddr_next``, ``pcd``, ``pwt``,
``pcd_next`` and ``pwt_next`` are 0. When ``cross`` is 0, ``paddr_next``,
``pcd_next`` and ``pwt_next`` are 0.

.. list-table:: Fault codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - none
     - No fault.
   * - 1
     - GP_LIMIT
     - Outside the limit of a segment other than SS.
   * - 2
     - SS_LIMIT
     - Outside the limit of SS.
   * - 3
     - GP_ACCESS
     - Reserved segment or size code, unusable (null) segment, or an access
       type that the segment type does not allow.
   * - 4
     - BUS_ERROR
     - The L2 answered a page-table access with ``l2_rsp_error``.
   * - 8 to 15
     - PAGE
     - Page fault. Bit 0 is P (0 not present, 1 protection), bit 1 is W/R (1 for
       the store port), bit 2 is U/S (1 when ``cpl`` is 3).

Latency
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Latency (cycles)
   * - Micro-TLB hit, any address form, paging off, or segmentation fault
     - 4
   * - Unified-TLB or 4 MB array hit, no other miss in flight, no page crossing
     - 7
   * - Miss of both, or a store to a clean page
     - 7 plus the walk

Four translations per cycle are sustained when every request hits the micro-TLB
(and the stager, for page crossings). A miss stalls only its own port.

Segmentation
------------

Six hidden descriptor registers (ES, CS, SS, DS, FS, GS) hold a selector, base,
limit, the G and D/B bits, type, S, DPL, P and a usable bit. Each access is
checked against the register that ``seg`` names, in this order. The first
failing check gives the fault.

1. ``seg`` of 6 or 7, or ``size`` of 5 to 7, gives GP_ACCESS.
2. An unusable register gives GP_ACCESS.
3. The access type must suit the segment type. Fetch needs a code segment
   (S=1, type bit 3 set). A read needs a data segment or a readable code segment
   (type bit 1 set). A write needs a writable data segment (type bit 3 clear, bit
   1 set). Otherwise GP_ACCESS. With CR0.PE 0 no access through CS is refused
   for its type, since real-mode code reads and writes through CS.
4. Limit, with ``L = G ? {limit, 12'hFFF} : limit`` and ``last = EA + 2^size -
   1`` computed in 33 bits. An expand-up segment (a code segment, or data with
   type bit 2 clear) faults when ``last > L``. An expand-down data segment
   faults when ``EA <= L`` or when ``last`` exceeds its upper bound (0xFFFFFFFF
   with D/B set, 0xFFFF otherwise). The fault is SS_LIMIT for SS, GP_LIMIT
   otherwise.

The limit check covers every byte of the access, so an access that crosses the
limit faults before any byte is performed. The faulting linear address reported
in ``paddr`` is ``LA``. For a reserved ``seg``, ``paddr`` is EA.

Paging
------

Paging is on when CR0.PG is 1. With paging off, ``paddr`` is ``LA``,
``paddr_next`` is the page after ``LA`` and all cache attributes are 0.

With paging on, the block uses the x86 32-bit two-level tables. A page
directory entry (PDE) is read at ``{CR3[31:12], LA[31:22], 2'b00}`` and a page
table entry (PTE) at ``{PDE[31:12], LA[21:12], 2'b00}``. Entry bits are P (0),
R/W (1), U/S (2), PWT (3), PCD (4), A (5), D (6), PS (7, PDE only) and G (8).
A PDE with PS=1 maps a 4 MB page when CR4.PSE is 1; with PSE 0 the PS bit is
ignored. The frame of a 4 MB page is ``{PDE[31:22], LA[21:12]}``.

For a 4 KB page the effective U/S and R/W are the AND of the PDE and PTE bits,
and PCD and PWT come from the PTE. For a 4 MB page all come from the PDE. An
access faults with P=0 if an entry that the walk needs has P=0. It faults with
P=1 if ``cpl`` is 3 and U/S is 0, or if it is a store, R/W is 0 and either
``cpl`` is 3 or CR0.WP is 1.

A translation is cached only when it is present, permitted for the access that
fetched it and has A set in every entry that the walk used. A store needs D=1
in the leaf entry. The walker sets A and D with a 32-bit compare-and-swap
(below) and restarts the walk from the PDE read when a compare fails. A compare
fails only when another agent has written the entry since it was read, so the
walk ends once those writes stop; there is no other bound on the restarts. A/D bits
are set only for a page whose part of the access does not fault. The first page
of a crossing access is translated, and its A and D bits set, before the second
page is walked, so a fault in the second page can leave the first page's bits
set. A fault in the first page stops the access before its second page is
walked. The PDE's A bit is set before the PTE's. The PDE's A bit, once set,
stays set if the PTE's swap then fails or errs and the access faults.

A global entry (G=1 in the leaf with CR4.PGE set) survives a write of CR3.

An access in the last 256 bytes of a page may start a background walk of the
next page, which the block caches ahead of a crossing. A page-crossing access
starts no background walk. A background walk reads the tables but sets no A or D
bit. It caches the next page only when both of its entries are present and
already have A set, and the lanes then check the access against that entry as
against any other. Up to eight next pages are held at once. Once the background
walk of a page has ended, an access whose first page hits the micro-TLB and which
crosses into that page answers in 4 cycles, as a micro-TLB hit does.

A page crossing is an access with ``LA[11:0] + 2^size - 1 > 0xFFF``. Both pages
are translated and checked. The first page's fault takes precedence, and a
fault in the second page reports ``{VPN+1, 12'h000}`` as the faulting address.
The linear address wraps from 0xFFFFFFFF to 0.

Page tables and descriptor tables are read over the L2 port at the physical
addresses above. GDTR and LDT bases are physical addresses, so system software
must keep descriptor tables identity-mapped.

When a response reports a page fault on page P, every cached translation of P
and the whole page-directory cache are dropped before any request that is
accepted after that response can look them up. For a 4 MB page, P is the whole
4 MB page. A fault answered in cycle R is broadcast in cycle R+1. Requests
accepted before the fault response, on any port, may still use the old
translation.

A page event (a fault broadcast or INVLPG) drops more than its page. The
micro-TLB and the stager hold a 4 MB page as 4 KB translations, so they drop
every translation in the 4 MB region of the page. The unified TLB clears the
whole set of the page. Faults answered on more than one source in one cycle
drop every translation and the page-directory cache. A page that was cached
can therefore miss afterwards.

A retried access uses no entry that was cached before the fault. It can still
meet an entry that a walk read from memory after the broadcast. If software
changed that entry after the read and did not invalidate it, the retry may
fault once more, and that fault drops the entry again. x86 allows this
spurious fault after a table change made without INVLPG.

A miss of another port can be in flight across the broadcast. With no other
miss in flight and no background walk, the miss of a request accepted in cycle
0 begins its unified-TLB lookup in cycle 4 and, if that lookup misses, starts
its walk in cycle 7. What the miss caches then follows two rules.

- A walk that starts in or after the broadcast cycle caches its PDE in the
  page-directory cache as usual, also when its miss began before the broadcast.
  Its PDE read is issued after the broadcast, so the entry is as current as
  memory, which is all that x86 asks of a paging-structure cache. A walk that
  started before the broadcast caches no PDE, although it completes and
  answers.
- A miss caches its translation only if no broadcast falls after the cycle in
  which its lookup began and before the cycle of its response. Otherwise it
  answers with what it read and writes no array, even when its walk started
  after the broadcast and cached its PDE. We keep one stale mark per miss
  because its lookup, or the first page of a crossing access, may have read
  an entry from before the broadcast. Not caching is always allowed, and the
  cost is one walk at the next access to the page.

After software changes a page-table entry without an invalidation, a later
access may use either the old or the new entry, apart from the rules above.

L2 port
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``l2_req_valid``
     - out
     - A request is offered. Held with its fields until accepted.
   * - ``l2_req_ready``
     - in
     - The L2 accepts the request at this edge. Ignored while ``rst_n`` is low.
   * - ``l2_req_addr[31:2]``
     - out
     - Word address. Reads return the aligned 8 bytes and ignore bit 2.
   * - ``l2_req_op``
     - out
     - 0 read 8 bytes, 1 compare-and-swap of the 32-bit word at ``addr``.
   * - ``l2_req_wdata[63:0]``
     - out
     - For a compare-and-swap, bits 63:32 hold the expected value and bits 31:0
       the new value. 0 for a read.
   * - ``l2_rsp_valid``
     - in
     - A response is offered.
   * - ``l2_rsp_ready``
     - out
     - The block takes the response. Registered, and forced low while ``rst_n``
       is low.
   * - ``l2_rsp_data[63:0]``
     - in
     - Read data (bits 31:0 are the word with address bit 2 clear), or the old
       word in bits 31:0 for a compare-and-swap.
   * - ``l2_rsp_error``
     - in
     - The access failed.

The block keeps at most one L2 request outstanding. It offers the next request
only after the response of the previous one has transferred. A compare-and-swap
writes the new value only if the old word equals the expected value; the block
takes the swap as failed when the returned word differs. Every field of
``l2_req`` is 0 when ``l2_req_valid`` is 0.

Sideband
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``sb_cmd_valid``
     - in
     - A command is offered.
   * - ``sb_cmd_ready``
     - out
     - The block accepts the command at this edge. Registered, and forced low
       while ``rst_n`` is low.
   * - ``sb_cmd_op[3:0]``
     - in
     - Operation (table below).
   * - ``sb_cmd_sreg[2:0]``
     - in
     - Segment register, encoded as ``req_<port>_seg``.
   * - ``sb_cmd_sel[15:0]``
     - in
     - Selector, or the GDT limit.
   * - ``sb_cmd_data[31:0]``
     - in
     - Operand.
   * - ``sb_rsp_valid``
     - out
     - One cycle per command, in command order.
   * - ``sb_rsp_fault``
     - out
     - The command faulted and changed nothing.
   * - ``sb_rsp_code[3:0]``
     - out
     - Fault code of a segment load (table below), 0 otherwise.

Once ``sb_cmd_valid`` is high it stays high, with its fields unchanged, until
the command transfers. The block takes one command at a time, and
``sb_cmd_ready`` may wait for ``sb_cmd_valid``. ``sb_cmd_ready`` stays low from the cycle
after a command is accepted until the cycle after its response.

.. list-table:: Sideband operations
   :header-rows: 1

   * - Op
     - Name
     - Action
   * - 0
     - LOAD_SEG
     - Load segment register ``sreg`` with selector ``sel``. ``data[1:0]`` is
       the CPL that the checks use (for CS, the CPL after the transfer).
   * - 1
     - LOAD_LDTR
     - Load the LDT register with selector ``sel`` from the GDT.
   * - 2
     - WRITE_GDTR
     - GDT base is ``data``, GDT limit is ``sel``.
   * - 3
     - WRITE_CR0
     - PE is ``data[0]``, WP is ``data[16]``, PG is ``data[31]``. A change of PG
       or WP drops every cached translation.
   * - 4
     - WRITE_CR3
     - Directory base is ``data[31:12]``. Drops every cached translation but
       global ones, and the page-directory cache.
   * - 5
     - WRITE_CR4
     - PSE is ``data[4]``, PGE is ``data[7]``. Drops every cached translation.
   * - 6
     - INVLPG
     - Drops the translations of the page that holds linear address ``data``,
       global ones too, and the whole page-directory cache. For a 4 MB page
       that is every translation of the 4 MB page.
   * - 7
     - FLUSH
     - Drops every cached translation, global ones too, the page-directory cache
       and the descriptor cache.
   * - 8
     - HINT_FAR
     - A far transfer to ``sel`` is predicted. The descriptor is read into the
       descriptor cache. Never faults and changes no architectural state.
       With CONTROL bit 1 set it reads nothing (see CONTROL). It reads nothing
       for a selector that a segment load refuses before reading.
   * - 9 to 15
     - reserved
     - Answered with ``fault`` 1 and code 1. No other effect.

Segment loads follow the x86 protected-mode rules when CR0.PE is 1. The
descriptor is read over the L2 port at ``table base + 8 * sel[15:3]``, from the
GDT when ``sel[2]`` is 0 and from the LDT when it is 1. Every segment load reads
the descriptor from memory, so a descriptor that software has rewritten takes
effect at the next load without an invalidation. The descriptor cache is used
only when its copy equals the 64 bits just read. Every descriptor read of
LOAD_SEG, LOAD_LDTR or HINT_FAR that gets no ``l2_rsp_error``, and of which the
cache holds no equal copy, is written into the entry of ``sel[10:3]``, whether
or not the descriptor passes its checks.
Entries are dropped only by FLUSH (from the sideband, or from AHB with bit 0
set), by the core reset and by a parity error. The block does not set the descriptor's accessed bit; system
software presets it.

The latency of a protected-mode segment load is counted from the edge at which
the response of its descriptor read transfers on the L2 port (``l2_rsp_valid``
and ``l2_rsp_ready`` high), which ends cycle 0, to the cycle in which
``sb_rsp_valid`` is high. When the descriptor cache holds no copy of the
descriptor, or a copy that differs from the 64 bits read, the load answers in
exactly 4 cycles. With an equal copy it answers in 3. Both figures hold whether
or not the descriptor passes its checks, but not for a read answered with
``l2_rsp_error``. A descriptor that a table base not divisible by 8 splits over
two aligned 8-byte words takes one read of each word, the lower word first, and
its latency is counted from the response of the second read. Walker requests may
be served between the two reads. An ``l2_rsp_error`` on either read faults the
load with code 4. After an error on the first read the second read is not
issued.

The two reads of a split descriptor are not one atomic access. The load takes
the descriptor bytes below the word boundary from the first read and the rest
from the second, then checks and uses that descriptor. If another agent
rewrites the descriptor between the reads, the load therefore gets the lower
bytes of the old version and the upper bytes of the new one, which may describe
a segment that neither version does. Only a descriptor at an address divisible
by 8 is read in one access. We accept this because a 32-bit x86 gives no more.
It reads a descriptor with ordinary reads and locks the bus only to set the
accessed bit, which this block never sets. System software must therefore not
rewrite a descriptor that a segment load may be reading.

Descriptor addresses are computed mod 2^32, as linear addresses are. A
descriptor that starts above 0xFFFFFFF8 takes its upper bytes from address 0,
and a table whose base plus ``8 * sel[15:3]`` passes 0xFFFFFFFF continues at 0.

.. list-table:: Segment load checks (CR0.PE = 1), first failing one wins
   :header-rows: 1

   * - Check
     - Code
   * - Null selector (``sel[15:2]`` zero with ``sel[2]`` clear) for DS, ES, FS, GS: the register becomes unusable, no fault
     - 0
   * - Null selector for CS or SS, reserved ``sreg``, ``sel[2]`` set with an unusable LDT, or ``8 * sel[15:3] + 7`` above the table limit
     - 1 (GP)
   * - ``l2_rsp_error`` on the descriptor read
     - 4 (bus)
   * - CS: not a code segment, or non-conforming with DPL not equal to CPL, or conforming with DPL above CPL
     - 1 (GP)
   * - SS: not a writable data segment, or RPL or DPL not equal to CPL
     - 1 (GP)
   * - DS, ES, FS, GS: a system segment or an execute-only code segment, or (data or non-conforming code) with DPL below CPL or below RPL
     - 1 (GP)
   * - Not present: SS gives 3 (SS), any other register 2 (NP)
     - 2 or 3

A reserved ``sreg`` also faults with code 1 when CR0.PE is 0.

A successful load sets the selector, base ``{desc[63:56], desc[39:16]}``, limit
``{desc[51:48], desc[15:0]}``, G (bit 55), D/B (54), type (43:40), S (44), DPL
(46:45) and P (47), and makes the register usable. With CR0.PE 0 a segment load
sets the selector and ``base = sel << 4``, keeps the limit and attributes and
makes the register usable, so
a limit set in protected mode stays in force after a return to real mode. LOAD_LDTR
with a null selector makes the LDT unusable. Otherwise its descriptor must come
from the GDT, be a system segment of type 2 and be present, or the load faults
with code 1 or 2. The LDT limit is scaled by its G bit like a segment limit.

Reset state
-----------

After ``rst_n``, CR0, CR3 and CR4 are 0, every cache is empty, CONTROL and the
parity counters are 0, GDTR has base 0 and limit 0xFFFF and the LDT is unusable. CS has
selector 0xF000, base 0xFFFF0000, limit 0xFFFF and a readable code segment type
(0xA). Every other segment register has selector 0, base 0, limit 0xFFFF and a
writable data segment type (0x2). Every register has S=1, P=1, DPL 0, G 0, D/B 0
and is usable.

Reset assertion
---------------

The system must hold each reset pin low across a minimum number of rising edges
of its own clock, with that clock running. The minimum holds after power-up and
at every later assertion.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum rising edges while low
   * - ``rst_n``
     - ``clk``
     - 2
   * - ``fab_rst_n``
     - ``fab_clk``
     - 3

Both pins act asynchronously on their synchronisers, and each synchroniser
keeps its domain in reset for two more edges after the pin rises. A pin that
falls just before an edge can reach the registers after it, so ``rst_n`` must
be low across two edges: the registers are then reset at the second while the
pin, which also holds every ``ready`` low, is still low.

``fab_rst_n`` is the HRESETn of the AHB-Lite interconnect and of every master
that can select the slave. It must rise just after a rising edge of
``fab_clk``, as HRESETn does in AHB-Lite. We call that edge R. A master must
start its first address phase only after R+1, the first rising edge at which
the pin is high, so the earliest address phase it can offer is taken at R+2. A
master with registered outputs that is reset by the same signal behaves this
way.

Ordering
--------

Every sideband command and every AHB access that acts in the core domain is
executed in the core domain only when no accepted request is still unanswered.
Request ``ready`` is low on all four ports from the cycle after such a command
is accepted until it completes. For a sideband command ``ready`` stays low
through the cycle of the command's response and rises in the next cycle. A
request accepted at the same
edge as a command counts as earlier and uses the old state; a request accepted
after the command's response (or, for AHB, after the end of its data phase) uses
the new state. A command whose data phase a fabric reset ends early takes
effect when the core takes it, and requests accepted up to that edge may use
the old state. HINT_FAR is the exception: it does not stop requests.

.. list-table:: Where requests meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports access one page in the same cycle
     - Both are translated from the same tables. If both miss, misses are
       served one at a time: the first walk caches the entry and the second
       uses it, so the tables are walked once unless the first access
       faulted. The order in which the two are answered is free.
   * - A miss and an invalidation
     - The invalidation waits until the miss has been answered. The miss
       answers with the translation that it read. Nothing it fetched remains
       cached after the invalidation.
   * - A segment load and requests in flight
     - Requests accepted up to the command's edge use the old register; later
       ones use the new register.
   * - Two walks on one PTE
     - Walks run one at a time. The second finds A (and D) already set and
       issues no compare-and-swap for them.
   * - A compare-and-swap that fails
     - The walk restarts from its PDE read and issues no other write.
   * - A background (stager) walk and an invalidation
     - The walk issues no further L2 access after the invalidation and is
       dropped. The invalidation completes after the walk's outstanding L2
       access has returned. A request counts as outstanding from the cycle in
       which it is first offered, accepted or not.
   * - A sideband command and an AHB command at once
     - Each executes whole, one after the other, in a free order.
   * - A page fault and another port's miss in flight
     - The miss answers its request. Its translation is not cached if the
       fault's broadcast fell between the start of its lookup and its
       response, and its walk caches the PDE only if it started in or after
       the broadcast cycle (see Paging).

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - Slave selected.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3.
   * - ``ahb_hwrite``
     - in
     - Write transfer.
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size. Only 2 (32 bits) is supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - This slave completes the data phase.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR.

An address phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high
at a rising edge of ``fab_clk``. IDLE and BUSY get a zero-wait OKAY. A transfer
whose ``hsize`` is not 2, whose address is not word aligned, or whose address is
unmapped gets a two-cycle ERROR response. After a fabric reset the master
must take no address phase before R+2 (see Reset assertion). Other accesses to
fabric registers
complete with no wait state. Accesses to core-domain registers insert wait
states until the core has completed them. Writes of RO and reads of WO
registers complete with no wait state, without the core. ``hrdata`` is 0 except in the data
phase of a read that completes with OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x4D4D5501
   * - 0x004
     - STATUS
     - RO
     - fabric
     - Bit 0: the core reset is asserted. Bit 1: a core-domain access is in
       progress.
   * - 0x008
     - FLUSH
     - WO
     - core
     - Bit 0 drops every translation and cache as sideband FLUSH does. Bit 1
       (with bit 0 clear) drops non-global translations and the page-directory
       cache as a write of CR3 does. 0 does nothing.
   * - 0x00C
     - INVLPG
     - WO
     - core
     - As sideband INVLPG, with the linear address as data.
   * - 0x010
     - PARITY_COUNT
     - RO
     - core
     - Saturating parity error counts: bits 7:0 unified TLB, 15:8 page-directory
       cache, 23:16 descriptor cache.
   * - 0x014
     - PARITY_CLEAR
     - WO
     - core
     - Any write clears the three counts.
   * - 0x018
     - PARITY_INJECT
     - WO
     - core
     - Bit 0, 1 or 2 arms an inverted parity bit on the next write into the
       unified TLB, the page-directory cache or the descriptor cache. Each arm
       clears when used.
   * - 0x01C
     - CONTROL
     - RW
     - core
     - Bit 0 STAGER_PREFETCH_OFF: the lanes' next-page hints are dropped.
       Bit 1 DESC_PREFETCH_OFF: sideband HINT_FAR reads nothing. Bits 31:2
       read 0 and ignore writes. Reset value 0. See CONTROL below.
   * - 0x020
     - INSPECT_INDEX
     - RW
     - fabric
     - Bits 1:0 structure (0 micro-TLB, 1 4 MB array, 2 unified TLB), bits 17:8
       entry (micro-TLB entry, 4 MB entry, or unified way in 17:16 and set in
       15:8). Other bits read 0 and ignore writes.
   * - 0x024
     - INSPECT_TAG
     - RO
     - core
     - Reads the selected entry. Bit 31 valid, bit 30 global, bits 19:0 the
       virtual page number (for a 4 MB entry, bits 19:10, and bits 9:0 read 0).
       Bits 29:20 are 0. Structure 3, and an entry beyond the size of its
       structure, read as an invalid entry (0).
   * - 0x028
     - INSPECT_DATA
     - RO
     - fabric
     - The rest of the entry read by the last INSPECT_TAG: bits 31:12 frame,
       bit 4 U/S, bit 3 R/W, bit 2 D, bit 1 PCD, bit 0 PWT. For a 4 MB entry,
       frame bits 21:12 read 0. Structure 3, and an entry beyond the size of its
       structure, read 0.

A parity error found in the unified TLB, the page-directory cache or the
descriptor cache reads as a miss, drops that entry and counts.

The micro-TLB has 48 entries and the 4 MB array 16. After a FLUSH, the first 48
distinct 4 KB pages cached take 48 distinct micro-TLB entries, and the first 16
distinct 4 MB pages take all 16 entries of the 4 MB array, so inspection shows
each of them in exactly one entry. A page cached while a micro-TLB entry is free
takes a free entry, and one cached while the micro-TLB is full replaces one of
its entries, so a repeated access to that page answers in 4 cycles.

The unified TLB holds a 4 KB translation in set ``VPN[7:0]``. A new translation
is written into the way that already holds its page, else into the
lowest-numbered free way of the set, else into way N mod 4, where N is the number
of 4 KB translations written into the unified TLB since the core reset. A
background walk also writes its page into the unified TLB, and that write
counts in N.

Writes to RO registers and reads of WO registers complete with OKAY and have no
effect (a read returns 0). The slave's behaviour in and after each reset is
given under Resets alone.

CONTROL
~~~~~~~

CONTROL turns off the block's two speculative units. Neither changes a result
that the block returns: each only fetches ahead of a demand.

- Bit 0, STAGER_PREFETCH_OFF. An access in the last 256 bytes of a page gives a
  next-page hint, and the miss unit holds at most one hint, from which it starts
  a stager lookup and, if the stager and the unified TLB miss, a background walk
  (see Paging). With the bit set, hints are dropped: the miss unit holds none
  and starts no stager lookup or background walk for a hint. The stager is
  still filled by the walks of page-crossing accesses, and the lanes still use
  every page that it holds.
- Bit 1, DESC_PREFETCH_OFF. With the bit set, sideband HINT_FAR issues no L2
  read and fills no descriptor cache entry. It is answered as before, with
  ``fault`` 0 and code 0, and it changes no architectural state.

Reads and writes of CONTROL are core-domain accesses (see Ordering): each is a
command that the core executes whole, after every request accepted before it
has been answered, with requests stopped meanwhile, and one at a time with the
other sideband and AHB commands. Only word writes are taken: a transfer to
0x01C to 0x01F whose ``hsize`` is not 2, or whose address is not 0x01C, gets an
ERROR response and does nothing. Let E be the ``clk`` cycle in which the core
executes a write of CONTROL; it falls after the write's address phase and
before its response. The new value, bits 1:0 of the write's ``hwdata``, holds
from cycle E+1. No other command executes before cycle E+4.

- Bit 0 set by the write: a hint that the miss unit holds in cycle E+1 may still
  start its stager lookup in that cycle; from cycle E+2 on, no stager lookup
  starts for a hint. A lookup that started by cycle E+1 runs to its end: it may
  start its background walk, at the latest in cycle E+4, and from cycle E+5 on
  no background walk starts for a hint. A lookup or background walk under way
  runs to its end and caches its page as usual. A FLUSH (bit 0) written after
  CONTROL drops a background walk in flight (see Ordering), so from the FLUSH's
  response on none is running and none starts.
- Bit 0 cleared by the write: hints raised from cycle E+1 on are taken as
  usual. A hint raised while the bit was set is not kept; the lanes raise a
  hint again at each access in the last 256 bytes of a page.
- Bit 1: a HINT_FAR that the core executes after the write uses the new value,
  one executed before it the old value. Commands execute one at a time, so a
  HINT_FAR is never under way when CONTROL is written: its descriptor read, if
  it made one, has returned and filled the cache before its response. A
  sideband command and an AHB write of CONTROL offered at once execute one
  after the other in a free order (see Ordering).
- A FLUSH, an INVLPG or an inspection access written after CONTROL executes
  after it, and one written before it executes before it, since the slave
  serves one core-domain access at a time in the order of the transfers.
- A read of CONTROL returns the value of the last write that the core executed
  before it, or 0 if none did since the last core reset.

A core reset clears CONTROL to 0, at an edge of ``clk`` while ``rst_n`` is low
(see Reset assertion). A fabric reset leaves it unchanged, like every
core-domain register. A write whose data phase a fabric reset ends early
executes if the reset fell after the edge at which the slave took its word,
with the ``hwdata`` of that edge, and is lost otherwise (see Resets alone). A
read of CONTROL shows which. While the slave sees the core reset (see Resets
alone), an access to CONTROL gets an ERROR response, like any core-domain
register, and a write that the core had not executed when the reset fell never
executes.

Resets alone
------------

Either reset can be asserted while the other domain runs. The request,
sideband and L2 ports belong to the core domain. AHB-Lite belongs to the fabric
domain, but its core-domain registers are served by the core.

A core reset returns every core-domain register and cache to the values under
Reset state. Requests, sideband commands and L2 accesses in flight are dropped
without a response. The fabric registers keep their values. The load-store
unit, the sideband sender and the L2 queue must take the same ``rst_n``, so no
request, command or L2 access is left waiting for a response across a core
reset, and the rules that each accepted request and command gets one response
hold between core resets. The L2 queue takes no request at an edge at which
``rst_n`` is low.

A fabric reset clears INSPECT_INDEX and INSPECT_DATA. Translation goes on. The
AHB outputs show the reset's response from the fall of ``fab_rst_n``. The
slave's registers take the reset at the first ``fab_clk`` edge after the fall,
or at the second if the pin falls within a setup time of the first, and all of
them at the same edge. A core-domain access is handed to the core in its data
phase. The slave takes the command word at the first edge of the data phase at
which the handshake of the previous core-domain access has returned to idle,
and raises its crossing request at the next edge. That edge ends the data
phase's first cycle, except directly behind another core-domain access (a
CONTROL read followed at once by a CONTROL write, for example), where it comes
several ``fab_clk`` edges later. A fabric reset that falls before the edge that
takes the word drops the access. One that falls after it does not withdraw the
request: the core completes the command and its result is dropped, although the
data phase has already ended with the reset's OKAY. A pin that falls within a
setup time of that edge may do either. A core-domain access taken after the
reset waits until that handshake has returned to idle. No command is issued
that the fabric did not send.

The slave takes ``rst_n`` in the same way, at the first ``fab_clk`` edge after
the pin falls, or at the second if the pin falls within a setup time of the
first. We call that edge T. An address phase taken at T is decoded before the
reset, and one taken after T sees it until the release. A request that the
slave raised up to T for an access that then gets the ERROR is withdrawn, and
after its own reset the core takes no request until the slave has taken the
reset, so such an access never executes. When the pin rises before T, T is
also F1 (defined below).

No port accepts a transfer while the logic behind it is in reset. The table
gives what each port does with a transfer offered then. After a core reset the
rising edges of ``clk`` are counted from the first at which ``rst_n`` is high
(edge 1), and those of ``fab_clk`` likewise (edge F1). Edge R of ``fab_clk`` is
defined under Reset assertion. The edge numbers hold for a pin that rises at
least a setup time before the next edge. Since ``rst_n`` is asynchronous,
each of its events may otherwise come one edge later. At the first ``clk``
edge after ``rst_n`` falls a response output (``rsp_<port>_*``,
``sb_rsp_*``) may still show ``valid``, which the receiver, in reset, ignores.
From the second edge ``valid`` is 0. ``sb_cmd_valid`` may fall without a
transfer when the sender is reset.

.. list-table:: Transfers offered during a reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Under ``rst_n`` alone
     - Under ``fab_rst_n`` alone
     - First transfer after the release
   * - Requests (``req_<port>_*``)
     - ``ready`` is low from the fall of the pin, so no request transfers.
     - Not affected.
     - ``ready`` rises after edge 3, so the first request transfers at edge
       4 and is answered normally.
   * - Sideband (``sb_cmd_*``)
     - ``sb_cmd_ready`` is low from the fall of the pin, so no command
       transfers.
     - Not affected.
     - A command offered from the release on transfers at edge 5, because
       ``sb_cmd_ready`` waits for ``sb_cmd_valid``.
   * - L2 request (``l2_req_ready``)
     - Ignored. A request on the pins when ``rst_n`` falls stays there until
       the next rising edge of ``clk``, which clears it whatever
       ``l2_req_ready`` is, and none is offered until the release.
     - Not affected.
     - The first request offered is a new one, made by the first miss or
       segment load after the release.
   * - L2 response (``l2_rsp_*``)
     - ``l2_rsp_ready`` is low from the fall of the pin, so no response
       transfers.
     - Not affected.
     - ``l2_rsp_ready`` rises after edge 3. The first response is that of the
       first request offered after the release.
   * - AHB-Lite (``ahb_h*``)
     - An access to a core-domain register whose address phase is taken
       after T gets the two-cycle ERROR. So do an access that acts in the
       core taken at T and one that is still waiting for the core at T. Such
       an access has no effect, before or after the release. A write of an
       RO or a read of a WO core-domain register taken at T completes with
       OKAY, as before the reset. Fabric registers are served, and STATUS
       bit 0 reads 1 in a read taken after T and 0 in one taken at T.
     - From the fall of ``fab_rst_n``, at once, until edge R+2,
       ``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0. An address phase
       taken from the fall of the pin to R+1 gets this zero-wait OKAY and has
       no effect. A data phase under way when the pin falls ends at the next
       edge with this OKAY, and a read then returns 0. A core-domain write
       whose word the slave took before the pin fell still executes (see
       above).
     - After ``rst_n``, an access to a core-domain register taken after T
       up to F2 gets the ERROR (at T, as in the previous column), one taken
       at F3 gets the ERROR or is served (the synchroniser may miss F1), and
       one taken at F4 or later is served. STATUS bit 0
       falls after F2 or F3 in the same way. After ``fab_rst_n``, the address
       phase taken at R+2 is served. A core-domain access waits until any
       command handed to the core before the reset has completed, and STATUS
       bit 1 reads 1 until then.

The phase taken at R+1 is not served, because the slave's registers see
``fab_rst_n`` only through the synchroniser and are in the same state at every
edge of the reset up to R+1 (the plan gives the design). The release rule under
Reset assertion is therefore narrower than AHB-Lite, which lets a master start
in the first cycle after HRESETn rises.
