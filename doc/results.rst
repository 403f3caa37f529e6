KINDERSLEY-TLB results
======================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 TLB of one GPU L2 half in ASAP7
at 1.1 GHz. The top holds eight ``tlb_slice`` partitions with the 40 SRAM
macros, and the chip places two copies of the block. Here we give the
measured results that go to chip integration with the release. The interface
and the rules for placing the block are in the integration notes.

Every figure below comes from the release run, which is
``make signoff BUILD=build SIGNOFF_FLAGS=--record`` from a clean checkout. It
synthesizes both levels from their RTL, builds them to GDS, runs one whole sign-off of the slice and then of
the top, and then the project's own checks on the same layouts. Each table
names the check that wrote its figures.

.. table:: Runs of the release

   ==============  ================================================  =============  ===================
   run             command                                           commit         verdict
   ==============  ================================================  =============  ===================
   slice sign-off  ``signoff run signoff/tlb_slice.toml``            (release run)  (release run)
   top sign-off    ``signoff run signoff/kindersley_tlb.toml``       (release run)  (release run)
   project checks  the checks that ``make signoff`` runs after them  (release run)  in each table below
   ==============  ================================================  =============  ===================

SRAM figures are estimates. The kit's SRAM macros have typical-only abstract
views with no layout, so their power, and every drop figure that draws on it,
rests on those views or on the specification's per-macro figures.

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
which is the sustained workload. A share over its limit fails the report, and
the miss then stands in the project's pending list.

.. table:: Standard-cell power of the workloads (mW), ``make power-workloads``, release run

   ====================  =============  =============  =============  =============  =============  ===========  =============
   workload              internal       switching      leakage        total          of full load   limit        verdict
   ====================  =============  =============  =============  =============  =============  ===========  =============
   four ports sustained  (release run)  (release run)  (release run)  (release run)  (release run)
   one port              (release run)  (release run)  (release run)  (release run)  (release run)  at most 40%  (release run)
   idle                  (release run)  (release run)  (release run)  (release run)  (release run)  at most 15%  (release run)
   ====================  =============  =============  =============  =============  =============  ===========  =============

The report also splits each workload by level and by the kind of cell. The
clock tree is traced from the clock ports of each level through buffers,
inverters and the clock selects, and its cells count as ahead of the gates
until the trace passes a clock gate. The slices' own tree ahead of their gates
still runs behind the top's root gate of each slice. Hold buffers are those
that the hold repair added (named holdN), and repair buffers and inverters are
those that the other repairs and the tree builder added, with the port buffers
that the ECO gives back to the top's input pins. Logic is every other
cell. The eight slices are summed.

.. table:: Standard-cell power by level and cell kind (mW), ``make power-workloads``, release run

   ======  =============================  =============  =============  =============  =============
   level   kind                           cells          sustained      one port       idle
   ======  =============================  =============  =============  =============  =============
   slices  clock tree ahead of the gates  (release run)  (release run)  (release run)  (release run)
   slices  clock gates                    (release run)  (release run)  (release run)  (release run)
   slices  clock tree behind the gates    (release run)  (release run)  (release run)  (release run)
   slices  flops                          (release run)  (release run)  (release run)  (release run)
   slices  hold buffers                   (release run)  (release run)  (release run)  (release run)
   slices  repair buffers and inverters   (release run)  (release run)  (release run)  (release run)
   slices  logic                          (release run)  (release run)  (release run)  (release run)
   slices  all                            (release run)  (release run)  (release run)  (release run)
   top     clock tree ahead of the gates  (release run)  (release run)  (release run)  (release run)
   top     clock gates                    (release run)  (release run)  (release run)  (release run)
   top     clock tree behind the gates    (release run)  (release run)  (release run)  (release run)
   top     flops                          (release run)  (release run)  (release run)  (release run)
   top     hold buffers                   (release run)  (release run)  (release run)  (release run)
   top     repair buffers and inverters   (release run)  (release run)  (release run)  (release run)
   top     logic                          (release run)  (release run)  (release run)  (release run)
   top     all                            (release run)  (release run)  (release run)  (release run)
   both    all                            (release run)  (release run)  (release run)  (release run)
   ======  =============================  =============  =============  =============  =============

Static drop at full load
------------------------

Each level's drop is the static drop of sign-off's ir item at the power of
its own run of the sustained workload, at the typical corner, with ideal
supplies at the feed points. The slice is fed over its M6 supply pins. The top
is fed at the points where its bump pads cover the M9 straps, and each slice
draws its own run's power at the slice's pins. Sign-off takes the SRAMs'
power from their Liberty views. ``make ir-report`` also estimates the SRAMs
from the specification's figure per macro when enabled every cycle, scaled by
each macro's enable rate in the same workload, as a check on the first.

