Release run at 5a96491 (release 1.3)
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone beside the locked limits at 5a96491 in 106
minutes on 15 cores. It built both levels from the committed RTL to GDS, ran a whole sign-off run of each, then
the hand-off views and the project's checks, which now include the idle power with toggling data, the slice's
hold buffers by class, the top's cell classes and the clock offsets. Then ``signoff run --release`` ran on each
level, in folders of their own, on the same build. Against release 1.2 (4e4f319, runs/signoff_007.rst) the
flow recovers hold buffers at both levels (specification, section Hold repair; runs/hold_002.rst), both levels
carry spare cells (section Spare cells; runs/spares_001.rst), and the analysis sessions read parasitics before
constraints. A CI run on a clean clone (11.7 minutes, during the flow), a measurement of the slice's view writer and
the top's ``signoff run --release``, which started once both sign-off runs had ended, shared the machine, so the
run's time is not a clean measure.

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
release bars             SIGNOFF PASS (29 checks)        SIGNOFF PASS (30 checks)
setup / hold, worst      +12.3 / +3.5 ps (1.2: +16.6 /   +31.3 / +2.0 ps (1.2: +13.3 /
                         +7.9)                           +8.1)
static drop              0.24%                           0.82%
sign-off power           12.08 mW (1.2: 12.26)           108.86 mW (1.2: 110.30)
cells, utilization       24,486, 55.5%                   27,256, 77.2%
hold buffers             718 (1.2: 2,911)                699 (1.2: 2,637)
spare cells              276 in 23 clusters, 46 flops    408 in 34 clusters, 68 flops
mutants                  30 of 30                        28 of 30
coverage, lines          99.7%                           99.6%
coverage, branches       99.4%                           99.1%
=======================  ==============================  ==============================

::

    SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kindersley_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

======================  ======  ===============================================================
check                   result  figure
======================  ======  ===============================================================
hand-off views          pass    every level's GDS, DEF, netlist, LEF, Liberty, SPEF and SDC
check-views             fail    shift setup: outputs -2.55 ps, inputs -2.79 ps, against 2 ps
check-views-session     fail    shift setup at the inputs -2.63 ps, against 2 ps
flat timing             pass    setup +11.0 ps (func slow, port 1 input), hold +2.6 ps (shift fast)
power workloads         pass    full 46.12 mW, one port 37.9% (17.50 mW), idle 4.7% (2.15 mW)
idle, toggling data     pass    5.09 mW, 11.0% of full load
ir-report at 1.25x      pass    1.24% VDD, 1.32% VSS (limit 3%)
drop map                pass    doc/images/kindersley_tlb_drop.png
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8% (100% with the root gate), top 95.9%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing
design figures          pass    block 223,144 cells, SLVT 5.0%; spare cells 2,834 with ties
slice hold classes      pass    718 hold buffers (2,911 in release 1.2)
top cell classes        pass    699 hold buffers (2,637 in release 1.2)
clock offsets           pass    report written; the top's offset is -17.6 ps slow, -4.8 ps fast
four-state check        pass    no control output unknown after reset
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

``make signoff`` ended with exit code 2, on the two view checks. The clock offsets report passes as a report
but does not judge the 10 ps, and the top's mean register arrival is 17.6 ps ahead of flat timing's at the slow
corner, against the 10 ps held since release 1.2 (4.8 ps at the fast corner). Report copies are in
runs/reports/checks/ and the sign-off excerpts in runs/reports/signoff-slice-final.txt and
runs/reports/signoff-top-final.txt.

Hold buffers
------------

The slice's classes, from ``make slice-hold-classes`` against release 1.2's figures
(runs/reports/checks/hold_classes.txt):

======================================  ===========  ===========  ============================
class                                   release 1.2  release 1.3  needed by no mode and corner
                                                                  at 0 ps, 1.3
======================================  ===========  ===========  ============================
shift paths into scan inputs (SI)       1,426        90           44
flop data inputs behind the pins        1,136        438          32
SRAM inputs                             275          112          17
other                                   74           78           10
all                                     2,911        718          103
======================================  ===========  ===========  ============================

The top's classes, from ``make top-cell-classes`` (runs/reports/checks/top_cells.txt):

========================  ===========  ===========
class                     release 1.2  release 1.3
========================  ===========  ===========
(a) port inputs           1,217        424
(b) scan inputs           163          54
(c) behind slice outputs  733          107
(d) slice inputs          0            0
(e) other registers       524          114
total                     2,637        699
========================  ===========  ===========

