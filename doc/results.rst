KINDERSLEY-TLB results
======================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half in ASAP7
at 1.1 GHz. The top holds eight ``tlb_slice`` partitions with the 40 SRAM
macros, and the chip places two copies of the block.

Release run
-----------

Unless a table says otherwise, every figure below comes from the release
run, which is ``make signoff BUILD=build SIGNOFF_FLAGS=--record`` from a clean
checkout of the release commit. The release commit is 4e4f319 (release 1.2,
runs/signoff_007.rst). The run synthesizes both levels from their RTL, builds
them to GDS, runs one whole sign-off of the slice and then of the top, and
then the project's own checks on the same layouts. It took 92 minutes on 15
cores. The slice came out as the layout of run route-018, as in release 1.1,
and the top as that of run top-055. ``signoff run --release`` then ran on each
level, in a folder of its own on the same build.

.. table:: Runs of the release

   ===================  ================================================  =================================
   run                  command                                           verdict
   ===================  ================================================  =================================
   slice sign-off       ``signoff run signoff/tlb_slice.toml``            SIGNOFF PASS, 28 checks passed
   top sign-off         ``signoff run signoff/kindersley_tlb.toml``       SIGNOFF PASS, 29 checks passed
   project checks       the checks that ``make signoff`` runs after them  one failed, given below
   slice, release bars  ``signoff run --release`` on the same build       SIGNOFF PASS, 29 checks passed
   top, release bars    ``signoff run --release`` on the same build       SIGNOFF PASS, 30 checks passed
   ===================  ================================================  =================================

Both sign-off runs passed, but the block is not signed off, because one of
the project's checks failed in the same run. ``make check-views`` times the
top's slow timing view alone, in a shell of the top's ports, and compares the
worst slack of each port group with flat timing. For the outputs in shift the
view reads a setup slack of 4808.40 ps and flat timing 4810.50 ps, which is
2.10 ps apart against a tolerance of 2 ps. The worst flat path runs from the
top's chain end ``u_invalidate_control.data_q[45]`` to ``scan_out[1]``. The
other 27 comparisons agree within 1.00 ps.

The view reads less slack than flat timing, so it errs on the safe side, but
the check stays open. The slice's views are now written from the same
parasitics that flat timing links, and the remaining gap is the model
writer's: its latest clock-to-output arcs stand 3.03 to 3.07 ps above the
timing session that writes them at the two longest scan outputs, at every load
point, while its earliest arcs match (runs/view_writer_001.rst). ``make
check-views-session``, added after the run and run on its build, times what the
writer reads, the top's netlist and parasitics on the slice's view, against
flat timing and agrees within 0.25 ps in every port group.

The other steps of the run passed: the hand-off views, scan shift, clock
gating, SRAM enables, the invalidate broadcast check, the runs of the slice's
mutants, memory BIST on the netlists, workload power, the static drop at 1.25
times full load, the drop map, flat timing, the design figures, the four-state
reset check and the protocol models. Each of the bad inputs of the scan,
gating, SRAM enable, broadcast and BIST checks was rejected. ``make signoff``
ended with exit code 2.

SRAM figures are estimates. The kit's SRAM macros have typical-only abstract
views with no layout, so their power, and every drop figure that draws on it,
rests on those views or on the specification's per-macro figures.

Timing
------

Sign-off times each level alone in func, shift and bist at the slow, typical
and fast corners, the top with the slices' timing views in place of their
netlists. ``make flat-timing`` links the final netlists of both levels flat,
with each slice's parasitics from sign-off's extraction, and times the same
modes at the slow and fast corners. Each figure is the worst slack of its
mode and corner, and every limit is 0.

