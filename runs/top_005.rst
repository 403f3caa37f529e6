Flat hold in shift and the view check at the shift inputs
=========================================================

The release run (make signoff at c49b2da) left two misses of the project's own checks on the top. Flat timing
missed hold in shift at the fast corner, and the top's slow view read the shift inputs late against flat
timing:

::

    shift  fast    -3.1  -22.5       8.1    7.8   0.0        8.1             -             -               -3.1  MISSED
    - shift fast hold: -3.1 ps, top, lk2_req_data[17] to u_port_input2.g_entry[0].data_q[5]$_DFF_P_/D
    shift  shift_inputs      setup  5006.14    5015.10    +8.96        DIFFERS

Every run below was made in one build folder with 6 threads. The release layout was first rebuilt from 61ba9b4
and came out the same as the release run's (same final DEF of both levels, 2,836 hold buffers).

Cause of the hold miss
----------------------

Port budgets count from the register nearest the mean clock arrival. The top alone takes that mean over its
own 4,055 registers in shift, and flat timing over the slices' 27,528 registers as well, which sit about 12 ps earlier
at the fast corner and 21 ps earlier at the slow one:

=====  ======  ==============  =============  ===============
mode   corner  flat mean (ps)  top mean (ps)  difference (ps)
=====  ======  ==============  =============  ===============
shift  fast    355.6           366.9          11.3
shift  slow    559.8           580.7          20.9
func   fast    320.1           332.0          11.9
func   slow    500.5           521.8          21.3
=====  ======  ==============  =============  ===============

Flat timing therefore launches every input that much earlier. The tree stage repairs hold to 4 ps and the ECO
to 2 ps, both against the top's own reference. On the path of the miss the top alone read +11.3 ps in the
router's extraction and flat timing -3.1 ps. The 17 failing endpoints all lie in ``u_port_input2``.

Cause of the view miss
----------------------

The slice's views were written from constraints without derates. The model writer builds each input's setup
and hold check from the paths inside the slice, so those checks carried no derate, while flat timing derates
the same cells. The top's own views were already written with the derates. Writing the slice's views with its
own derates (5% each way, 10% on the SRAMs) leaves the
clock-to-output arcs as they were and raises the check arcs:

==============  ================  ================
arcs            slow, mean (ps)   fast, mean (ps)
==============  ================  ================
setup_rising    +13.9             +8.1
hold_rising     +13.7             +7.9
rising_edge     0.0               0.0
==============  ================  ================

Fix
---

- The slice's view sessions also write the slice's register count and mean clock arrival at each corner
  (``tlb_slice_<corner>.clock``). The ECO estimates flat timing's mean from the top's registers and, for each
  slice, that count at its clock pin's arrival plus the slice's mean. Where the flat mean lies ahead, each
  clocked input's hold budget is counted from it during the repair, and those inputs are held to the flow's
  4 ps margin, since the tree stage never saw the lead. Each mode is read once per corner, so the lead can
  differ by corner. The constraints' own budget is set back after the repair (d6bc1d1).
- A second change, tried and not taken, wrote the slice's views with the derates of its constraints.

The estimate is taken afresh from each build, so a rebuilt slice brings its own count and mean. On the release
layout the ECO read these leads. At the fast corner they lie within 0.4 ps of the difference that flat timing
then measured, and at the slow corner 2.9 to 4.5 ps above it:

::

    flat reference: test_clk at shift_fast, own mean 357.2 ps, flat mean 345.5 ps
    flat reference: hold budgets of test_clk in shift_fast counted 10.8 ps earlier
    flat reference: hold budgets of test_clk in shift_slow counted 23.8 ps earlier

Results
-------

top-032 is the release layout with the new ECO (d6bc1d1). The slice's views were unchanged, so the layout up
to the route is the release one. It was built before the estimate got its check for a clock that reaches no
slice pin, which does not change the result. top-033 adds the derated slice views. They change the
top's placement and tree, so the top was rebuilt from its floorplan, and built twice with the same
figures. Sign-off is ``signoff run --only timing`` of the top, and flat timing is ``make flat-timing`` on
sign-off's extraction of both levels. Slack in ps, worst of each mode and corner. Bist reads as func at every
point.

