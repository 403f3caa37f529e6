KINDERSLEY-TLB results
======================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half in ASAP7
at 1.1 GHz. The top holds eight ``tlb_slice`` partitions with the 40 SRAM
macros, and the chip places two copies of the block.

Release run
-----------

Unless a table says otherwise, every figure below comes from the release
run, which is ``make signoff BUILD=build SIGNOFF_FLAGS=--record`` from a clean
checkout of the release commit. The release commit is e6d0b6a. The run
synthesizes both levels from their RTL, builds them to GDS, runs one whole
sign-off of the slice and then of the top, and then the project's own checks
on the same layouts. It took 85 minutes on 15 cores. The slice came out as the
layout of run route-008 and the top as that of run top-047.
``signoff run --release`` then ran on each level, in a folder of its own on
the same build.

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
the project's checks failed in the same run. ``make power-workloads`` gave
one-port power at 40.9% of full load (21.22 of 51.91 mW), against at most
40%. In the run itself the report also failed on 18 scan input buffers of the
top, for which its script had no kind of cell. The script was fixed after the
release commit (2d0ac0b) and ``make power-workloads`` was run again on the
same build. It gave the same totals and failed on the one-port share alone,
and the power tables below come from that rerun.

The other steps of the run passed: the hand-off views and their check against
flat timing, scan shift, clock gating, SRAM enables, the invalidate broadcast
check, the runs of the slice's mutants, memory BIST on the netlists, the
static drop at 1.25 times full load, the drop map, flat timing, the design
figures, the four-state reset check and the protocol models. Each of the bad
inputs of the scan, gating, SRAM enable, broadcast and BIST checks was
rejected. ``make signoff`` ended with exit code 2.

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
   func   slow     27.4         22.6        16.6       26.2      30.2        22.6
   func   typical  75.2         14.6        131.1      15.2      not run     not run
   func   fast     89.9         8.1         189.0      7.8       192.0       7.8
   shift  slow     4662.3       18.5        4916.6     26.2      4877.6      22.6
   shift  typical  4746.5       13.3        5224.7     15.2      not run     not run
   shift  fast     4780.0       8.1         5396.2     7.8       5379.5      7.8
   bist   slow     27.4         22.6        16.6       26.2      30.2        22.6
   bist   typical  75.2         14.6        131.1      15.2      not run     not run
   bist   fast     89.9         8.1         189.0      7.8       192.0       7.8
   =====  =======  ===========  ==========  =========  ========  ==========  =============

Both levels meet setup and hold in every mode and corner at sign-off, and so
does flat timing. The worst flat setup path is a port path of the top, from
``lk3_req_data[44]`` to ``u_port_input3.g_entry[0].slice_q[3]``, in func and
bist at the slow corner.

The worst flat hold is 7.8 ps at the fast corner in every mode, on a shift
step between two flops of the top, from ``u_port_output3.g_entry[0].entry_q[9]``
to the scan input of ``u_port_output3.g_entry[1].entry_q[44]``. The top timed
alone gives the same 7.8 ps there. The port budgets count from the mean clock
arrival at the registers, and flat timing takes that mean over the slices'
registers as well, so its mean differs from the top's own, to which the chip
balances its tree through the hand-off constraints. The flat mean is 13.5 ps
(slow) and 8.7 ps (fast) earlier than the top's own for ``core_clk``, and
13.7 ps and 8.4 ps earlier for ``test_clk``, and flat timing launches every
input that much earlier. The top's ECO therefore repairs the hold of its
clocked inputs against an estimate of the flat mean (runs/top_005.rst).

.. table:: Mean clock arrival for the port budgets, flat and each level alone (ps), ``make flat-timing``, release run

   =====  ======  ============  =============  =============  =============
   mode   corner  clock         flat           slice          top
   =====  ======  ============  =============  =============  =============
   func   slow    ``core_clk``  488.3          175.1          501.8
   func   slow    ``reg_clk``   142.3                         142.3
   func   fast    ``core_clk``  311.2          100.0          319.9
   func   fast    ``reg_clk``   81.3                          81.3
   shift  slow    ``test_clk``  557.3          175.1          571.0
   shift  fast    ``test_clk``  352.6          100.0          361.0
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
   ``tlb_slice``       slow    ``core_clk``  3,436          145.0          207.0          62.0           163.0
   ``tlb_slice``       fast    ``core_clk``  3,436          81.3           117.1          35.8           107.5
   ``kindersley_tlb``  slow    ``core_clk``  3,977          450.4          558.7          108.4          274.9
   ``kindersley_tlb``  slow    ``reg_clk``   78             121.0          166.5          45.5           274.9
   ``kindersley_tlb``  fast    ``core_clk``  3,977          285.7          353.1          67.5           182.4
   ``kindersley_tlb``  fast    ``reg_clk``   78             68.8           99.7           30.9           182.4
   flat                slow    ``core_clk``  31,465         419.9          558.7          138.8          274.9
   flat                slow    ``reg_clk``   78             121.0          166.5          45.5           274.9
   flat                fast    ``core_clk``  31,465         263.1          353.1          90.1           182.4
   flat                fast    ``reg_clk``   78             68.8           99.7           30.9           182.4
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
   ``tlb_slice``       ``core_clk``  func, bist  175.2          126.9          100.0
   ``tlb_slice``       ``test_clk``  shift       175.2          126.9          100.0
   ``kindersley_tlb``  ``core_clk``  func, bist  501.8          385.8          319.9
   ``kindersley_tlb``  ``reg_clk``   func, bist  142.3          103.2          81.3
   ``kindersley_tlb``  ``test_clk``  shift       571.1          437.7          361.0
   ==================  ============  ==========  =============  =============  =============