.. table:: Power of the sustained workload that each drop analysis draws (mW), release run

   ==================  ===================  =============  =============  =============================================
   level               source               whole level    macros         macros are
   ==================  ===================  =============  =============  =============================================
   ``tlb_slice``       sign-off power item  (release run)  (release run)  the five SRAMs (estimate)
   ``kindersley_tlb``  sign-off power item  (release run)  (release run)  the eight slices at their own run's power
   block               ``make ir-report``                  (release run)  the 40 SRAMs at their enable rates (estimate)
   ==================  ===================  =============  =============  =============================================

.. table:: Static drop at full load, sign-off ir item, release run

   ==================  ====================  ====  =============  =============  ============  =============
   level               fed at                rail  drop %         drop mV        limit         worst point
   ==================  ====================  ====  =============  =============  ============  =============
   ``tlb_slice``       its M6 supply pins    VDD   (release run)  (release run)  at most 0.8%  (release run)
   ``tlb_slice``       its M6 supply pins    VSS   (release run)  (release run)  at most 0.8%  (release run)
   ``kindersley_tlb``  the bump feed points  VDD   (release run)  (release run)  at most 1.6%  (release run)
   ``kindersley_tlb``  the bump feed points  VSS   (release run)  (release run)  at most 1.6%  (release run)
   ==================  ====================  ====  =============  =============  ============  =============

The two levels' drops add, since the slices' supply pins sit on the top's
grid. A static drop also scales with the current, so at 1.25 times full load
each level's drop grows by that factor. ``make ir-report`` adds the levels'
figures of the sign-off runs and scales the sum, which is what the
specification's limit per rail holds at 1.25 times the sustained workload's
power (specification, section Power grid and IR drop). Each level's own
limit is its share of that limit at full load, so when both levels meet their
own limits the sum stays within it.

.. table:: Both levels added at 1.25 times full load, ``make ir-report``, release run

   ====  =============  =============  ==========  =============
   rail  drop %         drop mV        limit       verdict
   ====  =============  =============  ==========  =============
   VDD   (release run)  (release run)  at most 3%  (release run)
   VSS   (release run)  (release run)  at most 3%  (release run)
   ====  =============  =============  ==========  =============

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

   =========================  =============  ===================  =============
   netlists                   chains         ``test_clk`` cycles  verdict
   =========================  =============  ===================  =============
   top with its eight slices  (release run)  (release run)        (release run)
   slice alone                (release run)  (release run)        (release run)
   =========================  =============  ===================  =============

.. table:: Scan chains, ``make scan-shift-levels``, release run

   ===============  ============  ===============  =============  ===============  =============  =============
   chain            flops of      input            flops          output inverted  errors         result
   ===============  ============  ===============  =============  ===============  =============  =============
   0                top           ``scan_in[0]``   (release run)  (release run)    (release run)  (release run)
   1                top           ``scan_in[1]``   (release run)  (release run)    (release run)  (release run)
   2                ``u_slice0``  ``scan_in[2]``   (release run)  (release run)    (release run)  (release run)
   3                ``u_slice0``  ``scan_in[3]``   (release run)  (release run)    (release run)  (release run)
   4                ``u_slice1``  ``scan_in[4]``   (release run)  (release run)    (release run)  (release run)
   5                ``u_slice1``  ``scan_in[5]``   (release run)  (release run)    (release run)  (release run)
   6                ``u_slice2``  ``scan_in[6]``   (release run)  (release run)    (release run)  (release run)
   7                ``u_slice2``  ``scan_in[7]``   (release run)  (release run)    (release run)  (release run)
   8                ``u_slice3``  ``scan_in[8]``   (release run)  (release run)    (release run)  (release run)
   9                ``u_slice3``  ``scan_in[9]``   (release run)  (release run)    (release run)  (release run)
   10               ``u_slice4``  ``scan_in[10]``  (release run)  (release run)    (release run)  (release run)
   11               ``u_slice4``  ``scan_in[11]``  (release run)  (release run)    (release run)  (release run)
   12               ``u_slice5``  ``scan_in[12]``  (release run)  (release run)    (release run)  (release run)
   13               ``u_slice5``  ``scan_in[13]``  (release run)  (release run)    (release run)  (release run)
   14               ``u_slice6``  ``scan_in[14]``  (release run)  (release run)    (release run)  (release run)
   15               ``u_slice6``  ``scan_in[15]``  (release run)  (release run)    (release run)  (release run)
   16               ``u_slice7``  ``scan_in[16]``  (release run)  (release run)    (release run)  (release run)
   17               ``u_slice7``  ``scan_in[17]``  (release run)  (release run)    (release run)  (release run)
   0 (slice alone)  slice         ``scan_in[0]``   (release run)  (release run)    (release run)  (release run)
   1 (slice alone)  slice         ``scan_in[1]``   (release run)  (release run)    (release run)  (release run)
   ===============  ============  ===============  =============  ===============  =============  =============