.. table:: Worst setup and hold slack (ps), sign-off slack item of each level and ``make flat-timing``, release run

   =====  =======  ===========  ==========  =========  ========  ==========  =============
   mode   corner   slice setup  slice hold  top setup  top hold  flat setup  flat hold
   =====  =======  ===========  ==========  =========  ========  ==========  =============
   func   slow     16.6         20.0        13.3       27.2      1.8         19.9
   func   typical  70.1         13.1        126.2      16.3      not run     not run
   func   fast     87.9         7.9         186.2      8.1       197.5       7.9
   shift  slow     4647.6       20.0        4812.4     27.2      4766.6      19.9
   shift  typical  4724.2       13.1        5142.7     16.3      not run     not run
   shift  fast     4765.1       7.9         5331.8     8.1       5297.5      7.9
   bist   slow     16.6         20.0        13.3       27.2      1.8         19.9
   bist   typical  70.1         13.1        126.2      16.3      not run     not run
   bist   fast     87.9         7.9         186.2      8.1       197.5       7.9
   =====  =======  ===========  ==========  =========  ========  ==========  =============

Both levels meet setup and hold in every mode and corner at sign-off, and so
does flat timing. The worst flat setup path, +1.8 ps in func and bist at the
slow corner, runs from the input ``lk2_req_data[34]`` to
``u_port_input2.g_entry[0].slice_q[2]``; the top timed alone reads +9.4 ps as
its worst setup in the same flat report, and sign-off's top +13.3 ps. The
input launches at the clock pin of its budget's reference register, the
register nearest the mean arrival. Flat timing's lies behind
``u_fill_router``'s route gate, with its clock at 582.6 ps under the late
derate, the top's own behind a gate of ``u_port_output3``, at 575.0 ps, so flat
timing launches the input 7.5 ps later; the data path and the capture clock are the
same to the hundredth (runs/signoff_007.rst).

The worst flat hold is 7.9 ps at the fast corner in every mode, on a shift
step inside each slice, from ``u_queue.g_entry[14].data[59]`` to the scan
input of ``u_input.g_lane[1].data[33]``, as in the slice's sign-off. Release
1.1's worst flat hold, 3.3 ps on a lookup input of the top, is gone.

The port budgets count from the mean clock arrival at the registers, and flat
timing takes that mean over the slices' registers as well. The top's clock
plan puts the top's flops on the slices' registers (KINDERSLEY-TLB plan,
section Top clock tree), and the flat mean now equals the top's own within
0.2 ps at the slow corner for ``core_clk`` (530.6 against 530.8 ps), where
release 1.1 had 35.3 ps between them.

.. table:: Mean clock arrival for the port budgets, flat and each level alone (ps), ``make flat-timing``, release run

   =====  ======  ============  =============  =============  =============
   mode   corner  clock         flat           slice          top
   =====  ======  ============  =============  =============  =============
   func   slow    ``core_clk``  530.6          171.8          530.8
   func   slow    ``reg_clk``   145.3                         145.3
   func   fast    ``core_clk``  342.1          97.6           348.0
   func   fast    ``reg_clk``   83.5                          83.5
   shift  slow    ``test_clk``  588.6          171.8          588.5
   shift  fast    ``test_clk``  377.3          97.6           382.4
   =====  ======  ============  =============  =============  =============

Clock arrival
~~~~~~~~~~~~~

The insertion delay is the clock arrival at the flops from the level's clock
port, timed in func on the final database with its parasitics at the slow and
fast corners. The flat rows count from the top's clock port to every flop of
the block. The worst skew is the timer's, between related registers, with
uncertainty and CRPR included.

