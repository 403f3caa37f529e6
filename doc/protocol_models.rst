KINDERSLEY-TLB protocol models
==============================

Two Murphi models check the slice's ordering, invalidation and replay rules.
``formal/pipeline.m`` follows one slice edge by edge with all its tables.
``formal/messages.m`` follows the messages between one lookup port, one slice,
the page walker, the invalidate source and the core reset, with each slice
action taken as one atomic step. ``make model`` runs both with rumur
(``apt-get install -y rumur``). It runs outside CI and fails on any error, on
a missing rumur and on a run past five minutes. ``make model-counterexamples``
switches each rule found below off in turn and requires its counterexample
back.

Addresses and pages
-------------------

Both models use the smallest address set at which the cases of the
KINDERSLEY-TLB specification (section Ordering and invalidation rules)
collide:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - name
     - meaning
   * - K0, K1
     - two lookup addresses of context 0 in one 2 MB region, in different 64 KB pages
   * - K2
     - a lookup address of context 1 in another region
   * - P0, P1
     - the 4 KB pages of K0 and K1, which share main row M0 and spill row S0
   * - R
     - the 2 MB page of K0 and K1, in main row M1 and spill row S0
   * - Q
     - the 4 KB page of K2, which shares main row M1 with R and has its own spill row S1

The walker answers a miss of K0 or K1 with the 4 KB page, the 2 MB page or a
fault, and a miss of K2 with Q or a fault. A 64 KB page is left out, because
K0 and K1 lie in different 64 KB pages and such a page behaves as the 4 KB one.
The invalidates are by address of K0, by context 1 and all. By address of K1
mirrors K0, and by address of K2 and by context 0 add no case.

Pipeline model
--------------

One rule is one clock edge. It reads the state before the edge and writes the
state after it, so every table changes as a register would. The model holds:

- one lane register and a queue of two entries (free, ready, issued, waiting on
  a slot), issued oldest first, with the lane bypass last
- one pipeline stage between issue and the hit result register, and a response
  buffer of two
