Constraints
===========

KINDERSLEY-TLB is timed at two levels, the top ``kindersley_tlb`` with its eight hardened
``tlb_slice`` partitions, and each level in three modes. The SDC files in ``constraints/`` are
written in ps and fF, the units of the ASAP7 libraries. Each mode has a file of its own that sets
the mode pins by case analysis and then sources the parts it shares with the other modes.

======================== =========================================================
file                     content
======================== =========================================================
``common.sdc``           uncertainty, on-chip variation and port drivers
``kindersley_tlb_core``  top clocks, loads, port budgets, crossing and reset bounds
``kindersley_tlb_func``  functional mode of the top
``kindersley_tlb_bist``  memory test mode of the top
``kindersley_tlb_shift`` scan shift mode of the top (stands alone)
``tlb_slice_core``       slice clock, SRAM derates, loads and port budgets
``tlb_slice_func``       functional mode of the slice
``tlb_slice_bist``       memory test mode of the slice
``tlb_slice_shift``      scan shift mode of the slice (stands alone)
``tlb_slice_views``      the slice's timing views for the top
======================== =========================================================

Port delays are given against the mean clock arrival at the registers, through
``at_mean_arrival`` of the SDC library that the ``signoff`` command installs
(``/opt/signoff/sdc.tcl``), so a budget means the same before and after the clock tree is built.

Clocks and modes
----------------

======= ====================== ========================================================
mode    clocks                 case analysis
======= ====================== ========================================================
func    core_clk 909 ps on     ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0,
        ``clk``, reg_clk 10 ns ``scan_in`` 0
        on ``reg_clk``
bist    as func                ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1,
                               ``scan_in`` 0
shift   test_clk 10 ns on      ``test_mode`` 1, ``scan_en`` 1, ``mbist_mode`` 0
        ``test_clk`` (slice:
        on ``clk``)
======= ====================== ========================================================

The mode pins change only while ``rst_n`` is asserted, so case analysis on them is exact. The
scan inputs have no effect while ``scan_en`` is 0, so func and bist hold them too. In
shift the clock selects pass ``test_clk`` to both clock trees, the gates are open through their
test enables and the reset synchronizers pass the reset pins straight through. The slice names
the clock on its ``clk`` pin ``core_clk`` in func and bist and ``test_clk`` in shift, so flat
timing and both levels use the same names.

Every clock carries 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by
5% early and late. The SRAM views are typical only, so the slice derates the bank and spill
macros by a further 10% each way.

Top ports
---------

The top's budgets are those of the KINDERSLEY-TLB interface document (section Ports). Every
input is driven by ``BUFx2_ASAP7_75t_L``.

=================================== ====== ============= ======== ======
interface                           clock  input, output minimum  load
=================================== ====== ============= ======== ======
lookup ports ``lk*``                core   360 ps        0        4 fF
miss, fill, invalidate              core   450 ps        0        10 fF
register port ``reg_*``             reg    4 ns          0        4 fF
every port in shift                 test   4 ns          0        4 fF (10 fF on walker outputs)
=================================== ====== ============= ======== ======

The register port pins all meet ``reg_clk`` registers in the register port synchronizer, so
the port budgets time them in the ordinary way. In shift, ``clk`` and ``reg_clk`` reach only the
unselected legs of the clock selects and get no delay.

Slice ports
-----------

