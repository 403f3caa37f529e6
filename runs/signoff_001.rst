make signoff from a clean checkout
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone at 6d722ef, with an empty build folder, in
71 minutes on 15 cores (CI ran beside it for the first 10). It synthesized the slice, copied the frozen top
netlist, laid out both levels to GDS (the slice as route-008, the top as top-014, both equal to the runs of
runs/power_001.rst), ran a whole sign-off run of each level in func, shift and bist at SS, TT and FF, and then
the project's own checks. Excerpts: runs/reports/signoff-slice-final.txt, runs/reports/signoff-top-002.txt and
runs/reports/checks/.

Sign-off
--------

=======================  ===============  =================================================================
level                    verdict          figures
=======================  ===============  =================================================================
``tlb_slice``            SIGNOFF PASS     setup +27.4 ps, hold +8.1 ps, 19.75 mW with SRAMs, drop 0.36% VDD
``kindersley_tlb``       SIGNOFF FAIL     28 checks pass; ``ir`` fails: 2.99% VDD, 2.93% VSS against 1.6%
=======================  ===============  =================================================================

The top's setup is +27.8 ps and hold +7.7 ps in sign-off, drc passes on the windows sign-off draws, lvs
traces the metal to the cells' pins, and the 170.8 mW of the top's power run include 19.75 mW for each
slice. The drop is worst at the slices:

::

    FAIL  ir   0 of 2 items passed
          fail drop/VDD: 2.9856 % (at most 1.6), 20.9 mV at u_slice1 (275.589, 79.65)
          fail drop/VSS: 2.926 % (at most 1.6), 20.5 mV at u_slice5 (275.589, 235.17)

The project's checks
--------------------

===================  ======================================================================  ======
check                figure                                                                   result
===================  ======================================================================  ======
scan shift           18 of 18 chains on the top netlist, 2 of 2 on the slice's, 100 MHz     pass
gating               slice 97.8%, top 95.9%, block 99.5% of flops behind clock gates         pass
SRAM enables         no macro enabled without an access, idle and sustained                  pass
BIST on the netlist  8 of 8 done, no fail; with a stuck bit injected, slice 5 alone fails    pass
power workloads      one port 40.1% (21.00 of 52.39 mW), idle 4.1%                           miss
drop, own script     top 2.99%; both levels at 1.25 times full load 4.18% VDD, 4.29% VSS   miss
flat timing          setup +9.1 ps, hold +7.7 ps, every mode at slow and fast               pass
design figures       SLVT 1.7% slice, 3.0% top, 1.9% block                                   pass
four-state reset     no control output unknown after reset                                   pass
protocol models      3 configurations pass                                                   pass
===================  ======================================================================  ======

One-port power read 39.8% on the same layout with the flow's extraction (top-014), and 40.1% here, where the
power runs take sign-off's extraction, which the analysis prefers once sign-off has run. The margin of
runs/power_001.rst was thinner than the difference between the two extractions.

The drop
--------

A run with ``--only power,ir`` counts the top's own cells alone (12.8 mW), and read 0.77% on top-009; only a
whole run adds the slices' power. At full power the drop lies at the slices: the cells of the top read 6.2 to
16.3 mV, and even the cells next to a bump lost 6.2 mV. The feed points were one point on each M9 strap of a
bump's net under its pad, so the current crowded into the thin M9 at each point. The top's final stage now
writes a feed point every 2 um along each strap under the pad (945 points in place of 105), which took the
top's own drop from 0.77% to 0.56% in an ``--only`` run. The whole run of the top with those points is
recorded in runs/signoff_002.rst.
