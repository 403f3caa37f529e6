Hold buffers of the slice, release 1.2
======================================

The slice's final database of release 1.2 (4e4f319, the release build rel12, runs/signoff_007.rst) holds
2,911 hold buffers, 1,779 of them BUFx2 and 1,132 BUFx4. We ran ``make slice-hold-classes`` on it. Each mode
(func, shift, bist) and corner (slow, fast) is one session of the router's timer on the slice alone, with the
final database, sign-off's parasitics of the corner from the hand-off folder, the slice's own constraints of
the mode and propagated clocks. The six sessions took 12 seconds on 4 threads. Nothing in the flow was
changed.

::

    make slice-hold-classes HOLD_CLASSES_BUILD=<release 1.2 build> ANALYSIS_OUT=<out>
    make slice-hold-classes-bad HOLD_CLASSES_BUILD=<release 1.2 build> ANALYSIS_OUT=<out>

The bad case failed, as it must, on a dump with a line merged into one field (``bist.slow line 5:
unparsed``), on a missing corner (``shift.fast: no dump``) and on a session without hold buffers
(``func.slow: no hold buffers``).

The sessions read the parasitics before the constraints. The port budgets then count from a register that is
chosen on extracted arrivals, as in sign-off. The last section shows what the other order costs.

Classes
-------

Each buffer is classed by the end of its worst hold path over the six scenes. Every worst path was found at
the fast corner, 2,901 in func (bist gives the same paths) and 10 in shift. Arrivals are mid clock arrivals
in ps (halfway between early and late). A path from a port launches at its budget's reference register.
Shared nets and gates are counted on register to register paths only.

========================================  =======  ===========  ============  ========  =========  =========  ===============
class                                     buffers  launch mean  capture mean  reg. to   same leaf  same gate  same gate
                                                   (spread)     (spread)      reg.      net        cell       or its clone
========================================  =======  ===========  ============  ========  =========  =========  ===============
shift paths into scan inputs (SI)         1,426    96.6 (21.2)  99.9 (20.8)   1,418     0          3          78
flop data inputs behind the pins          1,136    97.6 (0.0)   96.8 (16.4)   0         -          -          -
SRAM inputs                               275      94.4 (5.1)   94.5 (4.5)    273       0          0          0
other (flop to flop data and the rest)    74       92.7 (8.1)   97.2 (15.3)   27        0          0          0
========================================  =======  ===========  ============  ========  =========  =========  ===============

No hold buffer lies between two registers on one clock leaf net. The SRAM class ends at the macros' write
data pins (271) and address pins (4), and 47 of the other class end at output ports.

Needs by mode and corner
------------------------

A buffer is needed in a scene when its own worst path there would fall below the margin without it, taken as
the path's slack less the buffer's delay with the wire into it. On a path with several hold buffers the largest
are taken off first while the slack stays at or above the margin, and the rest are needed. At 0 ps:

========================================  ====  ====  =====  =====  ====  ====  =====
class                                     func  func  shift  shift  bist  bist  none
                                          slow  fast  slow   fast   slow  fast
========================================  ====  ====  =====  =====  ====  ====  =====
shift paths into scan inputs (SI)         53    217   57     222    53    217   1,187
flop data inputs behind the pins          445   609   445    609    445   609   441
SRAM inputs                               0     31    0      31     0     31    244
other                                     0     0     0      0      0     0     74
all                                       498   857   502    862    498   857   1,946
========================================  ====  ====  =====  =====  ====  ====  =====

At the flow's repair margin of 8 ps:

========================================  =====  =====  =====  =====  =====  =====  =====
class                                     func   func   shift  shift  bist   bist   none
                                          slow   fast   slow   fast   slow   fast
========================================  =====  =====  =====  =====  =====  =====  =====
shift paths into scan inputs (SI)         159    799    165    805    159    799    575
flop data inputs behind the pins          595    794    595    794    595    794    235
SRAM inputs                               0      89     0      89     0      89     186
other                                     0      5      0      5      0      5      69
all                                       754    1,687  760    1,693  754    1,687  1,065
========================================  =====  =====  =====  =====  =====  =====  =====

