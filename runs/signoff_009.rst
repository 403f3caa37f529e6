Release run at 4788527 (release 1.3.1)
======================================

Release 1.3.1 mends the register crossing (runs/rtl_003_mode_exit.rst) in the RTL, so both levels were laid out
again from it. ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 4788527 beside the locked
limits, from 22:58 to 01:15 (137 minutes on 15 cores). The slice's ``signoff run --release`` ran beside the
project's checks, and the top's beside the last of them and a CI run, so the time is not a clean measure.

An earlier attempt from a clean clone of fe96684 was stopped after the slice's sign-off. Its lock check failed,
because the testbench phase for the mode exit had changed four locked bench files, and its gatesim failed the
resets run on the slice's netlist, where the capture edges in test mode run the slice from the state that the
shift left and the top's credit assertion fired. The phase was taken out of the locked files (c129510), and the
exit is tested by a bench of its own.

The slice's RTL is unchanged, and its layout came out equal to release 1.3's: ``scripts/layout_digest.py`` gives
``tlb_slice 68763 3d3adc0e...`` on both, so every slice figure below is release 1.3's. The top is a new layout
(``kindersley_tlb 225968 48581cbf...``), and a working build of the same RTL gave the same digest.

=======================  ==============================  ==============================
figure                   tlb_slice                       kindersley_tlb
=======================  ==============================  ==============================
verdict                  SIGNOFF PASS (28 checks)        SIGNOFF PASS (29 checks)
release bars             SIGNOFF PASS (29 checks)        SIGNOFF PASS (30 checks)
setup / hold, worst      +12.3 / +3.5 ps (1.3: the same) +15.9 / +2.0 ps (1.3: +31.3 /
                                                         +2.0)
static drop              0.24%                           0.82% (1.3: 0.82%)
sign-off power           12.08 mW                        108.65 mW (1.3: 108.86)
cells, utilization       24,486, 55.5%                   27,920, 77.3% (1.3: 27,256)
hold buffers             718                             1,229 (1.3: 699)
mutants                  30 of 30                        28 of 30
coverage, lines          100.0%                          99.8%
coverage, branches       99.7%                           99.3%
=======================  ==============================  ==============================

::

    SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kindersley_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kindersley_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are ``signoff run --release`` on the same build, the slice with ``-j 6`` in about 24
minutes and the top with ``-j 8`` in about 41 minutes, in folders of their own. Excerpts are in
runs/reports/signoff-slice-final.txt, signoff-top-final.txt, signoff-slice-release.txt and
signoff-top-release.txt.

Project checks
--------------

======================  ======  ===============================================================
check                   result  figure
======================  ======  ===============================================================
hand-off views          pass    every level's GDS, DEF, netlist, LEF, Liberty, SPEF and SDC
check-views             fail    shift setup: outputs -2.91 ps, inputs -2.22 ps, against 2 ps
check-views-session     fail    shift setup at the inputs -2.12 ps, against 2 ps
flat timing             pass    setup +13.9 ps (func slow, lk0_req_data[21]), hold +1.9 ps (fast)
power workloads         pass    full 45.84 mW, one port 38.0% (17.40 mW), idle 4.7% (2.14 mW)
idle, toggling data     pass    5.04 mW, 11.0% of full load
ir-report at 1.25x      pass    1.24% VDD, 1.32% VSS (limit 3%)
drop map                pass    doc/images/kindersley_tlb_drop.png
scan shift              pass    18 of 18 chains, and 2 of 2 on the slice alone
gating                  pass    slice 97.8% (100% with the root gate), top 95.8%, block 99.5%
SRAM enables            pass    none without an access; the bad cases fail as they must
broadcast check         pass    the mutant fails
mutant runs             pass    the invalidate run fails on both slice mutants
BIST on the netlist     pass    8 of 8 slices done, none failing, 11,758 cycles
design figures          pass    block 223,808 cells, SLVT 5.0%; spare cells 2,821 with ties
slice hold classes      pass    718 hold buffers, as in release 1.3
top cell classes        pass    1,229 hold buffers (699 in 1.3, 2,637 in 1.2)
clock offsets           pass    the top's offset is -0.1 ps slow, +9.2 ps fast (1.3: -17.6, -4.8)
four-state check        pass    no control output unknown after reset
shift exit bench        pass    ``make mode-exit``, 8 cases
Murphi models           pass    3 of 3 configurations
======================  ======  ===============================================================

``make signoff`` ended with exit code 2, on the two view checks, which fail as in release 1.3 with figures that
moved by less than 0.6 ps: the shift outputs 2.91 ps (1.3: 2.55), the shift inputs 2.22 ps (2.79) and the
session 2.12 ps (2.63). Their causes are unchanged (runs/view_writer_001.rst and view_writer_002.rst), and the
slice's scan input buffer that would mend the inputs is still not built. Report copies are in runs/reports/checks/.

The top's new clock tree puts its registers 0.1 ps ahead of flat timing's mean at the slow corner and 9.2 ps
behind it at the fast corner, inside the 10 ps held since release 1.2, so the clock offset row leaves
signoff/pending. Nothing in the flow's clock settings changed; the tree was built again for a top whose cells
moved.

The top's hold buffers rose from 699 to 1,229: port inputs 333 (424), scan inputs 63 (54), behind slice
outputs 580 (107), slice inputs 0 (0), other registers 253 (114). Every class stays below release 1.2's
(1,217, 163, 733, 0 and 524) and the total below the aim of 1,600. The class behind the slice outputs grew
most. The new tree puts the top's flops 10.5 ps behind the slices' registers at the fast corner, where hold is
repaired, which is the likely cause; no run tested it. Full-load power fell 0.28 mW all the same.

After the run
-------------

- ``make scan-mode-exit``, the shift exit on the top's netlist with a write to SCRATCH loaded into the register
  crossing through the chains, landed after the run (98881be to 60af02f). It ran on the release build at
  60af02f and passed (70 of 70 crossing flops loaded, readies at R + 587, ``reg_ack`` low through 54 and 56
  ``reg_clk`` edges, every register at its reset value, the first access completed). On release 1.3's top,
  built from 5a96491 in a build folder of its own, the same check failed: ``reg_ack`` rose with ``reg_req`` low
  3 times and SCRATCH read a5a50001 after the exit in reset. Its make variables were renamed at 3d167cf, where
  it ran again on the release build (runs/reports/checks/scan_mode_exit.txt).
- A CI run on a clean clone of 26dd807 passed 11 of its 12 steps in 981 s. ``make mode-exit`` failed there with
  no verdict line, because the netlist check's make variables shared the RTL bench's names; 3d167cf renamed them.
  A CI run on a clean clone of b07819b then passed 12 of 12 steps in 1,025 s with an empty HOME; the commits
  after it change documents alone.
