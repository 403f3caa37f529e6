KINDERSLEY-TLB specification
============================

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half, in
ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C). The GPU carries two of them.
Four lookup ports from the L2 crossbar enter on the south edge. Each request
is hashed to one of eight translation slices, and hits come back through a
response crossbar. Misses go to the page walker over one shared miss port,
translations return on the fill port, and invalidations are broadcast to
every slice.

The top module is ``kindersley_tlb``. The slice ``tlb_slice`` is a partition,
hardened once and placed eight times (``u_slice0`` to ``u_slice7``). Each slice
holds 1,024 main entries in four 256 x 128 SRAM banks and 128 victims in one
64 x 256 spill array, so the block has 40 macros. A lookup probes all three
page sizes (4 KB, 64 KB, 2 MB) and the spill array in one cycle, and a hit
returns 9 cycles after its request.

The pins, the bus fields, the register map and the reset timing seen at the
pins are given in the KINDERSLEY-TLB interface document and are not repeated
here. The duties of the neighbours are in the KINDERSLEY-TLB integration
notes.

Data flow
---------

A request is registered at its port with the slice it hashes to. The
request allocator grants up to four requests a cycle, one per port, against a
credit count per slice, and the granted requests go into the spine lane
registers. From there each slice takes the lanes that carry its valid bit
into its own lane registers and a queue entry. The slice issues one operation
a cycle into its SRAMs, compares the registered bank data in the cycle after,
and writes hits into its response buffer. Each slice hands its responses to a
small buffer in the spine beside its pins, the response crossbar picks, per
port, one of the buffered responses a cycle, and the port output FIFO drives
the pins.

A request that misses becomes a miss in its slice (or merges with one that is
outstanding for the same page). Each slice hands its misses to a one-entry
buffer in the spine, and the miss arbiter sends the buffered misses to the miss
port round robin, tagged with the slice number. A fill is routed
to the slice named in its tag, written into the array in a locked sequence,
and answers every request that waits for it. An invalidate is registered at
its port, broadcast to all slices one edge later, and ``inv_done`` pulses when
the last slice has finished.

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 18 58

   * - unit
     - place
     - job
   * - ``port_input`` (four)
     - spine, above the port's pins
     - input register, slice select from the pins, skid register, registered ``req_ready``
   * - ``request_allocator``
     - spine, centre
     - credit counter per slice, grant of up to four port heads a cycle, port priority rotating every cycle
   * - ``request_spine``
     - spine
     - one lane register per port (72 bits) with a valid bit per slice, wake register per slice
   * - ``slice_clock_control``
     - spine
     - one root clock gate per slice, at the slice's clock pin
   * - ``response_crossbar``
     - spine
     - a two-entry buffer per slice with a registered ready, then per port a round robin among the eight buffer heads into one response register
   * - ``port_output`` (four)
     - spine, above the port's pins
     - three-entry output FIFO with credits from the crossbar, drives ``rsp_valid`` and ``rsp_data``
   * - ``miss_arbiter``
     - spine
     - one-entry miss buffer per slice with a registered ready; round robin among the buffer heads into a two-entry buffer that drives the miss port
   * - ``fill_router``
     - spine
     - two-entry fill input buffer, routing by the tag's slice field against two fill credits per slice
   * - ``invalidate_control``
     - spine
     - invalidate and acceptance registers, broadcast and slice wakes one edge after acceptance, ``inv_done`` after all eight slices
   * - ``register_block``, ``reg_port_sync``
     - west end
     - register file in the core domain, four-phase crossing, BIST sequencing, event counters
   * - ``reset_control``, ``clock_mux`` (two)
     - west end
     - reset synchronizers and distribution, ``clk``/``test_clk`` and ``reg_clk``/``test_clk`` selection

.. list-table:: Slice units
   :header-rows: 1
   :widths: 24 76

   * - unit
     - job
   * - ``slice_input``
     - four lane registers at the pin edge
   * - ``request_queue``
     - ``QUEUE_DEPTH`` entries, up to four writes a cycle, each request held until its result is registered
   * - ``lookup_index``
     - issue select, bank and row of each page size, spill row, SRAM addresses
   * - ``hit_select``
     - one-cycle compare of three sizes and two spill ways, parity check, priority select
   * - ``entry_check``
     - match and parity of one 128-bit entry, used by the compare and the sequences
   * - ``fill_control``
     - fill buffer (two entries), tag check, locked fill sequence with the victim move, answers
   * - ``miss_control``
     - one miss per slot, merging, marking by invalidates, miss output queue
   * - ``invalidate_walker``
     - array clear after reset, by-address probe, by-context and all walks, parity clear
   * - ``response_buffer``
     - four-entry FIFO whose head is the slice response register
   * - ``mbist_engine``
     - March C- over the banks two at a time, then the spill array

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_bank``, ``sram_spill``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``.

Array organization
------------------

Each slice has four ``fakeram_256x128`` banks with one entry per row and one
``fakeram7_64x256`` spill array with two entries per row (way 0 in bits
[127:0], way 1 in bits [255:128]). Every entry has the same 128-bit format.

.. list-table:: Entry format
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - content
   * - 0
     - valid
     -
   * - 2:1
     - size
     - 0 is 4 KB, 1 is 64 KB, 2 is 2 MB
   * - 10:3
     - ctx
     - context
   * - 47:11
     - vpn
     - 4 KB page number with the low 4 (64 KB) or 9 (2 MB) bits zero
   * - 83:48
     - ppn
     - base physical page with the low 4 or 9 bits zero
   * - 85:84
     - perm
     - permissions
   * - 126:86
     - zero
     -
   * - 127
     - parity
     - XOR of bits [126:0]

An all-zero row is an invalid entry with good parity, so the array clear and
every invalidate simply write zeros.

Folds
~~~~~

All placement functions are XOR folds, defined in the package ``tlb_pkg``
(``slice_of``, ``bank_of``, ``row_of``, ``spill_row_of``) and mirrored bit
for bit by the reference model. Let ``vpn`` be ``va[48:12]`` (37 bits), ``c``
the context (8 bits) and ``r = vpn[36:9]``, which is ``va[48:21]`` (28 bits).
In every source vector below the context is the top part.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - result
     - source vector (bit 0 first)
     - fold
   * - slice (3 bits)
     - ``{c, r}``, 36 bits
     - bit j is the XOR of source bits i with i mod 3 = j
   * - bank base b (2 bits)
     - ``r[27:2]``, which is ``va[48:23]``, 26 bits
     - bit j is the XOR of source bits i with i mod 2 = j
   * - bank of size s
     -
     - (b + s) mod 4, so one lookup reads three different banks
   * - 4 KB row (8 bits)
     - ``{c, vpn}``, 45 bits
     - bit k is the XOR of source bits i with (i + i div 8) mod 8 = k
   * - 64 KB row (8 bits)
     - ``{c, vpn[36:4]}``, 41 bits
     - as the 4 KB row
   * - 2 MB row (8 bits)
     - ``{c, vpn[36:10]}``, 35 bits
     - as the 4 KB row
   * - spill row (6 bits)
     - ``{c, vpn[36:10]}``, 35 bits
     - bit k is the XOR of source bits i with (i + i div 6) mod 6 = k

Slice, bank and spill row depend only on ``va[48:21]`` and the context, so
every page size of an address reaches the same slice and the same spill row,
and a fill can find the spill copy of any page it writes. The row folds are
skewed (each group of 8 or 6 source bits is rotated by one more bit than the
group before). With plain folds the spill row and the slice were correlated,
since slice bit j equals spill bits j and j + 3 XORed. One slice could then
reach only 8 of its 64 spill rows, and the plain 2 MB row reached only 128 of
256 rows within one slice and bank. ``va[21]`` is left out of the 2 MB row
and the spill row because within one slice it is fixed by the other bits of
the slice fold. ``va[22:21]`` are left out of the bank base, because with them
the parities of the slice and the bank base always summed to the context's
parity, and one context reached only two bank bases in each slice, half of
its main entries (design review F12).