The fast corner sets the need, and func and bist need the same buffers. 1,946 buffers (67%) are needed in no
mode and corner at 0 ps, and 1,065 (37%) at 8 ps. The scan inputs hold most of them. Their worst paths through
a buffer have 24.0 ps of slack on average in func at fast, where a buffer gives 10 to 19 ps. The worst path
through any hold buffer has 11.0 ps at fast (``lane_data[218]`` into ``u_input.g_lane[3].data[38]``) and
22.9 ps at slow (shift).

Chain order against the tree
----------------------------

Each chain of the chains file has 1,717 pairs of consecutive flops after the pair from its ``scan_in``. Skew is
the capture flop's mid arrival less the launch flop's, in shift. 'size' is the mean magnitude of the skew.

=====  ======  ==========  ==========  ============  ===============  ========  ==============  =======
chain  corner  other leaf  other gate  other gate    skew min to max  size, ps  pairs with a    hold
                           cell        and clones    ps                         hold buffer     buffers
=====  ======  ==========  ==========  ============  ===============  ========  ==============  =======
0      slow    1,158       1,140       1,027         -27.5 to 25.3    4.7       632             902
1      slow    1,224       1,213       1,112         -18.8 to 18.7    3.7       451             517
0      fast    1,158       1,140       1,027         -18.3 to 19.3    2.8       632             902
1      fast    1,224       1,213       1,112         -12.1 to 14.5    2.1       451             517
=====  ======  ==========  ==========  ============  ===============  ========  ==============  =======

Both chains together at the fast corner:

=========  =====  ==============  ============
skew, ps   pairs  with a buffer   hold buffers
=========  =====  ==============  ============
< -10      67     3               3
-10 to -5  220    73              73
-5 to 0    1,455  275             288
0 to 5     1,405  474             570
5 to 10    220    193             313
>= 10      67     65              172
=========  =====  ==============  ============

Every one of the 1,083 pairs with a hold buffer has its two flops on different leaf nets, and none of the
1,052 pairs that share a leaf net has one. 2,382 of the 3,434 pairs cross a leaf net, so the chain order
does not follow the clock tree. The pair from ``scan_in`` carries 4 buffers in each chain, at a
skew of -1.8 ps (chain 0) and -4.6 ps (chain 1) against the budget's reference register at fast.

Flat timing against sign-off
----------------------------

Release 1.2's flat timing report (``runs/reports/checks/flat_timing.txt``) gives func hold at fast as 7.9 ps for
the flat run, all of it inside a slice, and 3.8 ps in its ``slice`` column. Sign-off of the slice gives
7.9 ps (``hold_slack_func_FF_ns=0.007943``, ``runs/reports/signoff-slice-final.txt``). The 3.8 ps is therefore
not the flat design's figure. It comes from flat timing's session of the slice alone, whose worst path is
another one. The two worst paths are these:

- in flat timing's slice session, ``lane_data[218]`` to ``u_input.g_lane[3].data[38]$_DFF_P_/D`` at 3.8 ps
- in sign-off and in the flat run, ``u_queue.g_entry[14].data[59]$_DFF_P_`` to
  ``u_input.g_lane[1].data[33]$_DFF_P_/SI`` at 7.9 ps

We timed both paths with ``report_checks -path_delay min -format full_clock_expanded`` in func at fast, in
four setups: flat timing's slice session as it stands (constraints read before the parasitics), the same with
the parasitics read first, sign-off's setup (its timer, its exported database and parasitics, and its port
budget procedures sourced before the constraints), and flat timing's flat design. Slack in ps:

=====================  ================  ================  ==============  ===========
path                   slice alone,      slice alone,      sign-off's      flat design
                       constraints       parasitics first  setup
                       first