Both levels meet the bars of at most 2,000 in a slice and no more than release 1.2's at the top in total and in
every class, and both aims (1,500 and 1,600). The slice's "other" class rose by four. The hold buffers draw
0.503 mW of the slices' 29.78 mW at full load (3.120 mW in release 1.2) and 0.097 mW of the top's 16.35 mW
(0.353 mW). The slice's chains cross a clock leaf 142 and 177 times (1,158 and 1,224 in release 1.2).

Power by kind
-------------

Full load, one port and idle in mW, from ``make power-workloads`` (release 1.2 in brackets):

=============================  =================  ================  ================
kind, both levels              sustained          one port          idle
=============================  =================  ================  ================
hold buffers                   0.600 (3.473)      0.123 (0.806)     0.004 (0.046)
spare cells                    0.048 (-)          0.013 (-)         0.004 (-)
all standard cells             46.12 (48.17)      17.50 (17.75)     2.15 (2.08)
=============================  =================  ================  ================

The shares of full load are 37.9% for one port (40% allowed) and 4.7% idle (15%); idle with toggling request
data reads 5.09 mW, 11.0% (15%).

Bars of this release
--------------------

==================================================  ============================  =====================
bar                                                 release 1.3                   result
==================================================  ============================  =====================
slice hold buffers at most 2,000 (aim 1,500)        718                           met
top hold buffers at most 2,637, and each class      699, every class below        met
slice setup at least +11.6 ps                       +12.3 ps                      met
top setup at least +8.3 ps                          +31.3 ps                      met
flat setup at least +1.8 ps                         +11.0 ps                      met
hold met at both levels and flat                    +3.5, +2.0, +2.6 ps           met
full-load standard-cell power at most 48.17 mW      46.12 mW                      met
spares at least 270 / 290, a tenth flops            276 (46) / 408 (68)           met
every flop and logic cell within 40 um              31.3 / 34.9 um                met
scan 18 of 18 and 2 of 2 on the restitched chains   18 of 18, 2 of 2              met
top's mean arrival within 10 ps of flat timing's    -17.6 ps slow, -4.8 ps fast   missed at slow
==================================================  ============================  =====================

What failed
-----------

- ``make check-views``: the top's slow view reads shift setup 2.55 ps below flat timing at the shift outputs
  and 2.79 ps at the shift inputs. At the outputs the session that writes the view reads 0.66 ps, and the model
  writer adds its latest-arc offset, as in release 1.2 (runs/view_writer_001.rst).
- ``make check-views-session``: 2.63 ps at the shift inputs, ``scan_in[17]`` into ``u_slice7/scan_in[1]``. Since
  the slice's chains are stitched after the tree, its ``scan_in[1]`` reaches the first hold buffer over
  8.78 fF of wire inside the slice, which the slice's view lumps into the pin; the top-level session then reads
  5.96 ps pessimistic, of which the slice's model writer hides 3.33 ps (runs/view_writer_002.rst). A buffer at
  the slice's scan input pins, as its scan outputs and the top's pins have, is the fix; it is not in this
  release.
- The top's mean register arrival is 17.6 ps ahead of flat timing's mean at the slow corner. The top alone
  reads its registers 13.2 ps ahead of its own estimate of the slices' registers (506.1 against 519.3 ps), and
  flat timing, on sign-off's extraction, reads the slice clock pins 12.2 ps later than the top alone does, on the
  router's (347.4 against 335.2 ps). Release 1.2 read +0.2 ps. After the run, one working build (not committed)
  gave the tree builder the slices' latency 13 ps later at the slow corner, to move the top's flops later. The
  ECO's own estimate then read the top's mean 16.4 ps behind the flat mean (594.8 against 578.4 ps; 520.1 against
  532.6 ps in the release), the whole tree 75 ps later and 1,529 hold buffers at the top, so the change was
  dropped. The working build had no sign-off extraction, so ``make clock-offsets`` was not run on it.

signoff/pending holds the two view check rows, the session check row and the clock offset row with these figures.

Release bars
------------

``signoff run --release -j 6`` ran on the build in folders of their own, the top first, as soon as both sign-off
runs of ``make signoff`` had ended, and the slice once the top's had ended. The top took 48.8 minutes while the
project checks ran beside it, the slice 15.6 minutes beside a working build's view checks:

::

    SIGNOFF PASS kindersley_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpts are in runs/reports/signoff-slice-release.txt and runs/reports/signoff-top-release.txt.

After the run
-------------

- The scan report's text on spare flops was mended at 85a1bf9 to say why they stay out of the chains.
  ``make scan-shift-levels`` ran again on the release build at 5a0e256 and passed, 18 of 18 chains on the top's
  netlist and 2 of 2 on the slice's; its reports in runs/reports/checks/ are from that rerun.