The folds set a capacity limit that we accept. All 4 KB pages of one 2 MB
region in one context share one slice, one bank (256 rows, where pairs of
pages share a row) and one spill row of two ways. A workload that touches more
than about 256 distinct 4 KB pages of one region will miss in the TLB. The
eight slices and 256 rows serve regions spread over the address space.

Lookup and priority
~~~~~~~~~~~~~~~~~~~

A lookup reads the 4 KB row in bank b, the 64 KB row in bank b + 1, the 2 MB
row in bank b + 2 and the spill row, all in the same cycle. An entry matches
when it is valid, has good parity, its context equals the request's, and its
vpn equals the request's vpn with the size's low bits cleared. When several
match, the answer is the first in this order: 4 KB, 64 KB, 2 MB, spill way 0,
spill way 1. A slice holds at most one copy of a page, so several matches
arise only from overlapping pages that the walker returned without an
invalidate between them.

A probed entry with bad parity (valid or not) counts as no match. The lookup
raises ``parity_error`` once, however many of its entries were bad, the slice
queues a parity clear (see Locked sequences), and the lookup replays. It is
looked up again after the clear and does not raise ``parity_error`` again.

Hit pipeline
------------

Edges are counted from the request handshake, with no contention and
``rsp_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 28

   * - edge
     - register
     - unit
     - place
   * - 0
     - port input register (slice select computed from the pins before it)
     - ``port_input``
     - spine
   * - 1
     - spine lane register (grant computed from the port input registers and the credits), slice wake
     - ``request_spine``
     - spine
   * - 2
     - slice lane register
     - ``slice_input``
     - slice, pin edge
   * - 3
     - SRAM address and issue register (issue select and row folds, from the lane register or the queue)
     - macros, ``lookup_index``
     - macro pins
   * - 4
     - hit result register (SRAM data 218 ps after edge 3, compare, parity, priority)
     - ``hit_select``
     - slice, above the macros
   * - 5
     - slice response register (head of the response buffer)
     - ``response_buffer``
     - slice, pin edge
   * - 6
     - spine response buffer head, beside the slice's pins
     - ``response_crossbar``
     - spine
   * - 7
     - response crossbar register (round robin among the buffer heads)
     - ``response_crossbar``
     - spine
   * - 8
     - port output register, drives ``rsp_valid``
     - ``port_output``
     - spine
   * - 9
     - response handshake
     -
     - pins

The hit latency is 9 cycles against the requirement of 11. A request that
finds no older ready entry in its slice issues straight from its lane register
(bypass), lane 0 first.

Three spare cycles were kept for stages that placed timing shows to be too
long, and one of them has gone to the response handshake (edge 6). Without it,
the ``rsp_ready`` of a slice depended in the same cycle on the ``rsp_valid``
and ``rsp_port`` of all eight slices through the crossbar's round robin, up
to about 550 um of wire from a slice at one end of the spine to a slice at the
other. That loop was the top's worst
path in place-006 (-64.7 ps) and place-007 (-53.1 ps), and place-010 met it
with 10.5 ps to spare only by letting repair use SLVT cells, before any clock
tree or routing (runs/place_002.rst, runs/place_003.rst, runs/place_004.rst
and runs/rtl_001_spare_cycles.rst). Each slice now hands its response
to a two-entry buffer in the spine whose ready is a register, and the round
robin reads only the buffer heads, so no response path leaves a slice and
returns to it in one cycle (design review P1). Two spare cycles remain for the
issue select, the allocator and the spine crossings, and every use of one is
recorded in the run records.

Every buffer of the response path carries one response a cycle:

.. list-table:: Response path
   :header-rows: 1
   :widths: 24 16 60

   * - buffer
     - entries
     - flow control
   * - slice response buffer
     - 4 per slice
     - an operation issues only while the entries held, the operation in the issue register and a response in the hit result register number fewer than four
   * - spine buffer
     - 2 per slice
     - ``rsp_ready`` is a register, high while at most one entry will be held after the edge
   * - crossbar response register
     - 1 per port
     - loads when empty or when it passes its response on in the same cycle
   * - port output FIFO
     - 3 per port
     - the crossbar register holds three credits and gets one back for each response taken at the pins

Credit loop and queue depth
---------------------------

Every request takes a queue entry when it reaches the slice and holds it until
its result is registered at edge 4. The allocator keeps one credit per entry
and never grants to a slice without one, so the queue never overflows and the
lane registers never stall.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - credit
   * - 1
     - the grant consumes a credit
   * - 4
     - the hit result is registered, the entry is freed, and the slice sets ``credit_return``
   * - 5
     - the allocator's counter adds the credit
   * - 6
     - a grant registered on this edge can use it

The loop is 5 cycles against the limit of 7. The response path lies after
edge 4, so the spine buffer of the response handshake did not lengthen it. A
slice that receives one request every cycle therefore needs 5 credits, and
``QUEUE_DEPTH`` 8 leaves 3 entries for a loop grown by spare cycles or for
requests that wait a cycle to issue.
In the sustained workload the four requests of each cycle go to four
different slices, so no slice receives more than one request a cycle, each
issues every request in the cycle after it arrives, and every port keeps one
request a cycle moving. Any depth from 8 to 24 holds the 4,000 lookups per
1,000 cycles. Above 24 the slot field (5 bits) would still fit, but the queue
(about 470 cells an entry) would outgrow the slice budget.

A hit frees its entry at the hit result although its response is still in the
slice, because the response buffer reserved its room at issue (see Response
path above). The pipeline after the SRAM read therefore never stalls.

``QUEUE_DEPTH`` is 16, the default of ``tlb_slice`` (the top overrides no
parameter). It is checked against the first synthesis count and the placed
count, and the sustained workload runs at 8, 16 and 24.

Slice operation
---------------

Issue
~~~~~

The slice issues one operation a cycle. The candidates, highest first:

- the locked sequencer (array clear, BIST, invalidate, fill, parity clear),
- answers to the requests that wait on a fill whose sequence has ended,
- the oldest ready queue entry,
- the lane registers (bypass), lane 0 first.

A lookup is issued once, and again after a replay. Issue also stops while the
response buffer could overflow (see Response path) and while a locked
sequence asks for or holds the lock.

Misses, merging and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the hit result a request that found no match does one of three things:

- It replays (returns to ready) when a fill of the same context and 2 MB
  region is in the slice's fill buffer, so it is looked up again after the
  fill has been written.
- It merges with an outstanding miss of the same context and 4 KB vpn that is
  not marked and whose fill has not reached the slice. It then waits on that
  miss's slot.
- Otherwise it becomes a new miss, with its own queue entry index as the slot,
  and waits on it. ``miss_control`` queues the miss for the miss port.

The slot is unique among the outstanding misses because its queue entry is
held until the fill answers it. Two rules keep it so while a fill answers:

- The request that owns the slot is answered last. Otherwise its entry could
  be reused for a new miss with the same slot while older requests still wait
  on the first one (design review F4).
- The slot's miss record and the fill's buffer entry are released on the edge
  that registers the slot's last answer, and never later. A release one edge
  late lets a new request take the owner's freed entry, miss and find its
  slot still holding the old miss, whose fill would then answer the new
  requests (design review F11).

Fill
~~~~

A fill enters the two-entry fill buffer (the fill router sends only with a
credit, and ``fill_credit`` returns one when an entry is freed). The slice
drops and counts a fill whose slot has no outstanding miss, or whose context
or vpn differ from that miss. A faulted fill, a fill with size 3, and a fill
whose miss has been marked write nothing and only answer. Every other fill
runs a locked sequence:

1. Read the target row (bank and row of the fill's size) and the new page's
   spill row.
2. Write the new entry. Clear any spill way that holds the same page,
   whatever its parity.
3. When the old entry of the target row (the victim) is valid, has good
   parity and is another page, read the victim's own spill row (from the
   victim's page and context) and write the victim into it. This is a
   read-modify-write of its own even when that row is the new page's spill
   row, so it sees the clearing of step 2.

The victim goes into an empty or bad way, way 0 first, or else the way of a
per-slice toggle that is 0 after reset and changes each time it chooses. The sequence uses the spill array up to
four cycles. After the sequence every request that waits on the slot is
answered, one a cycle, from the fill's translation.

No fill takes the lock while an invalidate is open in the slice. An
invalidate that a slice takes while a fill holds the lock waits for the
sequence, and its probe or walk then removes whatever the fill wrote that it
covers, the victim included (design review R1). The fill's writes are
therefore not checked against the open invalidate. The protocol models show
that such a check never fires.

A fill's entry is written with its parity inverted when ERR_INJECT is armed
for the slice with target 0. With target 1 the next victim written to a spill
row gets the inverted parity.

Invalidate
~~~~~~~~~~

Let edge A be the edge that accepts an invalidate at the pins. The
invalidate control registers the invalidate and its acceptance on edge A. On
edge A + 1 the broadcast register and the wake registers of all eight slices
load from that acceptance register, so the invalidate and the open root gate
reach every slice in the same cycle. The acceptance is registered first
because ``inv_valid`` enters late at the east end of the south edge and cannot
reach the wake registers along the whole spine in the same cycle (design
review P2).

Every slice takes the invalidate on edge A + 2 and marks its outstanding
misses on that edge (rules below). From edge A + 3 it asks for the lock, so
no lookup or answer issues after that edge, and it gets the lock on edge
A + 4 when no lookup issued on A + 3. It then runs one locked sequence:

- By address: read the three bank rows of the address and its spill row,
  then clear every covered entry (the spill row as a read-modify-write of the
  row just read). 2 cycles.
- By context: for each of the 256 rows, read banks 0 and 1 and then write
  those that hold an entry of the context, then the same for banks 2 and 3,
  then read each of the 64 spill rows and write it back with the ways of the
  context cleared. 1,152 cycles.
- All: write every row of banks 0 and 1 invalid, then of banks 2 and 3, then
  every spill row. 576 cycles.

The walks take two banks at a time, as the array clear does, so a slice never
enables more than two banks during a walk (design review F10). The slice
pulses ``inv_done`` when the sequence ends, and the top raises the block's
``inv_done`` one edge after the last slice has pulsed.

.. list-table:: Invalidate timing without other traffic
   :header-rows: 1
   :widths: 24 36 40

   * - op
     - sequence in each slice
     - first edge that samples ``inv_done`` high
   * - by address
     - 2 cycles
     - A + 10
   * - by context
     - 1,152 cycles
     - A + 1,160
   * - all
     - 576 cycles
     - A + 584

A lookup that must drain, or a fill or parity clear that holds the lock, adds
a few cycles. The bound on ``inv_done`` is given in the interface document.

Locked sequences
~~~~~~~~~~~~~~~~

The array clear, BIST, invalidates, fills and parity clears change the array
in locked sequences. One holds the lock at a time, chosen in that order of
priority. The lock is taken only when no lookup is between issue and the hit
result register. Once the sequencer asks for the lock, no lookup or answer
issues until it has it, so it waits at most one cycle for the pipeline to
drain. While a sequence holds the lock, no lookup or answer issues.

Every spill row update is a read-modify-write inside a locked sequence, which
reads the row after taking the lock and writes back the row it read with only
the chosen ways changed. This covers the victim move, the clearing of a spill
copy, the by-address probe, the by-context walk and the parity clear of a
spill way. A main entry with bad parity is cleared by a single write of zeros,
which can only remove an entry, so it needs no read.

Ordering and invalidation rules
-------------------------------

These rules, with the pin-level outcomes in the interface document, are what
the model checking and the testbench hold the design to.

- A lookup accepted after the edge that samples ``inv_done`` never returns a
  translation that the invalidate covers. A lookup accepted earlier may return
  the old or the new translation.
- A by-address invalidate covers every page size that contains the address.
  Since a miss's page size is unknown until its fill, it marks every
  outstanding miss of its context in the same 2 MB region.
- An invalidate by context marks every outstanding miss of its context, and
  an invalidate of all marks every outstanding miss. Without this, a fill
  that the walker read before the invalidate would be written after the walk
  and found after ``inv_done``.
- A miss can be marked from the hit result that creates it until its fill is
  written, including while the fill waits in the fill buffer or for the lock.
  The mark is kept in the miss slot, and the fill reads it when its sequence
  takes the lock, so a fill taken on the edge that takes the invalidate
  cannot miss it. An invalidate taken after that waits for the sequence and
  removes what the fill wrote.
- A marked miss's fill answers only the requests that merged before the mark
  and is not written. Requests that miss after the mark never merge with it.
- An invalidate waits for a fill sequence that holds the lock, and no fill
  starts while the invalidate is open in the slice. Fills wait in the fill
  buffer meanwhile.
- A fill writes its page at its size's location, moves a valid victim of
  another page to the victim's own spill row and clears any spill copy of its
  page, so a slice holds at most one copy of a page.
- Responses on one port may return out of order and carry their request's
  ID. Hits from one port to one slice keep their order, because the queue
  issues the oldest ready entry first.
- The fill port never waits for the miss port and the miss port never waits
  for the fill port. Every accepted fill is consumed. A fill can wait for
  the responses it produces.
- The walker reads the page tables for a miss no earlier than it takes the
  miss, and a change to the tables is visible to the walker before the
  invalidate for it is sent. The integration notes state this as a duty of
  the neighbours.

Protocol models
---------------

The slice's ordering, invalidation and replay rules are model-checked in
Murphi with two models, which ``make model`` runs outside CI. Both use the
smallest address set at which the cases above collide: two addresses of one
context in one 2 MB region but in different 64 KB pages, whose 4 KB pages
share a main row, and a page of a second context that shares a main row with
their 2 MB page.

- The pipeline model follows one slice edge by edge with its tables: one lane
  register, a queue of two entries, one stage between issue and the hit
  result, a response buffer of two, two miss slots, the two-entry fill buffer,
  two main rows, two spill rows and the way toggle, and the lock with the fill
  sequence, the invalidate probe or walk and the parity clear. It leaves out
  the credit return delay, the ports, the spine, the response crossbar, the
  core reset, the array clear and BIST, and walks the rows in two steps. One
  configuration has invalidates and a second has parity errors.
- The message model follows the messages between one lookup port, one slice,
  the walker, the invalidate source and the core reset, with each slice action
  one atomic step in any order. A message that its receiver does not expect
  is an error. It leaves out cycles, the lock and the response holdback.

They check that a slice holds one copy of a page, that no lookup accepted
after ``inv_done`` is answered from a copy that the invalidate covered, that
every answer is a translation of a page containing the address, that every
lookup gets one response and every invalidate one ``inv_done``, and that the
slice reaches idle from every quiet state, also with the miss port or the
fill port stalled for good.

Each rule that the models fixed is a rule of this specification: the region
mark of a by-address invalidate, marking until the fill is written, the
release of a slot with its last answer, the owner answered last, the lock
request that stops issue, the lock going to an invalidate before a fill, the
replay by 2 MB region, and the duties of the neighbours at a core reset
(interface document, section Resets). ``make model-counterexamples`` switches
the first five rules and the walker reset off in turn and requires each of
the six counterexamples back, and each counterexample has a case in the
testbench. The models, their cuts, the counterexamples and the run figures
are described in the KINDERSLEY-TLB protocol models document.

Resets
------

Both resets are synchronous inside the block, on assertion and on release,
because the ASAP7 scan flops have no reset pin. Each enters a two-flop
``reset_sync`` and then a registered distribution. The pin-level timing and
the minimum lengths are given in the interface document.

.. list-table:: Core reset inside the block (edge 0 first samples ``rst_n`` low)
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register
   * - 0, 1
     - synchronizer stages
   * - 2
     - handshake output registers of the L2 ports forced low by the synchronizer output, top reset register set
   * - 3
     - top logic behind the ports reset, slice reset registers set (the slice's ``rst_n`` pin), root gate reset hold set
   * - 4 to 6
     - the slice's own reset pipeline, the deepest slice flop reset on edge 6, slice ``busy`` high and ``init_done`` low

Edge 0 ends every lookup, miss and invalidate that is open at the ports.
Because the handshake outputs are forced low only on edge 2, transfers can
still complete on edges 0, 1 and 2. A request, fill or invalidate taken on
those edges is lost with the state of the logic behind the port, which is
reset from edge 2 to edge 6, and the responses, misses and ``inv_done`` that
leave on them belong to transfers that the reset has ended. What the
neighbours see and must do is stated in the interface document.

On release (edge R first samples ``rst_n`` high) the same chain runs one
edge per stage. The top logic runs from R + 3, the slices from R + 6.
Each slice then clears its array in one locked sequence, banks 0 and 1 (256
cycles), banks 2 and 3 (256 cycles), then the spill array (64 cycles). That
is 576 cycles, which end on edge R + 583. The slices raise ``init_done`` on
R + 584, the top registers it on R + 585 and raises the lookup, fill and
invalidate readies on R + 586.

The clear writes two banks at a time, so a slice draws at most 8 mW of SRAM
power (two banks at 4 mW, estimate) and all eight draw 64 mW, below the
sustained workload's 68 mW.

The root gate of a slice stays open through the reset by its reset hold,
which is set from edge 3 and held for 7 cycles after the top reset releases.
By then the slice's own ``busy`` output, which covers every reset stage and
the clear, holds the gate. Without this the gate closes before the slice's
last reset stage releases (review R8).

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for 16 core cycles. The reset reaches the deepest
slice flop on edge 6 (2 synchronizer stages, the top and slice distribution
registers, 2 stages inside the slice), and the slice's ``init_done`` is low
from then on. The top leaves reset 3 edges after the release is first
sampled, and its first look at the slices' ``init_done`` is on that edge.
With the release sampled on edge 4 or later, that look (edge 7 or later)
finds every slice in reset, so the readies cannot rise on the status from
before the reset. A pulse of 4 cycles is therefore the least that works. We
add one edge for an asynchronous edge that misses setup and two for spare
reset stages that placed timing may add, which makes 7, and require 16 to
leave margin for a slow tester edge.

``reg_rst_n`` must stay low for 4 ``reg_clk`` cycles. The register side needs
2 synchronizer stages and one more edge to force ``reg_ack`` low, and one
cycle covers an assertion that misses setup. The core-side copy of the
register reset takes 2 core edges, well inside one ``reg_clk`` cycle.

Each clock must run while its reset is low. The mode pins change only while
``rst_n`` is low, and ``rst_n`` stays low 16 core cycles after the last
change, so every core flop settles before the reset releases. The register
side of the crossing is live while its clock select switches and is not reset
when a mode is left, so a scan pattern or a short pulse from the select can
leave its flops in any state. Section One domain alone gives how the crossing
clears them.

One domain alone
~~~~~~~~~~~~~~~~

The handshake state of the register crossing, on both sides, belongs to
``reg_rst_n``. Its core-side flops use a copy of ``reg_rst_n`` synchronized
into the core domain. The register contents belong to ``rst_n``.

- A core reset alone ends every open lookup, miss and invalidate, clears the
  arrays and resets the register contents and the BIST state. An open
  register access stays open and is performed once. One that the core
  performed before edge 3 keeps its result, so a read returns the value read
  then and the reset clears a write. Any other is performed after edge R + 3
  on the reset register file, and a read returns the reset value. Holding the
  access back until the top has left reset is the fix for review R5, where a
  reset core acknowledged a stale access and the next access took that
  acknowledge.
- Leaving a mode resets the core alone. The register side withdraws its
  request and clears its command on any ``reg_clk`` edge at which the pin
  ``reg_req`` is low, and raises ``reg_ack`` only on an edge at which
  ``reg_req`` is high. The core side holds back every access from edge 3 of a
  core reset until a tick has come back from the register side. The hold
  crosses to the register side through a synchronizer, where each ``reg_clk``
  edge that sees it toggles the tick, and the core side synchronizes the
  tick. A tick seen after the top has left reset shows a ``reg_clk`` edge
  after the mode change, so a request that a pattern left has been withdrawn
  by then. The hold delays register accesses after every core reset until
  three ``reg_clk`` edges have followed edge 3. ``reg_req`` must be low at the
  first ``reg_clk`` edge after a mode change, because on that edge no
  synchronous logic can tell a pattern's state from a real request.
- A register reset alone leaves the core function and the register contents
  as they are. An open access is abandoned and a write may or may not have
  been performed. The master starts again with ``reg_req`` low.
- Together (power-on) both are asserted and released in either order.

A core reset does not reset the walker. The walker must be reset with
``rst_n`` or cancel every walk begun before ``rst_n`` was released, because a
pre-reset fill whose tag, context and page match a new miss would answer it
with a translation that may have been invalidated meanwhile (second review,
S1). The slice still drops every fill that does not match its slot's miss.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mode
     - use
   * - func
     - normal operation, ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0
   * - shift
     - ``test_mode`` and ``scan_en`` at 1. ``test_clk`` reaches every flop through the clock muxes, every clock gate is open through its test enable, and the reset synchronizers pass the pin level
   * - bist
     - ``mbist_mode`` at 1 on the core clock. The lookup, fill and invalidate readies stay low, the root gates are open, and the BIST engines own the SRAMs after a start

Each mode has its own constraint set. Both levels time ``core_clk`` in func and
bist and ``test_clk`` in shift, under the same clock names, so flat timing and
the two levels agree.

Clocking and clock gating
-------------------------

``clk`` and ``test_clk`` meet in a ``clock_mux`` at the west edge, and so do
``reg_clk`` and ``test_clk``. The mux select is ``test_mode``, which changes
only while the core is in reset, so the core flops settle before it releases.
The register side is live when its mux switches, and the crossing clears what
a short pulse there leaves (section One domain alone). The core trunk runs east
along the spine, where the eight root gates sit beside the slices' clock
pins at the middle of each slice's north edge.

A slice's root gate enable is the OR of:

- its wake register in the spine (a lane valid for the slice, a fill routed to
  it, or an invalidate broadcast),
- its own registered ``busy`` output,
- its reset hold,
- ``mbist_mode``.

The test enable is ``test_mode``. The wake register loads at edge 1 together
with the spine lane register, so the gate opens for the slice's edge 2, when
the lane register in the slice takes the request. The path into the wake
register starts at the port input registers in the spine and reaches the
north row's wake registers at full rate. It is one of the critical paths of
the top. A fill's wake loads
with the spine fill register, and an invalidate's wake with the broadcast
register one edge after the acceptance (see Invalidate). RTL assertions check
that no lane, fill or invalidate valid reaches a slice, and that no response
is taken from a slice, in a cycle whose gate enable was low.

``busy`` is high whenever anything in the slice is not idle, which means a
reset stage, the array clear, BIST, a queue entry, a fill buffer entry, an
invalidate, the response buffer, a pending miss, and every cycle in which a
pulse output (``credit_return``, ``fill_credit``, ``inv_done``,
``parity_error``, ``fill_drop``, ``err_inject_used``) is high.
The pulse item keeps the clock running for the edge that lowers the pulse, so
a pulse never sticks high behind a stopped clock.

The response buffer counts unless its last response is taken in the cycle.
The edge that takes it is open already, because ``busy`` was high for the push
or for the response that waited in the cycle before. An isolated hit then
opens its slice's root gate on five edges: the lane capture (from the wake
register), the queue and array issue, the hit stage, the response push and the
response pop. An earlier ``busy`` counted every valid response and added a
sixth edge after the pop.

Inside both levels every register group with an enable sits behind a
``clock_gate`` (an ``ICGx1_ASAP7_75t_L`` or larger), aiming at 95% or more of
all flops behind a gate, the root gates included. In the one-port workload each
slice takes a lookup every eighth edge, so its root gate is open on five
edges in eight (62.5%, register-level run), and the 40% one-port power target
rests on the gates inside the slices.

Each SRAM is clocked through a ``clock_gate`` of its own in its wrapper,
enabled by the macro's chip enable (the same net as ``ce_in``), with
``test_mode`` as the test enable. A lookup reads the macros on one of its five
edges, and fills, invalidates, the array clear and BIST on their own access
edges, so the macro's clock pin and clock buffering stop on the others, and
its read data holds from a read until the next access. Every unit reads a
macro's data only in the cycle after its own read. Read data is unknown after
a write. Synthesis gives the gate as ``ICGx1_ASAP7_75t_L``, and the clock
tree script sizes it to ``ICGx4_ASAP7_75t_L``, places it beside the macro's
clock pin and feeds it from an ungated tap, so the gate's clock pin still
sees every edge of the slice clock. The macro's edge is aimed 30 ps ahead of
the mean edge of the registers that launch its inputs, and the gate's edge
comes about its own delay earlier. Its enable then has 909 - 30 - 30 ps, less
the gate's delay and setup (41 to 46 ps at SS), from the launching edge,
against the macro's own ``ce_in`` setup before. Before this change the macros
were clocked on every open edge. In the netlist runs, whose SRAM models give
unknown read data after every edge that is not a read, the read data then
took a new value after each lookup and switched the hit, fill, invalidate and
BIST logic behind it (runs/power_004.rst).

Top clock tree
~~~~~~~~~~~~~~

The top's trunk feeds three kinds of sinks: the eight slices' clock pins, the
top's own flops and its clock gates. A slice register sees its edge at the
slice pin's arrival plus the slice's own tree. The plan puts the top's flops
on the same edge as the slices' registers, and counts the port budgets from
the mean of both:

==============================  ==========================================
sink                            aim, at the slow and at the fast corner
==============================  ==========================================
slice clock pin                 ``T_pin``, where the trunk reaches it
slice registers (mean)          ``T_pin`` plus the slice's mean register
                                arrival (156.2 ps slow and 90.0 ps fast in
                                release 1.1's views)
top flops (mean)                within 10 ps of the flat mean over all
                                registers, the slices' included
port budgets' clock reference   the register nearest the flat mean, as in
                                release 1.1
==============================  ==========================================

The tree builder balances a block's clock pin with the clock tree latency of
the block's timing view, and the model writer gives that of the latest
register (182.8 ps slow at no slew in release 1.1, against a mean of 156.2).
Release 1.1's top tree therefore placed the top's flops about 54 ps behind the
slices' registers. The top's clock tree stage now reads copies of the slice's
slow and fast views in which both clock tree arcs are moved, so that at no
slew they read the slice's mean register arrival. That mean comes with the
views, in the slice's clock sink file. The copies are made at each build and
used only by the tree stage. Timing, repair after the tree and the hand-off
read the views unchanged, since no timing check reads the clock tree arcs.

The tree is balanced at the slow corner, and the fast corner is held to the
same bar. Both corners are checked on the final database and in flat timing.
The constraints, uncertainties, derates and margins are those of release 1.1.

The slice's views, and their clock sink files, are written from the
parasitics that sign-off's extractor gives and the hand-off carries, one
corner a session, so that the top is built and checked on the delays that
flat timing links.

Hold repair
~~~~~~~~~~~

Release 1.2 carried 2,911 hold buffers in each slice and 2,637 in the top,
about a tenth of the cells, and 3.12 mW of the 48.17 mW full load in the
slices alone. Most of them come from three habits of the flow, which release
1.3 changes at both levels:

- The chains are stitched by location after the first global placement, so a
  shift step often joins flops of two clock leaves and meets their skew as a
  hold miss. Once the tree is built, each chain is stitched again leaf by leaf:
  the flops of one leaf net follow each other in placement order, and the
  leaves follow in the order in which the placed chain first reaches them.
  The top has done this since release 1.1; the slice now does too. The chain
  count, the scan ports and their pins stay.
- The slice repaired hold at the tree stage on estimated wires and again at
  global route, and each round padded to the flow's 8 ps margin. The estimate
  leaves out much of the routed data wire, so the first round added delay that
  the route then supplied. The slice now repairs hold once, at global route.
  The top keeps hold at the tree stage and the ECO, because its global routes
  time its flops about 60 ps later than the routed tree does.
- Hold repair drew on ``BUFx2`` and ``BUFx4`` alone, since the dont-use list bars
  every ``xp`` cell. The kit's delay cells ``HB1xp67`` to ``HB4xp67`` (LVT) give a
  hold path two to four buffers' delay in a cell of a buffer's footprint.
  They are freed for hold repair alone, so setup repair never picks a slow cell.

The ECO stage, on the extracted wires, first takes out every hold buffer whose
worst hold path keeps the 8 ps margin without the buffer's own delay, in every
mode at both corners. Of two buffers on one net only one goes in a round, so a
string is never taken out whole on the strength of each buffer alone. The
ECO's own hold repair then mends whatever the removal broke, as before. The
ECO times the routed layout on sign-off's extraction, not on the router's, so
that what it takes out and puts in is judged on the delays that sign-off
reads. At the top, setup is repaired once more behind the hold repair, since
a delay cell on a port input is about three times slower at the slow corner
than at the fast one.

The constraints, uncertainties, derates and margins are release 1.2's: 8 ps
of hold uncertainty in the constraints, and repair margins of 8 ps in the flow
and 2 ps in the ECO. The bars are at most 2,000 hold buffers in a slice (aim
1,500) and no more than release 1.2's in the top, in total and in each class
(aim 1,600), with setup within 5 ps of release 1.2 at both levels and flat
setup no lower than its +1.8 ps.

Test
----

Scan is full, with 18 chains. ``scan_in[1:0]`` and ``scan_out[1:0]`` serve the
top's own flops, and ``scan_in[2k+3:2k+2]`` and ``scan_out[2k+3:2k+2]`` serve
slice k. The RTL ties ``scan_out`` low. The flow swaps the flops for scan flops
after the floorplan and stitches the chains by location after the first
global placement, at each level, and stitches them again leaf by leaf once the
clock tree is built (see Hold repair). A chain never ends on the first stage
of a synchronizer. In shift all gates are open through their test enable and the
reset synchronizers pass the pin level, which the tester holds high. A scan
shift simulation through every chain on the final netlist shows the chains.

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) at the core clock. It is started by writing BIST_CTRL while
``mbist_mode`` is 1, after the array clear. The register block starts slices
0 to 3 (south row) and, when all four are done, slices 4 to 7 (north row).
Each slice tests banks 0 and 1 together, then banks 2 and 3, then the spill
array, the same order as the clear. At ten operations a row that is 5,760
cycles per slice and 11,520 for the whole run. Each slice reports done and
fail, which BIST_STATUS shows.

Running one row of slices at a time, two banks at a time, keeps BIST at four
slices of 8 mW (estimate) against the sustained workload's 68 mW. An earlier
plan ran all 40 macros at once, which drew about twice the SRAM current of the
IR case (review R10, second review S4). A BIST simulation on the final netlist
counts the enabled macros in every cycle.

Floorplan
---------

The top is a rectangle of about 704 x 282 um (2.5:1). From south to north it
holds a south strip for the port buffers, the south row of
slices (``u_slice0`` to ``u_slice3``, R0, west to east), the spine, the north
row (``u_slice4`` to ``u_slice7``, MX) and a small margin.

.. list-table:: Top outline (rows of 0.27 um)
   :header-rows: 1
   :widths: 30 14 14 42

   * - band
     - rows
     - height (um)
     - content
   * - north margin
     - 14
     - 3.78
     - power grid edge
   * - north row
     - 422
     - 113.94
     - four slices, MX
   * - spine
     - 112
     - 30.24
     - port registers, allocator, lane registers, wake, root gates, response crossbar, miss, fill and invalidate registers
   * - south row
     - 422
     - 113.94
     - four slices, R0
   * - south strip
     - 74
     - 19.98
     - port buffers, repair and hold buffers, no logic
   * - total
     - 1044
     - 281.88
     -

The width is four slices of 164 um, three 12 um channels between them and
6 um at each end, 704 um. Every height is a whole number of rows, and the
slice, the spine and the south strip are each an even number of rows. A
slice's boundary rails then meet the same supply in both orientations, and the
MX copies in the north row sit on the same rail parity as the R0 copies (review
R9). The channels between slices are plain (no macros), 12 um wide, and hold
the repeaters of the top nets that cross the south row. Those nets otherwise
run on M7 over the slices.

The layout as built differs from this first estimate (runs route-007 and
top-008, runs/top_001.rst). The slice is 171.9 x 119.3 um (442 rows), sized from the measured
cell area at 53%. The spine grew to 134 rows (36.2 um), because global routing
of the top overflowed in a 30 um spine, and the clock of the top runs on M5 to
M7 there. The slices sit on the 0.432 um M5 track grid, so that their pins meet
the top's tracks, which makes the channels 11.718 um, within the 12 um limit.
The top die is 735.5 x 299.2 um (2.46:1). These changes add no logic and keep
every rule above (whole and even row counts, orientations, pin sides).

The first estimate put the port registers in the south strip. Left free, the
placer put them in the spine instead, and some of a port's registers in a side
margin or a channel next to their data pins, where the clock tree builder
copied their gate. An
enable from a valid pin then crossed the south row to its logic in the spine
and came back down to the gate copy, and the top's setup on these paths
depended on the placement (review row H8). Soft blockages now keep the global
placer out of the south strip, the channels and the side margins, where repair
and hold buffers still go. In the release layout (top-047) 28 registers, 7 clock
gates and 127 logic cells still stand there after repair and legalization,
against 597, 37 and 854 in the layout of a5c9364. Of these registers, 22 are
the register port's, beside the west pins, and six are slice-select registers
of port 0 in the channel beside ``u_slice0`` (runs/top_006.rst).

The slice is about 164 x 114 um (422 rows, 18,700 um2). Its pins are all on
its north edge in R0 (on M5), so both rows face the spine, with the clock pin
at the middle of the edge. The five macros stand along the south edge, away
from the pins. Banks 0 and 1 face their pin edges across one channel, as do
banks 2 and 3 (the left bank of each pair is flipped, MY), and the spill
array sits between the pairs with its pins toward bank 1. The channels at the
SRAM pin edges are kept at half density for the hold buffers of the 816 SRAM
inputs (138 per bank, 264 on the spill array). ``hit_select`` sits above the
macros, and the queue and lane registers at the pin edge.

The south edge pins run from west to east in the order of the port table of
the interface document (ports 0 to 3, each request then response, then miss,
fill and invalidate). These are 759 pins on about 700 um,
a pitch of about 0.9 um. The four lookup ports take 528 of them, about 490 um
of the edge, which is the distance the allocator gathers its slice selects
from. The 119 register and test pins are on the west edge. A slice has 518
pins on its 164 um north edge, a pitch of about 0.3 um.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The floorplan check script in CI holds the placed design to these
rules: utilization, keep-outs, pin sides, macro orientation, row counts,
chains and routing layers.

Power grid and IR drop
----------------------

A slice has M1 and M2 rails on every row and M5 and M6 straps, and M5 straps
over the macros that reach the macros' M4 supply pins. Its supply pins are its
M6 straps, placed symmetrically about its horizontal centre line so that both
orientations present the same pattern to the top. The top adds M7, M8 and M9
straps, and bumps on a 50 um pitch over the whole block, VDD and VSS in a
checkerboard, are the sources of the top's IR analysis. As built, the top's M5
and M6 straps stand 5.4 um apart, M7 straps 10.8 um, M8 straps 12.5 um and M9
straps 8 um, so that each 16 um bump pad covers two M9 straps of its net and
feeds them along the whole overlap (runs/signoff_002.rst).

The static IR limit of 3% per rail at 1.25 times the sustained workload's
power is shared between the levels, because their drops add. At 1.0 times the
slice may drop 0.8% (5.0 mV of 0.63 V) and the top 1.6% (10.1 mV), so the sum at
1.25 times is 3.0% (18.9 mV). Each level's sign-off holds its own share.

SRAM power is taken as 4 mW per bank and 5 mW per spill array when enabled
every cycle, scaled by each macro's enable rate in the workload. These are
estimates, because the macro views are typical-only. In the sustained workload
each slice serves half a lookup a cycle, each reading three banks and the
spill array, which is 8.5 mW per slice and 68 mW for the block (85 mW at 1.25
times).

An invalidate by context or of all walks at most two banks of each slice at
once, as the array clear does, for 1,152 or 576 cycles. That is at most about
8 mW per slice and 64 mW for the block (estimate), below the sustained
workload's 68 mW that the static IR analysis uses, and lookups stop in every
slice meanwhile. Walking all four banks at once would have drawn 128 mW
(design review F10).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late logic change can be made in metal alone, with the
base layers of the frozen layout kept. We size them for these changes:

- an added or inverted term in a slice's control logic (queue, fill, replacement or BIST control),
- a register field of up to 16 bits in the register block, with its read path into ``reg_rdata``,
- a gate on the request or response path of any lookup port, or of the miss, fill and invalidate ports.

Recipe
~~~~~~

A cluster holds 12 spare cells and one tie cell, all LVT:

=============  ========================  =====
kind           cell                      count
=============  ========================  =====
flop           SDFHx1_ASAP7_75t_L        2
nand           NAND2x1_ASAP7_75t_L       2
nor            NOR2x1_ASAP7_75t_L        2
xor            XOR2x1_ASAP7_75t_L        1
inv            INVx2_ASAP7_75t_L         2
buf            BUFx2_ASAP7_75t_L         1
ao             AO21x1_ASAP7_75t_L        1
oa             OA21x2_ASAP7_75t_L        1
tie            TIELOx1_ASAP7_75t_L       1
=============  ========================  =====

NAND, NOR and the inverters build any added or inverted term. XOR covers a compare or a parity bit, AO21 and
OA21 a two-level term or a reset term in one cell, and the buffer a long new wire. The flops hold a new register
bit or a pipeline stage. The kit has no OA21x1, so OA21x2 is taken. Two of twelve cells are flops, so a 16-bit
field takes the flops of eight clusters.

Each level holds at least 1% of its standard cells as spares. Release 1.2 has 26,595 cells in a slice and 29,027
of the top's own, so the slice needs at least 270 spares (23 clusters) and the top at least 290 (25 clusters).
Cells are named ``spare_<cluster>_<kind><n>``, the tie cell ``spare_<cluster>_tie`` and its net
``spare_<cluster>_low``.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

A change lands where the logic is, so the clusters follow the flops and logic cells (as the power report classes
them) and not the outline. Every such cell must have one cluster within 40 um, Manhattan distance between cell
centres, for every kind of cell in it.

``place_spare_cells`` runs after the timing-driven global placement. It starts with the clusters that the count
needs, places their centres by k-means on the flops and logic cells (a deterministic start at the cell nearest
the mean, then the cell farthest from the centres taken), and moves each centre onto the nearest occupied spot,
so that no centre lands on a macro or in an empty channel. It then adds clusters at the cells left out of reach
until all are covered. The centres are planned 5 um inside the reach, because legalisation spreads a cluster's
cells and repair still moves the logic afterwards.

We measured on release 1.2's placed databases of both levels, with the spares added and legalised:

=====================================  ===============  ===============
figure                                 tlb_slice        kindersley_tlb
=====================================  ===============  ===============
flops and logic cells to cover         20,420           11,149
extent of that logic (um)              138 x 115        668 x 257
area in 10 um tiles that it occupies   8,500 um2        19,600 um2
clusters for the count                 23               25
clusters added for the reach           0                5
spare cells (spare flops)              276 (46)         360 (60)
farthest cell from a whole cluster     30.8 um          35.8 um
=====================================  ===============  ===============

In the slice the count decides, and the 23 clusters stand about 19 um apart over the logic north of the SRAMs.
The top's logic lies in a long spine, the port strip and the channels, so 5 clusters are added for the reach and
the pitch is about 26 um.

Ties, clocks and reset
~~~~~~~~~~~~~~~~~~~~~~

Every input of a cluster's spares is tied to its tie net, the flops' D, SI and SE included. An ECO cuts the
inputs it needs off that net. Outputs are left open.

A spare flop takes its clock from the gated clock (GCLK) of the nearest clock gate whose branch clocks flops
alone, so that no spare joins a slice's root clock or an SRAM's clock. The spare flops thus count as gated, and
on release 1.2's placement the top's own flops stand at 3,947 of 4,115 behind gates (95.9%).

ASAP7 scan flops have no reset. A reset term goes into D through a spare OA21 or AO21. An OA21 with A1 on the
data, A2 tied low and B on ``rst_n`` resets to 0, and an AO21 with A1 and A2 on the data and B on ``rst_n``
through a spare inverter resets to 1.

Spare flops stay out of the scan chains, since a tied flop adds nothing to the test. An ECO that puts a spare
flop into use threads it into its chain by metal, between two flops of the same clock leaf, and writes a new
chain file. The shift test is then run on that chain file, and the scan report counts the spare flops that stand
outside the chains and those that an ECO has taken in.

How the spares stay in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``fix_spare_cells`` runs after the first detailed placement, checks the 40 um reach on the legal positions and
  stops the flow if a cell is left out. It then fixes every spare, so later legalisation, repair and fill place
  around them.
- The spare gates, the tie cells and the tie nets are dont_touch, so repair neither buffers, resizes nor removes
  them. The spare flops are not dont_touch, because a dont_touch flop stops the tree builder (ODB-0370).
- The tree builder will take each spare flop as a sink of its gate's branch and put it on a leaf there.
- The router routes the tie nets and the flops' clocks like any other net.


The floorplan check holds each placed level to the count, the kinds, the ties and the reach. Its bad case drops
one cluster from the placed slice and must fail on the reach.

Release 1.4 ECO
---------------

This ECO is deferred, and neither of its changes is in the RTL. Release 1.3.1 mends the register crossing in
the RTL (section One domain alone) and is laid out again from it, so its base layers are new. The ECO's patches,
scripts and configurations stay in the tree outside the build and CI, and run at commit 842b6fe on release
1.3's database. What follows is the plan as it stood there.

Release 1.3 is the tape-out database, and its base layers are frozen. Release 1.4 makes two functional changes
in metal and vias alone, with the spare cells of both levels:

- in the slice, invalidate op 3 becomes all other contexts (interface document, section All other contexts),
- at the top, the register PORT_FENCE at 0x20 gates each lookup port's ready (interface document, section Port
  fence).

