KINDERSLEY-TLB results
======================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half in ASAP7
at 1.1 GHz. The top holds eight ``tlb_slice`` partitions with the 40 SRAM
macros, and the chip places two copies of the block.

Release run
-----------

Unless a table says otherwise, every figure below comes from the release
run, which is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
the release commit. The release commit is 4788527 (release 1.3.1,
runs/signoff_009.rst). Release 1.3.1 mends the register port crossing
(``reg_port_sync``) in the RTL. The run synthesizes both levels from their
RTL, builds them to GDS, runs one whole sign-off of the slice and then of the
top, and then the project's own checks on the same layouts. It took 137
minutes on 15 cores, which it shared for part of that time with the
``signoff run --release`` runs below.

The slice's RTL is unchanged, and its rebuilt layout equals release 1.3's
(run route-021) in every instance's name, master, place and orientation
(``scripts/layout_digest.py``). The slice's own sign-off figures below are
therefore those of release 1.3. The top is a new layout. Where a comparison
gives release 1.3's figures, they come from its release run of 5a96491
(runs/signoff_008.rst).

.. table:: Runs of the release

   ===================  ================================================  =================================
   run                  command                                           verdict
   ===================  ================================================  =================================
   slice sign-off       ``signoff run signoff/tlb_slice.toml``            SIGNOFF PASS, 28 checks passed
   top sign-off         ``signoff run signoff/kindersley_tlb.toml``       SIGNOFF PASS, 29 checks passed
   project checks       the checks that ``make signoff`` runs after them  two failed, given below
   ===================  ================================================  =================================

``signoff run --release`` on the same build gave SIGNOFF PASS on the slice (29
checks, about 24 minutes) and on the top (30 checks, about 41 minutes).

Both sign-off runs passed, but the block is not signed off, because two of
the project's checks failed in the same run. ``make check-views`` times the
top's slow timing view alone, in a shell of the top's ports, and compares the
worst slack of each port group with flat timing. In shift the view reads the
setup of the shift inputs at 5,002.34 ps against flat timing's 5,004.56 ps
(-2.22 ps, ``scan_in[17]`` into ``u_slice7``), and of the outputs at
4,815.63 ps against 4,818.54 ps (-2.91 ps), against a tolerance of 2 ps. The
other 26 comparisons agree within 1.75 ps. ``make check-views-session`` times
what the model writer reads, the top's netlist and parasitics on the slice's
slow view. It reads the shift inputs 2.12 ps below flat timing, and every
other group within 0.74 ps. Release 1.3 failed the same three rows, by 2.79,
2.55 and 2.63 ps.

The view reads less slack than flat timing in both rows, so it errs on the
safe side, but both checks stay open. Since the chains are stitched again
after the tree, the slice's ``scan_in[1]`` reaches its first hold buffer over
8.78 fF of wire inside the slice, which the slice's view can only show as a
lumped pin capacitance (runs/view_writer_002.rst). A buffer at the slice's
scan input pins would close it, and it is not built in release 1.3.1, whose
slice is release 1.3's. At the
shift outputs the rest is the model writer's, whose latest clock-to-output
arcs stand above its own session (runs/view_writer_001.rst).

The other steps of the run passed: the hand-off views, scan shift, clock
gating, SRAM enables, the invalidate broadcast check, the runs of the slice's
mutants, memory BIST on the netlists, workload power, idle power with toggling
data, the static drop at 1.25 times full load, the drop map, flat timing, the
design figures, the slice's hold classes, the top's cell classes, the clock
offsets, the four-state reset check, the register crossing's mode exit and
the protocol models. Each of the bad inputs of the scan, gating, SRAM enable,
broadcast and BIST checks was rejected. ``make signoff`` ended with exit
code 2.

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
   func   slow     12.3         9.8         15.9       10.9      13.9        10.8
   func   typical  83.7         8.5         130.6      7.2       not run     not run
   func   fast     94.5         3.5         181.2      2.1       192.9       1.9
   shift  slow     4643.3       9.8         4828.1     2.0       4776.3      2.4
   shift  typical  4726.9       8.5         5168.3     7.2       not run     not run
   shift  fast     4767.7       3.5         5359.5     2.1       5330.9      1.9
   bist   slow     12.3         9.8         15.9       10.9      13.9        10.8
   bist   typical  83.7         8.5         130.6      7.2       not run     not run
   bist   fast     94.5         3.5         181.2      2.1       192.9       1.9
   =====  =======  ===========  ==========  =========  ========  ==========  =============