``make bist-netlist`` runs memory BIST on the same netlists at the core clock,
with the testbench's behavioural models of the two SRAM macros. BIST is driven through the
register port as the integration notes describe. The clean run must end with
every slice done and none failing, the south row of slices first and then the
north row. A second run holds one read bit of one SRAM stuck at 0 and must
fail that slice alone. Both runs also count the macros enabled at once and
hold them to the sustained workload's count.

.. table:: Memory BIST on the final netlists, ``make bist-netlist``, release run

   ===========================================  =============  =============  =============  =======================================  =============
   run                                          array clear    BIST cycles    BIST_STATUS    expected                                 verdict
   ===========================================  =============  =============  =============  =======================================  =============
   clean                                        (release run)  (release run)  (release run)  every slice done, none failing           (release run)
   read bit 17 of bank 2 of slice 5 stuck at 0  (release run)  (release run)  (release run)  every slice done, slice 5 alone failing  (release run)
   ===========================================  =============  =============  =============  =======================================  =============

The array clear counts core cycles from the release of reset until STATUS reads
the clear done. The BIST cycles count from the start write until BIST_CTRL
reads 0.

.. table:: Core cycles after the start write in which a slice has a macro enabled, clean run, ``make bist-netlist``, release run

   ============  =============  =============
   slice         first          last
   ============  =============  =============
   ``u_slice0``  (release run)  (release run)
   ``u_slice1``  (release run)  (release run)
   ``u_slice2``  (release run)  (release run)
   ``u_slice3``  (release run)  (release run)
   ``u_slice4``  (release run)  (release run)
   ``u_slice5``  (release run)  (release run)
   ``u_slice6``  (release run)  (release run)
   ``u_slice7``  (release run)  (release run)
   ============  =============  =============

.. table:: Macros enabled at once, ``make bist-netlist``, release run

   ============================================  =============
   count                                         clean run
   ============================================  =============
   most macros in one cycle after the reset      (release run)
   the same in the sustained workload            (release run)
   most macros of one slice at once during BIST  (release run)
   most slices at once during BIST               (release run)
   ============================================  =============

``make xcheck`` runs the RTL in the four-state simulator with every input known
from time 0 and all state unknown. Once each reset has been held for two
edges of its clock, no control output may be unknown (the lookup readies and
response valids, ``miss_valid``, ``fill_ready``, ``inv_ready``, ``inv_done``
and ``reg_ack``), nor any response or miss data while its valid is asserted.
The run then makes lookups on every port, serves the misses with fills and
reads registers. This check runs on the RTL, not on the netlists.

.. table:: Four-state reset check, ``make xcheck``, release run

   ===================================  =============
   item                                 result
   ===================================  =============
   unknown control outputs after reset  (release run)
   verdict                              (release run)
   ===================================  =============

Design figures
--------------

``make gating-report`` reads the final netlists of both levels and traces each
flop's clock back to a clock gate. The specification asks for every slice to
have a gate at the top that stops it as a whole, and for the share of flops
behind gates to reach its target.

.. table:: Flops behind clock gates, ``make gating-report``, release run

   ======================================  =============  =============  =============  ============
   flops                                   count          behind a gate  share          target
   ======================================  =============  =============  =============  ============
   slice, behind its own gates             (release run)  (release run)  (release run)
   slice, its own gates and the root gate  (release run)  (release run)  (release run)  at least 95%
   top's own                               (release run)  (release run)  (release run)
   whole block, root gates included        (release run)  (release run)  (release run)  at least 95%
   slices with a root gate at the top      8              (release run)                 every slice
   ======================================  =============  =============  =============  ============

``make sram-enables`` binds a monitor into every macro of the RTL and runs the
idle and sustained workloads. An enabled cycle counts as an access when it
writes, or when its read is taken on the next edge by the unit that asked for
it. No SRAM may be enabled in a cycle without an access.

.. table:: SRAM enables in the testbench's workloads on the RTL, ``make sram-enables``, release run

   =========  =============  ===================  =================  =============  =========================
   run        cycles         most macros a cycle  most in one slice  most slices    enabled without an access
   =========  =============  ===================  =================  =============  =========================
   idle       (release run)  (release run)        (release run)      (release run)  (release run)
   sustained  (release run)  (release run)        (release run)      (release run)  (release run)
   =========  =============  ===================  =================  =============  =========================