.. table:: Clock figures of sign-off's clocks item, release run

   ==================  ==============  ==============  =============  ===============
   level               port skew (ps)  tree skew (ps)  latency (ps)   clock slew (ps)
   ==================  ==============  ==============  =============  ===============
   ``tlb_slice``       15.5            29.7            175.2          40.2
   ``kindersley_tlb``  23.7            36.5            571.1          41.9
   ==================  ==============  ==============  =============  ===============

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
``signoff/pending``. In the release run the one-port workload draws 40.9% of
full load, so the report fails on it. The tables of this section come from
the rerun of ``make power-workloads`` on the release run's build (see Release
run), which reused that run's power runs.

.. table:: Standard-cell power of the workloads (mW), ``make power-workloads`` rerun on the release run's build

   ====================  =============  =============  =============  =============  =============  ===========  =============
   workload              internal       switching      leakage        total          of full load   limit        verdict
   ====================  =============  =============  =============  =============  =============  ===========  =============
   four ports sustained  25.82          25.69          0.396          51.91          100.0%
   one port              10.17          10.63          0.425          21.22          40.9%          at most 40%  missed
   idle                  0.90           0.96           0.454          2.31           4.5%           at most 15%  met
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

.. table:: Standard-cell power by level and cell kind (mW), ``make power-workloads`` rerun on the release run's build

   ======  =============================  =============  =============  =============  =============
   level   kind                           cells          sustained      one port       idle
   ======  =============================  =============  =============  =============  =============
   slices  clock tree ahead of the gates  392            5.308          3.981          0.002
   slices  clock gates                    1,352          2.135          0.978          0.008
   slices  clock tree behind the gates    1,328          0.794          0.190          0.006
   slices  flops                          27,488         8.293          2.715          0.084
   slices  hold buffers                   22,560         2.899          0.707          0.038
   slices  repair buffers and inverters   23,120         5.550          1.723          0.065
   slices  logic                          133,808        10.351         4.531          0.185
   slices  all                            210,048        35.329         14.826         0.388
   top     clock tree ahead of the gates  119            1.423          1.423          1.423
   top     clock gates                    340            0.892          0.405          0.156
   top     clock tree behind the gates    53             0.068          0.047          0.000
   top     flops                          4,055          3.443          1.220          0.262
   top     hold buffers                   3,201          0.374          0.084          0.005
   top     repair buffers and inverters   14,749         9.061          2.773          0.060
   top     logic                          7,176          1.316          0.446          0.016
   top     all                            29,693         16.578         6.398          1.922
   both    all                            239,741        51.907         21.224         2.310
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
   ``tlb_slice``       sign-off power item  19.75        15.51   the five SRAMs (estimate)
   ``kindersley_tlb``  sign-off power item  170.48       158.03  the eight slices at their own run's power
   ==================  ===================  ===========  ======  =========================================

.. table:: Static drop at full load, sign-off ir item, release run

   ==================  ====================  ====  ======  =======  ============  ==================================================
   level               fed at                rail  drop %  drop mV  limit         worst point (um)
   ==================  ====================  ====  ======  =======  ============  ==================================================
   ``tlb_slice``       its M6 supply pins    VDD   0.36    2.53     at most 0.8%  ``sram_clock_buffer_26282`` at (78.138, 48.33)
   ``tlb_slice``       its M6 supply pins    VSS   0.51    3.54     at most 0.8%  ``sram_clock_buffer_26279`` at (38.232, 85.32)
   ``kindersley_tlb``  the bump feed points  VDD   1.23    8.59     at most 1.6%  ``u_slice5`` at (275.589, 235.17)
   ``kindersley_tlb``  the bump feed points  VSS   1.33    9.30     at most 1.6%  ``u_slice5`` at (275.589, 235.17)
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
the same run gives both levels added at 1.25 times full load as 1.99%
(13.90 mV) on VDD and 2.29% (16.04 mV) on VSS against 3%, with 68.0 mW
estimated for the 40 SRAMs.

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
Clocking and clock gating).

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

.. table:: Cells, SLVT share and utilization, ``make design-figures`` and the sign-off placement item, release run

   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   level               cells          flops          clock gates    macros         SLVT %         limit        utilization %  sign-off utilization %
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   ``tlb_slice``       26,256         3,436          169            5              1.7            at most 25%  56.3           56.28
   ``kindersley_tlb``  29,693         4,055          340            8              1.2            at most 25%  77.3           77.32
   block               239,741        31,543         1,692          40             1.6            at most 25%
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================

What these results leave out
----------------------------

The power tables come from the rerun of ``make power-workloads`` described
under Release run, and every other figure from the release run itself.
Everything that sign-off and the project's checks leave unchecked is listed in
the KINDERSLEY-TLB integration notes, section What was not checked.