- two miss slots (marked, sent, fill accepted) and the walker's walks
- the two-entry fill buffer, processed in order
- main rows M0 and M1, spill rows S0 and S1 of two ways each, and the way toggle
- the lock with the fill sequence (read rows, write entry and new spill row,
  read and write the victim's spill row), the invalidate probe or walk, and
  the parity clear (a main entry by one write, a spill way by a locked
  read-modify-write)
- the issue priority of the specification (section Issue), which puts the
  locked sequencer first, then answers, the oldest ready entry and the lane

Inputs are the lookup arrivals (only with a free queue entry, as the credits
guarantee), the response and miss readies, the fills, the invalidates and a
parity error on any one probed entry.

We cut the model down as follows to keep each run near a minute:

- One configuration (``pipeline``) has invalidates and no parity errors, and
  leaves P1 out (K1 walks to R or a fault). The second (``pipeline_parity``)
  has parity errors and P1 and no invalidates.
- A by-context or all walk takes one step for the main rows and one for the
  spill rows. Under the lock no other unit sees the array between rows.
- One parity clear is pending at a time. A parity error is not injected while
  one is pending, and the next probe of the entry finds it again.
- The credit return delay, the ports, the spine, the response crossbar, the
  core reset, the array clear and BIST are left out. Every run starts from a
  cleared array.

Message model
-------------

Every message travels in a channel of one place: request, response, miss,
fill, invalidate and ``inv_done``. The port has two lookup IDs. The slice
looks up, merges, sends misses, accepts, writes and answers fills, and accepts
and clears invalidates, each as one step in any order. Fill and invalidate
sequences may therefore run in either order. A message that its receiver does
not expect is an error: a response for no open lookup, ``inv_done`` with no open
invalidate, a miss for a slot the walker is still walking, and a fill for a
slot without its miss.

The core reset follows the specification (section Resets). When ``rst_n``
falls, the port, the walker and the invalidate source end every open transfer.
Until the reset reaches the slice, the block may still deliver responses and
``inv_done``, which they ignore. Then every table and message in the block is
cleared, the array is cleared and the readies rise. The walker is reset with
``rst_n``. The switch ``WALKER_RESET`` keeps its walks instead, as a documented
variant outside the protocol.

The message model leaves out cycles, the lock and the response holdback. A
lookup waits for the response channel to be empty before it looks up, even
if it then misses. P1 is left out.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - one copy of a page
     - An invariant holds that no page is in two places of main and spill. Assertions require that a new miss finds its slot free and that the walker never gets a second miss for a slot it is walking.
   * - no stale translation
     - One invalidate, chosen freely, is watched. Every copy of a covered page that exists when it is accepted (array, fill buffer, fill in flight, victim register, walker) is marked old, since the walker reads the page table when it takes the miss. A lookup accepted after its ``inv_done`` must never be answered from an old copy. Invalidates are otherwise unlimited.
   * - right page
     - Every answer is a translation that the walker gave for a page containing the lookup's address, and a hit returns the entry the lookup read.
   * - order
     - The invalidate source expects exactly one ``inv_done`` per invalidate, and the port exactly one response per lookup unless a core reset ended it.
   * - deadlock
     - From any state the environment may go quiet for good (no new lookups or invalidates, ports ready). From every quiet state the slice must reach idle (rumur liveness). The miss port or the fill port may instead stall for good, and then fills and invalidates must still finish without the miss port, and misses must still leave without the fill port. In the pipeline model a locked sequence must never wait more than one cycle for the drain.

Rules found
-----------

Writing the models fixed the following rules. Each is now a rule of the
specification. The first five have a switch in the models, and turning it off
gives the counterexample below.

1. An invalidate marks every miss of its context and 2 MB region, as R2 of the
   design review found (switch ``MARK_WHOLE_REGION``).
2. A miss can be marked until its fill is written, including while the fill
   waits in the fill buffer. The mark is held in the miss slot and read when
   the fill writes, so a fill accepted on the edge that accepts the invalidate
   cannot miss it (``MARK_BUFFERED_FILLS``).
3. A slot's miss and its fill buffer entry are released on the edge that
   registers the slot's last answer, not later
   (``RELEASE_WITH_LAST_ANSWER``).
4. The request that owns the slot is answered last, so its queue entry is
   freed no earlier than the slot (``OWN_ENTRY_LAST``). In the pipeline,
   answers issue ahead of lookups, so rule 3 alone covers the case. The
   message model has no issue priority and needs rule 4 as well.
5. Once a locked sequence asks for the lock, no lookup or answer issues until
   it has it, so it waits at most one cycle (``LOCK_REQUEST_HOLDS_ISSUE``).
6. The lock goes to the invalidate before a waiting fill. With rule 2 either
   order is safe, and the message model checks both.
7. Answers do not issue while a locked sequence holds the lock. The response
   buffer holdback counts every lookup in flight, since a lookup may hit.
8. A lookup replays while a fill of its context and 2 MB region is in the
   fill buffer. Replay only delays a lookup, so the 4 KB test is also safe.
   Rule 5 keeps the replays from starving the fill.
9. The check of a fill's writes against an open invalidate (review R1) never
   fires in the models. With the switch ``CHECK_FILL_AGAINST_INV`` off, both
   configurations still pass. A fill that writes while an invalidate is open
   in the slice started before it, and the invalidate's probe or walk follows
   that fill. The lock alone covers R1. The models keep the check as a second
   guard, and the RTL has none (specification, section Fill).
10. The walker must be reset with ``rst_n``. Dropping fills whose context or
    page differ from the slot's miss does not replace this rule (counterexample
    6).
11. From the edge that samples ``rst_n`` low, the L2 ports, the walker and the
    invalidate source treat every open transfer as ended. Responses and
    ``inv_done`` that the block still delivers on the next two edges are
    ignored.

Counterexamples
---------------

Each trace is the shortest that the model found. Pipeline traces count slice
edges, and message traces count steps. Each ends with the case that the
testbench must cover at the pins.