.. table:: Clock insertion delay at the flops in func (ps), ``make design-figures``, release run

   ==================  ======  ============  =============  =============  =============  =============  =============
   level               corner  clock         flops          earliest       latest         spread         worst skew
   ==================  ======  ============  =============  =============  =============  =============  =============
   ``tlb_slice``       slow    ``core_clk``  3,436          138.6          209.1          70.5           173.0
   ``tlb_slice``       fast    ``core_clk``  3,436          79.9           120.2          40.3           108.6
   ``kindersley_tlb``  slow    ``core_clk``  3,977          475.0          585.9          110.9          266.6
   ``kindersley_tlb``  slow    ``reg_clk``   78             126.9          168.5          41.6           266.6
   ``kindersley_tlb``  fast    ``core_clk``  3,977          308.1          385.2          77.1           175.1
   ``kindersley_tlb``  fast    ``reg_clk``   78             73.3           101.0          27.8           175.1
   flat                slow    ``core_clk``  31,465         469.8          596.0          126.2          266.6
   flat                slow    ``reg_clk``   78             126.9          168.5          41.6           266.6
   flat                fast    ``core_clk``  31,465         304.5          385.2          80.7           175.1
   flat                fast    ``reg_clk``   78             73.3           101.0          27.8           175.1
   ==================  ======  ============  =============  =============  =============  =============  =============

Sign-off's clocks item gives the mean arrival at each level's registers, from
which the port budgets count, at every corner. Its port skew is the largest
distance of a port register's arrival from that mean over every mode and
corner (figure ``port_skew_ns``). The clock skew, latency and slew columns are
its figures ``clock_skew_ns``, ``clock_latency_ns`` and ``clock_slew_ps``.

.. table:: Mean clock arrival at the registers (ps), sign-off clocks item, release run

   ==================  ============  ==========  =============  =============  =============
   level               clock         modes       SS             TT             FF
   ==================  ============  ==========  =============  =============  =============
   ``tlb_slice``       ``core_clk``  func, bist  171.7          124.0          97.6
   ``tlb_slice``       ``test_clk``  shift       171.7          124.0          97.6
   ``kindersley_tlb``  ``core_clk``  func, bist  530.7          414.3          348.0
   ``kindersley_tlb``  ``reg_clk``   func, bist  145.3          105.7          83.6
   ``kindersley_tlb``  ``test_clk``  shift       588.5          457.6          382.4
   ==================  ============  ==========  =============  =============  =============

.. table:: Clock figures of sign-off's clocks item, release run

   ==================  ==============  ==============  =============  ===============
   level               port skew (ps)  tree skew (ps)  latency (ps)   clock slew (ps)
   ==================  ==============  ==============  =============  ===============
   ``tlb_slice``       20.8            38.7            171.7          43.2
   ``kindersley_tlb``  47.5            60.1            588.5          41.7
   ==================  ==============  ==============  =============  ===============

The top's port skew of 47.5 ps is that of shift at the fast corner, at
``u_reg_port_sync.ack_q`` on ``test_clk``, against a limit of 500 ps in that
mode. In func and bist its port registers lie at most 16.1 ps from the mean on
``core_clk``, against 45.45 ps, and 9.8 ps on ``reg_clk``, against 500 ps.

Workload power
--------------

The testbench has three workloads of its own. In the sustained workload all
four lookup ports take a request and return a response on every edge. In the
one-port workload port 0 runs at that rate and the other three are idle. In
the idle workload every port is ready and no request is valid.

``make power-workloads`` runs each workload on the final netlists of both
levels with the kit's cell models and zero delay, and dumps the activity in a
window of 1,000 clock edges once the load has settled. Power is then computed
at the typical corner in func, on the two levels' netlists linked flat, with
the top's constraints and each slice's parasitics from sign-off's extraction.
The SRAMs are left out, so these are standard-cell figures. Glitch power is
not counted, because the activity comes from a zero-delay run.

The specification sets the idle and the one-port power as shares of full load,
which is the sustained workload (KINDERSLEY-TLB specification, section Power
targets). A share over its limit fails the report, and the miss then stands in
``signoff/pending``. In the release run the one-port workload draws 36.8% of
full load and the idle workload 4.3%, so both meet their limits. Release 1.1
read 37.2% and 4.7%, and release 1.0 missed the one-port limit at 40.9% (21.22
of 51.91 mW).