Both levels meet setup and hold in every mode and corner at sign-off, and so
does flat timing. The worst flat setup path, +13.9 ps in func and bist at the
slow corner, runs from the input ``lk0_req_data[21]`` to
``u_port_input0.g_entry[0].slice_q[2]``, the same endpoint as sign-off's worst
setup of the top (+15.9 ps). The top alone reads +16.2 ps in the same flat
report. In release 1.3 the worst flat setup was +11.0 ps against +31.3 ps at
sign-off. The cause of the difference was not measured in either release.

Hold slack has been lower since release 1.3 (release 1.2 read 7.9 ps in the
slice and 8.1 ps in the top), because hold repair pads only the ends that miss
its margin. The worst flat hold is 1.9 ps at the fast corner in every mode, on
the path out of a slice from ``u_slice5/u_miss.miss_data[2]`` to
``u_miss_arbiter.g_slice[5].data_q[2]``, which is also the top's worst
sign-off hold at the fast corner (2.1 ps). At the slow corner the worst flat
hold is 2.4 ps in shift, from ``u_reg_port_sync.core_rdata_q[16]`` to
``u_reg_port_sync.rdata_q[16]``, the path of the top's worst sign-off hold
(2.0 ps). Release 1.3 read 2.6 ps flat and 2.0 ps at sign-off.

The port budgets count from the mean clock arrival at the registers, and flat
timing takes that mean over the slices' registers as well. Every analysis
session reads the parasitics before the constraints, as sign-off does, so the
reference register is chosen on extracted arrivals. The top's mean lies
0.1 ps ahead of the flat mean at the slow corner (591.2 against 591.3 ps) and
9.2 ps behind it at the fast corner (373.0 against 363.8 ps), both within the
10 ps held since release 1.2 (``make clock-offsets``). Release 1.3 read
17.6 ps and 4.8 ps ahead (runs/signoff_008.rst).

.. table:: Mean clock arrival for the port budgets, flat and each level alone (ps), ``make flat-timing``, release run

   =====  ======  ============  =============  =============  =============
   mode   corner  clock         flat           slice          top
   =====  ======  ============  =============  =============  =============
   func   slow    ``core_clk``  591.3          205.9          591.2
   func   slow    ``reg_clk``   148.9                         148.9
   func   fast    ``core_clk``  363.8          111.8          373.0
   func   fast    ``reg_clk``   86.9                          86.9
   shift  slow    ``test_clk``  642.8          205.9          642.6
   shift  fast    ``test_clk``  395.3          111.8          404.0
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
   ``tlb_slice``       slow    ``core_clk``  3,482          156.9          243.5          86.6           181.7
   ``tlb_slice``       fast    ``core_clk``  3,482          88.6           132.3          43.7           114.4
   ``kindersley_tlb``  slow    ``core_clk``  4,039          522.2          661.0          138.8          301.8
   ``kindersley_tlb``  slow    ``reg_clk``   89             124.7          171.4          46.7           301.8
   ``kindersley_tlb``  fast    ``core_clk``  4,039          328.1          421.6          93.5           206.4
   ``kindersley_tlb``  fast    ``reg_clk``   89             71.8           104.1          32.3           206.4
   flat                slow    ``core_clk``  31,895         500.1          669.0          168.8          294.5
   flat                slow    ``reg_clk``   89             124.7          171.4          46.7           294.5
   flat                fast    ``core_clk``  31,895         305.7          421.6          115.9          198.8
   flat                fast    ``reg_clk``   89             71.8           104.1          32.3           198.8
   ==================  ======  ============  =============  =============  =============  =============  =============

The flop counts take in the spare flops (46 in a slice, 66 in the top), which
are clocked from gated clocks.

Sign-off's clocks item gives the mean arrival at each level's registers, from
which the port budgets count, at every corner. Its port skew is the largest
distance of a port register's arrival from that mean over every mode and
corner (figure ``port_skew_ns``). The clock skew, latency and slew columns are
its figures ``clock_skew_ns``, ``clock_latency_ns`` and ``clock_slew_ps``.

