Release run at 4e4f319 (release 1.2)
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone beside the locked limits at 4e4f319 in 92
minutes on 15 cores. It built both levels from the committed RTL to GDS, ran a whole sign-off run of each, then
the hand-off views and the project's checks. Then ``signoff run --release`` ran on each level, in folders of
their own, on the same build. Against release 1.1 (b616f18, runs/signoff_006.rst) the slice's views and clock
sink files are written from the hand-off parasitics of sign-off's extractor, the top's tree builder reads copies
of the slice's views whose clock tree arcs give the slices' mean register arrival and builds the tree without
the data paths, every data input, scan output and slice scan output pin has a buffer kept at the pin, and every
register-level bench carries the SRAM read monitor (runs/top_007.rst, runs/clock_offset_001.rst). The slice's
layout is release 1.1's (route-018): its netlist, scripts and sign-off figures are unchanged. The top came out
with the figures of top-055. A working build of the same commit, its view checks, and a CI run on a clean clone
shared the machine during parts of the run, so its time is not a clean measure.

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
release bars             SIGNOFF PASS (29 checks)        SIGNOFF PASS (30 checks)
setup / hold, worst      +16.6 / +7.9 ps                 +13.3 / +8.1 ps
static drop VDD / VSS    0.20% / 0.41%                   0.77% / 0.83%
sign-off power           12.26 mW                        110.30 mW
cells, utilization       26,595, 56.3%                   29,027, 77.3%
hold buffers             2,911                           2,637
mutants                  30 of 30                        28 of 30 (2 proved equivalent)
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
check-views             fail    shift outputs setup -2.10 ps against 2 ps; see below
flat timing             pass    setup +1.8 ps (func slow), hold +7.9 ps (fast, inside a slice)
power workloads         pass    one port 36.8% (17.75 of 48.17 mW), idle 4.3% (2.08 mW)
ir-report at 1.25x      pass    1.20% VDD, 1.56% VSS (limit 3%)
drop map                pass    doc/images/kindersley_tlb_drop.png
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8% (100% with the root gate), top 95.9%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing, 11,725 cycles
design figures          pass    block 241,787 cells, SLVT 3.7%; top 29,027 cells, SLVT 1.3%
four-state check        pass    no control output unknown after reset
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

``make signoff`` ended with exit code 2, on the view check alone. Report copies are in runs/reports/checks/
and the sign-off excerpts in runs/reports/signoff-slice-final.txt and runs/reports/signoff-top-final.txt.

Release bars
------------

``signoff run --release -j 4`` on the same build, each level in a folder of its own, gave:

::

    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kindersley_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the check ``record`` to each level, which compared 16 figures of the slice and 18 of the
top with runs/signoff.csv as this run wrote it, and found no open sign-off item. The slice's run took 25 minutes
and the top's 89 minutes on four cores; a CI run on a clean clone shared the machine for 12 minutes of the
top's. Excerpts are in runs/reports/signoff-slice-release.txt and runs/reports/signoff-top-release.txt.

After the run, at 4e4f319 on the release build
----------------------------------------------

``make top-cell-classes``, ``make clock-offsets``, ``make power-units``, ``make gate-terms`` and ``make
power-idle-toggle`` ran on the release build after ``make signoff``, by hand, in the same clone. Their reports
are in runs/reports/checks/.

The top's hold buffers by class, against the final databases of releases 1.0 and 1.1 (the same target, runs/
signoff_006.rst):

====================  =======  =======  =======
class                 1.0      1.1      1.2
====================  =======  =======  =======
port inputs           1,307    2,129    1,217
scan inputs           149      130      163
behind slice outputs  1,198    1,622    733
slice inputs          0        0        0
other registers       547      824      524
total                 3,201    4,705    2,637
====================  =======  =======  =======

The bars are fewer than 1.0's 3,201, and each of the port-input and behind-slice-output classes below 1.0's
1,307 and 1,198: all three are met. The aim of half of 1.0's total (1,600) is not reached.

The top's mean register arrival against flat timing's mean over every register (``make clock-offsets``, func):

======  ===========  ================  ======  ======================
corner  top's flops  every register    offset  release 1.1 (offset)
======  ===========  ================  ======  ======================
slow    530.8 ps     530.6 ps          +0.2    35.3 ps
fast    348.0 ps     342.1 ps          +5.9    not measured
======  ===========  ================  ======  ======================

Both are within the bar of 10 ps. In flat timing the slices' registers sit at 530.5 ps (slow) and 341.3 ps
(fast) and the slice clock pins at 369.8 and 248.7 ps. The same report times each hold buffer on its worst
hold path less the hold buffers' own delay (the bare slack). At the slow corner the bare slack meets hold for
663 of the 1,217 buffers of class (a), 121 of 163 of class (b) and every buffer of classes (c) and (e); the
clock offset accounts for 26% of the missing hold delay of class (a) and 52% of class (b). At the fast corner
697 of 733 buffers of class (c) and 205 of 524 of class (e) are not needed, and the offset accounts for 27%,
43%, 100% and 76% of the missing hold delay of classes (a), (b), (c) and (e). Class (e) is led by shift paths
out of the register port (188 buffers into ``reg_rdata``, 150 into ``u_register_block`` at the slow corner).