The slice sits between registers of the top, so its budgets follow from the top's pipeline. A
slice input comes from a register in the spine (the lane register at edge 1, the fill router,
the invalidate broadcast, the register block, the reset distribution), and a slice output goes to
a register of the top (allocator credits, the crossbar register, the miss arbiter's buffer). After
the 30 ps of uncertainty, 879 ps of the period are shared between the two levels.

We take these slow-corner figures for LVT cells:

- a ``DFFHQNx1`` gives its output 75 ps after the clock into 4.5 fF,
- a ``BUFx4`` repeater stage carries about 60 um of M6 in 50 ps,
- setup is about 16 ps.

The top is 704 um long, and its spine registers drive the lane buses to pins up to
about 350 um away.

Spine inputs (lanes, fill, invalidate, reset, error injection, BIST start):

========================================= ==========
part of the path                          time
========================================= ==========
spine register, clock to output           75 ps
up to 350 um of repeated spine wire       280 ps
derate and skew between the two trees     185 ps
**input delay at the slice pin**          **540 ps**
slice: input buffer, enable, setup        339 ps
========================================= ==========

The lane registers stand at the slice's pin edge, so 339 ps inside is ample. We give the top the
larger share, since its wires are the long ones.

The spine outputs (``credit_return``, ``rsp_valid``, ``rsp_port``, ``rsp_data``, ``miss_data``,
``fill_credit``, ``inv_done``, ``busy``, ``init_done``, the error and BIST flags, and the scan
outputs, which are timed like the others) all come from registers of the slice. Each is allowed
180 ps from the mean clock arrival to its pin (clock to output 75 ps, an output buffer, skew to
the mean), so the output delay is 879 - 180 = 699 ps. The response crossbar keeps a small
buffer with a registered ready beside each slice's pins, so ``rsp_ready`` is a spine input too.

The miss arbiter is the exception. It grants combinationally on the ``miss_valid`` of all eight
slices and returns ``miss_ready`` in the same cycle, so one period covers the slice's output, the
top's round trip and the slice's pop logic:

========================================= ==========
part of the loop                          time
========================================= ==========
slice register to its pin                 140 ps
top: wire out, round robin, wire back     500 ps
slice: ready to the miss queue pointers   239 ps
**total after uncertainty**               **879 ps**
========================================= ==========

This gives an output delay of 879 - 140 = 739 ps on ``miss_valid`` and an input delay of
140 + 500 = 640 ps on ``miss_ready``. Note that the top's 500 ps hold only about 250 um of wire
each way besides the arbitration, so the arbiter must sit near the middle of the spine, with its
nets on M7, or its ready must be registered as the crossbar's is.

Every minimum delay at the slice's ports is 0. We take no credit for the spine register's
clock-to-output at the fast corner, because the slice's clock comes through the root gate and the
slice's own tree, and the top matches the two arrivals only to its skew target. The price is hold
buffering at the lane registers, which stand right behind the pins. On the placed slice of run
place-006 about 300 lane inputs missed hold at the fast corner with ideal clocks (285 ends, which
299 buffers would mend, runs/place_003.rst), some 1.5% of the slice's cells in buffers.

In shift every slice port gets 5 ns each way against ``test_clk``, which is the top's 4 ns at its
pins plus up to 1 ns of its own wiring. Slice inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs load 4 fF (a repeater input and about 15 um of wire), in every mode.

===================================== ======== ========= ======= ======
slice ports                           mode     input     output  load
===================================== ======== ========= ======= ======
spine inputs and outputs              func     540 ps    699 ps  4 fF
``miss_ready``                        func     640 ps
``miss_valid``                        func               739 ps  4 fF
every port                            shift    5 ns      5 ns    4 fF
===================================== ======== ========= ======= ======

Bist uses the func budgets. The slice's budgets stand in its sign-off configuration
(``signoff/tlb_slice.toml``), because the locked limits hold only the top's, which the interface
document specifies.

Exceptions
----------

Each exception has its reason written above it in the SDC.

================================== ============ ================================================
exception                          modes        reason
================================== ============ ================================================
``set_max_delay 909``              func, bist   the register port handshake, whose request and
``-ignore_clock_latency``                       acknowledge cross through two-flop synchronizers
reg_clk to core_clk and back                    while command and read data are held stable for
                                                the other side to sample
``set_false_path -hold`` between   func, bist   hold has no meaning between unrelated clocks
reg_clk and core_clk
``set_max_delay 909`` from         func, bist   asynchronous reset pins into their
``rst_n`` and ``reg_rst_n``                     synchronizers, bounded to keep the wire to the
                                                first stage short
``set_false_path -hold`` from      func, bist   hold does not apply to an asynchronous input
the reset pins
``set_false_path`` to the top's    func, bist   scan data moves only in shift, where test_clk
``scan_out``                                    times these ports
case analysis on the mode pins     all          the mode pins are static within a mode, and
and ``scan_in``                                 the scan inputs act only in shift
================================== ============ ================================================

One core period bounds the register port crossing. The command and the request leave the
register side on the same ``reg_clk`` edge, and the core writes the command no sooner than two
core edges after the request reaches the first synchronizer stage. The register side loads the
read data at least two ``reg_clk`` edges after the acknowledge. A bound of 909 ps therefore leaves
every bit settled in both directions.

There are no multicycle paths and no clock groups. The top's scan outputs get a nominal 450 ps
in func and bist, which the false path then cuts, so that every output has a delay in every mode.
They are tied low in the RTL until the flow stitches the chains, so the false path matches paths
only in a stitched netlist or through the slices' views.

Timing views of the slice
-------------------------

The top times each slice by the slice's own Liberty, one view for every mode of the top. The views
are therefore written from ``tlb_slice_views.sdc``, which sets no case analysis and no false path,
so that the functional and the scan arcs are both in the view. It also leaves out the port
drivers, because the model writer would otherwise add the clock port's driver into every arc.