.. table:: Mean clock arrival at the registers (ps), sign-off clocks item, release run

   ==================  ============  ==========  =============  =============  =============
   level               clock         modes       SS             TT             FF
   ==================  ============  ==========  =============  =============  =============
   ``tlb_slice``       ``core_clk``  func, bist  206.0          145.6          111.9
   ``tlb_slice``       ``test_clk``  shift       206.0          145.6          111.9
   ``kindersley_tlb``  ``core_clk``  func, bist  591.1          451.9          373.0
   ``kindersley_tlb``  ``reg_clk``   func, bist  148.9          109.2          86.9
   ``kindersley_tlb``  ``test_clk``  shift       642.6          490.8          404.0
   ==================  ============  ==========  =============  =============  =============

.. table:: Clock figures of sign-off's clocks item, release run

   ==================  ==============  ==============  =============  ===============
   level               port skew (ps)  tree skew (ps)  latency (ps)   clock slew (ps)
   ==================  ==============  ==============  =============  ===============
   ``tlb_slice``       14.1            52.9            206.0          42.8
   ``kindersley_tlb``  32.6            55.5            642.6          44.8
   ==================  ==============  ==============  =============  ===============

The top's port skew of 32.6 ps is that of shift at the fast corner, at
``u_reg_port_sync.rdata_q[17]`` on ``test_clk``, against a limit of 500 ps in
that mode. In func and bist its port registers lie at most 28.2 ps from the
mean on ``core_clk`` (at the slow corner), against 45.45 ps, and 12.0 ps on
``reg_clk``, against 500 ps. The top's mean arrival on ``core_clk`` rose from
520.0 ps in release 1.3 to 591.1 ps at the slow corner. The slice's figures
are release 1.3's, in which its mean arrival rose from 171.7 to 206.0 ps at
the slow corner with the new scan order, hold repair and spare flops. Neither
release run splits its change by cause.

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
``signoff/pending``. In the release run the one-port workload draws 38.0% of
full load and the idle workload 4.7%, so both meet their limits. Release 1.3
read 37.9% and 4.7%. Full load fell from 46.12 to 45.84 mW, nearly all of it
in the top's own cells (16.35 to 16.07 mW), while the slices' figures moved
by no more than 0.01 mW.

.. table:: Standard-cell power of the workloads (mW), ``make power-workloads`` and ``make power-idle-toggle``, release run

   ====================  =============  =============  =============  =============  =============  ===========  =============
   workload              internal       switching      leakage        total          of full load   limit        verdict
   ====================  =============  =============  =============  =============  =============  ===========  =============
   four ports sustained  22.22          23.14          0.479          45.84          100.0%
   one port              8.12           8.78           0.501          17.40          38.0%          at most 40%  met
   idle                  0.73           0.88           0.529          2.14           4.7%           at most 15%  met
   idle, toggling data   1.93           2.58           0.524          5.04           11.0%          at most 15%  met
   ====================  =============  =============  =============  =============  =============  ===========  =============

In the idle run with toggling data, every bit of the four lookup request
buses and of the fill and invalidate data takes a new value on each edge while
every valid stays low.

The report also splits each workload by level and by the kind of cell. The
clock tree is traced from the clock ports of each level through buffers,
inverters and the clock selects, and its cells count as ahead of the gates
until the trace passes a clock gate. The slices' own tree ahead of their gates
still runs behind the top's root gate of each slice. Hold buffers are those
that the hold repair added (named holdN), delay cells included, and repair
buffers and inverters are those that the other repairs and the tree builder
added, with the port buffers that the ECO gives back to the top's input pins
and the buffers at the top's scan inputs. Spare cells are the spares and their
tie cells. Logic is every other cell. The eight slices are summed.

Clock gates are every clock gate cell, from the RTL or copied by the tree
builder. Each SRAM of a slice is clocked through a gate of its own in its
wrapper, enabled by the macro's chip enable, so the slices' row counts five
such gates a slice among its 223 (see Design figures).

.. table:: Standard-cell power by level and cell kind (mW), ``make power-workloads``, release run

   ======  =============================  =============  =============  =============  =============
   level   kind                           cells          sustained      one port       idle
   ======  =============================  =============  =============  =============  =============
   slices  clock tree ahead of the gates  320            5.469          3.419          0.002
   slices  clock gates                    1,784          2.736          1.105          0.011
   slices  clock tree behind the gates    568            0.409          0.104          0.003
   slices  flops                          27,488         8.357          2.640          0.106
   slices  hold buffers                   5,744          0.503          0.113          0.003
   slices  repair buffers and inverters   22,760         4.721          1.509          0.084
   slices  logic                          134,832        7.556          2.466          0.252
   slices  spare cells                    2,392          0.020          0.006          0.003
   slices  all                            195,888        29.771         11.362         0.463
   top     clock tree ahead of the gates  100            1.190          1.190          1.190
   top     clock gates                    268            0.840          0.363          0.138
   top     clock tree behind the gates    52             0.068          0.070          0.000
   top     flops                          4,062          3.428          1.214          0.261
   top     hold buffers                   1,229          0.193          0.024          0.002
   top     repair buffers and inverters   14,571         8.972          2.712          0.064
   top     logic                          7,209          1.359          0.457          0.017
   top     spare cells                    429            0.020          0.005          0.001
   top     all                            27,920         16.072         6.037          1.673
   both    all                            223,808        45.842         17.399         2.136
   ======  =============================  =============  =============  =============  =============

