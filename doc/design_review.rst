KINDERSLEY-TLB design review
============================

The plan of KINDERSLEY-TLB was reviewed against the requirements before any
design work, by working concrete cases through it. The first review found R1
to R12, and a review of the revised plan found S1 to S4. Writing the
specification, the reference model and the protocol models found F1 to F12,
the placement of the top found P1 to P4, and the first full pass to GDS and
sign-off found G1 to G5. Closure found H1 to H8 and M1 to M4, a review of
its own of a second gate level in the slice found PG1 to PG15, and a review of
the top's port placement and views found PP1 to PP3.
Each row gives the failing case, its severity, the fix taken into the
specification (or the reason for none) and the test or run that covers it.
Results are recorded in the run records, not here.

Tests are named by their testbench run (``test=...``). ``make model`` runs the
Murphi models of the messages and of the slice pipeline, ``make
model-counterexamples`` switches each rule that the models fixed off in turn
and requires its counterexample back, and ``make depth-sweep`` runs the
sustained workload at ``QUEUE_DEPTH`` 8, 16 and 24.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An invalidate by context 5 walks the rows while a fill for a context 2 page evicts a context 5 entry not yet walked into a spill row already walked. After ``inv_done`` a lookup of the evicted page hits in the spill array.
     - serious
     - No fill takes the lock while an invalidate is open in a slice. An invalidate taken during a fill sequence waits for it and then removes what the fill wrote, victim included, and the walk covers the 64 spill rows. The protocol models show that a check of the fill's writes against the open invalidate never fires, so the RTL has none.
     - ``make model`` (both models), ``test=invalidate``
   * - R2
     - Context 1, VA 0x0_0020_5000 misses. A by-address invalidate of 0x0_0020_0000 finds nothing and completes, then the walker fills the old 2 MB page, which a lookup after ``inv_done`` returns.
     - serious
     - A by-address invalidate covers every size containing the address and marks every outstanding miss of its context in the same 2 MB region.
     - ``make model`` (both models), ``test=invalidate`` with 64 KB and 2 MB fills and an invalidate offered around the miss handshake
   * - R3
     - A 4 KB fill evicts a 64 KB page of another region and context into the new page's spill row. Lookups of the victim probe its own spill row, miss, and a duplicate stays that no by-address invalidate reaches.
     - serious
     - The fill sequence read-modify-writes the victim's own spill row, computed from the victim's page and context.
     - ``test=miss_fill``, ``test=invalidate``
   * - R4
     - With the queue entry freed at response time the credit loop was 8 cycles, and one spare cycle made 9, so a port kept on one slice reached about 3,556 lookups per 1,000 cycles.
     - moderate
     - A hit frees its entry when its result is registered, the loop is 5 cycles against a limit of 7, and any spare cycle inside it is charged to it.
     - ``make depth-sweep``, ``test=sustained`` (FIGURE lookups_per_kcycle), including one port kept on one slice
   * - R5
     - The core acknowledges a register read, and ``rst_n`` arrives while the acknowledge is in the synchronizer. The core performs the read again after reset and the next access takes that acknowledge with the old data.
     - serious
     - The handshake state on both sides of the register crossing belongs to ``reg_rst_n``. A core reset only delays the acknowledge until the core has left reset.
     - ``test=resets`` (``rst_n`` in each cycle of a register read and write, then an access that must return its own data), ``test=registers``
   * - R6
     - A lookup in the first cycle after power-on reads rows never written. Valid, tag and parity are unknown in four-state simulation, and in silicon random rows raise parity errors.
     - serious
     - Each slice writes its whole array invalid after reset, and the readies stay low until all eight slices finish.
     - the four-state reset simulation, ``test=resets`` (a lookup in the first cycle after the readies rise, after a reset in mid-traffic)
   * - R7
     - A miss with tag (2,0) is sent, a core reset follows, and a new miss reuses tag (2,0). The old fill answers the new miss with another page.
     - serious
     - The slice drops a fill whose context and page differ from its slot's miss. ``miss_valid`` and ``inv_done`` are forced low with the readies, and a core reset ends open invalidates.
     - ``test=resets`` with a walker that returns a pre-reset fill, ``test=miss_fill``
   * - R8
     - An idle slice's root gate closes one cycle after reset release, before the slice's own reset stages release. The first request meets reset in the lane register and its credit never returns.
     - moderate
     - The slice's ``busy`` covers every reset stage and the array clear, and a reset hold keeps the gate open until ``busy`` does.
     - ``test=resets`` (every slice idle across release, then one request to each), the gate assertion in every run
   * - R9
     - A 30 um spine is 111.1 rows, so the mirrored north row's boundary rails meet the opposite supply.
     - moderate
     - Every height is whole rows, and the slice, the spine and the south strip are each an even number of rows.
     - the floorplan check script (row counts, orientations), the top's power grid check
   * - R10
     - March C- on all 40 macros at the core clock draws 128 to 168 mW against 68 mW (85 mW at 1.25 times) in the sustained workload.
     - moderate
     - BIST runs the south row, then the north row (see also S4).
     - the BIST simulation on the final netlist with its count of enabled macros per cycle
   * - R11
     - A lane register per slice and port is 2,016 to 2,400 flops against 1,500 cells for spine lanes and clock control.
     - moderate
     - One 72-bit lane register per port with a valid bit per slice.
     - the first synthesis cell count by unit, in the run records
   * - R12
     - 816 SRAM inputs per slice with 50 ps hold at every corner need thousands of hold buffers that no budget held.
     - moderate
     - SRAM clock pins on the register tree with skew chosen to cut the buffering, the buffers inside the slice budget, ``QUEUE_DEPTH`` checked on the placed count.
     - the placed cell count and hold-buffer count per slice, in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset a new miss takes the same slot for the same page as a miss from before the reset. The old walk's fill arrives, matches the tag, context and page, and answers with a translation that was invalidated in between.
     - serious
     - The walker is reset with ``rst_n`` or cancels every walk begun before ``rst_n`` was released, stated in the interface document. The testbench walker obeys it, and the slice still drops every mismatching fill.
     - ``test=resets``, ``test=miss_fill``
   * - S2
     - A parity clear of a spill way rewrites both ways from a read taken before an invalidate cleared the other way, and restores the cleared entry.
     - serious
     - Every spill row update is a locked read-modify-write that reads the row after taking the lock, and no lookup issues while a locked sequence holds the lock.
     - ``test=parity``, ``test=invalidate``, ``make model`` (pipeline)
   * - S3
     - Reset assertion reached the port handshakes asynchronously, and ``rsp_valid`` was not among the outputs forced low, so a response could leave from logic in reset.
     - serious
     - Assertion is synchronized too. Every handshake output, every ``rsp_valid`` included, is low from the third edge that samples ``rst_n`` low, timed by registers against the port budgets.
     - ``test=resets``
   * - S4
     - The array clear and BIST wrote all five macros of all slices at once, twice the SRAM current of the IR case.
     - moderate
     - Clear and BIST run two banks at a time and then the spill array (at most about 8 mW per slice), and BIST runs the south row, then the north row.
     - ``test=bist``, the BIST simulation on the final netlist with its count of enabled macros per cycle

