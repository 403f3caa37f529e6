Clock spread and hold buffers of the top
========================================

On the top of main (4ab34cf, M8 and M9 straps at 2.0 um) ``make top-cell-classes`` read the top's flops at
534.6 to 602.7 ps at the slow corner (68.1 ps apart, mean 570.4 ps) and 5,355 hold buffers, 2,094 of them
behind slice outputs. The global route's repair alone added 3,567 of them:

::

    [INFO RSZ-0046] Found 317 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3567 hold buffers.

Cause
-----

We timed the clock of the tree stage's and the global route's databases with the flow's own estimates and
compared them with the extracted final database, flop by flop (a probe outside the flow, in the router with
the functional constraints):

======================================  ===========  ======  =====  ====================
database and wires                      top flops    spread  mean   slice clock pins
======================================  ===========  ======  =====  ====================
tree as built, placement estimate       577.0-585.6  8.6     580.9  388.4
tree stage, placement estimate          576.2-627.5  51.3    606.1  390.6
global route, estimate from the routes  579.8-679.6  99.8    628.3  392.4
final, extracted                        534.6-602.7  68.1    570.4  358.6
======================================  ===========  ======  =====  ====================

Two things widen the spread.

- The tree builder balances the tree with its own buffer sizes (8.6 ps by the timer). The flow then brought
  59 of the 92 buffers ahead of the gates down to the smallest that met a 55 ps slew. That changes each branch
  by a different amount, and the spread grew to 43 ps at once. The small buffers left on long trunk wires
  (``clkbuf_5_1_0``, BUFx4f, 54 ps in the final) are also the stages that the later wire estimates move most.
- The estimate from the global routes times the clock network's wires about a third later than the
  extraction does (sum of the clock nets' wire delays on the non-default-rule trunk 640 ps against 474 ps, on
  the other clock nets 505 ps against 415 ps). It put the top's flops 58 ps later and their spread 32 ps wider
  than the final extraction, and flop by flop its error varied with a standard deviation of 12.9 ps. The hold
  repair on global routes therefore padded paths for skew that the routed tree does not have. The tree
  stage's placement estimate was 36 ps late but even (9.3 ps standard deviation), so it kept the branches in
  their order.

``set_wire_rc -clock -layer M5`` in the tree stage changes nothing: the estimates of the tree stage read the
same arrivals with it, without it and with M3 and M4 values, since the router prices clock wires by the layers
that they are routed on.

Fix
---

- The tree keeps the sizes that it was balanced with (bba6e5f).
- The global route stage repairs setup only. Hold is repaired at the tree stage on the placement estimate,
  which carries the flow's 4 ps margin, and after the detailed route in the ECO on extracted wires (6d16bf9).
  The route stage's own hold figures are therefore negative (func fast +1.3 ps, shift slow -34.0 ps), and the
  ECO mends them.

Results
-------

Each run rebuilt the top from its tree on the same placement, about 4.5 minutes with 6 threads. top-030 was
built again from the committed scripts and gave the same figures and databases. Figures after the ECO at the slow corner for
setup and the worst scene for hold, clock insertion by ``make top-cell-classes`` on the final database.

===========================  ==================  ==================  ==================
figure                       top-026             top-028             top-030
===========================  ==================  ==================  ==================
change                       none                tree keeps sizes    and no hold repair
                                                                     on global routes
top flops, ps                534.6-602.7         528.6-566.0         530.3-570.3
spread, ps                   68.1                37.4                40.1
mean, ps                     570.4               547.8               549.7
slice clock pins, ps         353.7-360.9         349.2-359.7         349.2-360.9
hold buffers                 5,355               4,698               2,836
(a) port inputs              1,298               1,512               1,021
(b) scan inputs              252                 227                 163
(c) behind slice outputs     2,094               1,566               1,001
(d) slice inputs             1                   2                   0
(e) other registers          1,710               1,391               651
added at tree, route, ECO    1,596, 3,567, 171   1,356, 3,114, 233   1,356, 345, 1,140
cells                        31,745              33,180              31,308
SLVT share                   2.0%                9.9%                10.1%
setup, ps                    +14.5               +15.2               +15.1
hold, ps                     +8.8                +8.1                +8.0
global route setup, ps       -19.2               -29.6               -25.7
overflow                     0                   0                   0
DRC                          0                   0                   0
===========================  ==================  ==================  ==================

Tries that failed or stopped
----------------------------

- No non-default rule on the clock nets (top-029, on top of top-028): the tree came out the same, and the
  global route missed setup by 66.3 ps with 4,270 hold buffers, so the route stage stopped.
- Tree-only probes on the placement estimate, not routed. The area of the buffers ahead of the gates stands in
  for their power:

  =========================================================  ======  ============
  try                                                        spread  buffer area
  =========================================================  ======  ============
  tree as built                                              8.6     20.5 um2
  every buffer at 55 ps (main)                               43.2    14.2 um2
  a size kept only where all gates move within 5 ps          10.0    19.9 um2
  the same within 15 ps                                      21.8    18.5 um2
  sizes of main given back on the latest paths, 15 ps        17.6    19.5 um2
  the same, 25 ps                                            30.8    17.3 um2
  tree built from BUFx4f to BUFx8 only                       48.0    14.3 um2
  =========================================================  ======  ============

  Keeping the balance costs most of the power that the smaller buffers saved, and a tree built from the small
  buffers alone is no better balanced.

Open
----

- The hold buffers stay 136 above the aim of 2,700. The flops that capture slice outputs still sit 193 ps
  after the slice clock pins, about where the slices' own registers are clocked, and these paths hold 1,001
  buffers.
- Power was not run. The tree's buffers ahead of the gates are larger again (about 45% more area), and fewer
  hold buffers lower the full-load power more than the one-port power. Both raise the one-port share, which
  was already 40.1% against at most 40%. ``make power-workloads`` must be run on this top before it replaces
  the current one.
- The ECO now inserts 1,140 hold buffers after the detailed route and reroutes them. It left no DRC here.
  Sign-off was not run on these tops.

Power of the balanced tree
--------------------------

``make power-workloads`` with the flow's extraction read one port at 40.5% of full load on top-030 (21.65 of
53.51 mW). A variant that kept the smaller buffers and only left hold out of the global route's repair
(top-031) read 40.4% (21.48 of 53.19 mW), with 3,234 hold buffers and the flops 530.3 to 602.2 ps apart
(71.9 ps). The 0.1 point that the smaller buffers save does not pay for a tree that the route unbalances, so
top-030's tree is kept. Both miss the one-port limit, as the top of runs/top_003.rst did (runs/power_002.rst).