The flops row leaves out the spare flops, which count among the spare cells.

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
   ``tlb_slice``       sign-off power item  12.08        8.34    the five SRAMs (estimate)
   ``kindersley_tlb``  sign-off power item  108.65       96.61   the eight slices at their own run's power
   ==================  ===================  ===========  ======  =========================================

.. table:: Static drop at full load, sign-off ir item, release run

   ==================  ====================  ====  ======  =======  ============  ==================================================
   level               fed at                rail  drop %  drop mV  limit         worst point (um)
   ==================  ====================  ====  ======  =======  ============  ==================================================
   ``tlb_slice``       its M6 supply pins    VDD   0.24    1.66     at most 0.8%  ``clkbuf_leaf_12_clk`` at (65.88, 114.75)
   ``tlb_slice``       its M6 supply pins    VSS   0.24    1.66     at most 0.8%  ``clkbuf_leaf_21_clk`` at (117.936, 106.92)
   ``kindersley_tlb``  the bump feed points  VDD   0.76    5.29     at most 1.6%  ``u_slice5`` at (275.616, 235.17)
   ``kindersley_tlb``  the bump feed points  VSS   0.82    5.75     at most 1.6%  ``u_slice5`` at (275.616, 235.17)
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
the same run gives both levels added at 1.25 times full load as 1.24%
(8.69 mV) on VDD and 1.32% (9.26 mV) on VSS against 3%.

Its estimate of the 40 SRAMs reads 68.0 mW, at enable rates of 0.25 to 0.50,
as in release 1.3. The drop figures above are sign-off's and do not draw on
this estimate.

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
   top with its eight slices  18      14,217               pass, 18 of 18 chains
   slice alone                2       12,026               pass, 2 of 2 chains
   =========================  ======  ===================  ==========================

.. table:: Scan chains, ``make scan-shift-levels``, release run

   ===============  ============  ===============  =============  ===============  =============  =============
   chain            flops of      input            flops          output inverted  errors         result
   ===============  ============  ===============  =============  ===============  =============  =============
   0                top           ``scan_in[0]``   2,031          yes              0              pass
   1                top           ``scan_in[1]``   2,031          yes              0              pass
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
   clean                                        772            11,758         0x000000ff     every slice done, none failing           pass
   read bit 17 of bank 2 of slice 5 stuck at 0  772            11,758         0x000020ff     every slice done, slice 5 alone failing  pass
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

Register crossing mode exit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaving a mode resets the core alone, while the register side of the crossing
keeps whatever a scan pattern left in it. ``make mode-exit`` runs the RTL
through the mode exit in 8 cases, with ``reg_clk`` at 10 and 40 ns, and ran
in the release run. ``make scan-mode-exit`` checks the same exit on the final
netlists. It shifts a pattern into all 18 chains that leaves a SCRATCH write
(a5a50001) loaded in the crossing, leaves shift as the KINDERSLEY-TLB
integration notes give it (section Test and BIST) and releases the core
reset. The bench fails unless the crossing holds the loaded state when
``test_mode`` falls, ``reg_ack`` never rises with ``reg_req`` low, the readies
rise within R + 576 to R + 600, SCRATCH, ERR_INJECT, PARITY_COUNT and
FILL_DROP_COUNT read 0, ID reads 4b544c42, and the master's first write reads
back.

``make scan-mode-exit`` was added after the release run. It ran from a later
commit of the project on the release run's final netlists, which it took from
that run's build folder. On release 1.3's final netlists the same bench
failed with 12 failures, among them 3 rises of ``reg_ack`` with ``reg_req``
low (commit f36da99).

