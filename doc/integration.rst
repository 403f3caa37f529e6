KINDERSLEY-TLB integration notes
================================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half, and the
GPU places two of them, one per half. Each is a hard block of 735.75 x
299.16 um in ASAP7 at 1.1 GHz. Eight ``tlb_slice`` partitions of 171.936 x
119.34 um stand in two rows of four with a spine between them, and the 40 SRAM
macros are inside the slices. The long south edge abuts the L2 crossbar and
carries every wide port. The page walker sits across the L2 half and reaches
the miss, fill and invalidate ports at the east end of that edge. The clock,
the register master and the test controller connect on the west edge.

The pins, bus fields, registers and reset timing are specified in the
KINDERSLEY-TLB interface document, and the design behind them in the
KINDERSLEY-TLB specification. The layout is that of the release run, a
``make signoff`` from a clean checkout of the release commit. The release
commit is 4788527 (release 1.3.1, runs/signoff_009.rst). Both levels were
synthesized from the committed RTL as in every build. The slice's layout
equals that of release 1.3 (run route-021), and the top's is new. The
sign-off figures below come from that run's whole sign-off runs of both
levels, and the project's own checks ran on the same pair of layouts. What
changed since release 1.3 is listed under Hand-off views.

Outline
-------

The die is 735.75 x 299.16 um (220,107 um2), which is 13,625 sites of
0.054 um by 1,108 rows of 0.27 um, so the outline lies on the site and row
grid in every orientation. Its aspect is 2.46:1. From south to north it holds
these bands (final DEF of the release run):

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - band
     - rows
     - height (um)
     - content
   * - south strip
     - 74
     - 19.98
     - port buffers, repair and hold buffers
   * - south row
     - 442
     - 119.34
     - ``u_slice0`` to ``u_slice3``, R0, west to east
   * - spine
     - 134
     - 36.18
     - port registers, allocator, lane registers, wake, root clock gates, response crossbar, miss, fill and invalidate registers
   * - north row
     - 442
     - 119.34
     - ``u_slice4`` to ``u_slice7``, MX, west to east
   * - north margin
     - 16
     - 4.32
     - edge of the power grid

The slices stand at x = 6.048, 189.648, 373.248 and 556.848 um, with plain
channels of 11.664 um between them. The block's own core is 1.08 um inside
the die on every side.

Soft placement blockages keep the top's logic out of the south strip, the
channels and the side margins, and repair and hold buffers may still go
there. The blockages are soft, so a few cells of logic can still stand in
those areas. In release 1.2's final DEF the strip held 16, among them the 11
buffers and two tie cells of the constant ``miss_data`` bits next to their
pins, and the west margin 20 registers of the register port. These cells were
not counted in the layouts of release 1.3 and 1.3.1.

Pin map
-------

Every signal pin is on the south or the west edge, and the north and east
edges carry none. The block has no supply pins at its edges (see Supply). The
order below is written by the top's pin script
(``flow/kindersley_tlb/pins.tcl``) and read back from the final DEF of the
release run.

- South edge: 759 pins on M5, 0.912 um apart (19 M5 tracks), from
  x = 9.996 um to 701.292 um. The east 34 um of the edge is free.
- West edge: 119 pins on M4, 1.008 um apart (21 M4 tracks), from the
  middle of the spine (y = 157.404 um) northwards to y = 276.348 um.
- Each pin is a 0.024 um wide shape reaching 0.084 um into the die. Bus bits
  run from bit 0 upwards, westmost first on the south edge and southmost first
  on the west edge.

.. list-table:: Pins, west to east along the south edge, then south to north along the west edge
   :header-rows: 1
   :widths: 7 5 44 8 24 12

   * - edge
     - order
     - group, in pin order
     - pins
     - extent (um)
     - layer
   * - south
     - 1
     - ``lk0_req_valid``, ``lk0_req_ready``, ``lk0_req_data[0:71]``, ``lk0_rsp_valid``, ``lk0_rsp_ready``, ``lk0_rsp_data[0:55]``
     - 132
     - x 9.996 to 129.468
     - M5
   * - south
     - 2
     - lookup port 1, the same order
     - 132
     - x 130.380 to 249.852
     - M5
   * - south
     - 3
     - lookup port 2, the same order
     - 132
     - x 250.764 to 370.236
     - M5
   * - south
     - 4
     - lookup port 3, the same order
     - 132
     - x 371.148 to 490.620
     - M5
   * - south
     - 5
     - ``miss_valid``, ``miss_ready``, ``miss_data[0:63]``
     - 66
     - x 491.532 to 550.812
     - M5
   * - south
     - 6
     - ``fill_valid``, ``fill_ready``, ``fill_data[0:95]``
     - 98
     - x 551.724 to 640.188
     - M5
   * - south
     - 7
     - ``inv_valid``, ``inv_ready``, ``inv_data[0:63]``, ``inv_done``
     - 67
     - x 641.100 to 701.292
     - M5
   * - west
     - 1
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[0:7]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``
     - 79
     - y 157.404 to 236.028
     - M4
   * - west
     - 2
     - ``test_clk``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in[0:17]``, ``scan_out[0:17]``
     - 40
     - y 237.036 to 276.348
     - M4

Some pins have no logic behind them, as the interface document defines those
bits. The inputs ``lk<p>_req_data[11:0]`` (page offset), ``fill_data[95:94]``,
``inv_data[63:47]`` and ``reg_addr[1:0]`` are not read, and the outputs
``miss_data[63:53]`` are always 0. The top's sign-off configuration lists
them, 69 inputs and 11 outputs, and its structure check passes (sign-off of
the top in the release run).

Placing the second block
------------------------

