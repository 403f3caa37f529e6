One-port power: where the excess goes, and the fifth try
========================================================

Release 1.0 (e6d0b6a, runs/signoff_005.rst) read one port at 40.9% of full load with sign-off's extraction
(21.22 of 51.91 mW), against at most 40%. We first measured where the one-port power above a quarter of full
load goes on that build, then changed the slice's root gate enable and the SRAM clocks, each after a review
of its own (doc/design_review.rst, sections "Root gate response term review" and "SRAM clock gate review").

The cause
---------

``make gate-terms`` reads the register-level power windows. With the release RTL every slice's root gate was
open on 75.0% of the one-port edges, six edges a lookup, and on 100% at full load. Each one-port lookup held
its slice's gate open on six edges, each by one set of terms (998 edges each, all slices):

===========================================  ======================================================
edge held by                                 what the edge does
===========================================  ======================================================
``wake``                                     the lane register takes the request
``lane_valid``                               queue entry and array issue
``lane_valid_q``                             hit stage
``queue_busy`` + ``issue_valid``             response push, entry freed
``queue_busy`` + ``result_valid`` + credit   response pop
``rsp_valid``                                nothing: the response was taken on the edge before
===========================================  ======================================================

``make power-units`` (scripts/power_units.py) sorts the release run's instance power by unit; the anonymous
logic and buffers go to the units whose flops, gates, macro pins or ports they reach. The excess is the
one-port figure less a quarter of full load, 8.25 mW in all (mW, eight slices summed):

=============================  ========  =========  ======
unit                           one port  full load  excess
=============================  ========  =========  ======
slices, tree ahead of gates    3.981     5.308      2.654
u_index                        1.924     5.104      0.648
u_hit                          2.033     5.780      0.588
u_fill                         0.948     1.622      0.543
u_bist                         0.820     1.310      0.493
u_queue                        2.254     7.543      0.368
other slice units              2.866     8.662      0.699
top, tree ahead of gates       1.423     1.423      1.067
top, all other units           4.975     15.155     1.187
=============================  ========  =========  ======

The lane broadcast is close to its share: port 0's spine lane register toggles 0.378 a bit an edge in both
windows, and the buffers from it to the slices' pins drew 1.268 mW with one port against 4.531 at full load
(0.136 mW excess). Holding lane data still for rows that do not take it would lower full load four times as
much as one port, so the share would rise.

Most of the logic excess in u_hit, u_fill and u_bist lies behind the SRAMs' read data. In the netlist run of
the one-port window, bank 0 of slice 0 was read on 78 edges and its read data changed 156 times, 80 times a
bit, against 313 reads, 374 changes and 181 a bit at full load. The macros were clocked on every open edge,
and the SRAM models give unknown read data after an edge that is not a read, which the two-state netlist run
turns into a new random value. With one port every read was followed by such an edge. The SRAM clock buffers
drew 0.510 mW with one port and 0.680 at full load.

The items that cost the excess, then: the slices' trees ahead of their gates, with one edge in six of them
spent after the response was taken (about 0.7 mW with one port); the read data that switched after each
lookup and the SRAM clock buffers (up to about 1.7 mW); and the top's tree ahead of its gates, which runs in
every workload (1.07 mW of excess, not addressed).

The change
----------

- The slice's ``busy`` leaves out a last response that the spine takes in the cycle, since that edge is open
  already. A lookup then opens the root gate on five edges, 62.5% of the one-port edges (``make gate-terms``,
  limit 63%). The top checks that no response or miss waits at a slice output while the gate enable is low.
- Each SRAM wrapper gates its macro's clock with the macro's enable. The tree script places the gate beside
  the macro's clock pin on an ungated tap, where it placed a buffer before.

Both differ in kind from the four tries of runs/power_001.rst to runs/power_003.rst, which changed the tree
or added a gate level ahead of the queue's gates.

Results
-------

``make power-workloads`` with the flow's extraction (typical corner). The release netlists' column is
runs/power_003.rst's; the b1 column has the busy change alone (route-016, top-048); the b2 column has both
(route-017, top-049).

==============================  ===============  ===============  ===============
mW, full load / one port        release          busy term        both changes
==============================  ===============  ===============  ===============
slices, tree ahead of gates     5.361 / 4.021    6.011 / 3.758    5.344 / 3.341
slices, clock gates             2.186 / 0.992    2.367 / 1.022    2.766 / 1.064
slices, logic                   10.35 / 4.53     11.265 / 4.965   7.707 / 2.499
slices, all                     35.952 / 15.047  37.243 / 15.028  32.134 / 11.907
top, tree ahead of gates        1.457 / 1.457    1.472 / 1.472    1.596 / 1.596
top, all                        17.561 / 6.607   17.376 / 6.774   17.177 / 6.614
both levels                     53.51 / 21.65    54.62 / 21.80    49.31 / 18.52
one port of full load           40.5%            39.9%            37.6%
idle of full load               4.5%             4.4%             5.2%
==============================  ===============  ===============  ===============

The busy change alone cut the tree ahead of the slices' gates to 62.5% of its full-load figure with one port,
as the gate terms predict, but that build's tree builder made 202 gate copies a slice against 169, so the
one-port figure did not fall. With the SRAM gates the slices' logic fell by half with one port and by a
third at full load. The tree script put the macros' edges 9 ps early to 30 ps late of their aim::

   sram clock: g_bank\[1\].u_bank.u_macro through g_bank\[1\].u_bank.u_gate.u_icg on clknet_leaf_2_clk,
   edge 184.1 ps, target 158.8 ps (launch mean 188.8 over 863 registers)

==============================  ===========  ===========  ===========
ECO stage (flow)                release      busy term    both changes
==============================  ===========  ===========  ===========
slice setup, slow               +21.7 ps     +15.0 ps     +12.6 ps
slice hold, fast                -            +8.6 ps      +8.6 ps
slice gate copies               169          202          222
slice hold buffers              2,820        2,784        2,777
top setup, slow                 +15.1 ps     +15.1 ps     +17.3 ps
top hold, fast                  -            -            +8.5 ps
top hold buffers                2,836        -            2,726
==============================  ===========  ===========  ===========

Sign-off's timing on the b2 slice (``signoff run --only timing``) passed setup and every other item but one:
hold in shift from ``scan_in[1]`` into ``u_input.g_lane[3].data[38]`` missed by 2.9 ps at SS, 1.6 ps at TT
and 1.0 ps at FF, where the flow's ECO read +3.0 ps. The slice's ECO now holds the shift inputs to the flow's
8 ps hold margin during its repair. Rebuilt from the ECO, the slice read +7.9 ps of shift hold at fast and
+13.0 ps of setup, with 134 more cells (route-018). Sign-off's timing on it then passed all 54 slack items:
setup +16.6 ps in function at SS, hold +7.9 ps in function at FF and +20.0 ps in shift at SS.

What is open
------------

- Every figure above is the flow's extraction on builds made outside a release run. The one-port figure on
  sign-off's extraction, the whole sign-off run and release 1.1 have not been made, so one-port power stays
  in signoff/pending with the release figure.
- The top rebuilt on route-018, the view check, the scan and BIST netlist runs and the mutants on the
  changed RTL have not been run.
- The SRAM models' unknown read data no longer checks, in function and BIST, that a unit reads a macro only
  in the cycle after its own read (review row SG1).
- Idle rose from 4.4% to 5.2% of full load, since full load fell and the top's tree ahead of its gates grew.