Found while writing the specification and the models
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A miss of context 3 is outstanding when an invalidate by context 3 (or of all) arrives. The walk finds nothing, ``inv_done`` pulses, and the fill with the walker's stale data is then written and found.
     - serious
     - Invalidates by context and of all mark outstanding misses too (every miss of the context, every miss).
     - ``make model``, ``test=invalidate``, ``test=random,seed=1``, ``test=random,seed=2``
   * - F2
     - A fill waits in the fill buffer when an invalidate arrives. Marking only misses without a fill leaves it unmarked, the walk runs first, and the fill is written after ``inv_done``.
     - serious
     - A miss can be marked until its fill is written, including while the fill waits in the buffer or for the lock. The mark is kept in the miss slot and read as the fill's sequence takes the lock.
     - ``make model`` (pipeline), ``test=invalidate`` with an invalidate offered around the handshake of a fill that waits for a drain
   * - F3
     - With plain folds, slice bit j equals spill bits j and j + 3 XORed, so a slice used only 8 of its 64 spill rows, and the 2 MB row reached only 128 of 256 rows within one slice and bank.
     - moderate
     - Skewed row and spill folds, with ``va[21]`` left out of the 2 MB row and the spill row.
     - ``test=random,seed=1`` and ``test=random,seed=2`` against the reference model, which computes the folds as the package does
   * - F4
     - Requests A (owner of slot 3) and B wait on one fill. A is answered first and its entry is reused by a new request C, which misses and takes slot 3 while the first miss on slot 3 is still open, so two misses share one tag.
     - serious
     - The request that owns the slot is answered last.
     - ``make model`` (messages), ``test=miss_fill`` with a freed slot taken by a new miss between two answers
   * - F5
     - A steady stream of lookups keeps the pipeline busy, so a fill or invalidate never takes the lock and ``inv_done`` never comes.
     - serious
     - Once the sequencer asks for the lock, no lookup or answer issues until it has it.
     - ``make model`` (pipeline), ``test=latency`` with an invalidate and a miss in a slice fed a hit every cycle, ``test=random,seed=1``, ``test=random,seed=2``
   * - F6
     - If the readies are forced low by the distributed reset on the same edge that resets the port logic, a request is taken on that edge into logic that is being reset.
     - moderate
     - The handshake outputs are forced low from the synchronizer output, one edge ahead of the logic, so no transfer completes from the third edge after ``rst_n`` is sampled low.
     - ``test=resets``
   * - F7
     - A core reset lowers ``rsp_valid`` and ``miss_valid`` without a transfer, against the rule that valid holds until taken.
     - moderate
     - The interface states the exception, and the integration notes require the L2 crossbar and the walker to accept it.
     - ``test=resets``
   * - F8
     - With a ``rst_n`` pulse of 3 cycles the top leaves reset before every slice has entered it, sees ``init_done`` still high from before, and raises the readies into slices that are about to reset.
     - serious
     - Minimum ``rst_n`` low time of 16 core cycles, derived in the specification.
     - ``test=resets`` at the minimum length, alone and with ``reg_rst_n``
   * - F9
     - A fill needs response buffer room for its answers, so ``fill_ready`` can wait for ``lk<p>_rsp_ready``. An L2 crossbar that holds ``lk<p>_rsp_ready`` until a request is taken would deadlock with a full queue.
     - moderate
     - The integration notes require ``lk<p>_rsp_ready`` not to depend on any output of the block.
     - ``test=random,seed=1`` and ``test=random,seed=2`` with ``rsp_ready`` held low in bursts
   * - F10
     - An invalidate by context or of all enables all four banks of every slice at once, for up to 512 or 256 cycles. That is 128 mW of SRAM power (estimate) against 68 mW in the sustained workload, the same class of case as S4.
     - moderate
     - Fixed. The walks take banks 0 and 1, then banks 2 and 3, then the spill array, as the array clear does, so a slice enables at most two banks (about 8 mW, 64 mW for the block). A walk by context takes 1,152 cycles and a walk of all 576, and the bound on ``inv_done`` in the interface document grew with them.
     - ``test=invalidate``, the count of enabled macros per cycle in the simulation on the final netlist
   * - F11
     - Lookup A owns slot 0 and is answered from its fill. The slot and the fill buffer entry are released one step after that answer. In between, lookup B takes A's freed queue entry 0 and misses, and its new miss needs slot 0, which still holds A's miss. Answers still due from A's fill would reach the requests that wait on B's miss, with A's page.
     - serious
     - A slot's miss record and its fill buffer entry are released on the edge that registers the slot's last answer.
     - ``make model`` (messages), ``test=miss_fill`` with a freed slot taken by a new miss between two answers
   * - F12
     - With ``va[22:21]`` in both the slice fold and the bank fold, the parities of the slice and of the bank base always sum to the context's parity. One context then reaches only two of the four bank bases in each slice, half of its main entries.
     - moderate
     - The bank base folds ``va[48:23]`` only.
     - the reference model's test that all 32 pairs of slice and bank base occur for one context (it fails on the old fold), ``test=random,seed=1`` and ``test=random,seed=2`` against the reference model