=====================  =========  =========  =========
setup                  release    top-032    top-033
=====================  =========  =========  =========
sign-off, func slow    8.3        8.3        **-23.9**
sign-off, func fast    174.8      175.5      158.0
sign-off, shift slow   4968.7     4968.8     4936.4
sign-off, shift fast   5429.7     5429.7     5425.2
flat, func slow        22.0       22.0       9.6
flat, func fast        171.0      171.1      151.8
flat, shift slow       4900.5     4900.5     4897.4
flat, shift fast       5391.7     5391.8     5415.2
=====================  =========  =========  =========

=====================  =========  =========  =========
hold                   release    top-032    top-033
=====================  =========  =========  =========
sign-off, func slow    21.5       21.5       25.1
sign-off, func fast    7.8        7.8        8.1
sign-off, shift slow   21.5       21.5       25.1
sign-off, shift fast   7.8        7.8        8.1
flat, func slow        21.5       21.5       22.6
flat, func fast        7.8        7.8        8.1
flat, shift slow       4.8        18.4       22.6
flat, shift fast       **-3.1**   7.8        8.1
=====================  =========  =========  =========

=============================  ===============  ===============  ===============
figure                         release          top-032          top-033
=============================  ===============  ===============  ===============
view check, shift input setup  +8.96 ps         +8.96 ps         **-2.48 ps**
hold buffers                   2,836            3,188            4,082
added at the tree and the ECO  1,356 and 1,140  1,356 and 1,492  1,856 and 1,695
=============================  ===============  ===============  ===============

The slice was not changed, and its own sign-off timing gave setup +27.4 ps and hold +8.1 ps as in the release
run.

- The hold fix alone (top-032) clears the flat miss at both corners for 352 hold buffers more than the release
  layout, and leaves the top's own sign-off figures as they were. By ``make top-cell-classes`` the port
  inputs' class grew from 1,021 to 1,409 buffers, the scan inputs' went from 163 to 164, those behind slice
  outputs from 1,001 to 962 and the other registers' from 651 to 653.
- With the derated views (top-033) the top's placement and tree came out differently: the core clock's tree
  reached its registers 40 ps later (405 to 606 ps against 365 to 558 ps at the tree stage), and the tree
  stage added 500 hold buffers more. Sign-off then missed setup on the paths from ``lk0_req_valid`` into the
  port gates of ``u_port_input0``, 12 endpoints and -23.9 ps at worst, the kind of path of review row H1. Flat
  timing meets every mode and corner on that build.
- With the derated views the view check reads the shift inputs 2.48 ps early instead of 8.96 ps late. On
  ``scan_in[9]`` into ``u_slice3`` the view's check inside the top lies within 2.5 ps of flat timing, but the
  view alone drives the pin's lumped capacitance and reads the input 5.0 ps slower than flat timing does on the
  routed net (28.58 against 23.59 ps). Every other port group agreed within 1.51 ps. Written from sign-off's
  extraction of the slice in place of the router's, the view read -3.91 ps, so the parasitics are not the
  cause.
- ``make check-views-bad`` rejected the typical view and the late view on both builds, as it must.

Open and not checked
--------------------

- top-033 misses the top's sign-off setup by 23.9 ps, so the derated views cannot land without a fix of the
  pin-to-gate paths on the rebuilt top. The top will be rebuilt on a new slice in any case.
- The view check still fails at the shift inputs, now by 2.48 ps on the pessimistic side.
- No whole sign-off run was made, nor ``make signoff``. The power, drop, scan and netlist checks were not run
  on either build, and the equivalence of the new ECO's netlist was not checked.
- The estimated lead was compared with flat timing on these two layouts only: within 0.4 ps at the fast
  corner, and 2.7 to 4.5 ps too large at the slow one, where hold has the most room.
