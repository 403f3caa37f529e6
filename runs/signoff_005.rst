Release run at e6d0b6a
======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout at e6d0b6a in 85 minutes on 15 cores. It
built both levels from the committed RTL to GDS, ran a whole sign-off run of each, then the hand-off views and the
project's checks. Then ``signoff run --release`` ran on each level, in folders of their own, on the same build.
Against the release run at a5c9364 (runs/signoff_004.rst), this commit writes the slice's views with their
derates, keeps the top's logic out of the south strip, the channels and the side margins, leaves the DC clock
gates out of the top, buffers the top's scan inputs at their pins and removes the buffers that the top's chain
order leaves without a load (runs/top_006.rst). The slice came out as route-008 again, and the top as top-047.

A first attempt at d6b9550 failed sign-off's structure check on the top (``scan_out[0]`` with a second driver
from a dead port buffer) and was stopped after the top's sign-off run (signoff-021, signoff-022).

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
release bars             SIGNOFF PASS (29 checks)        SIGNOFF PASS (30 checks)
setup / hold, worst      +27.4 / +8.1 ps                 +16.6 / +7.8 ps
static drop VDD / VSS    0.36% / 0.51%                   1.23% / 1.33%
cells, utilization       26,256, 56.3%                   29,693, 77.3%
hold buffers             2,820                           3,201
mutants                  30 of 30                        28 of 30 (2 proved equivalent)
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
check-views             pass    largest difference 1.32 ps (shift outputs), shift inputs +0.43 ps
flat timing             pass    setup +30.2 ps, hold +7.8 ps (func and shift at fast)
power workloads         fail    one port 40.9% (21.22 of 51.91 mW), idle 4.5% (2.31 mW); see below
ir-report at 1.25x      pass    1.99% VDD, 2.29% VSS (limit 3%)
drop map                pass    doc/images/kindersley_tlb_drop.png
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8%, top 95.9%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    resets 15 of 15; the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing
design figures          pass    block 239,741 cells, SLVT 1.6%; top 29,693 cells, SLVT 1.2%
four-state check        pass    no control output unknown after reset
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

The power check failed on two counts in the release run:

::

    - kindersley_tlb: no kind for 18 cells, for example scan_input11989 (BUFx2_ASAP7_75t_L), ...
    - sustained: the netlists lack 18 of the power run's instances, for example scan_input11989, ...
    - sustained: the power run has no figure for 18 of the netlists' cells, for example scan_input11989, ...

The first three lines come from the report script, which had no kind for the new scan input buffers. It counts
them among the repair buffers since 2d0ac0b. ``make power-workloads`` run again with that script on the same
build, reusing the release run's power runs, gave the same totals and failed on the one-port share alone:

::

    - one_port: 40.9% of full-load power, at most 40% allowed

The block is not signed off, since the one-port check fails (signoff/pending). It is open after four tries
(runs/power_002.rst, runs/power_003.rst). The view check, which failed in the release run at a5c9364, passes.
The top's hold buffers are 3,201 against 3,188 in that run, 236 more behind the slice outputs and fewer in
every other class (runs/top_006.rst).

``signoff run --release`` on the same build, each level in a folder of its own, gave:

::

    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kindersley_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the check ``record`` to each level, and found no open sign-off item. Excerpts are in
runs/reports/signoff-slice-release.txt and runs/reports/signoff-top-release.txt. The top's release run took 65
minutes on four cores, most of it in DRC, which ended after 1,429 s in the whole run of ``make signoff``.

Not run or not checked in this run: an idle workload with toggling request data (review row PP2), and the
power figures rest on the typical-only SRAM views, so they are estimates.