Found by placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A slice's ``rsp_ready`` depends in the same cycle on the ``rsp_valid`` and ``rsp_port`` of all eight slices through the crossbar's round robin, up to about 550 um of wire from a slice at one end of the spine to a slice at the other. Placement of the top missed it by 64.7 ps (place-006) and 53.1 ps (place-007), and met it by 10.5 ps only with SLVT cells in repair (place-010), before the clock tree and routing.
     - moderate
     - Each slice's response goes into a two-entry buffer in the spine with a registered ready, and the round robin reads only the buffer heads. This spends one spare cycle, so a hit takes 9 cycles against 11. The credit loop stays at 5 cycles.
     - ``test=latency`` (FIGURE hit_latency_cycles), ``test=sustained``, the assertion on responses taken from a slice with its root gate closed, the next placement of the top
   * - P2
     - ``inv_valid`` enters with 450 ps of input delay at the east end of the south edge and must reach the wake registers of all eight slices in the same cycle, about 450 um and 11 cells. Placement missed it by 24 ps (place-006) and 43.6 ps (place-007), and met it only with SLVT cells in repair (place-010).
     - moderate
     - The acceptance is registered in the invalidate control, and the slice wakes and the broadcast load from that register one edge later. ``inv_done`` comes one cycle later.
     - ``test=invalidate``, the assertion on valids reaching a slice with its root gate closed, the next placement of the top
   * - P3
     - The miss arbiter granted among the eight slices' ``miss_valid`` and returned ``miss_ready`` in the same cycle, a loop of up to about 250 um of spine each way into the slice's miss queue, with about 11 ps to spare before wires at synthesis.
     - moderate
     - Each slice hands its misses to a one-entry buffer in the spine whose ready comes from a flop, and the arbiter picks round robin among the buffer heads (commit 1c86ef2). A miss reaches the walker one cycle later, and one slice alone sends at most one miss every two cycles, while two or more slices still give one a cycle.
     - ``test=miss_fill``, ``test=random,seed=1``, the routed top (top-007)
   * - P4
     - Flat timing of the routed slice under the top after its clock tree: the slice's ``busy`` register, clocked behind the root gate and the slice's own tree, feeds the root gate's enable, which is clocked ahead of both. The path misses setup by 19.9 ps in func and bist at slow.
     - moderate
     - No design change. The flat run on the final netlists meets it (runs/runs.csv); if the path returns, the busy register is to be clocked from the slice's clock pin ahead of the tree, as the SRAM clocks are hung.
     - ``make flat-timing``

Found by the first full pass
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's own cells in the south strip, the spine and the channels were fed along their M1 rails between M5 straps 48 um apart, where the plan gives one pair every 5.4 um. Sign-off read 5.24% drop against 1.6% (runs/top_002.rst).
     - major
     - The floorplan keeps the M5 track pitch under a name of its own, so the grid gets its 5.4 um pitch.
     - sign-off ``ir``; the floorplan check's strap gap item, which fails the old layout
   * - G2
     - The four north-row slices (MX) were streamed one slice height low, over the spine and the south row, because the stream script's relative LEF path was skipped. Sign-off's drc and lvs failed (runs/top_002.rst).
     - major
     - The stream script makes every input path absolute and stops on a missing file.
     - sign-off ``lvs`` and ``drc`` on the top
   * - G3
     - One port at full rate drew 40.8% of full-load standard-cell power, and still 40.1% with sign-off's extraction after the fix below (runs/signoff_001.rst). Each slice's root gate is open about three quarters of the time with one port, and the tree ahead of its clock gates, with 169 copies of 38 gates, switches on every such edge (runs/power_001.rst).
     - moderate
     - The buffers ahead of the clock gates are brought down to the smallest that keeps their loads within 45 ps in the slice and 55 ps in the top. The copies of the clock gates stay, since without them the top missed setup (runs/power_001.rst). The top later kept the sizes its tree was balanced with, since the smaller buffers spread its flops over 68 ps after the route (runs/top_004.rst); the share stays open as H4.
     - ``make power-workloads``
   * - G4
     - Flat timing read the top's input port paths 8 ps worse than the top alone, -2.0 ps on ``lk3_rsp_ready`` once the clock buffers were smaller (runs/power_001.rst).
     - moderate
     - The top repairs setup to a margin of 15 ps.
     - ``make flat-timing``
   * - G5
     - A whole sign-off run counts each slice's 19.75 mW in the top's drop, which ``--only`` runs leave out: the top read 2.99% VDD and 2.93% VSS against 1.6%, worst at the slices, and cells beside a bump lost 6.2 mV where the current crowded into one feed point on each thin M9 strap (runs/signoff_001.rst).
     - major
     - Each bump feeds its straps at points every 2 um under its 16 um pad, and the M9 straps stand 8 um apart so that every pad covers two straps of its net (runs/signoff_002.rst).
     - sign-off ``ir`` in a whole run; ``make ir-report`` at 1.25 times full load

