Release run at a5c9364
======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout at a5c9364 in 89 minutes on 15 cores. It built
both levels from the committed RTL to GDS, ran a whole sign-off run of each, then the hand-off views and the
project's checks. Against the release run at c49b2da (runs/signoff_003.rst), this commit adds the top's input
hold repair against flat timing's reference (runs/top_005.rst), the broadcast check for the top's mutant 11 and
the two invalidate sections that catch the slice's mutants 10 and 18 (runs/slice_mutants_001.rst). The slice
came out as route-008 again, and the top as top-032.

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
setup / hold, worst      +27.4 / +8.1 ps                 +8.3 / +7.8 ps
static drop VDD / VSS    0.36% / 0.51%                   1.22% / 1.33%
cells, utilization       26,256, 56.3%                   31,661, 77.4%
hold buffers             2,820                           3,188
=======================  ==============================  ==============================

Project checks
--------------

======================  ======  ===============================================================
check                   result  figure
======================  ======  ===============================================================
flat timing             pass    setup +22.0 ps, hold +7.8 ps (shift at fast, -3.1 ps before)
power workloads         fail    one port 40.7% (21.35 of 52.45 mW), idle 4.6%
check-views             fail    shift inputs: view 5014.81 ps against flat 5005.85 ps (+8.96)
ir-report at 1.25x      pass    1.98% VDD, 2.29% VSS (limit 3%)
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8%, top 95.9%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    resets 15 of 15, invalidate 280 of 280; the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing
four-state check        pass    no control output unknown after reset
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

The block is not signed off, since two of the project's checks failed. Both stand in signoff/pending. One-port
power is open after four tries (runs/power_002.rst, runs/power_003.rst). The view check's 8.96 ps at the shift
inputs comes from slice views without derates; the views with derates were tried and re-rolled the top into a
setup miss (runs/top_005.rst). ``signoff run --release`` was not run on this build.
