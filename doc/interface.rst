KINDERSLEY-TLB interface
========================

KINDERSLEY-TLB (top module ``kindersley_tlb``) is the L2 translation lookaside
buffer of one GPU L2 half. The L2 crossbar sends lookups on four ports, the
block answers hits itself, sends misses to the page walker on the miss port and
takes the walker's translations back on the fill port. Invalidations arrive on
their own port and are broadcast to all eight slices. A four-phase register
port on its own clock gives status, counters, error injection and the memory
BIST control.

The design behind the pins is described in the KINDERSLEY-TLB
specification, and the duties of the neighbours in the KINDERSLEY-TLB
integration notes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - clock
     - pin
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 0.909 ns
     - every L2 port, the register file, the slices (functional and BIST)
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - the register port pins, asynchronous to ``core_clk``
   * - ``test_clk``
     - ``test_clk``
     - 10 ns
     - scan shift only, clocks every flop in shift mode

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in every mode.

Ports
-----

Every wide port enters on the south edge, in the order of the table from west
to east, with ``<p>`` running 0 to 3. The register and test pins are on the
west edge. The budget is the external input or output delay that the
neighbour uses, so the block has the rest of the period (less uncertainty)
between the pin and its first or last register. In shift mode every port is
held to 4 ns against ``test_clk``.

Every output is driven by a register, and no input reaches an output through
logic alone. Outputs that switch drive a 4 fF load (10 fF on miss, fill and
invalidate), and inputs are driven by a ``BUFx2_ASAP7_75t_L``.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 22 6 7 10 10 45

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``lk<p>_req_valid``
     - in
     - 1
     - core_clk
     - 360 ps
     - lookup request valid
   * - ``lk<p>_req_ready``
     - out
     - 1
     - core_clk
     - 360 ps
     - port can take a request
   * - ``lk<p>_req_data``
     - in
     - 72
     - core_clk
     - 360 ps
     - lookup request fields
   * - ``lk<p>_rsp_valid``
     - out
     - 1
     - core_clk
     - 360 ps
     - response valid
   * - ``lk<p>_rsp_ready``
     - in
     - 1
     - core_clk
     - 360 ps
     - L2 crossbar takes the response
   * - ``lk<p>_rsp_data``
     - out
     - 56
     - core_clk
     - 360 ps
     - response fields
   * - ``miss_valid``
     - out
     - 1
     - core_clk
     - 450 ps
     - miss valid
   * - ``miss_ready``
     - in
     - 1
     - core_clk
     - 450 ps
     - walker takes the miss
   * - ``miss_data``
     - out
     - 64
     - core_clk
     - 450 ps
     - miss fields
   * - ``fill_valid``
     - in
     - 1
     - core_clk
     - 450 ps
     - fill valid
   * - ``fill_ready``
     - out
     - 1
     - core_clk
     - 450 ps
     - block takes the fill
   * - ``fill_data``
     - in
     - 96
     - core_clk
     - 450 ps
     - fill fields
   * - ``inv_valid``
     - in
     - 1
     - core_clk
     - 450 ps
     - invalidate valid
   * - ``inv_ready``
     - out
     - 1
     - core_clk
     - 450 ps
     - block takes the invalidate
   * - ``inv_data``
     - in
     - 64
     - core_clk
     - 450 ps
     - invalidate fields
   * - ``inv_done``
     - out
     - 1
     - core_clk
     - 450 ps
     - one-cycle pulse, the accepted invalidate has finished

.. list-table:: West edge
   :header-rows: 1
   :widths: 22 6 7 10 10 45

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - synchronized
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - synchronized
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 4 ns
     - access request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 4 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 4 ns
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 4 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 4 ns
     - access acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 4 ns
     - read data, stable while ``reg_ack`` is high after a read
   * - ``test_clk``
     - in
     - 1
     -
     -
     - scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in shift mode
   * - ``mbist_mode``
     - in
     - 1
     - static
     -
     - 1 in BIST mode
   * - ``scan_in``
     - in
     - 18
     - test_clk
     - 4 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - test_clk
     - 4 ns
     - scan chain outputs

``rst_n`` and ``reg_rst_n`` may change at any time, since each enters a
two-flop synchronizer. The reset timing below counts edges from the first
edge that samples the new level, and an edge that misses setup moves that
count by one. The mode pins change only while ``rst_n`` is low.

Handshakes
----------