Found in closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Synthesized again from its RTL, the top missed setup by 68 to 90 ps after its tree on the paths from the input pins into the port registers' clock gates (``lk0_req_valid`` into ``u_port_input0.g_entry[1].u_gate.u_icg/ENA``), since synthesis timed each gate with an ideal clock and the tree clocks it up to 90 ps ahead of the register that the port budgets count from. The top had been built from a committed netlist instead (runs/top_003.rst).
     - major
     - Synthesis charges every clock gating check of the top with 90 ps and reads each slice as a black box at its RTL ports, so the committed RTL alone gives the netlist; the committed netlist is gone.
     - the top's flow stages; ``make synth-top`` in two empty build folders gives the same netlist
   * - H2
     - A repair at global route took out the port buffer of ``inv_valid`` and joined the pin straight to a gate, and sign-off's port_buffers item failed (signoff-006).
     - moderate
     - The ECO stage gives every switching input pin that reaches another cell a buffer of its own again and keeps it from later repair.
     - sign-off ``electrical``
   * - H3
     - The top's VSS drop stood 0.01 points under its limit (1.59% against 1.6%), so any late change could fail it.
     - moderate
     - M8 and M9 straps 2.0 um wide and M8 10 um apart: 1.22% VDD and 1.32% VSS (signoff-008, runs/top_003.rst).
     - sign-off ``ir`` in a whole run
   * - H4
     - One port at full rate stays at about 40% of full load: each slice's tree ahead of its clock gates runs whenever the root gate is open, three quarters of the time with one port (runs/power_002.rst).
     - moderate
     - Three tries on the slice's tree did not reach 38%. A fourth put a payload gate between the root and the copies of the queue's entry and age gates, reviewed on its own (section "Payload gate review"): the share fell from 40.5% to 39.8% with the flow's extraction only because full load rose 3.3 mW, so it was not taken (runs/power_003.rst). The fifth closes each slice's root gate one edge sooner after a lookup and clocks each SRAM through a gate of its own, both reviewed (sections "Root gate response term review" and "SRAM clock gate review"). With the flow's extraction one port then read 37.6% (18.52 of 49.31 mW), against 40.5% for the release netlists (runs/power_004.rst). In the release run of b616f18 it read 37.2% (18.05 of 48.55 mW) on sign-off's extraction, against 40.9% in release 1.0 (runs/signoff_006.rst).
     - ``make power-workloads``, ``make gate-terms``
   * - H5
     - The top's slow timing view read the setup of the shift inputs 8.96 ps later than flat timing (5,015.10 against 5,006.14 ps), against the view check's 2 ps. Flat timing's worst path runs from ``scan_in[9]`` to a scan flop inside ``u_slice3``, the view's ends at the slice's pin. The slice's timing views are written without the 5% derates, so a path that ends inside a slice loses them in every view above it (runs/signoff_003.rst).
     - minor
     - The slice's views are written with the derates of its own constraints. They then read the shift inputs 2.48 ps early, because the top's view drove the lumped capacitance of the wire from ``scan_in[9]`` to its first repair buffer (runs/top_005.rst). Port buffering had left the scan inputs alone, so each scan input now drives a buffer at its pin. The view check then read the shift inputs 0.32 ps late, and every group within 1.96 ps (runs/top_006.rst). The top rebuilt on the derated views is row H8.
     - ``make check-views``
   * - H6
     - Flat timing missed hold by 3.1 ps in shift at the fast corner on ``lk2_req_data[17]`` into ``u_port_input2`` in the release run, where the top alone holds +7.8 ps: the flat run counts the port budgets from a mean clock arrival 11.3 ps away from the top's own, and the top's ECO repairs hold to 2 ps since hold moved off the global route's repair (runs/signoff_003.rst).
     - minor
     - The ECO counts each clocked input's hold budget from flat timing's mean where it lies ahead, estimated from the slice's register count and mean arrival and the arrival at each slice's clock pin, and holds those inputs to the flow's 4 ps margin. Flat hold in shift read +7.8 ps at fast and +18.4 ps at slow, for 352 more hold buffers (top-032, runs/top_005.rst).
     - ``make flat-timing``
   * - H7
     - The top's tree, sized down after it was built, spread the top's flops over 68 ps after the route, and hold repair on the global route's estimate, which reads the clock 58 ps late and 32 ps wide, added over 3,000 hold buffers (runs/top_004.rst).
     - moderate
     - The tree keeps the sizes it was balanced with, and hold is repaired at the tree stage and the ECO only: 40.1 ps of spread and 2,836 hold buffers (from 5,355).
     - ``make top-cell-classes``
   * - H8
     - The top rebuilt on the derated slice views (top-033) missed sign-off setup by 23.9 ps from ``lk0_req_valid`` into the gate copies of ``u_port_input0``, and at the tree stage by 76.7 ps. Port 0's pins lie under ``u_slice0``. The placer legalized some of the port's registers into the side margin or a channel next to their data pins, the tree builder copied their gate to each group, and the enable crossed the south row to its logic in the spine and came back down. The tree itself came 40 ps later, because its trunk to the east root gates took a detour in that placement. A rebuild of the old views with the clock select moved showed ``fill_valid`` at -75.8 ps the same way, into a gate copy in a channel.
     - major
     - Soft blockages keep the global placer out of the south strip, the channels and the side margins, so the gated groups, their gate copies and their enable logic stand in the spine and an enable crosses the south row once. Repair and legalization still leave a few cells there. In top-047 these are 22 registers and 4 gates of the register port beside the west pins, and six slice-select registers of port 0 with three gate copies in the channel beside ``u_slice0``, against 597 registers and 37 gates before. The top uses no DC clock gates, whose enable setup is about 30 ps longer. On the old and the derated views the port gate paths read +15.9 and +23.5 ps at the tree stage and +15.8 and +49.4 ps on sign-off's extraction, and sign-off timing passed on both. The release layout (top-047) reads +23.4 ps at the tree stage and +33.5 ps after the ECO, with 3,201 hold buffers, 236 more than the release of a5c9364 behind the slice outputs and fewer in every other class (runs/top_006.rst).
     - ``make port-gate-paths`` at the tree stage and after routing; sign-off timing
   * - H9
     - In the release run of b616f18 the top's slow timing view read the setup of the shift outputs 4.34 ps below flat timing at ``scan_out[9]``, against the view check's 2 ps. The slice's views are written on the router's own extraction, while flat timing reads the hand-off parasitics of sign-off's extractor (about 1.7 ps), and the model writer's table for ``scan_out[9]`` jumps from 2.56 to 46.08 fF of load, which the check reads at 6.56 fF (about 1.7 ps). Release 1.0 read 1.32 ps on the same path.
     - minor
     - The slice's views are written from the hand-off parasitics, and every data input and scan output pin of the top has a buffer kept at the pin. In the release run of 4e4f319 the view reads 2.10 ps below flat timing at ``scan_out[1]`` and every other group within 1.00 ps. Measured against the session that writes it, the model writer's latest arcs stand 3.03 to 3.07 ps high at the two longest scan outputs at every load point, and its earliest arcs match, so the load table is not the cause; ending the top's chains near their pins moved the miss to ``scan_out[8]`` (2.81 ps). Open, with a ``tool:`` reason; the project's check of what the writer reads agrees within 0.25 ps (runs/view_writer_001.rst, runs/signoff_007.rst).
     - ``make check-views``, ``make check-views-session`` and its bad case, ``make view-writer-offsets``
   * - H10
     - The top built on the route-018 slice views has 4,705 hold buffers against 3,201 in release 1.0, with the same netlist and scripts. Its tree came out deeper (latency 386.1 to 597.8 ps against 338.2 to 545.8 ps) and stands the top's flops 210 ps behind the slices' clock pins against 185 ps, so flat timing's mean clock arrival lies 35.3 ps ahead of the top's own (13.5 ps in 1.0), and the ports' paths and the paths out of the slices need more hold delay.
     - minor
     - The tree builder reads copies of the slice's views whose clock tree arcs give the slices' mean register arrival, and builds the tree without the data paths (doc/plan.rst, Top clock tree). In the release run of 4e4f319 the top's mean register arrival lies 0.2 ps (slow) and 5.9 ps (fast) from flat timing's mean, and the top holds 2,637 hold buffers: 1,217 behind the input ports and 733 behind slice outputs, against 1,307 and 1,198 in release 1.0. The aim of half of 1.0's total (1,600) is not reached and stays listed (runs/signoff_007.rst, runs/clock_offset_001.rst).
     - ``make top-cell-classes``, ``make clock-offsets``, ``make flat-timing``
   * - M1
     - Sign-off's mutants check leaves the top's mutant 4 alive, which ties the logic reset of ``u_port_output2`` off, so that port 2's output FIFO is reset by the handshake reset alone and leaves reset one edge early. No pin sequence within the interface's resets shows it.
     - minor
     - No design change. The interface puts a core reset shorter than 16 cycles outside the protocol. With the reset held low for at least two sampled edges, the mutant is proved equal to the RTL on the reset control, the response crossbar and the four port outputs (exit 0), and with a one-edge reset the same proof finds a difference at port 2's response valid.
     - ``make equiv-mutants``, and ``MUTANT_EDGES=1`` for the difference
   * - M2
     - Sign-off's mutants check leaves the top's mutant 11 alive, which resets the broadcast register of ``u_invalidate_control`` to 1. The slices' ``inv_valid`` then rises on edge 2 of a core reset, and each slice takes an invalidate that was never accepted on edges 3 to 5, before its own reset reaches it. The invalidate takes the slice's lock, which changes its SRAM enables. The array clear after the reset rewrites every row, so the block's pins show nothing and the testbench passes.
     - minor
     - No design change. The interface states that a slice's ``inv_valid`` is high only on edge A + 2 of an accepted invalidate. The proof of the mutant against the RTL compares the SRAMs at their pins, where the mutant does differ, and ended without an answer (exit 2). Sign-off still counts the mutant as a survivor, since its testbench sees only the pins.
     - ``make broadcast-check``, which fails on the mutant (``make broadcast-check-bad``)
   * - M3
     - Sign-off's mutants check leaves the slice's mutant 10 alive, which holds ``high_equal`` at 1 in the entry check of spill way 0 in the invalidate walker. An invalidate by address then also removes a way 0 victim of another 2 MB region that shares the victim's spill row, when the victim's ``vpn[8:0]`` equals that of the invalidated page. The interface removes only the page of the address and the pages that contain it, so the victim must still hit. No run had placed a victim in the spill row of an invalidated address of another region.
     - minor
     - No design change. The invalidate run now fills both ways of one spill row in every slice and invalidates, for each victim, another region with the same spill row and the victim's ``vpn[8:0]``. Both victims must hit afterwards (runs/slice_mutants_001.rst).
     - ``test=invalidate``; ``make mutant-runs``, which fails on the mutant
   * - M4
     - Sign-off's mutants check leaves the slice's mutant 18 alive, which sets bit 3 of the spill row that queue entry 13 stores. A lookup held in entry 13 that issues from the queue then reads the wrong spill row and misses a page that the spill array holds. The runs that fill the queue looked up working set pages, which live in the main array.
     - minor
     - No design change. In the invalidate run an invalidate by context of an unused context holds every slice while each takes 16 lookups of its spill victims, whose spill rows have bit 3 clear. Every queue entry then issues from the queue, and all 128 lookups must hit (runs/slice_mutants_001.rst).
     - ``test=invalidate``; ``make mutant-runs``, which fails on the mutant

