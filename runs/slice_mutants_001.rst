Slice mutants 10 and 18
=======================

The release run at c49b2da left two of the slice's 30 drawn mutants alive in sign-off's mutants check. Both
change what a lookup finds in the spill array, and neither was reached by a testbench run.

- Mutant 10 holds ``high_equal`` at 1 in the entry check of spill way 0 inside the invalidate walker. An
  invalidate by address then also removes a way 0 victim of another 2 MB region, when that region shares the
  victim's spill row and the victim's ``vpn[8:0]`` equals the invalidated page's. The interface removes only
  the page of the address and the pages that contain it, so the victim must still hit afterwards. No run had
  placed a victim in the spill row of an invalidated address of another region.
- Mutant 18 sets bit 3 of the spill row that queue entry 13 stores. A lookup held in entry 13 that issues from
  the queue, not from its lane register, then reads the wrong spill row. A page held in the spill array must
  hit, so such a lookup of a victim whose spill row has bit 3 clear must not send a miss. The runs that fill
  the queue look up working set pages, which live in the main array.

Both outcomes are seen at the pins, so we added two sections to the end of the invalidate script, built by the
case generator from the reference model:

- In every slice two victims of one region fill both ways of a spill row with bit 3 clear. For each victim an
  invalidate by address is sent for another region with the same slice and spill row and the victim's
  ``vpn[8:0]``, and both victims must then hit.
- An invalidate by context of an unused context then holds every slice for its 1,152-cycle walk, and each slice
  takes 16 lookups of its two victims. Every queue entry is then allocated while no lookup can issue, so every
  entry issues from the queue whatever order the entries are allocated in. All 128 lookups must hit.

The new pages come from a generator of their own, so the other scripts are unchanged, and only the page table
gains 32 lines. The invalidate run went from 51 to 55 us of simulated time.

Results
-------

``make mutant-runs`` applies each mutant as a patch to a copy of the RTL and runs the invalidate run on it:

.. code-block:: text

   PASS mutant_spill_way_high: the invalidate run failed, BENCH FAIL cycle 56731: script line 2349: ctx 34 va 08f3d44303345 missed, expected a hit
   PASS mutant_queue_spill_row: the invalidate run failed, BENCH FAIL cycle 60019: script line 2571: 8 misses, expected 0

The patches change every slice, so the queue run sees one miss per slice. On the RTL ``make sim`` passed 12 of
12 runs in 12.2 s and ``make sim-alt`` 12 of 12 in 36.3 s. ``signoff run signoff/tlb_slice.toml --only
bench,coverage,mutants -j 4`` at bdc61fc drew the same 50 mutants as the release run and gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 169 s

.. list-table::
   :header-rows: 1

   * - figure
     - release run, c49b2da
     - bdc61fc
   * - slice mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - slice mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - mutant 10
     - survived
     - caught by ``test=invalidate``
   * - mutant 18
     - survived
     - caught by ``test=invalidate``
   * - slice coverage, lines and branches
     - 99.7%, 99.4%
     - 99.7%, 99.4%

On the top at c43e8a1 the bench passed 17 of 17 items on the new cases, coverage gave lines 99.6% and branches
99.1%, and the mutants check gave 28 of 30 and 20 of 20, as in the release run. Its survivors are still
mutants 4 and 11, which the new sections do not reach.