The frozen RTL, testbench, model, constraints and flow scripts stay as release 1.3 has them, so that make still
rebuilds its databases. The changes to the RTL, the testbench, the reference model and the protocol models are
patches in ``eco/`` that make applies to a copy under the build folder.

RTL of the change
~~~~~~~~~~~~~~~~~

Slice, ``invalidate_walker`` and ``miss_control``:

- The invalidate register keeps op as it arrives, so op 3 is no longer folded into all (2). Only the D input of
  ``inv_op[0]`` changes, and it becomes the op bit itself.
- The walker sends op 3 from the lock to the by-context walk in place of the all sequence. The walk's write of a
  bank entry and the clear of a spill way become ``valid & (ctx_match ^ other)``, with ``other`` true for op 3.
  The all sequence stays for op 2.
- The miss slots mark on op 3 where ``ctx_equal`` is false. The marks of ops 0 to 2 are unchanged.

Top, ``register_block``, ``port_input`` and the top module:

- PORT_FENCE is four flops on the ungated core clock, reset to 0 through D by the core reset, loaded by a write
  to index 0x08 with ``access_wdata[3:0]``, and read back on ``read_data[3:0]`` at that index.
- Each ``port_input`` takes its fence bit, and ``ready_q`` loads 0 while the bit is 1. The ready pin stays a
  flop output, the push term is unchanged, and ready falls one edge after the register, as the interface
  document gives.