.. table:: Register crossing mode exit, ``make mode-exit`` in the release run and ``make scan-mode-exit`` on the release run's final netlists

   ===========================  ==============  ==========================================  ==========================================================
   check                        runs on         cases                                       verdict
   ===========================  ==============  ==========================================  ==========================================================
   ``make mode-exit``           RTL             8                                           ``MODE EXIT PASS: 8 cases``
   ``make scan-mode-exit``      netlists        3 exits, 70 of 70 crossing flops loaded     ``SCAN MODE EXIT PASS``, 0 failures, 65.6 us simulated
   ===========================  ==============  ==========================================  ==========================================================

.. table:: Exits of ``make scan-mode-exit`` on the release run's final netlists

   ===================  ======================  =====================  ==================  ====================================
   core reset cycles    ``reg_clk`` at switch   core side in pattern   readies first high  ``reg_ack`` low with ``reg_req`` low
   ===================  ======================  =====================  ==================  ====================================
   16                   high                    out of reset           R + 587             54 ``reg_clk`` edges
   26                   low                     out of reset           R + 587             56 ``reg_clk`` edges
   16                   low                     in reset               R + 587             55 ``reg_clk`` edges
   ===================  ======================  =====================  ==================  ====================================

Every exit read the five registers as expected and read back its first
write.

Design figures
--------------

``make gating-report`` reads the final netlists of both levels and traces each
flop's clock back to a clock gate. The specification asks for every slice to
have a gate at the top that stops it as a whole, and for the share of flops
behind gates to reach its target (KINDERSLEY-TLB specification, section
Clocking and clock gating). The gates in the SRAM wrappers clock only their
macros, so they add nothing to these counts.

The counts take in the spare flops, 46 in each slice and 66 in the top, each
behind a clock gate.

.. table:: Flops behind clock gates, ``make gating-report``, release run

   ======================================  =============  =============  =============  ============
   flops                                   count          behind a gate  share          target
   ======================================  =============  =============  =============  ============
   slice, behind its own gates             3,482          3,405          97.8%
   slice, its own gates and the root gate  3,482          3,482          100.0%         at least 95%
   top's own                               4,128          3,953          95.8%
   whole block, root gates included        31,984         31,809         99.5%          at least 95%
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
   idle       3,244          16                   2                  8              0
   sustained  3,295          18                   4                  8              0
   =========  =============  ===================  =================  =============  =========================

``make design-figures`` counts cells from each level's final database, where
cells are the instances with signal pins (taps, fillers and decaps left out).
The top's figures are its own cells without the slices, and the block counts
the eight slices once each. Utilization is the cells, taps and macros over the
core. Sign-off's placement item gives the same ratio from its own reading of
the final layout. The top's macros are its eight slices, and the block's are
its 40 SRAMs.

The slice's 223 clock gates, as in release 1.3, are its 43 gates from the RTL
and 180 copies of them that the tree builder made (named ``clone_N``). The top
has 91 gates from the RTL, as before, and 268 in all with the tree builder's
177 copies (302 in release 1.3). Spare cells, with their tie cells and spare
flops, count among the cells and the SLVT share, and the flops column leaves
the spare flops out. The top holds 33 spare clusters against 34 in release
1.3, with 396 spares (66 flops) against 408 (68 flops).

.. table:: Cells, SLVT share and utilization, ``make design-figures`` and the sign-off placement item, release run

   ==================  =============  =============  =============  =============  =============  =============  ===========  =============  ======================
   level               cells          flops          clock gates    spare cells    macros         SLVT %         limit        utilization %  sign-off utilization %
   ==================  =============  =============  =============  =============  =============  =============  ===========  =============  ======================
   ``tlb_slice``       24,486         3,436          223            299            5              5.4            at most 25%  55.5           55.50
   ``kindersley_tlb``  27,920         4,062          268            429            8              2.1            at most 25%  77.2           77.25
   block               223,808        31,550         2,052          2,821          40             5.0            at most 25%
   ==================  =============  =============  =============  =============  =============  =============  ===========  =============  ======================

What these results leave out
----------------------------

Every figure comes from the release run, except the figures of earlier
releases given for comparison and those of ``make scan-mode-exit``, which ran
after it on its final netlists. The check of the top's timing view against
flat timing failed in the release run at the shift inputs and outputs, by 2.22
and 2.91 ps against a tolerance of 2 ps, and the session check at the shift
inputs by 2.12 ps. These stay open (see Release run). Everything that sign-off
and the project's checks leave unchecked is listed in the KINDERSLEY-TLB
integration notes, section What was not checked.
