Spare cells at both levels
==========================

The plan (specification, section Spare cells) puts clusters of twelve spares and a tie cell where each level's
flops and logic lie, at least 1% of the level's cells, with every flop and logic cell within 40 um of each kind
of one cluster. ``place_spare_cells`` runs after the timing-driven placement and ``fix_spare_cells`` after the
first legalisation and again after the first repair. This record gives the trials on release 1.2's placement and
the builds of release 1.3.

On release 1.2's placement
--------------------------

A scratch session read release 1.2's placed database of each level, added the spares, legalised and wrote a DEF,
and the floorplan check ran on it:

=====================================  ===============  ===============
figure                                 tlb_slice        kindersley_tlb
=====================================  ===============  ===============
flops and logic cells to cover         20,420           11,149
clusters for the count                 23               25
clusters added for the reach           0                5
spare cells (spare flops)              276 (46)         360 (60)
farthest cell from a whole cluster     30.8 um          35.8 um
=====================================  ===============  ===============

The floorplan check passed on both. Its new bad case, the placed slice with cluster 1 dropped, failed as it must::

    dropped the 13 cells of spare cluster 1; its farthest cell is 70.9 um from the next cluster's centre
    MISS  264 spare cells in 22 clusters (at least 270)
    MISS  every flop and logic cell has each spare kind of one cluster within 40 um (9 farther; farthest 71.5 um, _37941_)

In the flow
-----------

- Slice: 276 spares (46 flops) in 23 clusters, the farthest cell 33.0 um from a whole cluster after the first
  legalisation and 31.3 um after the first repair.
- Top, first build: legalisation and repair left ``_14867_`` 97.0 um from a whole cluster after 35 planned
  clusters, and the placement stopped. ``fix_spare_cells`` now adds a cluster at each cell left out of reach and
  legalises again.
- Top, next build: the floorplan check found ``remap10945`` 43.8 um away in the placed DEF, a cell that the first
  repair made after the spares were fixed. The reach is now checked again after that repair. In release 1.3's
  build (5a96491) the top holds 408 spares (68 flops) in 34 clusters, two of them added after the repair, and
  the farthest cell is 34.9 um away.

Sign-off's checks on the slice with spares (``signoff run --only``, build h2 of runs/hold_002.rst) passed 16
checks (placement, grid, size, structure, equiv, crossings, macros, parasitics, slack, corners, routing, rtl,
constrained, exceptions, clocks and sdc). The only failure, ``scan_out[1]``
without a buffer, came from the chain order, not from the spares. The equivalence check of CI proved the placed
slice with its spares equal to the RTL. The gating report counts the spare flops as flops, and each is behind a
clock gate. The release run (runs/signoff_008.rst) gives the figures that count.

Not done
--------

- No ECO has used a spare yet, so the procedure in the integration notes is untried.
- The reach is checked on the placed database. Later stages move logic by a few microns, and the final database
  is not held to the 40 um by any check.