The fence flops stay ungated because no clock gate of release 1.3 opens on every register write and on every
reset edge. Four ungated flops lower the top's gated share by about 0.1 point.

The ECO stage
~~~~~~~~~~~~~

Each level's ECO starts from its routed database of release 1.3 as make rebuilds it (``final.odb``). A digest
of every instance's name, master, location and orientation, written on the build of release 1.3 and on the
ECO's start, shows that both are the same layout.

The patched RTL is synthesized with the frozen synthesis script. The mapping script then compares the frozen
routed netlist (``final.v``) with that netlist, with registers and SRAMs as cut points matched by name:

1. Both netlists are simulated on the same 16,384 vectors of every cut point and input, with the scan enable
   held low. A third of the vectors is uniform, a third has each bit 1 with probability 1/8 and a third with
   7/8, so that two 8-bit contexts are equal in about one vector in seven and rare control codes still occur.
   An end point (a flop's D, a clock gate's enable, an SRAM input or an output) whose values differ is a
   changed end point. A register of the patched netlist that the frozen one lacks is a new register.
2. For each frozen net behind the changed end points, the script simulates its forward cone with the net at 0
   and at 1, and finds where each value makes every end point that it reaches match the patched netlist. A net
   where one of them always does is a rectification point, with its required values and its free vectors.
