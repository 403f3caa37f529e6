Spare latency cycle spent on the response handshake
===================================================

The plan keeps three spare cycles between the planned hit latency of 8 and the limit of 11, for stages that
placed timing shows to be too long. One of them is now spent.

Cause
-----

In the first top placements every slice's ``rsp_ready`` depended on all eight slices' ``rsp_valid`` and
``rsp_port`` in the same cycle, through the crossbar's round robin in the spine. The loop leaves a slice, runs up
to about 275 um along the spine and back into the slice's response buffer. It was the worst top path in every
run from place-003 to place-008::

    place-006   -64.7 ps   19 cells   u_slice*/rsp_port -> u_slice*/rsp_ready
    place-007   -53.1 ps   16 cells   u_slice7/rsp_port[1] -> u_slice7/rsp_ready

Eight placement draws (place-008) spread over 30 ps and none met the period. Place-010 met it with +10.5 ps only
because repair was allowed SLVT cells, before any clock tree or wires.

Fix
---

Commit 607f1c2 gives each slice a two-entry response buffer in the spine. The slice's ``rsp_ready`` comes from a
flop of its own buffer and depends on nothing from the other slices, and the crossbar arbitrates among the buffer
heads. The response takes one more register, so the hit latency is 9 cycles against the limit of 11. The credit
loop does not pass through the response path and stays at 5 cycles.

The same placements showed ``inv_valid`` reaching the wake registers of all eight slices in one cycle at -43.6 ps
(place-007, 11 cells, about 450 um). Commit 4baaf94 registers the acceptance once beside the invalidate port, and
the wakes and the broadcast load from that register on the same edge. An invalidate is not in the latency count.

Figures
-------

============================  ======  =======
figure                        before  after
============================  ======  =======
hit latency (test=latency)    8       9
lookups_per_kcycle            4000    4000
credit loop (cycles)          5       5
top cells at synthesis        8,648   10,702
============================  ======  =======

The latency and throughput figures are from ``make sim``: before at bfeb41f (the commit ahead of the change), after at a3ab2d4. The cell counts are the top's
own synthesis with the slices as black boxes. The placed slack of the new top has not been measured in this
record. Two spare cycles remain.