Power before and after, standard-cell power by kind at the typical corner (mW, ``make power-workloads`` of each
release run, eight slices summed):

=============================  ========  ========  ========  ========
kind                           1.1 full  1.2 full  1.1 one   1.2 one
=============================  ========  ========  ========  ========
slices, all                    31.842    31.849    11.770    11.772
top, tree ahead of gates       1.308     1.146     1.308     1.146
top, clock gates               0.903     0.799     0.403     0.372
top, tree behind gates         -         0.117     -         0.043
top, flops                     3.433     3.449     1.215     1.223
top, hold buffers              0.713     0.353     0.101     0.042
top, repair buffers            8.926     9.088     2.752     2.694
top, logic                     1.392     1.369     0.468     0.458
both levels                    48.554    48.171    18.053    17.750
=============================  ========  ========  ========  ========

The 1.1 record (runs/signoff_006.rst) lists no row for the top's tree behind its gates, and its rows add up to
0.037 mW less than its total at full load. The top's tree ahead of its gates draws 1.146 mW at full load, within the bar of 1.1's 1.308 mW. One
port reads 36.8% of full load and idle 4.3%.

- ``make power-units``: the excess over a quarter of full load is 3.81 mW in the slices and 1.90 mW in the top
  (1.1: 3.81 and 2.11), of which the top's tree ahead of its gates holds 0.86 mW (1.1: 0.98).
- ``make gate-terms``: each slice's root gate is open on 62.5% of the one-port edges, as in 1.1.
- ``make power-idle-toggle``: idle with every request, fill and invalidate data bus changing on every edge
  and every valid low draws 5.20 mW, 10.8% of full load, within the 15% limit, against 5.52 mW (11.4%) in
  release 1.1. The top's hold buffers on the pin nets draw 0.376 mW of it, against 0.91 mW in 1.1.

The view check
--------------

::

    shift  outputs           setup  4810.50    4808.40    -2.10        DIFFERS
    - shift outputs setup: the view reads 4808.40 ps, flat timing 4810.50 ps (-2.10 ps)

Every other port group agrees within 1.00 ps. The cause was measured on a working build of the same commit
whose view check gives this table to the hundredth (runs/view_writer_001.rst): the model writer's latest
clock-to-output arcs stand 3.03 to 3.07 ps above the session that writes them at the two longest scan outputs,
at every point of their load tables, while its earliest arcs match. The row stays in ``signoff/pending`` with a
reason that starts with ``tool:``.

``make check-views-session``, ``make check-views-session-bad``, ``make view-writer-offsets`` and ``make
check-views`` were added or changed after the run (5c9243a), and ran at ec49fef in a clone whose build is a copy
of the release build's flow, hand-off and synthesis folders. The session check agrees within 0.25 ps in every
port group (runs/reports/checks/views_session.txt), its bad case fails at -25.84 ps, the writer's offsets read
as in runs/view_writer_001.rst (runs/reports/checks/view_writer_offsets.txt), and the view check reads -2.10 ps
again.

The scratch build of top-055 (runs/top_007.rst) read flat setup +5.8 ps and offsets of -3.4 and +3.2 ps. Those
runs had no sign-off run beside them, so the analysis read the flow's own extraction of the top
(scripts/analysis_inputs.py takes sign-off's parasitics only when a sign-off run of the same database exists).
The release run reads sign-off's, and its figures above replace them.

What is not done or not checked
-------------------------------

- Flat setup is +1.8 ps, on a path from ``lk2_req_data[34]`` into ``u_port_input2.g_entry[0].slice_q[2]``,
  against +9.4 ps for the top alone and +14.6 ps in release 1.1. It meets, but with little to spare. A
  scratch session after the run timed this path with full clock paths, flat and for the top alone, on the
  release build (``report_checks -format full_clock_expanded`` after the analysis scripts' own
  ``read_flat_design`` and ``read_level_design``). The data path and the capture clock agree to the hundredth;
  the input's launch does not. The input delay counts from the clock pin of the budget's reference register,
  the register nearest the mean arrival. In flat timing that is a register behind ``u_fill_router``'s route
  gate, whose clock pin the launch reads at 582.55 ps with the late derate (942.55 ps with the input delay of
  360 ps); in the top alone a register behind a gate of ``u_port_output3``, at 575.04 ps (935.04 ps). Flat
  timing therefore launches every input 7.5 ps later, and reads 1.84 against 9.36 ps here. No CRPR credit applies to the launch from the reference
  pin in either run.
- The hold buffers reach 2,637 against the aim of 1,600.
- The power figures rest on the typical-only SRAM views, so they are estimates.