Payload gate review
-------------------

A payload gate in each slice's request queue, enabled by the OR of the four registered lane valids and placed
ahead of the 16 entry gates and the age gate, was reviewed before it was built, by a review that read only the
requirements, the plan and the change. It was then built and measured (route-015, top-034), and not taken
(runs/power_003.rst). The rows keep the review's findings with what the build showed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PG1
     - The saving needs the payload gate at the slice's clock root. If the tree builder copies it beside the entry gates' copies, the tree ahead of it stays ungated.
     - blocking
     - The tree builder made three copies, all on the first net after the slice's clock pin, with 101 entry-gate copies behind them. The tree ahead of the slice's gates fell from 49 buffers and 169 gate copies to 39 and 123.
     - the tree stage of route-015
   * - PG2
     - No power figure was given, and the gate also lowers full load, so the share falls less than the one-port figure. The review's estimate put the 38% aim out of reach.
     - major
     - Measured: 39.8% (22.64 of 56.85 mW) against 40.5% (21.65 of 53.51 mW) on the release netlists, with the same extraction. Full load rose, so the change was not taken.
     - ``make power-workloads`` on route-015 and top-034
   * - PG3
     - Idle power does not fall, so its share rises as full load falls, and balancing buffers on the ungated branches add to every workload.
     - minor
     - Idle read 4.7% of full load (limit 15%).
     - ``make power-workloads``
   * - PG4
     - The entry and age flops sit behind three gates, so either they launch later or the slice's insertion delay grows, which moves the slice's view and the top's budgets.
     - major
     - The insertion delay rose from 172.8 to 180.7 ps to 184.3 to 192.8 ps at the tree stage, the slice's slow setup fell from +21.7 to +5.5 ps at its ECO, and the top took a longer trunk.
     - the flow's stage reports of route-015 and top-034
   * - PG5
     - Earlier launch into the later, double-gated clock adds hold buffers, which switch with the request data.
     - major
     - Hold buffers rose from 2,820 to 3,274 in the slice and from 2,836 to 5,235 in the top, and drew 0.27 mW more in the slices with one port.
     - ``make power-workloads``, the ECO stage figures
   * - PG6
     - The payload enable is launched on a late leaf clock and checked at the clock root, and loses the slice's insertion delay.
     - minor
     - Not reported on its own. Both levels met setup after their ECO in every mode at the flow's reading; no sign-off run was made.
     - not run
   * - PG7
     - The age gate has the same enable as the payload gate in front of it, so it gates nothing further.
     - minor
     - Not changed, since the change was not taken.
     - none
   * - PG8
     - No register that needs an edge is denied one, in any mode, by the review's trace of the module.
     - note
     - The testbench's twelve runs passed on the change.
     - ``make sim`` on route-015's RTL
   * - PG9
     - The assertion that no entry is allocated without a lane valid holds by construction and says nothing about the netlist.
     - minor
     - Seen to fail on a copy whose lane 0 allocates without its valid; with the payload enable tied low every run fails (7,258 errors in one_port). No check on the netlist was written.
     - two bad copies, runs/power_003.rst
   * - PG10
     - The change needs a lockstep or equivalence proof against the RTL before it, the testbench on the netlist and the mutants check.
     - major
     - Not run, since the change was not taken.
     - not run
   * - PG11
     - Chains stitched by place join flops at different gating depths, which adds shift hold at the fast corner.
     - minor
     - Shift hold at fast read +7.7 ps in the slice at its ECO (flow reading).
     - the ECO stage figures
   * - PG12
     - Every gate's test enable is ``test_mode``, so capture runs with all gates open and scan does not test any gate's enable cone; a stuck enable is found only by function. This holds for every gate of the design, not only the new one.
     - note
     - Stands, as the plan gives ``test_mode`` as the gates' test enable. The enable cones are exercised by the testbench and the mutants check only.
     - testbench, sign-off ``mutants``
   * - PG13
     - Three gates in series on the entry clocks narrow the pulse at the slow corner.
     - minor
     - Not run, since the change was not taken.
     - not run
   * - PG14
     - The plan has no second gate level inside the slice, so its clocking text and this table must follow the change.
     - minor
     - This section; the plan stays as it is, since the change was not taken.
     - none
   * - PG15
     - The review could not judge the tree builder's handling of gates in series, the floorplan's distances or how the clock power was split by kind.
     - note
     - Answered by the build (PG1, PG4) and by the power table of runs/power_003.rst.
     - route-015, top-034