``make design-figures`` counts cells from each level's final database, where
cells are the instances with signal pins (taps, fillers and decaps left out).
The top's figures are its own cells without the slices, and the block counts
the eight slices once each. Utilization is the cells, taps and macros over the
core. Sign-off's placement item gives the same ratio from its own reading of
the final layout.

.. table:: Cells, SLVT share and utilization, ``make design-figures`` and the sign-off placement item, release run

   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   level               cells          flops          clock gates    macros         SLVT %         limit        utilization %  sign-off utilization %
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================
   ``tlb_slice``       (release run)  (release run)  (release run)  (release run)  (release run)  at most 25%  (release run)  (release run)
   ``kindersley_tlb``  (release run)  (release run)  (release run)  (release run)  (release run)  at most 25%  (release run)  (release run)
   block               (release run)  (release run)  (release run)  (release run)  (release run)  at most 25%
   ==================  =============  =============  =============  =============  =============  ===========  =============  ======================

The insertion delay is the clock arrival at the flops from the level's clock
port, timed in func on the final database with its parasitics at the slow and
fast corners. The flat rows count from the top's clock port to every flop of
the block. The worst skew is the timer's, between related registers, with
uncertainty and CRPR included.

.. table:: Clock insertion delay at the flops in func (ps), ``make design-figures``, release run

   ==================  ======  ============  =============  =============  =============  =============  =============
   level               corner  clock         flops          earliest       latest         spread         worst skew
   ==================  ======  ============  =============  =============  =============  =============  =============
   ``tlb_slice``       slow    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   ``tlb_slice``       fast    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   ``kindersley_tlb``  slow    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   ``kindersley_tlb``  slow    ``reg_clk``   (release run)  (release run)  (release run)  (release run)  (release run)
   ``kindersley_tlb``  fast    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   ``kindersley_tlb``  fast    ``reg_clk``   (release run)  (release run)  (release run)  (release run)  (release run)
   flat                slow    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   flat                slow    ``reg_clk``   (release run)  (release run)  (release run)  (release run)  (release run)
   flat                fast    ``core_clk``  (release run)  (release run)  (release run)  (release run)  (release run)
   flat                fast    ``reg_clk``   (release run)  (release run)  (release run)  (release run)  (release run)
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
   ``tlb_slice``       ``core_clk``  func, bist  (release run)  (release run)  (release run)
   ``tlb_slice``       ``test_clk``  shift       (release run)  (release run)  (release run)
   ``kindersley_tlb``  ``core_clk``  func, bist  (release run)  (release run)  (release run)
   ``kindersley_tlb``  ``reg_clk``   func, bist  (release run)  (release run)  (release run)
   ``kindersley_tlb``  ``test_clk``  shift       (release run)  (release run)  (release run)
   ==================  ============  ==========  =============  =============  =============

.. table:: Clock figures of sign-off's clocks item, release run

   ==================  ==============  ==============  =============  ===============
   level               port skew (ps)  tree skew (ps)  latency (ps)   clock slew (ps)
   ==================  ==============  ==============  =============  ===============
   ``tlb_slice``       (release run)   (release run)   (release run)  (release run)
   ``kindersley_tlb``  (release run)   (release run)   (release run)  (release run)
   ==================  ==============  ==============  =============  ===============

``make flat-timing`` links both levels flat and takes the mean arrival over
the slices' registers as well, so the flat mean differs from the top's own.
The chip balances its tree to the top's mean arrival of its hand-off
constraints.

.. table:: Mean clock arrival for the port budgets, flat and each level alone (ps), ``make flat-timing``, release run

   =====  ======  ============  =============  =============  =============
   mode   corner  clock         flat           slice          top
   =====  ======  ============  =============  =============  =============
   func   slow    ``core_clk``  (release run)  (release run)  (release run)
   func   slow    ``reg_clk``   (release run)                 (release run)
   func   fast    ``core_clk``  (release run)  (release run)  (release run)
   func   fast    ``reg_clk``   (release run)                 (release run)
   shift  slow    ``test_clk``  (release run)  (release run)  (release run)
   shift  fast    ``test_clk``  (release run)  (release run)  (release run)
   =====  ======  ============  =============  =============  =============

What these results leave out
----------------------------

- The drop is static. No dynamic drop, electromigration or package analysis
  was run, and no analysis covers both blocks of the GPU together.
- Scan was simulated in shift only. No capture mode, test patterns or fault
  coverage exist.
- The four-state reset check and the SRAM enable check run on the RTL only.
- Memory BIST runs on behavioural models of the SRAMs, since the kit's macros
  have no netlist or layout.