3. The new function of a rectification point is found over at most six frozen nets near it or matching nets of
   the patched cone (the point's old value first), chosen greedily by the conflicts they resolve, and written as
   a small sum of products. Where that fails, the patched netlist's own cone down to matching nets is taken.
   Points are taken greedily, most changed end points first and fewest cells next. A new register's D is a
   point of its own.
4. The patch is mapped by synthesis onto the spare kinds alone (NAND2, NOR2, XOR2, INV, BUF, AO21, OA21).
   Each new gate takes the nearest unused spare of its kind to the pins that it connects, in topological order,
   and each new register takes the nearest unused spare flop. Among nets of equal value, the one nearest the
   point is taken, so a moved end point keeps the hold buffers behind it. The script writes which spares it
   took.

The equivalence check of the ECO configuration then proves the ECO netlist equal to the patched netlist, so the
simulation only proposes the patch. Before that, each patch is applied on a fresh set of 65,536 vectors drawn
with another seed. Where an end point still differs there, those vectors join the next round's set as seeds and
the mapping runs again, up to four rounds, and a patch that still differs stops the stage. The first build of
the slice showed why: a patch found on 32,768 vectors differed from the patched netlist at three miss slots and
the spill array's second way in the equivalence check, and the same 134 end points differed on the fresh set. The ECO stage times hold at the fast
corner before it routes and lists the slack at every end point that the patch moved.

A spare flop put into use is clocked from a leaf of the branch that clocks the register's neighbours in the
patched netlist (the same clock gate, or the ungated core clock). Its present clock is the nearest gate that
clocks flops alone, which is not such a branch for PORT_FENCE. Its reset is the D term of the patched netlist,
since ASAP7's scan flops have none. It is threaded into the scan chain of the nearest flop on its new leaf, its
scan enable is taken from the nearest scan enable net, and the chain file is rewritten.

The layout change is made on the routed database with the cells fixed: every touched net loses its wires,
incremental global routing and detailed routing route them again, and no cell is added, removed, moved or
resized. Repair uses spares too. A patch net with more than ten sinks, or with sinks more than 30 um from its
driver, gets a spare buffer near each group of up to ten of them, so that no two-input spare drives a long or
wide net. Where the spares hold too few AO21, OA21 or buffers, such a cell is made of two-input spares. At the top, M8 and M9 carry
supplies alone, and they stay as they are.

What the change took
~~~~~~~~~~~~~~~~~~~~

The sizing above counted one added or inverted term. Op 3 changes the walk's compare in four banks and two
spill ways and the mark of all sixteen miss slots, and the third slice build of the ECO took 136 of the 276
spares, every buffer and AO21 and all but one OA21 among them (runs/eco_build_001.rst). The top's change took
46 spare gates and 4 flops of 408. A change of op 3's size is about the most that a slice's spares hold, and
the clusters that the slice's patch emptied leave some cells over 100 um from an unused inverter.

Nets rerouted
~~~~~~~~~~~~~

The ECO touches, pin by pin, every net that a taken spare connects to: four for an AO21 or OA21, three for a
NAND2, NOR2 or XOR2, two for an inverter or buffer, and for a spare flop its D, its new and its old clock, its
scan input and enable and the next flop's scan input. It also touches each moved end point's old net, the tie
net of every cluster whose spares it takes, and the nets of any repair buffer. The detailed router then rips up
and reroutes other nets where the new wires cross them.

The first ECO build on release 1.3's databases touched 195 nets in the slice and 79 at the top, and sign-off
counted 365 nets rerouted in the slice, 1.87 for each touched net. The bound on ``nets_rerouted`` is the touched
nets of that build times 1.87, times 1.5 for the repair buffers that it did not yet have: 550 in the slice and
225 at the top.

Sizes and margins
-----------------

Slice area
~~~~~~~~~~

The macros of one slice take 4 x 16.72 x 84 + 33.25 x 46.8 = 7,174 um2. The
slice outline of 164 x 113.94 um is 18,686 um2, and its core (less a margin of
1.08 um at the sides and 2.16 um at top and bottom) about 17,750 um2. At 53%
utilization (standard cells and macros over the core) that is 9,400 um2, of
which 2,230 um2 are left for standard cells. 24,000 cells fit at an average of
0.093 um2 (6.4 sites). The outline is a first estimate. At RTL freeze the flow
rescales it from the measured cell area at 53% and keeps its shape and even
row count.

Cell budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - level
     - cells (estimate)
     - cells in the locked limits
     - macros
   * - ``tlb_slice``
     - 24,000
     - 48,000
     - 4 banks, 1 spill array
   * - ``kindersley_tlb`` (own)
     - 14,000
     - 28,000
     - none
   * - whole block
     - 206,000
     -
     - 40

The locked limits are twice the estimates. Split of a slice (estimates):
queue 7,500, index and issue 1,500, hit select 3,500, fill and spill 3,000,
miss 1,500, invalidate 1,000, response buffer 1,500, BIST 2,500, lanes, busy
and reset 2,000. Split of the top: port inputs 3,000, allocator 1,500, spine
lanes and clock control 1,500, response crossbar 3,000, port outputs 2,000,
miss arbiter 800, fill and invalidate 1,200, register block 1,000.

The spine lanes are one 72-bit register per port with a valid bit per slice
(4 x 72 + 32 flops). A lane register per slice and port would have been 2,016
to 2,400 flops against the 1,500 cells (review R11). The hold buffers of the
816 SRAM inputs per slice are inside the slice budget. The SRAM clock gates
hang on the register tree with their skew chosen to cut that buffering, and
the placed count, which includes repair and hold buffers, is checked against
the budget and ``QUEUE_DEPTH`` (review R12).

The top as built holds about 31,300 cells of its own against the 14,000 of the
estimate. Synthesis gives 11,220, with its 4,055 flops and 91 clock gates.
The layout adds 228 gate copies, about 200 clock buffers, about 16,700 repair
buffers (the long wires of the port strip, the spine and the broadcasts to the
far row take most of them) and 2,836 hold buffers (top-030, runs/top_004.rst).
The hold buffers sit behind the input pins (1,021), behind the slices' outputs
(1,001), between the top's own registers (651) and on scan inputs (163). The
first two follow from the port budgets, which count an input from the early
clock of the reference register, and from the slices' registers, which are
clocked about where the top's registers are. The top's flops see 530 to 570 ps
of insertion at SS in the same run.

Timing margins
~~~~~~~~~~~~~~

Setup is checked at SS with 5% OCV, 30 ps uncertainty, scan flops and clock
gates in place.

- The hit stage has the SRAM's clock-to-output of 218 ps (an estimate, since
  the macro view is typical-only, derated 10% to 240 ps) and then the compare
  of five entries, parity and the priority select. 909 ps less 30 ps uncertainty, 240 ps and about 40 ps
  of setup and skew leaves about 600 ps for the logic. The macro's output
  register is the registered bank data. If the stage cannot close, a flop
  after the macro costs one spare cycle.