Port placement review
---------------------

The slice's derated views, the soft blockages that keep the top's logic out of the south strip, the channels
and the side margins, the top without DC clock gates and the scan input buffers (row H8) were reviewed from the
requirements, the specification and the change (56ac2f7 to 87d354d), before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PP1
     - The specification still put the port registers, the allocator and the miss, fill and invalidate registers in the south strip, which the change closes to placement. Its input budget of 519 ps counted no wire, though each pin now crosses at least 139 um to the spine, about 120 um of it over a slice with no site for a repeater (10 to 13 ps on M7). Its clocking text still had the wake path cross the south row.
     - minor
     - The specification's units, pipeline and floorplan tables, the floorplan text, the input budget and the clocking text now describe the spine placement (section Floorplan, Timing margins).
     - the specification; ``make port-gate-paths``; sign-off timing
   * - PP2
     - With the port registers in the spine, the raw pin nets of 381 used data bits (60 a lookup port, 94 of ``fill_data``, 47 of ``inv_data``) cross the south row. The interface asks data to hold only while valid is high, so a neighbour may toggle them in cycles without a request. At half the bits changing each cycle, the wires would draw about 0.9 to 1.1 mW, about 2 points of idle share at 50 mW of full load. The testbench changes request data only with a request, so no workload shows it.
     - minor
     - No design change. The port registers stood in the spine in every layout since the first placement, so the release figures already include this layout. Measured on the release 1.0 netlists with every request, fill and invalidate data bit changing on about half the edges and every valid low: 5.11 mW, 9.8% of full load, against 2.31 mW (4.5%) for plain idle. The estimate had counted the wires only; most of the 2.80 mW is in the repair and hold buffers on the pin nets (runs/power_005.rst).
     - ``make power-idle-toggle``
   * - PP3
     - The tool notes and the pending list's cause of the view check still said that the slice's views carry no derates, which is false after the change.
     - minor
     - The tool notes say that both levels' views carry the derates, and the view check's pending row is gone, since the check passes (runs/top_006.rst).
     - ``make check-views``

