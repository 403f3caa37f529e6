KINDERSLEY-TLB integration notes
================================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half, and the
GPU carries two. It is a hard block of about 704 x 282 um in ASAP7 with eight
``tlb_slice`` partitions and 40 SRAM macros inside. It abuts the L2 crossbar
along its south edge, which carries every wide port. The page walker sits
across the L2 half and reaches the miss, fill and invalidate ports at the
east end of that edge. The register master and the test controller connect
on the west edge.

The pins, fields, registers and reset timing are given in the KINDERSLEY-TLB
interface document. These notes list what the neighbours must do and what
the block hands over.

Neighbours
----------

L2 crossbar
~~~~~~~~~~~

- Drive the four lookup ports with the south-edge pin order of the interface
  document, with 360 ps of the cycle on each side of the boundary.
- Hold ``lk<p>_req_valid`` and ``lk<p>_req_data`` stable from the raise of
  valid until the transfer.
- Accept responses out of order. The ID is returned unchanged and the block
  never interprets it. Hits of one port that go to one slice keep their order.
- Never make ``lk<p>_rsp_ready`` depend on an output of the block (a request
  ready in particular). A fill needs room for the responses it produces, so a
  crossbar that holds responses until its requests are taken can deadlock
  with the walker's fills.
- Accept that a core reset lowers ``lk<p>_rsp_valid`` without a transfer.
  From the first edge that samples ``rst_n`` low, treat every lookup not yet
  answered as ended, and ignore a response transferred on that edge or on the
  two after it. Such lookups get no response from the block and must be
  retried by the crossbar or ended by its own reset.
- To get four lookups a cycle, spread each cycle's requests over different
  slices. One slice serves at most one lookup a cycle, and all 4 KB pages of
  one 2 MB region of one context live in one slice.

Page walker
~~~~~~~~~~~

- Take misses and return exactly one fill per miss, with slot, slice,
  context and vpn copied from the miss. Fills may return in any order.
- Read the page tables for a miss no earlier than the cycle in which it takes
  the miss.
- Be reset with ``rst_n``, or cancel every walk begun before ``rst_n`` was
  released. A fill for a miss from before a core reset is outside the
  protocol. The block drops such a fill when its tag no longer holds a matching
  miss, but a fill whose tag, context and page match a new miss would answer
  it.
- Accept that a core reset lowers ``miss_valid`` without a transfer, and walk
  no miss taken on the first edge that samples ``rst_n`` low or on the two
  after it.
- Never make ``miss_ready`` depend on ``fill_ready`` or the reverse. The block
  keeps the two ports independent, but ``fill_ready`` can wait for the L2
  crossbar to take responses.

Invalidate source
~~~~~~~~~~~~~~~~~

- Make every page table change visible to the walker before sending the
  invalidate for it.
- Send one invalidate at a time and wait for ``inv_done`` (``inv_ready`` stays
  low until then). An invalidate by context stops lookups in every slice for
  about 1,160 cycles, and an invalidate of all for about 580.
- At a core reset, treat an open invalidate as ended from the first edge that
  samples ``rst_n`` low, and ignore an ``inv_done`` on that edge or on the two
  after it.
- After ``inv_done``, lookups accepted on later edges never return a
  translation that the invalidate covered.

Register master
~~~~~~~~~~~~~~~

- Use the four-phase protocol on ``reg_clk``, with ``reg_addr``,
  ``reg_wdata`` and ``reg_write`` stable from the raise of ``reg_req`` until
  ``reg_ack`` rises, and start the next access only after ``reg_ack`` is low.
- After a register port reset, start again with ``reg_req`` low. A write that
  was open at the reset may or may not have taken effect.
- Expect an open access to wait through a core reset. It is performed on the
  reset register file after the core has left reset.
- In BIST mode, write BIST_CTRL only after STATUS init_done reads 1, then poll
  BIST_CTRL until it reads 0 and read BIST_STATUS.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - pin
     - period
     - notes
   * - ``clk``
     - 0.909 ns
     - core clock, west edge. It is also the clock of every L2 port. The block's clock tree starts at this pin, and its insertion delay is in the block's Liberty view.
   * - ``reg_clk``
     - 10 ns
     - register port clock, asynchronous to ``clk``. The register port is timed to 4 ns against it.
   * - ``test_clk``
     - 10 ns
     - scan shift clock. It replaces both other clocks inside the block when ``test_mode`` is 1.

Both functional clocks must run while their resets are low and while the
block is in use. The block stops its own slices' clocks when they are idle,
so ``clk`` needs no gate outside the block.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be driven asynchronously.
The block synchronizes both edges.

- ``rst_n`` low for at least 16 ``clk`` cycles, ``reg_rst_n`` low for at least
  4 ``reg_clk`` cycles.