Every L2 port uses valid and ready. A transfer happens on a rising ``clk``
edge where both are 1. Once raised, valid stays high with stable data until
the transfer. The block keeps this rule on ``lk<p>_rsp_valid`` and
``miss_valid``, and the neighbours keep it on ``lk<p>_req_valid``,
``fill_valid`` and ``inv_valid``. The one exception is a core reset, which
lowers the block's valid outputs without a transfer (see Resets).

Ready may rise and fall without a valid, and the block never waits for a
valid before raising its ready. ``inv_done`` is not a handshake. It is high
for exactly one cycle per accepted invalidate and needs no answer.

Bus fields
----------

Bit 0 is the least significant bit. The field positions are those of the
package ``tlb_pkg``. Reserved and zero fields are listed so that every bit of
each bus has a meaning.

.. list-table:: Lookup request ``lk<p>_req_data[71:0]``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - content
   * - 48:0
     - va
     - virtual address (bits [11:0], the page offset, are not used)
   * - 56:49
     - ctx
     - context
   * - 71:57
     - id
     - request ID, returned with the response and never interpreted

.. list-table:: Lookup response ``lk<p>_rsp_data[55:0]``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - content
   * - 14:0
     - id
     - ID of the request
   * - 50:15
     - ppn
     - physical address bits [47:12] of the requested address
   * - 52:51
     - size
     - page size: 0 is 4 KB, 1 is 64 KB, 2 is 2 MB (3 never occurs)
   * - 54:53
     - perm
     - permissions, as given by the fill
   * - 55
     - fault
     - 1 when the walker reported a fault, and ppn, size and perm are then 0

The response ppn is the 4 KB physical page of the requested address, so for a
64 KB page ``ppn[3:0]`` equals ``va[15:12]`` and for a 2 MB page ``ppn[8:0]``
equals ``va[20:12]``. The upper bits come from the page's base.