=====================  ================  ================  ==============  ===========
SI path                7.94              7.94              7.94            7.94
lane_data[218] path    3.81              11.01             9.31            169.3
=====================  ================  ================  ==============  ===========

The SI path agrees in every setup. The port path differs only in where its input delay counts from:

=================================  ========================  =========================  =================
term of the port path, ps          constraints first         parasitics first           sign-off's setup
=================================  ========================  =========================  =================
reference register                 u_input.g_lane[2]         u_queue.g_entry[8]         u_queue.ready_q[6]
                                   .data[27]                 .data[12]
reference clock, early             82.98                     90.19                      88.55
port to D, with 2 hold buffers     36.85                     36.85                      36.85
capture clock, late                101.30                    101.30                     101.37
uncertainty and library hold       8.00 + 6.72               8.00 + 6.72                8.00 + 6.72
slack                              3.81                      11.01                      9.31
=================================  ========================  =========================  =================

The constraints choose the reference register as the one nearest the mean clock arrival when they are read.
Flat timing's level session (``read_level_design``) reads them before the parasitics. The mean was then 65.2 ps
and ``u_input.g_lane[2].data[27]`` sat on it. With the parasitics read, the mean is 97.6 ps and that register
is at 91.2 ps, 6.4 ps early, so the hold of the slice's inputs reads about 5.5 ps short of sign-off's. Read in
sign-off's order, the router's timer picks ``u_queue.g_entry[8].data[12]``, also at 97.6 ps, which arrives
early 1.6 ps later than sign-off's ``u_queue.ready_q[6]``. That leaves 1.7 ps between the two timers on port
paths.

The terms named for the assembled block do differ on the SI path, but they cancel:

=====================================  ====================  =======================
SI path, ps                            sign-off, slice       flat design
=====================================  ====================  =======================
clock at the slice's clk, early/late   port, slew 13.5/15.3  234.89/268.92, slew 12.4
launch clock, early                    93.16                 323.65
data at SI                             127.29                357.77
capture clock, late                    111.73                375.06
clock reconvergence pessimism          -9.29                 -42.13
uncertainty and library hold           8.00 + 8.91           8.00 + 8.91
slack                                  7.94                  7.94
=====================================  ====================  =======================

In the flat design the top's tree and the slice's root gate (``u_slice_clock_control.g_root[1]``) give
34.0 ps between early and late at ``u_slice1/clk`` under the 5% derates. Both flops hang below that pin, so
the pessimism removal takes back all of it, with 8.1 ps of the slice's own common tree. The slice alone takes
back 9.3 ps, from its port's driving cell (BUFx2) to the same split point. The lower clock slew at the pin
(12.4 against 13.5 ps) shortens the slice's first buffer by 0.4 to 0.5 ps on both sides. The parasitics are the same
file in both. In the flat design the port path starts at the top's ``u_request_spine.g_lane[3].lane_data_q[38]``
and has 169.3 ps of hold slack.

The hand-off documents should quote sign-off's 7.9 ps as the slice's hold slack against its own constraints,
which is what a user of the slice's views relies on. Flat timing's flat run, 7.9 ps inside the slices and 8.1 ps
in the top, is the figure for the assembled block. Flat timing's ``slice`` column of 3.8 ps should not be
quoted until its level session reads the parasitics before the constraints. Flat timing's flat design and the
top session of ``make clock-offsets`` read them in the same order, so their port budgets carry the same kind
of error, which was not measured here.

Not measured
------------

- The needs are estimates. No buffer was removed and the design timed again, so the changed load on the
  driver and the rerouted wire are not in them.
- The typical corner was not timed. The classes come from the router's timer, which agreed with sign-off's
  on the SI path and read port paths 1.7 ps higher, as shown above.
- Only one port path was timed in the flat design. The 169.3 ps there says nothing yet of the other
  1,135 buffers behind the slice's pins.
- Release 1.3 was not run. Its report can be set beside this one with ``HOLD_CLASSES_COMPARE`` pointing at
  this run's ``figures.json``.
