Top from placement to GDS
=========================

The top's clock enters at the west edge, passes the clock select and runs along the spine to the eight root
gates, each beside its slice's clock pin. The slice views give the tree the slices' inner latency (124 to
203 ps at SS), so the tree puts the slices' clock pins that much ahead of the top's own registers. Runs
top-001 to top-007 took the top of each slice route to a routed, filled database.

Root gates and their enables
----------------------------

In top-001 the placer had put the root gates beside their enable logic, up to 380 um from the slices, and
they were still the netlist's ICGx1. The gating check of ``g_root[7]`` missed by 423 ps before repair and by
80 ps after it: the slice's ``busy`` crossed half the spine through eleven repeaters to a gate whose clock
arrived about 240 ps ahead of the top's registers. The gates are now sized to ICGx4 and fixed beside the clock
pins before placement, so their enable logic gathers round them, and the tree copies clock gates at the top
as in the slice. With both, the tree of top-007 met setup, gating checks included, by 11.3 ps.

Pins off the track grid
-----------------------

The first detailed route of the top (top-002) stopped at once::

    [ERROR DRT-0073] No access point for u_slice1/bist_done (tlb_slice). 4144 pins have none

The slices stood on whole sites but not on whole M5 tracks, so no slice pin lay on a track of the top. The
slices now stand on a grid of 0.432 um, the least common multiple of the site and the M5 pitch. The step
between slices is rounded down to that grid, and the channels are 11.718 um.

Spine congestion and hold buffering
-----------------------------------

=======  ==========  ==========  ==========  =========  ======  ==================================
run      setup GR    hold GR     overflow    hold bufs  SLVT    change
=======  ==========  ==========  ==========  =========  ======  ==================================
top-003  -19.3       -0.8        247         9,225      22.5%   root gates fixed, 30 um spine
top-004  +27.3       +6.9        46          8,285      25.6%   slices on the track grid
top-005  -52.4       +5.4        11          6,228      11.5%   delay cells for hold repair
top-006  -41.8       -3.6        70          8,255      3.2%    LVT recovery, gate copies
top-007  -43.6       +0.1        0           6,133      3.3%    36 um spine, clock on M5 to M7
=======  ==========  ==========  ==========  =========  ======  ==================================

All overflow lay on the horizontal layers of the spine where the middle channel meets it, where the lanes,
responses and broadcasts cross the hold buffers of the port registers. The spine is now 134 rows (36.18 um)
high and the clock is routed on M5 to M7, which leaves M4 to the lanes. Repair had also drawn the top to
25.6% SLVT; each repair is now followed by the return of SLVT cells with 40 ps of slack to LVT.

The hold buffers come from the skew that the global route adds to the top's tree: at SS the registers'
latency rose by about 100 ps and spread over 40 to 74 ps, against 21 ps at the tree. Before repair at global
route, 1,880 ends were under the hold margin: 656 behind slice outputs, 508 scan inputs, 451 port registers
and 224 other registers. Making delay cells available to hold repair did not cut the count (the repair chose
the smallest one), and setup repair then used them as repeaters, so they stay barred.

Result
------

top-007 missed setup by 43.6 ps at global route and was let through, since setup on this kit has come out
20 to 45 ps better after the detailed route. It routed with no violation, at -9.4 ps setup and -35.1 ps hold
on the extracted wires; the ECO stage inserted 950 hold buffers and brought both back:

=====================  ==========  ==========  ======  =========  =========  =========
top-007                setup (ps)  hold (ps)   DRC     cells      area um2   hold bufs
=====================  ==========  ==========  ======  =========  =========  =========
route, flow            -9.4        -35.1       0       32,524     4,538.5    6,133
ECO, flow              +6.5        +7.1        0       33,628     4,612.5    7,083
ECO, sign-off          +5.7        +7.2        -       -          -          -
=====================  ==========  ==========  ======  =========  =========  =========

Sign-off's ``slack`` and ``electrical`` pass every item on the ECO database, with the slices timed by their
views. The extracted latency of the top's registers is 514 to 553 ps at SS and 322 to 353 ps at FF, and the
slices' clock pins see 344 to 367 ps at SS. The flow's drop analysis of the top, fed by the bumps with the
slices' own current left out, reads 1.72% on VDD and 1.13% on VSS at 0.63 V.

A clean rebuild of both levels (top-008, on the slice of route-007) came out better on the top's newer
netlist: -28.5 ps at global route, +31.2 ps setup and +5.7 ps hold routed, and after 282 ECO hold buffers
+21.1 ps setup and +6.9 ps hold at sign-off, with 5,327 hold buffers in all. One gcell at the mouth of the
middle channel still overflowed after the repairs; the last global route there keeps no tracks back, and
the detailed route ended with no violation.

Sign-off's placement, macros, routing, antenna and clocks checks pass on top-007. Its grid check fails only
for want of sources: the top has no supply pins, and the bumps must be given to sign-off as power sources
(the flow writes them in that form). Not run: flat timing across the levels, DRC and LVS of the merged GDS,
power and drop.