- At power-on, assert both together and release them in either order.
- Each can be applied alone. A core reset leaves an open register access
  waiting, and a register port reset leaves the core running.
- After ``rst_n`` rises the block clears its arrays and raises its lookup,
  fill and invalidate readies 576 to 600 cycles later. STATUS init_done shows
  the end of the clear.

Mode pins
---------

``test_mode``, ``scan_en`` and ``mbist_mode`` are static within a mode. They
change only while ``rst_n`` is low, and ``rst_n`` then stays low for at least
16 ``clk`` cycles after the last change.

- Into shift: assert ``rst_n``, set ``test_mode`` and ``scan_en`` to 1, run
  ``clk`` for 16 cycles, then hold ``rst_n`` and ``reg_rst_n`` high and shift
  on ``test_clk``. The 18 chains are given in the interface document.
- Into BIST: assert ``rst_n``, set ``mbist_mode`` to 1, keep ``rst_n`` low for
  16 cycles, release it, wait for init_done and start BIST through the
  register port.
- Back to func: assert ``rst_n``, set all three pins to 0, keep ``rst_n`` low
  for 16 cycles and release it.

Physical
--------

- Outline about 704 x 282 um, every height a whole number of 0.27 um rows.
- Wide ports on the south edge in the interface order, register and test
  pins on the west edge. Inputs assume a ``BUFx2_ASAP7_75t_L`` driver, and the
  outputs are timed into 4 fF (10 fF on miss, fill and invalidate).
- The block routes signals on M1 to M7, and M8 and M9 carry only its power
  grid. The chip routes no signal over the block.
- Supply comes from bumps on a 50 um pitch over the whole block, VDD and VSS
  in a checkerboard. The block's static IR budget (3% per rail at 1.25 times
  its full-load power) runs from the bumps to the cells, so the package and
  bumps must hold their own drop outside it.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed layouts and
collects them under ``build/handoff/<level>/``, with a checksum of every file
in ``build/handoff/MD5SUMS``. The slice's views are handed over as well,
because the top's GDS, DEF and netlist instantiate the slice. The views listed
here were made from the slice of the clean-checkout build at 6d722ef
(signoff-002) and the top of top-017 (signoff-005). After the layouts the
target takes about 2.5 minutes, the check included.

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
     - final netlist with the scan chains; taps, fillers and decaps left out
     - final stage
   * - ``kindersley_tlb.lef``
     - Abstract of 735.534 x 299.16 um. The 759 wide-port pins stand on the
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
     - Abstract of 171.882 x 119.34 um with its pins on M5 along the north
       edge, M1 to M6 closed and the M6 straps as the pins of VDD and VSS
     - slow session of ``flow/tlb_slice/views.tcl``
   * - ``tlb_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the slice's timing views, which the top was built and signed off with
     - ``flow/tlb_slice/views.tcl`` with ``constraints/tlb_slice_views.sdc``,
       one session a corner, on the slice's own extraction
   * - ``tlb_slice_<corner>.spef``, ``tlb_slice_<mode>_<corner>.sdc``
     - as for the top
     - as for the top

The timing views leave the mode pins free, so one view holds the arcs of all
three modes, and they are written without port drivers. In the top's views
each port's setup and hold check counts the derated paths inside the block
(5% each way), as flat timing does, while the clock-to-output delays carry no
derate. The chip's own derate on cell delays must therefore apply to the view,
and no derate may be put on its checks. The slice's views carry no derate at
all.

In the constraints every port budget counts from the clock's mean arrival at
the registers, taken at the register nearest that mean. The hand-off files give
that arrival at their corner as numbers: an input's ``-max`` delay is its
budget plus the late arrival and its ``-min`` delay the budget plus the early
one, and an output's delays are the budgets less the same arrivals. The clocks
are propagated. A level's netlist and parasitics timed with its hand-off
constraints give the same port slack as the project's constraints in sign-off's
timer, to 0.001 ps at every port, mode and corner (runs/handoff_001.rst).

``make handoff`` ends with ``make check-views``. It times the top's slow view
alone and the flat block with both levels' netlists and parasitics, each with
the hand-off constraints, and compares the worst setup and hold slack at every
port group of each mode. The view read within 0.9 ps of flat timing everywhere,
and the check allows 2 ps. It also holds the abstract to the pin order above.
``make check-views-bad`` shows that the check rejects the typical view handed
over as the slow one, and a slow view whose clock-to-output delays are 3 ps
late.

The SRAM views are typical only. Timing and power figures that rest on them
are estimates, and the timing views of both levels inherit that. The README
gives the state of sign-off and the measured figures against the targets.