1. By-address mark limited to the 4 KB page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``no_region_mark`` of the pipeline model gives this trace
in 11 edges. It is review R2, found again.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edges
     - event
   * - 1 to 3
     - Lookup K1 misses and makes the miss in slot 0.
   * - 4
     - The miss goes to the walker on the edge that accepts an invalidate by address of K0 (watched), which does not mark the miss of K1.
   * - 5 and 6
     - The probe finds nothing and ``inv_done`` pulses. The walker returns the old 2 MB page R for slot 0.
   * - 7 and 8
     - The fill writes R into M1.
   * - 9 to 11
     - Lookup K0, accepted after ``inv_done``, hits the old R.

In the testbench a lookup of 0x0_0020_5000 in context 0 misses, and an
invalidate by address 0x0_0020_0000 is offered from 2 cycles before to 6
cycles after the miss handshake. The walker answers with the 2 MB page as it
was before the invalidate. A lookup of 0x0_0020_0000 accepted after
``inv_done`` must not return the old PPN. The same is needed with a 64 KB
page.

2. Fill waiting in the buffer not marked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``no_buffered_fill_mark`` of the pipeline model gives this
trace in 15 edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edges
     - event
   * - 1 to 3
     - Lookup K0 (L0) misses and makes the miss in slot 0.
   * - 4
     - The miss goes to the walker, and a second lookup K0 (L1) enters the lane.
   * - 5
     - The fill of P0 (old translation) enters the fill buffer, and L1 issues.
   * - 6
     - The invalidate by address of K0 is accepted. Slot 0 is not marked, because its fill is already in the buffer. L1 misses and replays. The fill could not take the lock on this edge, because L1 was in the pipeline.
   * - 7 and 8
     - The invalidate takes the lock ahead of the fill, finds nothing and pulses ``inv_done``.
   * - 9 and 10
     - The fill takes the lock and writes the old P0 into M0.
   * - 11 to 13
     - L0 and L1 are answered (old translation, allowed).
   * - 13 to 15
     - Lookup K0 (L2), accepted after ``inv_done``, hits the old P0.

In the testbench lookup A misses. The walker returns A's fill with the old PPN
and, in the same cycle or the next, a second lookup to A is offered, so that
the fill waits one cycle for the drain. An invalidate by address A is swept
from 2 cycles before to 6 cycles after the fill handshake, and the sweep is
repeated with an invalidate by context and all. After ``inv_done`` the
walker's table holds a new PPN. A lookup of A accepted after ``inv_done``
must return the new PPN.

3. Slot released after its last answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``late_slot_release`` of the message model gives this trace
in 13 steps.

- Lookup K0 is accepted into entry 0, misses and makes the miss in slot 0. The
  walker returns P0, the fill writes it and entry 0 is answered.
- The fill buffer entry and slot 0 are still held (the release is one step
  later), when lookup K1 takes the free entry 0 and misses.
- Its new miss needs slot 0, which still holds the miss of K0.

In RTL the second miss would take over the slot record. The answers still due
to the old fill would then reach requests waiting on the new miss, with the
old page.

4. Owner of the slot answered first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``own_entry_first`` of the message model gives this trace in
16 steps.

- Two lookups K0 merge on slot 0 (entry 0 owns it, entry 1 waits on it).
- The walker returns P0, the fill writes it and entry 0 is answered first.
- Lookup K1 takes entry 0 and misses before entry 1 is answered. Its new miss
  needs slot 0, which is still busy.

The pipeline model found the same case, when the release came one edge after
the last answer. Two lookups K0 merged on slot 0. The fill was a fault. Entry 0
was answered, an invalidate took the lock before the answer of entry 1, and a
lookup K1 took entry 0 and missed in the meantime.

In the testbench case for counterexamples 3 and 4, two lookups to page A of
one slice merge. While the fill answers them, an invalidate is accepted (so
the lock separates the answers), and a lookup to page B of the same slice is
offered as soon as the first answer leaves. The other queue entries hold
outstanding misses, so that B gets the entry just freed. The testbench checks
that B's miss leaves with its own slot and that B's response carries B's
translation, never A's.

