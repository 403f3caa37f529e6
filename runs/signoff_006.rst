Release run at b616f18
======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout at b616f18 in 82 minutes on 15 cores. It
built both levels from the committed RTL to GDS, ran a whole sign-off run of each, then the hand-off views and
the project's checks. Then ``signoff run --release`` ran on each level, in folders of their own, on the same
build. Against release 1.0 (e6d0b6a, runs/signoff_005.rst) the slice's root gate enable leaves out a response
taken in the cycle, each SRAM is clocked through a gate of its own, and the slice's ECO holds its shift inputs
to the flow's hold margin (runs/power_004.rst). The slice came out as route-018 again, and the top as top-050.

A first start from a clone outside the project's folder was stopped after 12 minutes, because sign-off's lock
check found no locked limits to compare there (``N/A lock``). The run above is the second start, from a clone
beside them, where the lock check passed at both levels.

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
release bars             SIGNOFF PASS (29 checks)        SIGNOFF PASS (30 checks)
setup / hold, worst      +16.6 / +7.9 ps                 +10.1 / +8.0 ps
static drop VDD / VSS    0.20% / 0.41%                   0.77% / 0.83%
sign-off power           12.26 mW                        110.63 mW
cells, utilization       26,595, 56.3%                   30,382, 77.4%
hold buffers             2,911                           4,705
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
check-views             fail    shift outputs setup -4.34 ps against 2 ps; see below
flat timing             pass    setup +14.6 ps, hold +3.3 ps (shift at fast)
power workloads         pass    one port 37.2% (18.05 of 48.55 mW), idle 4.7% (2.30 mW)
ir-report at 1.25x      pass    1.20% VDD, 1.56% VSS (limit 3%)
drop map                pass    doc/images/kindersley_tlb_drop.png
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8% (100% with the root gate), top 95.9%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing, 11,725 cycles
design figures          pass    block 243,142 cells, SLVT 3.9%; top 30,382 cells, SLVT 2.8%
four-state check        pass    no control output unknown after reset
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

``make signoff`` ended with exit code 2, on the view check alone.

``signoff run --release`` on the same build, each level in a folder of its own, gave:

::

    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kindersley_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the check ``record`` to each level, and found no open sign-off item. The slice's run took
24 minutes and the top's 74 minutes on four cores. Excerpts are in runs/reports/signoff-slice-release.txt and
runs/reports/signoff-top-release.txt.

Power
-----

One port reads 37.2% of full load on sign-off's extraction, within the 40% limit, and its figure fell from
21.22 to 18.05 mW. Full load fell too, from 51.91 to 48.55 mW, so the share did not fall through a rise of full
load. The pending row for one-port power is removed. Standard-cell power by kind (mW, eight slices summed),
release 1.0 against this run:

=============================  =========  ========  =========  ========
kind                           1.0 full   1.1 full  1.0 one    1.1 one
=============================  =========  ========  =========  ========
slices, tree ahead of gates    5.308      5.277     3.981      3.299
slices, clock gates            2.135      2.706     0.978      1.051
slices, tree behind gates      0.794      0.370     0.190      0.157
slices, flops                  8.293      8.032     2.715      2.520
slices, hold buffers           2.899      3.121     0.707      0.764
slices, repair buffers         5.550      4.791     1.723      1.529
slices, logic                  10.351     7.545     4.531      2.450
top, tree ahead of gates       1.423      1.308     1.423      1.308
top, clock gates               0.892      0.903     0.405      0.403
top, flops                     3.443      3.433     1.220      1.215
top, hold buffers              0.374      0.713     0.084      0.101
top, repair buffers            9.061      8.926     2.773      2.752
top, logic                     1.316      1.392     0.446      0.468
both levels                    51.907     48.554    21.224     18.053
=============================  =========  ========  =========  ========

Most of the one-port saving lies in the slices' logic (2.08 mW), whose SRAM read data now holds between
accesses, and in the slices' tree ahead of their gates (0.68 mW), which the root gate now stops one edge per
lookup sooner. The slices' gates draw more, since each of the 40 SRAMs has a gate of its own (222 gates a
slice against 169). Sign-off's own power item of the slice fell from 19.75 to 12.26 mW, most of it in the
SRAMs' Liberty power, since each macro now sees a clock edge only when it is enabled.

``make power-units``, ``make gate-terms`` and ``make power-idle-toggle`` were run on the release build after
the run (at b616f18, by hand, not part of ``make signoff``; their reports are in runs/reports/checks/):