.. table:: Standard-cell power of the workloads (mW), ``make power-workloads``, release run

   ====================  =============  =============  =============  =============  =============  ===========  =============
   workload              internal       switching      leakage        total          of full load   limit        verdict
   ====================  =============  =============  =============  =============  =============  ===========  =============
   four ports sustained  24.23          23.48          0.466          48.17          100.0%
   one port              8.50           8.76           0.492          17.75          36.8%          at most 40%  met
   idle                  0.73           0.82           0.522          2.08           4.3%           at most 15%  met
   ====================  =============  =============  =============  =============  =============  ===========  =============

The report also splits each workload by level and by the kind of cell. The
clock tree is traced from the clock ports of each level through buffers,
inverters and the clock selects, and its cells count as ahead of the gates
until the trace passes a clock gate. The slices' own tree ahead of their gates
still runs behind the top's root gate of each slice. Hold buffers are those
that the hold repair added (named holdN), and repair buffers and inverters are
those that the other repairs and the tree builder added, with the port buffers
that the ECO gives back to the top's input pins and the buffers at the top's
scan inputs. Logic is every other cell. The eight slices are summed.

Clock gates are every clock gate cell, from the RTL or copied by the tree
builder. Each SRAM of a slice is clocked through a gate of its own in its
wrapper, enabled by the macro's chip enable, so the slices' row counts five
such gates a slice among its 222 (see Design figures).

.. table:: Standard-cell power by level and cell kind (mW), ``make power-workloads``, release run

   ======  =============================  =============  =============  =============  =============
   level   kind                           cells          sustained      one port       idle
   ======  =============================  =============  =============  =============  =============
   slices  clock tree ahead of the gates  440            5.277          3.299          0.002
   slices  clock gates                    1,776          2.706          1.051          0.010
   slices  clock tree behind the gates    368            0.370          0.157          0.002
   slices  flops                          27,488         8.032          2.520          0.087
   slices  hold buffers                   23,288         3.120          0.764          0.042
   slices  repair buffers and inverters   23,544         4.799          1.532          0.089
   slices  logic                          135,856        7.545          2.450          0.223
   slices  all                            212,760        31.849         11.772         0.455
   top     clock tree ahead of the gates  87             1.146          1.146          1.146
   top     clock gates                    277            0.799          0.372          0.133
   top     clock tree behind the gates    37             0.117          0.043          0.000
   top     flops                          4,055          3.449          1.223          0.260
   top     hold buffers                   2,637          0.353          0.042          0.004
   top     repair buffers and inverters   14,805         9.088          2.694          0.062
   top     logic                          7,129          1.369          0.458          0.016
   top     all                            29,027         16.321         5.978          1.622
   both    all                            241,787        48.171         17.750         2.077
   ======  =============================  =============  =============  =============  =============

Static drop at full load
------------------------

Each level's drop is the static drop of sign-off's ir item at the power of its
own run of the sustained workload, at the typical corner, with ideal supplies
at the feed points. The slice is fed over its M6 supply pins. The top is fed
at the points where its bump pads cover the M9 straps, and each slice draws
its own run's power at the slice's pins. Sign-off takes the SRAMs' power from
their Liberty views. ``make ir-report`` also estimates the SRAMs from the
specification's figure per macro when enabled every cycle (KINDERSLEY-TLB
specification, section Power grid and IR drop), scaled by each macro's enable
rate in the same workload, as a check on the first. The tables hold sign-off's
figures.

.. table:: Power of the sustained workload that each drop analysis draws (mW), sign-off power item, release run

   ==================  ===================  ===========  ======  =========================================
   level               source               whole level  macros  macros are
   ==================  ===================  ===========  ======  =========================================
   ``tlb_slice``       sign-off power item  12.26        8.34    the five SRAMs (estimate)
   ``kindersley_tlb``  sign-off power item  110.30       98.05   the eight slices at their own run's power
   ==================  ===================  ===========  ======  =========================================