- A lookup input has 909 - 360 - 30 = 519 ps from the pin to the port input
  register, including the 36-input slice fold (six XOR levels) and the
  crossing of the south row to the spine. That crossing is at least 139 um,
  about 120 um of it over a slice, where no repeater can stand. On M7 that
  stretch alone adds 10 to 13 ps. Miss, fill and invalidate have 429 ps. A
  clock gate whose enable comes from a pin also loses the gate's own delay
  and its enable setup, 41 to 46 ps for ICGx1 to ICGx5 at SS.
- The allocator grants from four port input registers spread over 490 um of
  the spine into the spine lane and wake registers, in one cycle. This
  path and the wake path to the north row are the top's long paths. A spare
  cycle spent here adds to both the latency and the credit loop.
- The response handshake and the invalidate wake were the top's worst placed
  paths, both mostly repeaters on 450 to 550 um of wire. The response path now
  passes the spine buffers (one spare cycle, see Hit pipeline), and the
  invalidate wake starts from the acceptance register (one cycle more on
  ``inv_done``). Only the miss handshake still crosses the spine and returns
  in one cycle.
- The slice's port budgets follow from these top paths. They are derived,
  together with the hold buffering that a minimum input delay of 0 costs at
  the lane registers, in the Constraints document (section Slice ports).