Root gate response term review
------------------------------

The change of each slice's ``busy`` response term, which leaves out a last response that the spine takes in
the cycle, was reviewed before it was built, by a review that read only the requirements, the specification,
the interface and the change. It showed no functional or timing fault. It proved that a valid response always
has ``busy`` high in its cycle, so that its pop edge is open, and worked the cases of a pop with a push, a pop
with back entries, a held response, ready without valid, a lookup, fill or invalidate on the pop cycle, the
pulse outputs, a core reset on the pop cycle, scan and BIST, and an unknown ready after reset.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RT1
     - The specification and the interface still said that ``busy`` is high whenever the response buffer is not idle, which is false for a head response taken in the cycle with nothing behind it.
     - minor
     - Both now say that such a response does not count, and why its edge is open.
     - the specification and the interface
   * - RT2
     - The specification's list of pulse outputs that hold ``busy`` left out ``fill_drop`` and ``err_inject_used``.
     - minor
     - Added.
     - the specification
   * - RT3
     - The specification gave the root gates as open about half the one-port cycles; the release RTL opened them on 75% of the edges.
     - minor
     - The specification gives five edges in eight, which the check holds to at most 63%.
     - ``make gate-terms`` (62.5%, six edges a lookup and 75.0% for the release RTL)
   * - RT4
     - Restoring the old response term only costs power, so no functional test kills that mutant.
     - minor
     - ``make gate-terms`` fails it. The top checks that no response or miss waits at a slice output while the slice's gate enable is low; dropping the term, or its back-entry condition, fails that check in the random run.
     - ``make gate-terms``; the RTL check in ``slice_clock_control``

SRAM clock gate review
----------------------

A clock gate in each SRAM wrapper, enabled by the macro's chip enable, with the clock tree script placing it
beside the macro's clock pin on an ungated tap, was reviewed before the release build by a review that read
only the requirements, the specification, the interface, the change and the units that read the macros. It
showed no functional fault. It worked every unit's use of read data cycle by cycle (lookups and answers, the
fill with and without a victim, the invalidate walks and parity clears, each March C- element of BIST) and
found each reads a macro's data only in the cycle after its own read.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG1
     - The SRAM models give unknown read data after every edge that is not a read. With the macro clock gated they see no such edge in function or BIST, so a unit that wrongly read a macro two edges after its read would now read the old row. The testbench would see it only as wrong data when two lookups meet one bank, and a four-state run could no longer flag it.
     - minor
     - No design change. The specification states the rule that read data is used only in the cycle after its own read. A simulation-only unknown on the wrappers' read data was not added, since the RTL would then differ from the netlist that equivalence proves. Instead, every register-level bench binds a monitor into the RTL (``tb/sram_read_monitor.sv``). Whenever the hit stage, the fill, the walker or the memory test takes the data of one of the 40 macros, the macro must have been read on the previous edge, by that unit and at the row the unit expects. The memory test's row is not compared, since it has moved on by the compare. Sign-off's bench and the netlist runs leave the monitor out, because a sign-off bench may not reach inside the design, so CI runs ``make sim`` for it.
     - ``make sim``, ``make sim-alt`` and ``make xcheck`` pass with the monitor in every run. ``make sram-read-check-bad`` holds the walker's probe one cycle between read and write-back. The invalidate run then passes the testbench's own checks and fails on the monitor alone.
   * - SG2
     - The wrapper's comment said that read data holds between reads and that the logic behind switches only on a new read. After a write the model's read data is unknown, and the gate's own clock pin still sees every edge.
     - minor
     - The comment and the specification say that read data holds until the next access, is unknown after a write, and that the gate's clock pin sees every edge.
     - the RTL and the specification
   * - SG3
     - The enable now has to reach the gate ahead of the gate's clock, about the gate's delay and setup (41 to 46 ps at SS) earlier than it had to reach ``ce_in``. CI stops at global placement with ideal clocks and does not see this path.
     - minor
     - Timed after the tree, after routing and in sign-off.
     - sign-off ``timing``; the slice's ECO figures
   * - SG4
     - The drop report counted each SRAM's enable rate against the rising edges of the macro's own clock pin. Behind its gate that pin rises only on enabled edges, so every macro read 1.00 in the release run of b616f18 and the report's SRAM estimate rose from 68.0 to 168.0 mW. Sign-off's drop and the 1.25-times figures do not use that estimate.
     - minor
     - The rate counts against every edge of the window, and a macro enabled on more edges than its window has fails the report (1d5169b). Run again on the release build, the estimate reads 68.0 mW.
     - ``make ir-report``, ``make ir-report-bad``

Release 1.4 ECO review
----------------------