5. Lock request without holding issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``lock_request_no_hold`` of the pipeline model gives this
trace in 4 edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - 1
     - Lookup K0 (L0) enters the lane, and an invalidate is on the pins.
   * - 2
     - The invalidate is accepted and asks for the lock. L0 issues from the lane and lookup L1 enters the lane.
   * - 3
     - L1 issues, so the pipeline is still not empty.
   * - 4
     - The lock has waited two cycles. A steady stream of lookups, or of requests that keep replaying on a waiting fill, would keep it out for good.

The testbench runs the sustained workload on one slice with every request a
hit, then an invalidate, and separately a fill to that slice. ``inv_done``
must come within the limit of the KINDERSLEY-TLB interface document (section
Invalidations), and the fill's answers must come out while the stream goes
on.

6. Walker not reset
~~~~~~~~~~~~~~~~~~~

The configuration ``walker_not_reset`` of the message model gives this trace
in 20 steps. The case is outside the protocol.

- Lookup K0 misses in slot 0, and the walker takes the miss and reads the old
  page table entry.
- An invalidate by address of K0 (watched) is accepted and marks the miss.
  ``inv_done`` follows.
- ``rst_n`` falls. The slice, with the mark, is reset, but the walker keeps
  its walk.
- After the array clear, lookup K0 (accepted after ``inv_done``) misses, again
  in slot 0.
- The walker sends the fill of its old walk. Its slot, context and page match
  the new miss, so the slice takes it, and K0 is answered with the old
  translation.

In the testbench the pre-reset fill case of review R7 must use another context
or page than the new miss in that slot. The fill is then dropped and counted
in FILL_DROP_COUNT. With the same context and page the block cannot tell the
fill apart, which is why the walker must be reset with ``rst_n``.

Runs
----

All figures are from ``make model`` and ``make model-counterexamples`` on the
models of cd20511, which have not changed since, with rumur 2025.02.02 and
four verifier threads. The
time of each run includes its liveness pass. The whole ``make model`` took
3 min 0 s including generation and compilation.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - configuration
     - states
     - rules fired
     - time
     - result
   * - ``pipeline``
     - 2,598,710
     - 7,761,993
     - 42 s
     - no error
   * - ``pipeline_parity``
     - 1,701,484
     - 4,004,390
     - 32 s
     - no error
   * - ``messages``
     - 4,236,426
     - 21,115,872
     - 74 s
     - no error

``make model-counterexamples`` found all six counterexamples in 1 min 5 s.
The shortest traces above come from single-thread runs (breadth first).

Liveness and the stalled-port checks run only in the quiet states. The stale
translation check follows one watched invalidate at a time. After its
``inv_done``, the watch ends once no old copy is left anywhere, so the next
invalidate can be watched.

Release 1.4
-----------

Release 1.4 adds invalidate op 3, all other contexts (KINDERSLEY-TLB
interface, section All other contexts). The frozen models stay as release 1.3
has them, and the ECO's patch adds op 3 to both models of the patched copy as
``OTHER_C1``, every context but context 1. It removes P0, P1 and R, keeps Q,
and marks the misses of K0 and K1. The pipeline model runs it as a walk, like
by context and all. Op 3 of context 0 removes and marks exactly what by
context 1 does, so it adds no case.

The checks hold op 3 to its removals and marks only. Removing or marking too
much breaks none of them, so the models do not show that the entries of ctx
survive, and the testbench must check that at the pins.

We ran ``make model`` on the patched copy with the same rumur and four
verifier threads. The whole run took 2 min 43 s.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - configuration
     - states
     - rules fired
     - time
     - result
   * - ``pipeline``
     - 3,314,275
     - 9,976,638
     - 45 s
     - no error
   * - ``pipeline_parity``
     - 1,701,484
     - 4,004,390
     - 27 s
     - no error (no invalidates, so unchanged)
   * - ``messages``
     - 5,340,066
     - 26,866,212
     - 74 s
     - no error

``make model-counterexamples`` on the patched copy still found all six
counterexamples. A pipeline model in which op 3 marks no miss fails with
"stale translation returned after inv_done".