- ``make gate-terms``: each slice's root gate is open on 62.5% of the one-port edges, five edges a lookup,
  each held by one of ``wake``, ``lane_valid``, ``lane_valid_q``, the queue's issue and the queue's result
  with its credit return.
- ``make power-units``: the excess over a quarter of full load is 3.81 mW in the slices and 2.11 mW in the
  top, against 8.25 mW for both in release 1.0. The slices' tree ahead of their gates holds 1.98 mW of it and
  the top's tree 0.98 mW.
- ``make power-idle-toggle``: idle with every request, fill and invalidate data bus changing on every edge
  and every valid low draws 5.52 mW, 11.4% of full load, within the 15% limit, against 5.11 mW (9.8%) in
  release 1.0 (runs/power_005.rst). The top's hold buffers on the pin nets draw 0.91 mW of it, since the
  class of hold buffers behind the input ports grew (below).

The top's hold buffers
----------------------

The top holds 4,705 hold buffers against 3,201 in release 1.0 (``make top-cell-classes`` on the final
database, run on the release build after the run):

====================  =======  =======
class                 1.0      1.1
====================  =======  =======
port inputs           1,307    2,129
scan inputs           149      130
behind slice outputs  1,198    1,622
slice inputs          0        0
other registers       547      824
total                 3,201    4,705
====================  =======  =======

The 1.0 column comes from the same target run on the final database of release 1.0 after this run.

The top's netlist and scripts are those of release 1.0 and of top-049, which had 2,726 hold buffers on the
route-017 slice. Only the slice's views differ. The tree builder balances the slices' clock pins against their
views' clock tree path, and on the route-018 views it built a deeper tree: 94 buffers in place of 170, and a
latency of 386.1 to 597.8 ps against 357.4 to 550.4 ps for top-049 and 338.2 to 545.8 ps for the release. The
top's flops now stand 210.4 ps behind the slices' clock pins on average (589.4 against 379.0 ps), against 184.7
ps in release 1.0 (532.4 against 347.7 ps, the same target's late arrivals at the slow corner), while the
slices' own mean register arrival grew only from 151.1 to 156.2 ps. Flat timing's mean clock arrival, which the
top's ECO repairs its clocked inputs against, now lies 35.3 ps ahead of the top's own mean at the slow corner,
against 13.5 ps in release 1.0 (``make flat-timing``). Each input path and each path from a slice output into a
top flop therefore needs more hold delay, which is where the buffers were added. Why ``other registers`` grew by
277 was not measured. The hold buffers draw 0.713 mW at full load and 0.101 mW with one port, against 0.374 and
0.084 mW.

The view check
--------------

The top's slow timing view read the setup of the shift outputs 4.34 ps below flat timing, against a tolerance
of 2 ps, at ``scan_out[9]``, whose path runs from the last flop of a chain in ``u_slice3`` across the die
through 24 repair buffers. Every other port group agreed within 1.37 ps. The view reads less slack than flat
timing, so it is pessimistic there.

::

    shift  outputs       setup  4952.47    4948.13    -4.34        DIFFERS
    - shift outputs setup: the view reads 4948.13 ps, flat timing 4952.47 ps (-4.34 ps)

The cause was measured on the release build after the run, in a scratch folder:

- The slice's views are written on the router's own extraction, and flat timing reads the hand-off
  parasitics of sign-off's extractor, which read the slice's nets lower. The slice's slow view written again
  from the hand-off parasitics, and the top's slow view written again on it, read -2.64 ps.
- The model writer's table for ``scan_out[9]`` has loads of 2.56, 46.08 and 92.16 fF, and the check reads it
  at 6.56 fF by linear interpolation, about 1.7 ps above the delay at that load.
- The clock port's slew in the shell gives another 0.66 ps.

Release 1.0 had the same path at 1.32 ps. The view check stands in ``signoff/pending`` with its figure. Writing
the slice's views from sign-off's extraction moves the slice's views, and so the top's layout, and was not
done in this release.

Not run or not checked
----------------------

- The power figures rest on the typical-only SRAM views, so they are estimates.
- The drop report's estimate of the SRAMs read every macro as enabled on every edge in this run, because each
  macro's clock now rises only on its enabled edges. Its 1.25-times figures use sign-off's power, not that
  estimate, and pass. The report counts against the window's edges since 1d5169b. The report script alone was
  run again at 1d5169b on the release build: it gives 68.0 mW for the 40 macros, enable rates of 0.25 to 0.50,
  and the same drops (runs/reports/checks/ir_report_rerun.txt, beside the release run's own ir_report.txt).