Release 1.4 ECO: finding the patch
==================================

The ECO of release 1.4 maps the difference between release 1.3's routed netlists and the patched RTL's
netlists onto spare cells. This record gives the mapping runs made so far with ``scripts/eco_map.py``. They
read release 1.3's routed netlists (``final.v`` of both levels, from the release run's build of 5a96491) and
the patched netlists that ``make eco-synth`` wrote from ``eco/rtl.patch`` at f7c54e1. None of them has been
mapped onto spare kinds, placed on spares, routed or proved yet.

Changed end points
------------------

The first run drew 4,096 uniform vectors. Two of the slice's sixteen miss slots showed a difference, because a
slot changes only when an invalidate of op 3 arrives, its context equals the slot's and the slot is outstanding
and unmarked. The vectors now come in quarters (uniform, mostly 0, mostly 1, and blocks of 64 in which each bus
leans one way), with the slice's reset stages, ``rst_n`` and ``mbist_mode`` held mostly inactive and blocks of
128 vectors near each vector that shows a change:

===============================  ==============  =====================
vectors                          slice changed   top changed (new regs)
===============================  ==============  =====================
4,096 uniform                    275             not run
16,384 thirds, resets biased     273             8 (4)
32,768 quarters, 65 seed blocks  289             8 (4)
===============================  ==============  =====================

The rise from 273 to 289 is miss slots that the smaller set did not reach. Nothing here shows that 289 is every
changed end point of the slice. The equivalence check of the ECO configuration is what will show it, as the plan
says (review E3).

Rectification points
--------------------

==========================================================  ==================================  ===================
method                                                      slice                               top
==========================================================  ==================================  ===================
patched nets as new values, patched cone as the logic       15 points, 203 patched cells        not run
forward simulation at 0 and 1, up to 6 nets, 40 points      stopped after 1 point: the first    not run
                                                            40 were state decodes that reach
                                                            unchanged end points
points whose end points all change first                    8 points, then none for the spill   12 points, about 89
                                                            array's enables                     two-input gates
earlier points offered as nets, 32,768 vectors, shared      12 shared, 25 points, about 314     4 shared, 12 points,
functions made first                                        gates (one miss slot 62)            about 45 gates
search also from each shared function                       12 shared, 25 points, about 210     not run again
                                                            gates
==========================================================  ==================================  ===================

In the last slice run the walk's spill way clears take 10 and 11 gates, each bank's write and enable 5 to 7, the
walker's ``state[2]`` 7, ``inv_op[0]`` none (its D moves to the op bit behind the pin's hold buffers) and each
miss slot 6 to 12. At the top, each PORT_FENCE bit takes 4 to 9 gates behind a shared write decode, each
``ready_q`` one and each read data bit 3.

The slice holds 230 spare logic cells (46 NAND2, 46 NOR2, 23 XOR2, 46 INV, 23 BUF, 23 AO21 and 23 OA21) and the
top 340. The slice's estimate of about 210 two-input gates would take most of them, and the miss slots, at 6 to
12 gates where about 2 would do, are most of the excess. Shared functions that no point reads still count in the
estimate.

Not yet done
------------

- The mapping of the patch onto the spare kinds by synthesis with a library of the spare masters alone, the
  choice of the nearest unused spare of each kind, and the edits.
- The spare flops of PORT_FENCE: their clock from the ungated core clock, scan enable and chain, and chain files.
- The incremental route, the ECO's timing, the equivalence proof, and sign-off on the ECO configurations.