Both copies are the same layout. The chip may place the second copy in any of
the four orientations below, and must not rotate it. No run built or checked a
mirrored copy, so what follows is read from the final DEF of the release run
and the bump list that its floorplan writes.

.. list-table::
   :header-rows: 1
   :widths: 13 29 22 36

   * - orientation
     - wide ports
     - register, clock and test pins
     - supply
   * - R0 (N)
     - south edge, crossbar order from west to east
     - west edge, northwards from y = 157.404 um
     - as built
   * - MX (FS)
     - north edge, the same order from west to east
     - west edge, southwards from y = 141.756 um
     - unchanged (M9 straps at the same x, every bump site keeps its net)
   * - MY (FN)
     - south edge, order reversed (``inv_done`` westmost, ``lk0_req_valid`` easternmost), bits descending from west to east
     - east edge, northwards from y = 157.404 um
     - M9 straps move east by 1.59 um, and every bump site takes the other net
   * - R180 (S)
     - north edge, order reversed
     - east edge, southwards from y = 141.756 um
     - as MY

The supply follows from the grid. The M9 straps run north to south, VSS at
x = 3.08 + 8k um and VDD at x = 7.08 + 8k um. Mirrored about the vertical axis
they fall at 4.67 + 8k and 8.67 + 8k um. The bumps form a checkerboard of
14 columns by 5 rows centred on the die. An even number of columns swaps the
net of every site under MY, while an odd number of rows keeps it under MX.
The chip must therefore give an MY or R180 copy the opposite bump net at each
site.

Mirroring about the vertical axis also moves the M5 pins off the track phase of
an R0 copy. In R0 they stand 0.012 um past a multiple of the 0.048 um M5
pitch, and in MY or R180 0.042 um past it, so the chip places such a copy
0.030 um (modulo 0.048 um) further west than an R0 copy on the same tracks.
In run top-002 the router stopped on slice pins that were off the top's M5
tracks, so the phase matters. MX keeps both the M4 and the M5 pins on the R0
phase.

Rotation by 90 or 270 degrees, mirrored or not, is not allowed. It would put
the south-edge pins (M5, vertical) and the west-edge pins (M4, horizontal)
along edges that run in their own direction, where no track of their layer
leaves the edge. It would also turn the rows and every strap across the
preferred direction of its layer, and leave the 735 um edge with every wide
port facing east or west instead of the crossbar.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 11 15 50

   * - clock
     - pin
     - period
     - modes
     - use
   * - ``core_clk``
     - ``clk``
     - 909 ps
     - func, bist
     - every L2 port, the register file, the slices
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - func, bist
     - the register port pins, asynchronous to ``core_clk``
   * - ``test_clk``
     - ``test_clk``
     - 10 ns
     - shift
     - every flop of the block, through the clock selects at the west end

Every clock carries 30 ps of setup and 8 ps of hold uncertainty in every mode,
and cells and nets are derated by 5% early and late. The slices derate their
SRAMs by another 10%, since the macro views are typical only. The modes are
set by static pins (see Test and BIST).

Both functional clocks must run while their resets are low and while the
block is in use. The block stops its slices' clocks itself when they are idle,
so ``clk`` needs no gate outside it.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
so that arrival is the insertion delay to which the chip balances its tree.
It is measured from the clock pin, with the pin driven by a
``BUFx2_ASAP7_75t_L`` as every input is.

.. list-table:: Mean clock arrival at the top's registers (ps), sign-off of the top in the release run
   :header-rows: 1
   :widths: 16 20 16 16 16

   * - clock
     - modes
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - ``core_clk``
     - func, bist
     - 591.1
     - 451.9
     - 373.0
   * - ``reg_clk``
     - func, bist
     - 148.9
     - 109.2
     - 86.9
   * - ``test_clk``
     - shift
     - 642.6
     - 490.8
     - 404.0

The registers at the ports sit close to that mean. Sign-off's clocks check
found the 1,132 port registers of ``core_clk`` within 28.2 ps (slow), 23.4 ps
(typical) and 20.2 ps (fast) of it, against 45.5 ps allowed, and the 74 of
``reg_clk`` within 12.0 ps. No register clock pin sees more than 44.8 ps of
slew at the typical corner, against 60 ps allowed (sign-off of the top in the
release run).