.. table:: Static drop at full load, sign-off ir item, release run

   ==================  ====================  ====  ======  =======  ============  ==================================================
   level               fed at                rail  drop %  drop mV  limit         worst point (um)
   ==================  ====================  ====  ======  =======  ============  ==================================================
   ``tlb_slice``       its M6 supply pins    VDD   0.20    1.37     at most 0.8%  ``clkbuf_leaf_28_clk`` at (94.824, 92.61)
   ``tlb_slice``       its M6 supply pins    VSS   0.41    2.90     at most 0.8%  ``clkbuf_0_clk`` at (85.104, 106.92)
   ``kindersley_tlb``  the bump feed points  VDD   0.77    5.36     at most 1.6%  ``u_slice5`` at (275.616, 235.17)
   ``kindersley_tlb``  the bump feed points  VSS   0.83    5.82     at most 1.6%  ``u_slice5`` at (275.616, 235.17)
   ==================  ====================  ====  ======  =======  ============  ==================================================

The two levels' drops add, since the slices' supply pins sit on the top's
grid. A static drop also scales with the current, so at 1.25 times full load
each level's drop grows by that factor. ``make ir-report`` adds the levels'
figures of the sign-off runs and scales the sum, which is what the
specification's limit per rail holds at 1.25 times the sustained workload's
power (KINDERSLEY-TLB specification, section Power grid and IR drop). Each
level's own limit is its share of that limit at full load, so when both levels
meet their own limits the sum stays within it.

Both levels meet their own limits in the release run. ``make ir-report`` in
the same run gives both levels added at 1.25 times full load as 1.20%
(8.42 mV) on VDD and 1.56% (10.90 mV) on VSS against 3%.

Its estimate of the 40 SRAMs reads 68.0 mW, at enable rates of 0.25 to 0.50.
Release 1.1's run read 168.0 mW, before the report counted each rate against
every edge of its window (runs/signoff_006.rst). The drop figures above are
sign-off's and do not draw on this estimate.

The limit covers the path from the feed points to the cells. The package, the
bumps and the chip's own grid must hold their drop outside it.

.. figure:: images/kindersley_tlb_drop.png
   :alt: VDD drop and VSS rise of the top over the die, with the slice outlines

   Static drop of the top at full load, ``make drop-map`` on the voltage files
   of the top's sign-off ir item, release run. The upper panel is the VDD drop
   and the lower the VSS rise, in mV on one colour scale, over the die with
   north at the top. The worst point of each rail is ringed.

The picture shows every cell of the top at its own place. The top's analysis
sees each slice at one point only, which is drawn as a square at the slice's
centre. The slice's own drop over its cells is that of the slice's run in the
table above, and adds to it.

Scan and BIST on the final netlists
-----------------------------------

Scan is full. The chains are stitched by the flow, two in each slice and two
in the top's own flops, and the top's two are ordered by clock branch after
the clock tree. The shift simulation runs the final netlists with
the kit's cell models. ``make scan-shift-levels`` shifts a pattern into every
chain on ``test_clk`` at 100 MHz in the shift mode, and passes a chain only
when its output gives the pattern back after exactly its length. It runs once
on the slice's netlist alone and once on the top's netlist with the slices'
netlists in place. Each scan flop passes its inverted output along the chain,
so a chain of odd length returns the complement of its pattern.

.. table:: Scan shift runs, ``make scan-shift-levels``, release run

   =========================  ======  ===================  ==========================
   netlists                   chains  ``test_clk`` cycles  verdict
   =========================  ======  ===================  ==========================
   top with its eight slices  18      14,196               pass, 18 of 18 chains
   slice alone                2       12,026               pass, 2 of 2 chains
   =========================  ======  ===================  ==========================