The release 1.4 ECO (invalidate op 3 as all other contexts in the slice, and PORT_FENCE at 0x20 at the top) was
reviewed before its patch was written, by a review that read only the requirements, the interface, the plan
and the frozen release 1.3 RTL that the patch would change. Worked through the walker, the miss slots and the
fill sequence, op 3 behaves as specified, and so do the fence's ready edges in ``port_input``, its resets and its
modes. The rows below are gaps in the interface's wording and in the plan's mapping method, none of them a fault
of the planned RTL. Each fix was taken into the interface document and the plan before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Three statements outside the Port fence subsection contradict it. The register map says that port p takes no request while bit p is 1, but the register holds 1 from edge W and the table lets a request be taken on W + 1. The Lookups section says that ``lk<p>_req_ready`` falls only when the request cannot be passed on, but a fence write lowers it with both input entries free. The core reset table promises the readies between R + 576 and R + 600, but a write of 0x1 to PORT_FENCE performed on R + 3 (the first access after the reset) keeps ``lk0_req_ready`` at 0 past R + 600. The table's "stays 0 until a clearing write" also leaves out the core reset, which clears the bit.
     - minor
     - The register map row refers to the table alone ("port p takes no request from edge W + 2 of the setting write until the bit is cleared"). Lookups adds the fence as a second reason for ready to fall. The reset row reads "rise for every port whose PORT_FENCE bit is 0", and the table row ends "until a clearing write or a core reset".
     - new run ``test=port_fence`` in the ECO's test patch: set and clear writes with ``lk<p>_req_valid`` held high, with the last and first transfers checked at W + 1 and W + 2 against the register file's write strobe, and a fence write in the first access after a core reset with the other ports' readies rising on time. ``test=resets`` with ``reg_rst_n`` alone while a port is fenced.
   * - E2
     - The All other contexts subsection promises that "the translations of ctx still hit" after ``inv_done``, which is false. Op 3 for ctx 5 is taken while a fill of context 2 holds the lock on main row r. The fill's victim is ctx 5 page A, whose spill row already holds ctx 5 pages B and C, so the toggle evicts one of them, say B. After ``inv_done`` a lookup of B misses and sends a miss. A testbench that checks the promise fails on a correct RTL. One that drops it cannot tell op 3 from op 2, because removing more entries only costs misses and breaks no other pin-level rule. An RTL that still reads op 3 as all would then pass.
     - minor
     - Replace the promise with a rule that a test can hold. Op 3 removes no entry of ctx, and such an entry can still be replaced by a fill or cleared by a parity clear as at any other time. When no fill or parity clear runs in the slice from edge A to ``inv_done``, every entry of ctx held at A hits after ``inv_done`` and sends no miss.
     - new run ``test=invalidate_other``: op 3 on a quiet block, checking that ctx's pages send no miss afterwards and that every other context's pages miss, then op 3 with fills held in the fill buffer, holding the lock and taken on edge A + 2, with ctx checked for translations only. It also runs op 3 straight after op 2 and op 2 straight after op 3.
   * - E3
     - The mapping's random signatures miss rare end points and confuse sparse nets. With uniform values on every cut point, a bank write enable of the walk differs between the netlists only with the walker state at WALK_WRITE (1 code in 32), ``inv_op`` at 3 (1 in 4), the entry valid and the bank in the current half (1 in 4), and the lock owned by the walker (1 in 2). That is about one vector in a thousand. The frozen nets that the patch needs (each bank's and way's context compare against ``inv_ctx``, and the 16 slots' ``ctx_equal``) are 1 in 256 vectors. With a few hundred vectors most of them read all zeros, like the tie net and like each other, so step 2 can match a constant or the wrong compare. The equivalence check then fails, and the plan gives no vector count and no next step. Step 2 is also greedy, so its set is not the smallest, and no step maps the D cone of a new register, such as PORT_FENCE's write and reset term.
     - minor
     - The plan states the number of vectors and draws them with constraints. Context fields of bank data, spill data, queue entries and ``inv_data`` take one of two values, state registers take their legal codes, and a share of the vectors forces each changed end point's condition. A failed equivalence check adds its counterexample to the vectors and the mapping runs again, up to a stated number of rounds. Step 2 reads "a small set found greedily", and step 3 also maps each new register's D cone.
     - the equivalence check of both ECO configurations; the ECO run record gives the vectors, the rounds and the changed end points that were found
   * - E4
     - The plan does not say whether the frozen netlist is release 1.3's synthesized netlist or the routed one (``final.v``), nor which of several equal-valued nets a patch takes. The patch makes the D input of ``inv_op[0]`` the op bit itself, which enters on a slice port with a minimum input delay of 0. In release 1.3, 438 of the slice's hold buffers sit on flop data inputs behind the pins. In the routed netlist the op bit is several equal segments, before and after such buffers, and the synthesized netlist's names do not survive repair. A patch that takes the segment at the pin leaves ``inv_op[0]`` with no hold delay. The spares hold no delay cell, only BUFx2 and INVx2.
     - minor
     - Map on the routed netlist. Among equal-valued nets, prefer a patch that keeps the end point's present driver and its hold buffers, changing an input of the last gate (tying an input of the present gate to the cluster's low net where that gives the new function), and otherwise take the segment nearest the end point. The ECO times hold at the fast corner before routing the patch and lists the spare buffers that timing repair took.
     - sign-off ``timing`` (hold, fast corner) on the slice's ECO database; the ECO run record's hold slack at each end point that the patch moved
   * - E5
     - The ``nets_rerouted`` bound is not derived. The factor of four has no source. The count gives three nets to every spare gate, but AO21 and OA21 have three inputs and an output, and INVx2 and BUFx2 have two nets. It leaves out the gated clock net that each taken spare flop leaves and the nets of timing repair's buffers. The bound is also computed from the same run's mapping, so an oversized patch raises its own limit and cannot fail it.
     - minor
     - Count the touched nets pin by pin, including each taken flop's old clock net and the repair buffers. Take the rip-up factor from a measured reroute of the patch on the release 1.3 databases, or from the router's report of a first ECO run, with that run named. Write the bound as a number into each ECO configuration before the run that is signed off.
     - the frozen check's ``nets_rerouted`` figure in both ECO configurations, against the written bound