.. list-table:: Miss ``miss_data[63:0]``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - content
   * - 4:0
     - slot
     - queue slot in the slice (the tag's low part)
   * - 7:5
     - slice
     - slice number (the tag's high part)
   * - 15:8
     - ctx
     - context
   * - 52:16
     - vpn
     - 4 KB virtual page number, ``va[48:12]``
   * - 63:53
     - zero
     - always 0

.. list-table:: Fill ``fill_data[95:0]``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - content
   * - 4:0
     - slot
     - copied from the miss
   * - 7:5
     - slice
     - copied from the miss
   * - 15:8
     - ctx
     - copied from the miss
   * - 52:16
     - vpn
     - copied from the miss (the 4 KB page number)
   * - 54:53
     - size
     - 0 is 4 KB, 1 is 64 KB, 2 is 2 MB, and 3 is treated as a fault
   * - 90:55
     - ppn
     - base physical page ``PA[47:12]``. Bits [3:0] of a 64 KB page and bits [8:0] of a 2 MB page are ignored
   * - 92:91
     - perm
     - permissions
   * - 93
     - fault
     - 1 when the walk faulted, and size, ppn and perm are then ignored
   * - 95:94
     - reserved
     - ignored

.. list-table:: Invalidate ``inv_data[63:0]``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - content
   * - 1:0
     - op
     - 0 by address, 1 by context, 2 all, 3 all other contexts (release 1.4; releases 1.3 and 1.3.1 treat 3 as all)
   * - 9:2
     - ctx
     - context (by address, by context and all other contexts)
   * - 46:10
     - vpn
     - 4 KB page number of the address (by address only)
   * - 63:47
     - reserved
     - ignored

Lookups
-------

A lookup returns exactly one response, on the port that took the request.
It is a translation when the page is held in the block or after the walker
has filled it, and a fault response when the fill carried a fault or size 3.
The block holds 4 KB, 64 KB and 2 MB pages. It can hold two pages that contain
one address only when the walker returned overlapping pages with no
invalidate between them. The answer is then taken in this order: the 4 KB,
64 KB and 2 MB entries of the main array, then spill way 0 and spill way 1.

Hit latency counts from the edge of the request transfer to the edge of the
response transfer, with ``lk<p>_rsp_ready`` high and no other traffic. It is
9 cycles, and the requirement is at most 11.

With all four ports presenting a request every cycle, the four requests of
each cycle going to four different slices and every lookup a hit, the block
takes a request on every port in every cycle and delivers 4,000 responses in
every 1,000 cycles. ``lk<p>_req_ready`` falls only when the request cannot be
passed on (the slice it hashes to has no free queue entry, for example because
an invalidate or fill holds that slice), or, from release 1.4, when PORT_FENCE
fences the port.

The slice that serves an address depends only on ``va[48:21]`` and ctx. All
4 KB pages of one 2 MB region (one context) therefore share one slice, one
bank of 256 entries and one spill row of two entries. This is the block's
capacity limit for dense use of one region.

Misses and fills
----------------

A lookup that finds no valid matching entry becomes a miss, unless a miss for
the same ctx and 4 KB vpn is already outstanding in its slice, unmarked and
with its fill not yet taken into the slice. It then waits for that miss's
fill (it merges). A miss carries its tag (slice and slot),
ctx and 4 KB vpn. The tag is unique among the outstanding misses. The walker
returns exactly one fill per miss, with the tag, ctx and vpn copied from it.
Fills may return in any order.

A fill is taken into the slice named by its tag. The slice drops the fill,
and counts it in FILL_DROP_COUNT, when its slot holds no outstanding miss
(a slot number at or above the queue depth included) or when its ctx or vpn
differ from that miss. A dropped fill has no other effect. Otherwise the fill
answers every request waiting on the miss. It is written into the slice
unless it is a fault, has size 3, or its miss was marked by an invalidate
before the fill was written.

The fill port never waits for the miss port, and the miss port never waits for
the fill port. A fill can wait for the lookup responses it produces, so
``fill_ready`` can stay low while the L2 crossbar holds
``lk<p>_rsp_ready`` low. Fills are taken into each slice in the order of the
fill port.

Invalidations
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - op
     - entries removed
     - outstanding misses marked
   * - by address
     - in context ctx, the 4 KB page vpn, the 64 KB page that contains it and the 2 MB page that contains it, in the main array and the spill array
     - every miss of ctx with the same ``vpn[36:9]`` (``va[48:21]``)
   * - by context
     - every entry of ctx
     - every miss of ctx
   * - all
     - every entry
     - every miss
   * - all other contexts (op 3, release 1.4)
     - every entry whose context is not ctx, in the main array and the spill array
     - every miss whose context is not ctx

An entry is covered by its stored fields, whatever its parity.

``inv_ready`` is low from the edge that accepts an invalidate until
``inv_done``, so one invalidate is outstanding at a time. ``inv_done`` pulses
once per accepted invalidate, after all eight slices have finished. The
first edge that samples it high is at most 1,200 cycles after the edge that
accepted the invalidate. ``inv_ready`` can be high in the same cycle as
``inv_done``, so the next invalidate can be taken on the edge that samples
``inv_done``.

A lookup accepted on an edge after the edge that samples ``inv_done`` high
never returns a translation that the invalidate removed. A lookup accepted
earlier returns either the old translation or a newer one.

A marked miss still has its fill. That fill answers the requests that merged
with the miss before the mark, with the fill's translation, and is not
written into the array. A request that misses after the mark never merges
with a marked miss and sends a new miss.

All other contexts
~~~~~~~~~~~~~~~~~~

Op 3 is the metal-only change of release 1.4, which is deferred. Releases 1.3
and 1.3.1 treat op 3 as all, and ops 0 to 2 are the same in every release. Release 1.4 reads op 3 as the
complement of by context. Every entry and every outstanding miss whose ctx
differs from the invalidate's ctx is covered, and the entries and misses of
ctx itself stay as they are. Every rule of this section holds with "covered"
read as "of another context":

- The marks are taken on the edge on which the slice takes the invalidate, so
  a miss of another context that is outstanding then, including one whose
  fill already waits in the slice, is marked. Its fill answers the requests
  that merged before the mark and is not written. A fill of ctx is written as
  usual.
- A lookup accepted after the edge that samples ``inv_done`` high never
  returns a translation of another context that was held before the
  invalidate.
- Op 3 removes no entry of ctx. Such an entry can still be replaced by a fill
  or cleared by a parity clear, as at any other time. When no fill or parity
  clear runs in the slice from edge A to ``inv_done``, every entry of ctx held
  at edge A hits after ``inv_done`` and sends no miss.
- Op 3 takes as long as by context (1,152 cycles in each slice), so the bound
  of 1,200 cycles on ``inv_done`` holds, and one invalidate is outstanding at
  a time as before.

vpn is ignored by op 3, as by context and all.

Register port
-------------

The register port is four-phase on ``reg_clk``. The master raises ``reg_req``
with ``reg_addr``, ``reg_wdata`` and ``reg_write`` stable. The block raises
``reg_ack``, with ``reg_rdata`` stable for a read. The master lowers
``reg_req``, and the block then lowers ``reg_ack``. The master starts the next
access only after ``reg_ack`` is low. Address, data and ``reg_write`` stay
stable until ``reg_ack`` rises.

While the core is out of reset, ``reg_ack`` rises no later than the sixth
``reg_clk`` edge after the edge that first samples ``reg_req`` high, and falls
no later than the sixth edge after the edge that first samples it low. These
bounds hold for any ``clk`` period up to half the ``reg_clk`` period. The
register file lives in the core domain, so an access is performed on a core
clock edge between the rise of ``reg_req`` and the rise of ``reg_ack``.
``reg_rdata`` has no meaning after a write.

.. list-table:: Register map (byte addresses)
   :header-rows: 1
   :widths: 8 16 12 14 50

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x4B544C42
     - constant
   * - 0x04
     - SCRATCH
     - RW
     - 0
     - 32 bits, no effect
   * - 0x08
     - STATUS
     - RO
     - see below
     - [0] init_done, all eight slices have finished the array clear. [1] inv_busy, an invalidate is outstanding. [2] bist_running. [15:8] slice busy, one bit per slice (the enable of the slice's root clock gate)
   * - 0x0C
     - BIST_CTRL
     - RW
     - 0
     - [0] start. Writing 1 while ``mbist_mode`` is 1 starts BIST (slices 0 to 3, then slices 4 to 7). Reads 1 until the whole run has ended. Ignored while ``mbist_mode`` is 0, and a write while a run is active is ignored
   * - 0x10
     - BIST_STATUS
     - RO
     - 0
     - [7:0] done and [15:8] fail, one bit per slice. Cleared by a new start and by a core reset
   * - 0x14
     - PARITY_COUNT
     - RO, any write clears
     - 0
     - [15:0] lookups that found a parity error, saturating at 0xFFFF
   * - 0x18
     - ERR_INJECT
     - RW
     - 0
     - [0] arm. [1] target, 0 for the next main entry written by a fill and 1 for the next victim written to a spill row. [6:4] slice. The chosen entry is written with its parity bit inverted, and arm clears when it has been used
   * - 0x1C
     - FILL_DROP_COUNT
     - RO, any write clears
     - 0
     - [15:0] fills dropped because the slot held no matching miss, saturating at 0xFFFF
   * - 0x20
     - PORT_FENCE
     - RW
     - 0
     - [3:0] fence, one bit per lookup port (release 1.4). Port p takes no request from edge W + 2 of a write that sets bit p until the bit is cleared (see Port fence)
   * - other
     -
     - RO
     - 0
     - reads 0, writes are ignored

Bits not listed read 0. STATUS has no reset value of its own. After a core
reset it shows init_done 0 and the busy bits of the slices that are still
clearing. The register contents are reset by ``rst_n`` only.

A counter adds every event of a cycle, so two slices reporting in one cycle
add 2. A clearing write on the edge of an event leaves that event counted
(the counter reads 1 afterwards for one event). Each lookup that found at
least one bad entry counts once. The bad entry is cleared a few cycles later,
so a second lookup of it in those cycles counts again.

Port fence
~~~~~~~~~~

PORT_FENCE is the metal-only change of release 1.4 at the top, which is
deferred. In releases 1.3 and 1.3.1, 0x20 reads 0 and ignores writes, as every address from 0x24 to 0x3C still
does. The register is reset to 0 by ``rst_n`` and keeps its value through a
register port reset alone. Bits [31:4] read 0 and ignore writes.

Let edge W be the core clock edge that performs a write to PORT_FENCE. The
register holds the new value from edge W on, and a read performed on W + 1 or
later returns it. For each port p whose bit the write changes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - write
     - ``lk<p>_req_ready``
   * - bit p set (0 to 1)
     - can still be 1 in the cycle between W and W + 1, so a request can be taken on edge W + 1. It is 0 after edge W + 1 and stays 0 until a clearing write or a core reset
   * - bit p cleared (1 to 0)
     - stays 0 through edge W + 1. After edge W + 1 it is 1 when the port's two input entries have room, as for any other cycle, so the first request can be taken on edge W + 2

A write that leaves bit p unchanged does not affect port p. A fenced port
takes no request, and ``lk<p>_req_valid`` may be held high at the pins for
as long as the fence lasts. Every request taken before the fence is answered
as usual, and the other ports, the miss, fill and invalidate ports and the
registers go on. In bist mode the readies stay 0 whatever PORT_FENCE holds,
and after a core reset the readies rise as the reset table gives, since the
reset clears PORT_FENCE.

Edge W lies between the rise of ``reg_req`` and the rise of ``reg_ack`` of the
write. It is not visible at the pins, so a test finds it inside the block (the
register file's write strobe).

The master writes a BIST start after STATUS init_done reads 1. A slice that
receives the start during its array clear begins BIST when the clear has
finished. The whole run ends within 12,000 core cycles of the start, or of the
end of the array clear for a start written during it.

Resets
------

Both resets are synchronized inside the block, on assertion and on release.
Each clock must run while its reset is low. ``rst_n`` must stay low for at
least 16 core cycles, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
At power-on both are asserted together and may be released in either order.
A core reset shorter than 16 cycles is outside the protocol. The block needs
at least 4 to keep its readies low until the slices have cleared their
arrays, and the rest is margin (KINDERSLEY-TLB specification, section
Minimum lengths).

Core reset
~~~~~~~~~~

Edges are core clock edges. Edge 0 is the first edge that samples ``rst_n``
low, and edge R is the first edge that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - effect at the pins
   * - 0
     - every lookup, miss and invalidate open at the L2 ports is ended, in the block and in the neighbours
   * - 0, 1 and 2
     - transfers can still complete on every L2 port. The block drops every request, fill and invalidate that it takes on these edges, and the neighbours must ignore every response, miss and ``inv_done`` that they receive on them
   * - after 2
     - ``lk<p>_req_ready``, ``lk<p>_rsp_valid``, ``miss_valid``, ``fill_ready``, ``inv_ready`` and ``inv_done`` are all 0
   * - 3 onwards
     - no transfer completes on any L2 port while the reset lasts
   * - R + 3 onwards
     - the register file is out of reset. Register accesses are performed from R + 4, and not before three ``reg_clk`` edges have followed edge 3
   * - R + 576 to R + 600
     - ``lk<p>_req_ready`` of every port whose PORT_FENCE bit is 0, ``fill_ready`` and ``inv_ready`` rise (in func mode), and STATUS init_done becomes 1

The readies rise when every slice has written its whole array invalid (576
cycles), not before R + 576 and not after R + 600. ``lk<p>_rsp_valid``,
``miss_valid`` and ``inv_done`` stay 0 until a lookup, miss or invalidate
produces them. A request in the first cycle in which a ready is high is taken
and served like any other.

A core reset ends every open lookup, miss and invalidate. No response follows
for a lookup accepted before edge 3, no fill is expected by the block for a
miss sent before edge 3, and no ``inv_done`` follows for an invalidate
accepted before edge 3. The arrays are cleared, so no translation from before
the reset survives. The walker must be reset with ``rst_n``, or cancel every
walk begun before ``rst_n`` was released, so that no fill for a miss from
before the reset arrives after it. A fill that arrives anyway is dropped and
counted unless its tag, ctx and vpn match a miss sent after the reset, which
it would then wrongly answer.

A core reset alone resets the register contents and the BIST state. An open
register access stays open and is performed once. One that the core performed
before edge 3 keeps its result, so a read returns the value read then and the
reset clears a write. Any other is performed after edge R + 3 on the reset
register file, and a read returns the reset value.

Register port reset
~~~~~~~~~~~~~~~~~~~

Edge 0 is the first ``reg_clk`` edge that samples ``reg_rst_n`` low.
``reg_ack`` is 0 after edge 2 and stays 0 while the reset lasts.

A register port reset alone does not touch the core function or the register
contents. An open access is abandoned, and a write may or may not have been
performed, and a read has no effect. After the reset the master starts again
with ``reg_req`` low. ``reg_req`` may rise in the first ``reg_clk`` cycle
after ``reg_rst_n`` rises, and that access completes normally.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 58

   * - mode
     - test_mode
     - scan_en
     - mbist_mode
     - behaviour
   * - func
     - 0
     - 0
     - 0
     - normal operation on ``clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk`` clocks every flop, every clock gate is open, the reset synchronizers pass the pin level, and the tester holds ``rst_n`` and ``reg_rst_n`` high. The 18 chains are ``scan_in[1:0]`` and ``scan_out[1:0]`` for the top and ``scan_in[2k+3:2k+2]`` and ``scan_out[2k+3:2k+2]`` for slice k
   * - bist
     - 0
     - 0
     - 1
     - BIST on ``clk``, started through BIST_CTRL. ``lk<p>_req_ready``, ``fill_ready`` and ``inv_ready`` stay 0, and the register port works as in func

The mode pins change only while ``rst_n`` is low, and ``rst_n`` stays low for
at least 16 core cycles after the last mode pin change. A mode is left through
a core reset. After a mode pin change, edge 0 of the core reset table is the
first ``clk`` edge after the change.

Leaving a mode needs no register port reset. ``reg_req`` must be low at the
first ``reg_clk`` edge after a mode pin change. ``reg_ack`` is then low from
the fifth ``reg_clk`` edge after the change until the master raises
``reg_req``, and no register access is performed that the master did not
make.

Where requests meet
-------------------

Where requests meet on one address or resource, the outcome is as follows. A
case marked free may end either way, and both ways are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two ports send requests to one slice in one cycle
     - Both are passed on in that cycle when the slice has two free queue entries. With fewer, the ports are served in an order that rotates every cycle, and a port not served keeps its request. The order of their responses is free.
   * - Two requests to one 4 KB page and context miss
     - One miss is sent. The later request merges with it (while it is unmarked and its fill not yet taken into the slice) and both get the fill's translation.
   * - Requests to two 4 KB pages of one larger page miss
     - Two misses are sent, because the page size is known only from the fill. The second fill rewrites the same entry, so the slice still holds one copy.
   * - A lookup of a page whose fill is being written
     - The lookup is retried after the fill. It hits when the fill was written, and otherwise misses again and sends a new miss. It is answered once.
   * - A hit and a miss on one page
     - A request that arrives after the fill was written hits and can respond before an older request that waits for the answer from the same fill. The order is free.
   * - A fill and a lookup of its page in flight
     - The lookup is answered once, from the fill when it merged, from the array when it was retried after the fill, or by a new miss when the fill was not written.
   * - A fill and an invalidate on one row or one 2 MB region (design review, R1 and R2)
     - The slice runs one of them at a time. An invalidate waits for a fill already being written and then removes every entry of that fill (new page or victim) that it covers. No fill starts while the invalidate is open in that slice. Misses covered by the invalidate are marked when the slice takes it, including misses whose fill is already waiting in the slice, and their fills are not written. After ``inv_done`` nothing covered can be found.
   * - A fill whose victim belongs to another region or context (design review, R3)
     - The victim moves to its own spill row (into an empty or bad way, way 0 first, or else the way of a per-slice toggle that is 0 after reset and changes each time it chooses). A later lookup of the victim hits in the spill array, and an invalidate that covers the victim removes it.
   * - Two fills to one row
     - Written one after the other, in fill port order. For two different pages the first becomes the second's victim and moves to its spill row.
   * - A parity error on a spill row while an invalidate walks it (design review, S2)
     - The parity clear and the invalidate are run one after the other in either order. The clear reads the row again after it has the slice to itself and writes that row back with the bad way cleared, so neither restores an entry that the other removed. A way that a fill rewrote in between may be cleared too, which only costs a miss.
   * - An invalidate while misses are outstanding
     - Marking as in the Invalidations section. A marked miss's fill answers only the requests merged before the mark.
   * - Two lookups find one bad entry before its clear
     - Both count in PARITY_COUNT.
   * - A counter event and a clearing write on one edge
     - The event is counted after the clear.
   * - ERR_INJECT armed while a fill of that slice is being written
     - Free. The error goes into that fill's entry or the next one.
   * - A register access during a core reset
     - An open register access stays open and is performed once. One that the core performed before edge 3 keeps its result, so a read returns the value read then and the reset clears a write. Any other is performed after edge R + 3 on the reset register file, and a read returns the reset value.
   * - A register access during a register port reset
     - Abandoned. A write is free to have taken effect or not.
   * - Responses of one port from different slices
     - Free order. The ID identifies the request.
   * - Responses of one port from one slice
     - Hits leave in request order. A request that missed or was retried can be overtaken by later hits.
   * - A fill after a core reset for a miss from before it (design review, S1)
     - Outside the protocol, because the walker must be reset with ``rst_n`` or cancel its earlier walks. The block still drops a fill whose tag has no outstanding miss or whose ctx or vpn differ.
   * - The fill port and the miss port
     - Never wait for each other.
   * - A BIST start before the array clear has finished
     - BIST begins after the clear.

Partition interface
-------------------

``tlb_slice`` is hardened once and placed eight times (``u_slice0`` to
``u_slice3`` in the south row, ``u_slice4`` to ``u_slice7`` in the north row).
Its pins are on its north edge in R0. All its ports are on its ``clk``, which
is the gated core clock from the slice's root gate in the top, and every
output is registered.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - port
     - dir
     - width
     - content
   * - ``clk``
     - in
     - 1
     - gated core clock (``test_clk`` in shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``test_mode``
     - in
     - 1
     - test enable of the slice's clock gates, reset bypass
   * - ``scan_en``
     - in
     - 1
     - scan enable, used after the chains are stitched
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, tied low in the RTL
   * - ``mbist_mode``
     - in
     - 1
     - BIST mode
   * - ``lane_valid``
     - in
     - 4
     - lane p holds a request for this slice
   * - ``lane_data``
     - in
     - 240
     - lane p at bits [60p+59:60p]: vpn [36:0], ctx [44:37], id [59:45]
   * - ``credit_return``
     - out
     - 1
     - one queue entry freed this cycle
   * - ``rsp_valid``
     - out
     - 1
     - response register valid
   * - ``rsp_port``
     - out
     - 2
     - port the response belongs to
   * - ``rsp_data``
     - out
     - 56
     - response fields, as on the pins
   * - ``rsp_ready``
     - in
     - 1
     - the response is taken this cycle (a register of the crossbar's buffer beside the slice)
   * - ``miss_valid``
     - out
     - 1
     - miss valid
   * - ``miss_data``
     - out
     - 50
     - slot [4:0], ctx [12:5], vpn [49:13]
   * - ``miss_ready``
     - in
     - 1
     - the slice's miss buffer in the spine takes the miss (a register in the top, independent of the other slices)
   * - ``fill_valid``
     - in
     - 1
     - one fill for this slice, sent only with a fill credit
   * - ``fill_data``
     - in
     - 91
     - slot [4:0], ctx [12:5], vpn [49:13], size [51:50], ppn [87:52], perm [89:88], fault [90]
   * - ``fill_credit``
     - out
     - 1
     - one fill buffer entry freed (the top starts with 2 credits per slice)
   * - ``inv_valid``
     - in
     - 1
     - one invalidate, broadcast to every slice
   * - ``inv_data``
     - in
     - 47
     - op [1:0], ctx [9:2], vpn [46:10]; the slice reads op 3 as all other contexts from release 1.4 on
   * - ``inv_done``
     - out
     - 1
     - pulse, this slice has finished the invalidate
   * - ``busy``
     - out
     - 1
     - the slice is not idle (keeps its root gate open)
   * - ``init_done``
     - out
     - 1
     - level, the array clear has finished since the reset
   * - ``parity_error``
     - out
     - 1
     - pulse, one lookup found a parity error
   * - ``fill_drop``
     - out
     - 1
     - pulse, one fill dropped
   * - ``err_inject``
     - in
     - 2
     - arm [0], target [1], level from the register block for this slice
   * - ``err_inject_used``
     - out
     - 1
     - pulse, the injection has been written
   * - ``bist_start``
     - in
     - 1
     - pulse, only with ``mbist_mode``
   * - ``bist_done``
     - out
     - 1
     - level until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - level until the next start or reset

A slice's ``inv_valid`` is high only in the cycle before edge A + 2 of an
invalidate accepted at the pins on edge A, and in no other cycle, also not
while a core reset runs. A core reset reaches the slice's logic three edges
after the top's, so an invalidate raised by the reset would be taken and
started before the slice is reset.

The slice's own outputs follow the pin rules above. ``rsp_valid`` and
``miss_valid`` hold with stable data until taken, and the pulse outputs are
high for one cycle per event. ``busy`` is high whenever anything in the slice
is not idle, which means every reset stage, the array clear, BIST, a queue entry, a fill
buffer entry, an invalidate, the response buffer, a pending miss, and a cycle
in which a pulse output is high. A last response that the spine takes in a
cycle does not count, since the edge that takes it is already open. No lane,
fill or invalidate valid reaches a slice, and no response is taken from it, in
a cycle in which its root gate enable was low, and no response or miss waits
at a slice output in such a cycle.