.. table:: Scan chains, ``make scan-shift-levels``, release run

   ===============  ============  ===============  =============  ===============  =============  =============
   chain            flops of      input            flops          output inverted  errors         result
   ===============  ============  ===============  =============  ===============  =============  =============
   0                top           ``scan_in[0]``   2,027          yes              0              pass
   1                top           ``scan_in[1]``   2,028          no               0              pass
   2                ``u_slice0``  ``scan_in[2]``   1,718          no               0              pass
   3                ``u_slice0``  ``scan_in[3]``   1,718          no               0              pass
   4                ``u_slice1``  ``scan_in[4]``   1,718          no               0              pass
   5                ``u_slice1``  ``scan_in[5]``   1,718          no               0              pass
   6                ``u_slice2``  ``scan_in[6]``   1,718          no               0              pass
   7                ``u_slice2``  ``scan_in[7]``   1,718          no               0              pass
   8                ``u_slice3``  ``scan_in[8]``   1,718          no               0              pass
   9                ``u_slice3``  ``scan_in[9]``   1,718          no               0              pass
   10               ``u_slice4``  ``scan_in[10]``  1,718          no               0              pass
   11               ``u_slice4``  ``scan_in[11]``  1,718          no               0              pass
   12               ``u_slice5``  ``scan_in[12]``  1,718          no               0              pass
   13               ``u_slice5``  ``scan_in[13]``  1,718          no               0              pass
   14               ``u_slice6``  ``scan_in[14]``  1,718          no               0              pass
   15               ``u_slice6``  ``scan_in[15]``  1,718          no               0              pass
   16               ``u_slice7``  ``scan_in[16]``  1,718          no               0              pass
   17               ``u_slice7``  ``scan_in[17]``  1,718          no               0              pass
   0 (slice alone)  slice         ``scan_in[0]``   1,718          no               0              pass
   1 (slice alone)  slice         ``scan_in[1]``   1,718          no               0              pass
   ===============  ============  ===============  =============  ===============  =============  =============

``make bist-netlist`` runs memory BIST on the same netlists at the core clock,
with the testbench's behavioural models of the two SRAM macros. BIST is driven
through the register port (KINDERSLEY-TLB integration notes, section Memory
BIST). The clean run must end with every slice done and none failing, the
south row of slices first and then the north row. A second run holds one read
bit of one SRAM stuck at 0 and must fail that slice alone. Both runs also
count the macros enabled at once and hold them to the sustained workload's
count.

.. table:: Memory BIST on the final netlists, ``make bist-netlist``, release run

   ===========================================  =============  =============  =============  =======================================  =============
   run                                          array clear    BIST cycles    BIST_STATUS    expected                                 verdict
   ===========================================  =============  =============  =============  =======================================  =============
   clean                                        728            11,725         0x000000ff     every slice done, none failing           pass
   read bit 17 of bank 2 of slice 5 stuck at 0  728            11,725         0x000020ff     every slice done, slice 5 alone failing  pass
   ===========================================  =============  =============  =============  =======================================  =============

The array clear counts core cycles from the release of reset until STATUS reads
the clear done. The BIST cycles count from the start write until BIST_CTRL
reads 0.

.. table:: Core cycles after the start write in which a slice has a macro enabled, clean run, ``make bist-netlist``, release run

   ============  =============  =============
   slice         first          last
   ============  =============  =============
   ``u_slice0``  35             5,794
   ``u_slice1``  35             5,794
   ``u_slice2``  35             5,794
   ``u_slice3``  35             5,794
   ``u_slice4``  5,801          11,560
   ``u_slice5``  5,801          11,560
   ``u_slice6``  5,801          11,560
   ``u_slice7``  5,801          11,560
   ============  =============  =============

.. table:: Macros enabled at once, ``make bist-netlist``, release run

   ============================================  =============
   count                                         clean run
   ============================================  =============
   most macros in one cycle after the reset      16
   the same in the sustained workload            18
   most macros of one slice at once during BIST  2
   most slices at once during BIST               4
   ============================================  =============