Behind the ports the arrivals spread further. The top's tree drives the
slices' clock pins ahead of its own registers to bring the two levels
together. The slice's own mean arrival from its clock pin is 206.0 ps slow,
145.6 ps typical and 111.9 ps fast (sign-off of the slice in the release run).
In the release run the top's flops sit 204.6 ps behind the slices' clock pins
at the slow corner (611.8 against 407.2 ps, ``make top-cell-classes`` on the
top's final database), close to the slice's own arrival. In flat timing the
top's registers clock 0.1 ps ahead of the slices' registers at the slow
corner and 10.5 ps behind them at the fast corner (``make clock-offsets``).

.. list-table:: Clock arrival at the flops in func (ps), ``make design-figures`` in the release run
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - flops
     - corner
     - count
     - earliest
     - latest
   * - top's own, ``core_clk``
     - slow
     - 4,039
     - 522.2
     - 661.0
   * - top's own, ``core_clk``
     - fast
     - 4,039
     - 328.1
     - 421.6
   * - top's own, ``reg_clk``
     - slow
     - 89
     - 124.7
     - 171.4
   * - whole block, ``core_clk``
     - slow
     - 31,895
     - 500.1
     - 669.0
   * - whole block, ``core_clk``
     - fast
     - 31,895
     - 305.7
     - 421.6

The counts take in the spare flops.

Skew between the block's mean arrival and the chip's registers at a port is
not inside the block's budgets. For setup it comes out of the neighbour's
share of the cycle, and for hold out of the neighbour's own clock-to-output,
because every minimum delay at the pins is 0.

Port budgets and loads
----------------------

Each budget is the external input or output delay that the neighbour may use,
counted from the block's mean clock arrival. The block keeps the rest of the
period, less the uncertainty, between the pin and its first or last register,
which is 519 ps on a lookup input and 429 ps on a walker input. Every output
is driven by a register, and no input reaches an output through logic alone.

.. list-table:: Budgets and loads of the constraints (func and bist unless stated)
   :header-rows: 1
   :widths: 44 12 12 9 11 12

   * - ports
     - clock
     - maximum delay
     - minimum
     - input driver
     - output load
   * - ``lk<p>_req_valid``, ``lk<p>_req_data``, ``lk<p>_rsp_ready`` in, ``lk<p>_req_ready``, ``lk<p>_rsp_valid``, ``lk<p>_rsp_data`` out
     - core_clk
     - 360 ps
     - 0
     - BUFx2
     - 4 fF
   * - ``miss_ready``, ``fill_valid``, ``fill_data``, ``inv_valid``, ``inv_data`` in, ``miss_valid``, ``miss_data``, ``fill_ready``, ``inv_ready``, ``inv_done`` out
     - core_clk
     - 450 ps
     - 0
     - BUFx2
     - 10 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - reg_clk
     - 4 ns
     - 0
     - BUFx2
     - 4 fF
   * - every data port and reset in shift
     - test_clk
     - 4 ns
     - 0
     - BUFx2
     - 4 fF, 10 fF on the walker outputs
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous
     -
     - BUFx2
     -
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - none
     - static
     -
     - BUFx2
     -
   * - ``scan_in`` outside shift
     - none
     - static
     -
     - BUFx2
     -
   * - ``scan_out`` outside shift
     - none
     - not timed
     -
     -
     - 4 fF

``BUFx2`` stands for ``BUFx2_ASAP7_75t_L``. The reset pins enter two-flop
synchronizers, and the constraints only bound the wire from each pin to its
first stage to one core period. The scan outputs carry nothing outside shift
and are cut by a false path there.

Sign-off of the top meets every budget, the port paths included, and so does
flat timing of both levels:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - run
     - setup
     - hold
     - corners
   * - sign-off of the top in the release run, timed with the slices' views, every mode
     - +15.9 ps
     - +2.0 ps
     - SS, TT, FF
   * - ``make flat-timing`` in the release run, both levels flat, every mode
     - +13.9 ps
     - +1.9 ps
     - slow, fast

The worst flat setup path, +13.9 ps in func and bist at the slow corner, runs
from the input ``lk0_req_data[21]`` to ``u_port_input0.g_entry[0].slice_q[2]``.
The top timed alone reads +16.2 ps there, and the cause of the difference was
not measured. The flat run takes the mean arrival over the slices' registers
too (591.3 ps slow, 363.8 ps fast for ``core_clk``). The top's own mean lies
0.1 ps ahead of it at the slow corner and 9.2 ps behind it at the fast corner
(``make clock-offsets``), within the 10 ps held since release 1.2. The worst
flat hold, 1.9 ps at the fast corner, lies on the path from
``u_slice5/u_miss.miss_data[2]`` to ``u_miss_arbiter.g_slice[5].data_q[2]``.

Neighbours in normal operation
------------------------------

L2 crossbar
~~~~~~~~~~~

- Hold ``lk<p>_req_valid`` and ``lk<p>_req_data`` stable from the rise of
  valid until the transfer.
- Accept responses out of order. The ID is returned unchanged and never
  interpreted. Hits of one port that go to one slice keep their order.
- Never make ``lk<p>_rsp_ready`` depend on an output of the block (a request
  ready in particular). A fill needs room for the responses it produces, so a
  crossbar that holds responses until its requests are taken can deadlock with
  the walker's fills.
- To get four lookups a cycle, spread each cycle's requests over different
  slices. One slice serves at most one lookup a cycle, and all 4 KB pages of
  one 2 MB region of one context live in one slice.

A hit returns 9 cycles after its request, against at most 11, and the
sustained workload delivers 4,000 lookups in 1,000 cycles (sign-off bench
goals, release run).

Page walker
~~~~~~~~~~~

- Take misses and return exactly one fill per miss, with slot, slice, context
  and vpn copied from the miss. Fills may return in any order.
- Read the page tables for a miss no earlier than the cycle in which the miss
  is taken.
- Never make ``miss_ready`` depend on ``fill_ready`` or the reverse. The block
  keeps the two ports independent, but ``fill_ready`` can wait for the L2
  crossbar to take responses.

Invalidate source
~~~~~~~~~~~~~~~~~

- Make every page table change visible to the walker before sending the
  invalidate for it.
- Send one invalidate at a time and wait for ``inv_done`` (``inv_ready`` stays
  low until then). The first edge that samples ``inv_done`` comes at most
  1,200 cycles after acceptance. An invalidate by context holds every slice
  for a walk of 1,152 cycles and an invalidate of all for 576 cycles, and
  lookups wait meanwhile (KINDERSLEY-TLB specification, section Invalidate).
- After ``inv_done``, a lookup accepted on a later edge never returns a
  translation that the invalidate covered.

Register master
~~~~~~~~~~~~~~~

- Use the four-phase protocol on ``reg_clk``, with ``reg_addr``,
  ``reg_wdata`` and ``reg_write`` stable from the rise of ``reg_req`` until
  ``reg_ack`` rises, and start the next access only after ``reg_ack`` is low.
- While the core is out of reset, ``reg_ack`` rises no later than the sixth
  ``reg_clk`` edge after ``reg_req`` is first sampled high. These bounds hold
  for any ``clk`` period up to half the ``reg_clk`` period.

Resets
------

Each domain has its own active-low reset, which may be driven asynchronously.
The block synchronizes both edges of each.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - reset
     - clock
     - minimum low
     - resets
   * - ``rst_n``
     - ``clk``
     - 16 cycles
     - the core, the arrays (cleared after release), the register contents, BIST state
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles
     - the register port handshake on both sides of its crossing

At power-on both are asserted together and may be released in either order.
Each clock must run while its reset is low. After ``rst_n`` is first sampled
high, every slice clears its arrays, and in func the lookup, fill and
invalidate readies rise 576 to 600 cycles later, together with STATUS
init_done.

A core reset alone ends every open lookup, miss and invalidate. Transfers can
still complete on the first edge that samples ``rst_n`` low and on the two
after it. The block drops every request, fill and invalidate that it takes on
those edges, and the neighbours must ignore every response, miss and
``inv_done`` that they receive on them. From then on the block's readies and
valids are 0, so a core reset lowers ``lk<p>_rsp_valid`` and ``miss_valid``
without a transfer, and the crossbar and the walker must accept that. An open
register access stays open and is performed once. One that the core performed
before edge 3 keeps its result, so a read returns the value read then and the
reset clears a write. Any other is performed on the reset register file from
edge R + 4, and not before three ``reg_clk`` edges have followed edge 3. A
read then returns the reset value. The same wait holds for every access after
a core reset.

A register port reset alone leaves the core and the register contents as they
are. An open access is abandoned, and a write may or may not have taken effect.
The master starts again with ``reg_req`` low, and may raise it in the first
``reg_clk`` cycle after the release.

The edge-by-edge timing is given in the KINDERSLEY-TLB interface document,
section Resets. The testbench's resets run applies each reset alone in
mid-traffic and in each cycle of a register access, and both together at their
minimum length. It passes on the RTL and on the top's synthesized and final
netlists (sign-off's bench and gate-level simulation checks, release run).

The walker across a core reset
------------------------------

A core reset does not reset the walker, and the block cannot tell a fill of a
walk from before the reset from a fill of a new one. The walker must therefore
be reset with ``rst_n``, or cancel every walk begun before ``rst_n`` was
released. It also walks no miss taken on the first edge that samples ``rst_n``
low or on the two after it.

Without this, a miss taken before the reset leaves an old walk running. After
the reset a new miss can take the same slot for the same context and page, and
the old fill then matches its tag, context and page and answers it with a
translation that may have been invalidated meanwhile. The message model finds
that trace in 20 steps when the walker keeps its walks (KINDERSLEY-TLB
protocol models, section Counterexamples, 6. Walker not reset), and the design
review lists it as S1. The block
still drops a fill whose slot holds no outstanding miss or whose context or
vpn differ, and counts it in FILL_DROP_COUNT, but that does not replace the
rule.

Test and BIST
-------------

The mode pins are static within a mode. They change only while ``rst_n`` is
low, and ``rst_n`` then stays low for at least 16 ``clk`` cycles after the last
change. A mode is left through a core reset. After a mode pin change, edge 0 of
the core reset table is the first ``clk`` edge after the change. Leaving a mode
needs no register port reset, but ``reg_req`` must be low at the first
``reg_clk`` edge after a mode pin change.

.. list-table::
   :header-rows: 1
   :widths: 10 11 9 12 58

   * - mode
     - test_mode
     - scan_en
     - mbist_mode
     - behaviour
   * - func
     - 0
     - 0
     - 0
     - normal operation on ``clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk`` clocks every flop, every clock gate is open, the reset synchronizers pass the pin level
   * - bist
     - 0
     - 0
     - 1
     - BIST on ``clk``, started through the register port, with the lookup, fill and invalidate readies at 0

Scan
~~~~

Scan is full, with 18 chains that shift at 100 MHz on ``test_clk``. To shift,
assert ``rst_n``, set ``test_mode`` and ``scan_en`` to 1, run ``clk`` for 16
cycles, then hold ``rst_n`` and ``reg_rst_n`` high and shift on ``test_clk``.

.. list-table:: Scan chains, ``make scan-shift-levels`` in the release run
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - chain
     - pins
     - flops
     - count
     - output
   * - 0, 1
     - ``scan_in[0]``, ``scan_in[1]`` and the same ``scan_out`` bits, top
     - 2,031
     - 2
     - complement of the input
   * - 2 to 17
     - ``scan_in[2k+2]``, ``scan_in[2k+3]`` and the same ``scan_out`` bits, slice k
     - 1,718
     - 16
     - the input

The top's two chains are ordered by clock branch after the clock tree, so
that a shift step seldom joins flops of two branches. Each scan flop passes
its inverted output along the chain, so a chain of odd length delivers the
complement of the bits shifted in. The chains hold all 31,550 flops of the
block, and the 434 spare flops stay out of them. The shift simulation on the
top's final netlist with the slices' final netlists ran 14,217 ``test_clk``
cycles, and all 18 chains delivered their patterns after exactly their
length.

Memory BIST
~~~~~~~~~~~

BIST runs March C- over every SRAM at the core clock, one row of slices at a
time. It is driven entirely through the register port:

1. Assert ``rst_n``, set ``mbist_mode`` to 1, keep ``rst_n`` low for 16
   cycles and release it.
2. Wait until STATUS (0x08) reads init_done 1.
3. Write 1 to BIST_CTRL (0x0C). Slices 0 to 3 run first, then slices 4 to 7.
4. Poll BIST_CTRL until it reads 0. The whole run ends within 12,000 core
   cycles of the start, or of the end of the array clear for a start written
   during it.
5. Read BIST_STATUS (0x10). Bits [7:0] are done and bits [15:8] fail, one bit
   per slice.

BIST_STATUS is cleared by a new start and by a core reset. ``make bist-netlist``
on the final netlists of the release run ran 11,758 core cycles from the
start write until BIST_CTRL read 0, with all eight slices done and none
failing (BIST_STATUS 0x000000ff). With read bit 17 of bank 2 of slice 5 stuck
at 0, slice 5 alone failed (0x000020ff). At most two macros of a slice and
four slices ran at once.

Supply
------

The block has no supply pins at its edges. VDD and VSS enter only from bumps on
a 50 um pitch that land on its M9 straps, so the chip must place a bump of the
right net at every site below.

.. list-table:: Power grid of the top, final DEF of the release run
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - rails of the top's own cells
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the strip, spine and channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the strip, spine and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps across the die, landing on the slices' M6 supply pins
   * - M8
     - horizontal
     - 2.0
     - 10.0
     - straps over the whole die
   * - M9
     - vertical
     - 2.0
     - 8.0
     - straps over the whole die, fed by the bumps (VSS at x = 3.08 + 8k um, VDD at x = 7.08 + 8k um)

The block routes signals on M7 and below, and M8 and M9 carry nothing but its
grid. The chip routes no signal over the block.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The 70 bumps form a checkerboard of 14 columns and 5 rows on the 50 um pitch,
centred on the die, 35 of each net. Their centres are at
x = 42.875 + 50i um (i = 0 to 13) and y = 49.58 + 50j um (j = 0 to 4), and a
site carries VDD where i + j is even and VSS where it is odd. Each bump has a
16 um pad, which covers two M9 straps of its net (and at a few sites the edge
of a third). The drop analysis feeds each covered strap at points 2 um apart
along the whole overlap, 711 points on VDD and 702 on VSS (sign-off of the
top in the release run). With
one point a strap, cells next to a bump lost 6.2 mV, because the current
crowded into the M9 straps, then 1.6 um wide (signoff-003). With M9 straps
12.5 um apart, a VSS pad covered only one strap of its net (signoff-004).
M8 and M9 were then widened to 2.0 um, the widest that the kit's rules allow,
and M8 set 10 um apart, which brought the top's drop from 1.54% (VDD) and
1.59% (VSS) to 1.22% and 1.32% (signoff-005 and signoff-008).

Power and drop
~~~~~~~~~~~~~~

Standard-cell power of the testbench's workloads comes from ``make
power-workloads`` on the final netlists of the release run, with sign-off's
extraction, at the typical corner in func. SRAMs are left out of these
figures.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 10 14 14 16

   * - workload
     - cells (mW)
     - of full load
     - limit
     - top's own (mW)
     - slices (mW)
     - clock network (mW)
   * - four ports sustained
     - 45.84
     - 100%
     -
     - 16.07
     - 29.77
     - 10.70
   * - one port
     - 17.40
     - 38.0%
     - 40%
     - 6.04
     - 11.36
     - 6.24
   * - idle
     - 2.14
     - 4.7%
     - 15%
     - 1.67
     - 0.46
     - 1.33

Both shares meet their limits, and ``make power-workloads`` passes in the
release run. The clock network (gates and tree buffers) is part of the top's
and the slices' figures.

``make ir-report`` estimates what the SRAMs draw in the sustained workload
from the KINDERSLEY-TLB specification's 4 mW a bank and 5 mW a spill array
(section Power grid and IR drop), scaled by each macro's enable rate, and
gives 68.0 mW for the 40 macros at rates of 0.25 to 0.50 in the release run.
The drop below does not use this estimate. No SRAM is enabled without an
access in the idle or the sustained run (``make sram-enables``).

Sign-off's own power run of the sustained workload gives 108.65 mW for the
block at the typical corner. It counts each slice at the 12.08 mW of the
slice's run, of which 8.34 mW are SRAMs at their Liberty figures, and the
top's own cells at 12.04 mW (sign-off of both levels in the release run). The
drop below rests on this figure. At 0.70 V it is 155 mA, or about 4.4 mA for
each bump of a net.

.. list-table:: Static drop at full load
   :header-rows: 1
   :widths: 30 16 16 12 26

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - ``tlb_slice``, fed at its M6 pins
     - 0.24% (1.66 mV)
     - 0.24% (1.66 mV)
     - 0.8%
     - sign-off of the slice
   * - ``kindersley_tlb``, fed at the bumps
     - 0.76% (5.29 mV)
     - 0.82% (5.75 mV)
     - 1.6%
     - sign-off of the top

Both levels meet their own limits in the release run. The worst drop of the
top lies at ``u_slice5`` (275.616, 235.17 um) on both rails, the point at
which the top's analysis sees that slice. ``make ir-report`` adds both levels
up at 1.25 times full load, which the specification's 3% per rail holds from
the bump to the cells with ideal supplies at the feed points. In the release
run it gives 1.24% on VDD and 1.32% on VSS. The package, the bumps and the
chip's own grid must hold their drop outside that 3%.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a late change can be made in the
metal layers alone with the base layers of the taped-out layout kept. A
cluster holds twelve LVT spares and a tie cell:

=============  ==========================  =====
kind           cell                        count
=============  ==========================  =====
flop           ``SDFHx1_ASAP7_75t_L``      2
nand           ``NAND2x1_ASAP7_75t_L``     2
nor            ``NOR2x1_ASAP7_75t_L``      2
xor            ``XOR2x1_ASAP7_75t_L``      1
inv            ``INVx2_ASAP7_75t_L``       2
buf            ``BUFx2_ASAP7_75t_L``       1
ao             ``AO21x1_ASAP7_75t_L``      1
oa             ``OA21x2_ASAP7_75t_L``      1
tie            ``TIELOx1_ASAP7_75t_L``     1
=============  ==========================  =====

In the release run each slice holds 276 spares (46 flops) in 23 clusters and
the top 396 (66 flops) in 33, and every flop and logic cell of a level has each
kind of one cluster within 40 um, Manhattan distance between cell centres
(farthest 31.3 um in the slice and 36.1 um in the top, checked after
placement's first repair). The clusters follow
the logic, so the slice's lie north of the SRAMs, and the top's along the
port strip, the spine and the channels.

A spare is found by its name: ``spare_<cluster>_<kind><n>`` for the cells and
``spare_<cluster>_tie`` for the tie cell, whose output net is
``spare_<cluster>_low``. Every input of a cluster, the flops' D, SI and SE
included, is on that net, and every output is open. The spare gates, tie cells
and tie nets are dont_touch and every spare is placed FIRM, so repair, the
clock tree, fill and the router left them where placement put them. Each
spare flop is clocked from the gated clock of the nearest clock gate whose
branch clocks flops alone, so it counts as gated and draws clock power only
while that gate is open. No spare flop is on a scan chain.

An ECO that uses a spare:

1. cuts the inputs it needs off the cluster's tie net and wires them to the
   new logic, leaving the unused inputs tied;
2. for a flop, moves its clock to a leaf net of the branch that the new
   register belongs to, if that is not its present gate, and puts a reset
   term in front of D with the cluster's AO21 or OA21 (the kit's scan flops
   have no reset);
3. threads a flop that is put into use into its chain between two flops of the
   same clock leaf, and writes a new chain file, on which the shift test is
   run again;
4. routes only the nets it changed, with an incremental global route and a
   detailed route, and runs sign-off on the result.

The floorplan check (``make check-floorplan``) holds each level's placed spares
to their count, kinds, ties, placement and reach, and fails on a copy of the
placed slice with one cluster removed.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed layouts and
collects them under ``build/handoff/<level>/``, with a checksum of every file
in ``build/handoff/MD5SUMS``. The slice's views are handed over as well,
because the top's GDS, DEF and netlist instantiate the slice. The top's
netlist is synthesized from the committed RTL, with each slice as a black box
at its RTL ports, and laid out on the slice's timing views. The views listed
here were made by the release run. After the layouts the target takes about
2.5 minutes, the check included (runs/handoff_001.rst).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - content
     - made by
   * - ``kindersley_tlb.gds``
     - Full layout of the top with the eight slices merged in. The 40 SRAMs
       stay abstract cells (``fakeram_256x128``, ``fakeram7_64x256``), since
       the kit's SRAM macros have no layout.
     - final stage, GDS merge of the final DEF (``scripts/merge_gds.py``)
   * - ``kindersley_tlb.def``
     - routed top as DEF
     - final stage (``flow/kindersley_tlb/final.tcl``)
   * - ``kindersley_tlb.v``
     - final netlist with the scan chains, without taps, fillers and decaps
     - final stage
   * - ``kindersley_tlb.lef``
     - Abstract of 735.75 x 299.16 um. The 759 wide-port pins stand on the
       south edge (M5) in the L2 crossbar's order, and the 119 register and
       test pins on the west edge (M4). M1 to M7 are closed over the whole
       block, the M8 straps are obstructions, and the M9 straps are the pins of
       VDD and VSS.
     - ``flow/kindersley_tlb/abstract.tcl`` on the final database
   * - ``kindersley_tlb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing view at each corner, written in a session of its own, with the
       clock tree's latency inside. See the notes below on derates.
     - ``flow/kindersley_tlb/views.tcl`` with
       ``constraints/kindersley_tlb_views.sdc``, on the final database and the
       corner's parasitics
   * - ``kindersley_tlb_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the routed top at each corner sign-off uses. The kit has
       one set of extraction rules, so the three files hold one extraction, and
       it equals sign-off's own.
     - ``flow/common/parasitics.tcl`` on the final DEF, with the kit's rules
       and via resistances
   * - ``kindersley_tlb_<mode>_<corner>.sdc``
     - Constraints of func, shift and bist at each corner, standing alone
     - ``scripts/handoff_sdc.py`` from ``constraints/`` and the clock arrivals
       of ``flow/common/clock_arrival.tcl``
   * - ``tlb_slice.gds``, ``.def``, ``.v``
     - the slice's layout, routed DEF and final netlist, SRAMs abstract as above
     - the slice's final stage and GDS merge
   * - ``tlb_slice.lef``
     - Abstract of 171.936 x 119.34 um with its pins on M5 along the north
       edge, M1 to M6 closed and the M6 straps as the pins of VDD and VSS
     - slow session of ``flow/tlb_slice/views.tcl``
   * - ``tlb_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the slice's timing views, which the top was built and signed off with
     - ``flow/tlb_slice/views.tcl`` with ``constraints/tlb_slice_views.sdc``,
       one session a corner, on the slice's hand-off parasitics above
   * - ``tlb_slice_<corner>.spef``, ``tlb_slice_<mode>_<corner>.sdc``
     - as for the top
     - as for the top

The timing views leave the mode pins free, so one view holds the arcs of all
three modes, and they are written without port drivers. Both levels' views
are written from constraints that carry the 5% early and late derates, and the
slice's also the 10% derate on the typical-only SRAM views. Each input's setup
and hold check counts the derated paths inside the level, as flat timing does,
while the clock-to-output delays carry no derate. The chip's own derate on
cell delays must therefore apply to the view, and no derate may be put on its
checks.

In the constraints every port budget counts from the clock's mean arrival at
the registers, taken at the register nearest that mean. The hand-off files give
that arrival at their corner as numbers. An input's ``-max`` delay is its
budget plus the late arrival and its ``-min`` delay the budget plus the early
one, and an output's delays are the budgets less the same arrivals. The clocks
are propagated. A level's netlist and parasitics timed with its hand-off
constraints give the same port slack as the project's constraints in sign-off's
timer, to 0.001 ps at every port, mode and corner. That comparison was made
once by hand, on the views of top-017, and is not part of ``make handoff``
(runs/handoff_001.rst, section Constraints).

``make handoff`` ends with ``make check-views``. It times the top's slow view
alone and the flat block with both levels' netlists and parasitics, each with
the hand-off constraints, and compares the worst setup and hold slack at every
port group of each mode, and allows 2 ps. It also holds the abstract to the
pin order above. The check fails in the release run on two rows in shift, and
every other port group agrees within 1.75 ps, while the abstract held the pin
order. The view reads less slack than flat timing in both, so it is
pessimistic there:

- Shift inputs: 5,002.34 against 5,004.56 ps (-2.22 ps), ``scan_in[17]`` into
  ``u_slice7``. The slice's ``scan_in[1]`` reaches its first hold buffer over
  8.78 fF of wire inside the slice, since the chains are stitched again after
  the tree, and the slice's view lumps that wire into the pin
  (runs/view_writer_002.rst). ``make check-views-session``, which times what
  the model writer reads against flat timing, reads the same row 2.12 ps low.
  A buffer at the slice's scan input pins is the fix, and it is not built in
  release 1.3.1, whose slice is release 1.3's.
- Shift outputs: 4,815.63 against 4,818.54 ps (-2.91 ps). The session check
  reads them 0.74 ps low, so the rest is the model writer's, whose latest
  clock-to-output arcs stood 3.03 to 3.07 ps above its own session at the two
  longest scan outputs in release 1.2 (runs/view_writer_001.rst).

Both misses are open (see Open items). ``make check-views-bad`` is not part of
``make signoff``. On the builds of runs/top_005.rst it showed that the check
rejects the typical view handed over as the slow one, and a slow view whose
clock-to-output delays are 3 ps late.

The SRAM views are typical only. Timing and power figures that rest on them
are estimates, and the timing views of both levels inherit that.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 (4788527) mends the register port crossing (``reg_port_sync``)
in the RTL, and both levels are laid out again from the RTL. The ports, the
pin order and the format of every view are those of release 1.3 (5a96491).
These changed:

- Leaving a mode needs no ``reg_rst_n``. ``reg_req`` must be low at the first
  ``reg_clk`` edge after a mode pin change (see Test and BIST).
- After a core reset, register accesses wait until three ``reg_clk`` edges
  have followed edge 3, and are performed from R + 4 (see Resets).
- The slice's RTL is unchanged, and its layout equals release 1.3's in every
  instance's name, master, place and orientation (``scripts/layout_digest.py``).
  Its views describe the same layout as those of release 1.3.
- The top's layout and views are new. Its mean clock arrival at the slow
  corner, from which the hand-off constraints' port delays count, rose from
  520.0 to 591.1 ps for ``core_clk`` and from 572.7 to 642.6 ps for
  ``test_clk``, and fell from 176.5 to 148.9 ps for ``reg_clk`` (sign-off's
  clocks item). In flat timing the top's registers now lie 0.1 ps ahead of
  the mean over every register at the slow corner, against 17.6 ps (``make
  clock-offsets``).
- The top holds 1,229 hold buffers against 699 (``make top-cell-classes``).
  Its worst setup slack at sign-off is +15.9 ps against +31.3 ps, and its
  worst hold slack stays +2.0 ps.

Changes from the views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the pin order and the format of every view are those of release
1.2 (4e4f319). These changed in release 1.3:

- The slice's chains are stitched again after the clock tree, and hold repair
  at both levels pads only the ends that miss its margin, with the kit's delay
  cells as well as buffers. The slice holds 718 hold buffers against 2,911 and
  the top 699 against 2,637 (``make slice-hold-classes``, ``make
  top-cell-classes``).
- Both levels carry spare cells (see Spare cells and metal-only changes).
- The mean clock arrival from which the hand-off constraints' port delays
  count fell at the slow corner from 530.7 to 520.0 ps for ``core_clk`` and
  from 588.5 to 572.7 ps for ``test_clk``, and rose from 145.3 to 176.5 ps for
  ``reg_clk`` (sign-off's clocks item). The slice's own rose from 171.7 to
  206.0 ps.
- Worst hold slack is lower, +3.5 ps in the slice and +2.0 ps in the top at
  sign-off against +7.9 and +8.1 ps.

Changes from the views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the pin order and the format of every view are those of release
1.1 (b616f18). These changed in release 1.2:

- The slice's timing views and clock sink files are written from the hand-off
  parasitics, one corner a session, so the slice's views and the hand-off
  SPEF agree.
- The top's clock tree is built to the slices' mean register arrival. The top's
  flops now sit 530.8 ps after the clock port at the slow corner, and the
  slices' registers 530.5 ps, in flat timing (``make clock-offsets``). The
  top's hold buffers fell from 4,705 to 2,637: 1,217 behind the port inputs,
  163 on the scan inputs, 733 behind the slice outputs and 524 between the
  top's own registers (``make top-cell-classes``).
- Every data input and scan output pin of the top, and each slice's scan output
  pin, has a buffer of fixed size beside it, so the load that a pin of the top
  presents, and the net behind each output pin, are short.
- The top's mean clock arrival at the slow corner, which the hand-off
  constraints' port delays count from, fell from 565.8 to 530.7 ps for
  ``core_clk`` and from 642.8 to 588.5 ps for ``test_clk`` (sign-off's clocks
  item).

Changes from the views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the pin order and the format of every view are those of release
1.0 (e6d0b6a). We changed these things since then:

- Each SRAM in the slice is clocked through a clock gate of its own, enabled
  by the macro's chip enable and held open by ``test_mode``. The slice's tree
  stage places each gate beside its macro's clock pin and drives it from an
  ungated tap of the slice's clock pin, so the slice's view has a shorter min
  clock tree path. At the slow corner and the least input slew it reads
  107.2 ps against 120.0 ps in release 1.0, and the max clock tree path
  182.8 ps against 173.4 ps.
- The slice's outline follows its synthesized cell area, which grew a little,
  so the slice is one site wider (171.936 um against 171.882 um) and its
  signal pins stand one M5 track (0.048 um) further east. The top is 0.216 um
  wider (735.75 um against 735.534 um). The slices keep their origins, and the
  top's pins keep their places.
- The slice's ``busy`` output, the enable of its root gate at the top, leaves
  out a response that the spine takes in a cycle with nothing behind it. Each
  slice's root gate therefore closes one edge sooner after a lookup, and is
  open on 62.5% of the one-port edges against 75.0% (``make gate-terms`` on
  the release build, and runs/power_004.rst for release 1.0). The top also
  asserts in simulation that no response or miss waits at a slice whose gate
  enable is low.
- The top's tree came out later. Its tree stage reports a latency of 386.1 to
  597.8 ps against 338.2 to 545.8 ps, and the top's flops sit 210.4 ps behind
  the slices' clock pins against 184.7 ps (runs/top_006.rst for release 1.0).
- The top holds 4,705 hold buffers against 3,201 (``make top-cell-classes``,
  and runs/top_006.rst for release 1.0), most of the increase behind the port
  inputs (2,129 against 1,307) and behind the slice outputs (1,622 against
  1,198). The ECO counts the inputs' hold budgets from its estimate of flat
  timing's mean arrival, which now lies 34.2 ps ahead of the top's own at the
  slow corner against 17.3 ps. Each path from a slice's flop to a top flop has
  about 26 ps less hold slack, as the top's flops sit further behind the
  slices' clock pins.

Open items
----------

The block is not signed off. In the release run both sign-off runs gave
SIGNOFF PASS (``tlb_slice`` with 28 checks passed, ``kindersley_tlb`` with 29).
``signoff run --release`` on the same build gave SIGNOFF PASS on the slice (29
checks, about 24 minutes) and on the top (30 checks, about 41 minutes). Two of the
project's own checks failed, and the block is signed off
only when every project check passes as well. These items are open:

- The view check fails on setup at the shift inputs (2.22 ps) and the shift
  outputs (2.91 ps) against the 2 ps allowed, and the session check at the
  shift inputs (2.12 ps). See Hand-off views. The output row has a reason that
  starts with ``tool:`` in ``signoff/pending``.
- Flat setup is +13.9 ps against +16.2 ps for the top alone on the same
  input path. It meets, and the cause of the difference was not measured.
- Worst hold slack is +2.0 ps in the top and +1.9 ps in flat timing. It meets.
- Sign-off's mutants check caught 30 of 30 mutants on the slice and 28 of 30
  on the top in the release run. The top's mutants 4 and 11 survive, and
  sign-off counts both as survivors. Mutant 4 is proved equal to the RTL
  whenever the core reset is held for two sampled edges or more, as every
  legal reset is (runs/runs.csv, row equiv-mutant-001). The broadcast check
  fails on mutant 11, as ``make broadcast-check-bad`` showed in the release
  run.
- Sign-off's rtl check of the slice rests 4 of its 11,254 compare points on
  20,000 random cycles, not on a proof.
- The SRAM read check (KINDERSLEY-TLB design review, row SG1) binds a monitor
  into every slice, SRAM wrapper and reading unit of the RTL in every
  register-level bench that the project builds. Sign-off's own bench does not
  carry it, its conditions are written unit by unit, and the memory test's
  reads are not checked.
- No released layout uses a spare cell. The release 1.4 ECO took spares in
  its working builds on release 1.3's databases (runs/eco_build_001.rst), and
  it is deferred and not in the build (KINDERSLEY-TLB specification, section
  Release 1.4 ECO).

What was not checked
~~~~~~~~~~~~~~~~~~~~

These are left out by sign-off's own notes in the release run, or were never
run:

- The SRAMs are the kit's abstract macros with typical-only views and no
  layout. Their timing (derated by 10%) and power are estimates, and the GDS
  holds them as empty cells, so DRC and LVS do not reach inside them.
- Memory BIST runs on behavioural models of the SRAMs, since the kit's macros
  have no netlist or layout.
- DRC ran the kit's deck on 444 of the top's 2,220 windows and 44 of the
  slice's 216. Markers in the rules that stock blocks break too (268,850 in 14
  rules at the top and 26,744 in 12 rules in the slice) are not judged.
- The kit has no LVS deck. Metal and vias were traced to the cells' pins, no
  device was extracted, and the slices were traced to their pins at the top.
- The kit has no antenna rules, so no antenna check was made.
- One set of RC rules serves the slow and the fast corner.
- Sign-off times the top with the slices' Liberty views. Flat timing of both
  levels is the project's own script, at the slow and fast corners only.
- Equivalence was proved with ``scan_en`` at 0, and the scan outputs were not
  compared. The crossing check reads structure only and does not search shift.
- The four-state reset check and the SRAM enable check run on the RTL only.
- ``make scan-mode-exit`` was not part of the release run. It ran after it on
  its final netlists and passed (see the KINDERSLEY-TLB results, section
  Register crossing mode exit).
- Power activity comes from zero-delay simulation, so glitch power is left out.
- The drop is static. No dynamic drop, electromigration or package analysis
  was run, and no analysis covers both blocks together.
- Scan was simulated in shift only. No capture mode is constrained or
  simulated, and no test patterns or fault coverage exist.
- The flow places filler cells but no metal fill.
- No mirrored copy of the block was built, timed or checked.
- The spares' reach is checked at placement, and no check holds the final
  layout to the 40 um.
