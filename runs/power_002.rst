One-port power: the trees ahead of the clock gates
==================================================

After runs/power_001.rst one port at full rate read 40.1% of full load with sign-off's extraction (20.99 of
52.38 mW, route-008 and top-017), against at most 40%. The table of power by level and cell kind that
``make power-workloads`` now prints shows where it goes (route-008 and top-017, typical corner, mW):

======  =============================  ======  =========  ========  =====
level   kind                           cells   sustained  one port  idle
======  =============================  ======  =========  ========  =====
slices  clock tree ahead of the gates  392     5.308      3.981     0.002
slices  clock gates                    1352    2.135      0.978     0.008
slices  clock tree behind the gates    1328    0.794      0.190     0.006
slices  flops                          27488   8.293      2.715     0.084
slices  hold buffers                   22560   2.899      0.707     0.038
slices  repair buffers and inverters   23120   5.555      1.724     0.065
slices  logic                          133808  10.351     4.531     0.185
top     clock tree ahead of the gates  105     1.230      1.230     1.230
top     clock gates                    347     0.941      0.448     0.186
top     flops                          4055    3.392      1.191     0.258
top     hold buffers                   4884    0.721      0.066     0.008
top     repair buffers and inverters   15376   9.376      2.798     0.067
top     logic                          7114    1.296      0.433     0.018
both    all                            241954  52.382     20.993    2.156
======  =============================  ======  =========  ========  =====

The slices' trees ahead of their gates draw 3.98 mW with one port, three quarters of their 5.31 mW at full
load, since each slice's root gate is open whenever any lookup is inside it. With the top's own tree ahead of
its gates (1.23 mW in every workload) that is a quarter of the one-port figure, and power that does not follow
the load. To reach 38% the one-port figure must lose about 1.1 mW more than full load loses in proportion.

Tries
-----

Each try rebuilt the slice from its clock tree and the top on it, and ran ``make power-workloads`` with the
flow's extraction (which read route-008 and top-017 at 39.8%).

==========================  ==================  ========  =========  =====  ===================================
slice tree                  runs                one port  full load  share  result
==========================  ==================  ========  =========  =====  ===================================
no gate copies              route-012, top-020  -         -          -      top -92.0 ps at global route
buffers ahead at 55 ps      route-013, top-023  21.32 mW  53.31 mW   40.0%  slice +7.2 ps, top +15.6 ps
clusters of 48 sinks        route-014, top-027  21.91 mW  53.93 mW   40.6%  top -9.8 ps after the ECO
==========================  ==================  ========  =========  =====  ===================================

- Without copies (38 gates in place of 169), the gates stand at the root of the slice's tree and their
  enables, which the slice's inputs drive, need the data about 100 ps earlier. The slice met its own setup
  (+13.4 ps after the ECO, once its global route was allowed a last try without tracks kept back), but the
  top's paths into the slices' inputs missed by up to 72.3 ps before repair (``u_slice7/lane_data[52]``) and
  by 92.0 ps at global route. This was the try of runs/power_001.rst, made again on the top synthesized from
  its RTL: the charge on the top's own gating checks does not reach gates inside the slices.
- At a 55 ps aim the buffers ahead of the gates became smaller (32 of 44, against 29 at 45 ps) and the global
  route now passes, but the share moved by 0.2 points.
- Clusters of 48 sinks left the copies at about the same number (167 clock gates in the slice against 169),
  and the tree ahead of the gates drew more (4.21 mW with one port). The top then missed setup.

None of the three reached 38%. The tree ahead of a slice's gates runs as long as its root gate is open, and
the root gate follows every lookup in the slice, so the share cannot fall much below 40% without an enable
that follows the slice pipeline more closely or gates between the root and the copies. Both change the
gating structure of the plan and need a review of their own; they are not made here. One-port power stays in
signoff/pending with the final figure.