``make xcheck`` runs the RTL in the four-state simulator with every input known
from time 0 and all state unknown. Once each reset has been held for two
edges of its clock, no control output may be unknown (the lookup readies and
response valids, ``miss_valid``, ``fill_ready``, ``inv_ready``, ``inv_done``
and ``reg_ack``), nor any response or miss data while its valid is asserted.
The run then makes lookups on every port, serves the misses with fills and
reads registers. This check runs on the RTL, not on the netlists. The
testbench prints a line for every unknown output it sees and fails on any, so
its pass in the release run means that none was seen. The log of the run holds
the verdict line only.

.. table:: Four-state reset check, ``make xcheck``, release run

   ===================================  =============
   item                                 result
   ===================================  =============
   unknown control outputs after reset  none
   verdict                              ``PASS xcheck``
   ===================================  =============

Design figures
--------------

``make gating-report`` reads the final netlists of both levels and traces each
flop's clock back to a clock gate. The specification asks for every slice to
have a gate at the top that stops it as a whole, and for the share of flops
behind gates to reach its target (KINDERSLEY-TLB specification, section
Clocking and clock gating). The gates in the SRAM wrappers clock only their
macros, so they add nothing to these counts.

.. table:: Flops behind clock gates, ``make gating-report``, release run

   ======================================  =============  =============  =============  ============
   flops                                   count          behind a gate  share          target
   ======================================  =============  =============  =============  ============
   slice, behind its own gates             3,436          3,359          97.8%
   slice, its own gates and the root gate  3,436          3,436          100.0%         at least 95%
   top's own                               4,055          3,887          95.9%
   whole block, root gates included        31,543         31,375         99.5%          at least 95%
   slices with a root gate at the top      8              8                             every slice
   ======================================  =============  =============  =============  ============

``make sram-enables`` binds a monitor into every macro of the RTL and runs the
idle and sustained workloads. An enabled cycle counts as an access when it
writes, or when its read is taken on the next edge by the unit that asked for
it. No SRAM may be enabled in a cycle without an access.

.. table:: SRAM enables in the testbench's workloads on the RTL, ``make sram-enables``, release run

   =========  =============  ===================  =================  =============  =========================
   run        cycles         most macros a cycle  most in one slice  most slices    enabled without an access
   =========  =============  ===================  =================  =============  =========================
   idle       3,255          16                   2                  8              0
   sustained  3,295          18                   4                  8              0
   =========  =============  ===================  =================  =============  =========================

``make design-figures`` counts cells from each level's final database, where
cells are the instances with signal pins (taps, fillers and decaps left out).
The top's figures are its own cells without the slices, and the block counts
the eight slices once each. Utilization is the cells, taps and macros over the
core. Sign-off's placement item gives the same ratio from its own reading of
the final layout. The top's macros are its eight slices, and the block's are
its 40 SRAMs.

The slice's 222 clock gates are its 43 gates from the RTL and 179 copies of
them that the tree builder made (named ``clone_N``). Five of the 43 are new
since release 1.0, one in each SRAM wrapper, and release 1.0 had 38 gates from
the RTL and 131 copies, 169 in all. The top has 91 gates from the RTL, as
before, and 277 in all with the tree builder's 186 copies (338 and 247 in
release 1.1).

.. table:: Cells, SLVT share and utilization, ``make design-figures`` and the sign-off placement item, release run

   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   level               cells          flops          clock gates    macros         SLVT %         limit        utilization %  sign-off utilization %
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   ``tlb_slice``       26,595         3,436          222            5              4.1            at most 25%  56.3           56.33
   ``kindersley_tlb``  29,027         4,055          277            8              1.3            at most 25%  77.3           77.31
   block               241,787        31,543         2,053          40             3.7            at most 25%
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================

What these results leave out
----------------------------

Every figure comes from the release run or from the runs of the release bars
on its build, except the figures of releases 1.0 and 1.1 given for comparison
and the session check, which was added after the run and ran on its build.
The check of the top's timing view against flat timing failed in the release
run on the shift outputs, by 2.10 ps against a tolerance of 2 ps, and stays
open (see Release run). Everything that sign-off and the project's checks leave
unchecked is listed in the KINDERSLEY-TLB integration notes, section What was
not checked.