Power targets
~~~~~~~~~~~~~

Standard-cell power is measured on the final netlist with extracted
parasitics, in the testbench's idle, one-port and sustained workloads. Idle
must be at most 15% and one port at most 40% of the sustained figure. Cells
are LVT by default, with SLVT at most 25% of cells.

RTL freeze
----------

RTL freeze was declared at 0fc9e71. The RTL had not changed since the trial
netlist's last fix (runs/rtl_002_part_select.rst), and the runs of the first
full pass called for no RTL change. The one-port power miss was then met at
39.8% by a change in the clock tree (runs/power_001.rst), and has since
reopened at 40.7% in the release run (runs/signoff_004.rst). From here on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. ``QUEUE_DEPTH`` stays 16, since the depth sweep gives 4,000
lookups per 1,000 cycles at 8, 16 and 24.

Measured areas and the outline at 53% partition utilization (standard cells
plus macros over the partition core):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - value
     - source
   * - slice standard cells, synthesized netlist with scan flops
     - 2,986 um2 (20,347 cells)
     - floorplan stage of the slice
   * - slice macros
     - 7,174 um2
     - four banks and the spill array
   * - slice core at 53%
     - 19,521 um2 (52.0% at the floorplan)
     - core of 169.722 x 115.02 um, margins of 20 sites and 8 rows
   * - slice outline
     - 171.882 x 119.34 um, 442 rows, 3,183 sites, 20,512 um2
     - floorplan stage of the slice
   * - slice standard cells, routed
     - 3,812 um2 (26,256 cells), 56.3% of the same core
     - final stage of run route-008 (runs/runs.csv)
   * - top outline
     - 735.534 x 299.16 um, 1,108 rows, 220,042 um2
     - floorplan stage of the top

The routed slice's cells (clock tree, scan enable tree, repair and 2,820 hold
buffers) fill 3.3 points more than the floorplan's 53%, and the floorplan
check allows 4 points. The slice outline, and with it the top outline, is the
figure that can join the limits as a goal on ``die_area_um2``.
