KINDERSLEY-TLB release 1.2
==========================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 translation lookaside buffer of
one GPU L2 half in ASAP7 at 1.1 GHz, and the GPU places two of them. Four
lookup ports from the L2 crossbar enter on the south edge, eight hardened
``tlb_slice`` partitions hold the translations in 40 SRAM macros, and misses go
to the page walker over one miss port. Release 1.2 is the block as it is handed
to chip integration, after release 1.1 (commit b616f18) came with a top that
held 4,705 hold buffers, a slow timing view 4.34 ps off flat timing, and no
check against a unit that uses SRAM read data late.

The block is not signed off. Both levels gave SIGNOFF PASS in the release
run, but the block is signed off only when every project check passes as
well, and one of them failed. The items below are open. The release run is
``make signoff`` from a clean checkout of the release commit, and every figure
in these notes comes from it unless an item says otherwise. The release commit
is 4e4f319 (runs/signoff_007.rst). Release commits are named by their hash,
and the repository holds no tag for them.

Open items
----------

- The top's slow timing view reads the setup of the shift outputs 2.10 ps
  below flat timing (4,808.40 against 4,810.50 ps at ``scan_out[1]``), against
  the view check's 2 ps. It is the one project check that failed, and it
  stands in the pending list with a reason that starts with ``tool:``. The
  model writer of the place-and-route tool writes its latest clock-to-output
  arcs 3.03 to 3.07 ps above the timing session that writes them at the two
  longest scan outputs, at every load point of their tables, while its
  earliest arcs match (runs/view_writer_001.rst). The view is pessimistic
  there, every other port group agrees within 1.00 ps, and ``make
  check-views-session``, which times what the writer reads against flat
  timing, agrees within 0.25 ps.
- Flat setup is +1.8 ps, on a path from ``lk2_req_data[34]`` into port 2's
  input register, against +9.4 ps for the top alone and +14.6 ps in release
  1.1. It meets. Each input launches at its budget's reference register,
  and flat timing's has its clock 7.5 ps later with the late derate than the
  top's own, which launches every input that much later
  (runs/signoff_007.rst).
- The top holds 2,637 hold buffers. That is fewer than release 1.0's 3,201,
  with each of the port-input and behind-slice-output classes below 1.0's,
  but not the half of 1.0's total that was aimed at. The port budgets count
  from the register nearest the mean arrival with a minimum input delay of 0,
  the hold uncertainty is 8 ps and the derates act on about 530 ps of clock
  latency; none of these changed.
- Sign-off's mutants check caught 30 of 30 mutants on the slice and 28 of 30
  on the top. The top's mutants 4 and 11 survive, as in release 1.1
  (KINDERSLEY-TLB design review, rows M1 and M2; runs/slice_mutants_001.rst
  for the slice's mutants 10 and 18).
- Sign-off's rtl check of the slice rests 4 of its 11,254 compare points on
  20,000 random cycles, not on a proof (the SRAMs' write data bit 127).
- The SRAM read check runs in every register-level bench that the project
  builds, but sign-off's own bench does not carry it. Its conditions are
  written unit by unit, and the memory test's reads are not checked.

What sign-off and the project's checks leave unchecked is listed in the
KINDERSLEY-TLB integration notes, section What was not checked.

Changes since release 1.1
-------------------------

- The top's clock plan (KINDERSLEY-TLB plan, section Top clock tree): the
  tree builder reads copies of the slice's slow and fast views whose clock
  tree arcs give the slices' mean register arrival in place of the latest
  register's, and builds the tree without looking at the data paths. The top's
  mean register arrival now lies 0.2 ps (slow) and 5.9 ps (fast) from flat
  timing's mean over every register, against 35.3 ps at the slow corner in
  release 1.1 (``make clock-offsets``).
- The slice's timing views and clock sink files are written from the hand-off
  parasitics of sign-off's extractor, one corner a session, so the top is
  built and checked on the delays that flat timing links.
- Every data input and scan output pin of the top, and each slice's scan
  output pin, has a buffer kept at its size beside the pin, so the timing
  view's pins see a short net.
- Every register-level bench binds an SRAM read monitor into the RTL, which
  flags a unit that uses a macro's read data without its own read of that
  macro on the previous edge (design review, row SG1); ``make
  sram-read-check-bad`` shows it failing on a walker that writes back a cycle
  late, and CI runs it.
- New checks: ``make clock-offsets``, ``make check-views-session`` and ``make
  view-writer-offsets``, each with a bad case that fails. The last two were
  added after the release run and ran on its build (runs/signoff_007.rst).

The top's hold buffers by class (``make top-cell-classes`` on each release's
final database):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - release 1.0
     - release 1.1
     - release 1.2
   * - port inputs
     - 1,307
     - 2,129
     - 1,217
   * - scan inputs
     - 149
     - 130
     - 163
   * - behind slice outputs
     - 1,198
     - 1,622
     - 733
   * - other registers
     - 547
     - 824
     - 524
   * - total
     - 3,201
     - 4,705
     - 2,637

Standard-cell power of the workloads on sign-off's extraction (``make
power-workloads``, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - workload
     - release 1.1
     - release 1.2
     - limit
   * - four ports sustained (full load)
     - 48.55
     - 48.17
     -
   * - one port
     - 18.05 (37.2%)
     - 17.75 (36.8%)
     - at most 40%
   * - idle
     - 2.30 (4.7%)
     - 2.08 (4.3%)
     - at most 15%
   * - idle with toggling request data
     - 5.52 (11.4%)
     - 5.20 (10.8%)
     - at most 15%
   * - the top's hold buffers, full load
     - 0.713
     - 0.353
     -
   * - the top's tree ahead of its gates, full load
     - 1.308
     - 1.146
     - at most 1.308 (release 1.1)

The slices are release 1.1's layout and draw the same. The idle figure with
toggling data comes from ``make power-idle-toggle`` on the release build, run
after the release run. Sign-off's own power of the top fell from 110.6 to
110.3 mW.

Release 1.1
-----------

Changes of release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (b616f18, runs/signoff_006.rst) changed the slice's clocking for
one-port power:

We measured where the one-port power above a quarter of full load went in
release 1.0 (runs/power_004.rst), and changed the slice's clocking for it. Each
change was reviewed before it was built (KINDERSLEY-TLB design review,
sections "Root gate response term review" and "SRAM clock gate review"):

- The top's root gate of each slice closes one edge sooner after a lookup. The
  slice's ``busy`` output leaves out a response that the spine takes in the
  cycle with nothing behind it, since the edge that pops it is already open.
  With one port each root gate is open on five edges a lookup (62.5% of the
  one-port edges) in place of six (75.0%), and ``make gate-terms`` holds it to
  at most 63%. The top checks in ``slice_clock_control`` that no response or
  miss waits at a slice whose gate enable is low.
- Each SRAM is clocked through a clock gate of its own in its wrapper, enabled
  by the macro's chip enable, with ``test_mode`` on its test enable. The
  slice's tree stage places the gate beside the macro's clock pin and drives
  it from an ungated tap. The SRAM read data then holds between accesses, and
  the logic behind it no longer switches after each lookup.
- The slice's ECO holds its shift inputs to the flow's 8 ps hold margin, after
  a build outside a release run missed sign-off's shift hold by 2.9 ps at
  ``scan_in[1]``.
- New checks: ``make gate-terms``, ``make power-units`` and ``make
  power-idle-toggle``, each with a bad case that fails.

The slice's ports, the top's ports and the interface's timing budgets are
unchanged. Standard-cell power of the workloads on sign-off's extraction
(``make power-workloads``, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - workload
     - release 1.0
     - release 1.1
     - limit
   * - four ports sustained (full load)
     - 51.91
     - 48.55
     -
   * - one port
     - 21.22 (40.9%)
     - 18.05 (37.2%)
     - at most 40%
   * - idle
     - 2.31 (4.5%)
     - 2.30 (4.7%)
     - at most 15%
   * - idle with toggling request data
     - 5.11 (9.8%)
     - 5.52 (11.4%)
     - at most 15%

The one-port saving lies mostly in the slices' logic (4.53 to 2.45 mW) and in
the slices' tree ahead of their gates (3.98 to 3.30 mW). The idle figures
with toggling data come from ``make power-idle-toggle`` on each release's
build, run after its release run (runs/power_005.rst, runs/signoff_006.rst).
Sign-off's own power of the slice, SRAMs included, fell from 19.75 to
12.26 mW, and that of the top from 170.5 to 110.6 mW.

What the release holds
----------------------

The release is one repository. It builds from its own checkout with the
installed tools and holds no netlist, GDS, parasitics or routed database. Both
levels are synthesized from the committed RTL in every build.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - part
     - where
     - content
   * - RTL
     - ``rtl/``
     - the top, the slice and the wrappers of SRAMs, clock gates, clock
       selects and synchronizers, in SystemVerilog, one module per file
   * - reference model
     - ``model/``
     - the specification's behaviour in Python, with its own tests
   * - testbench
     - ``tb/``, ``tests/cases/``
     - the self-checking top-level testbench with twelve runs (sustained, one
       port, idle, latency, miss and fill, invalidate, parity, registers,
       resets, BIST and two random seeds), the netlist benches for scan
       shift, BIST and SRAM enables, and the four-state reset check
   * - protocol models
     - ``formal/``
     - the message and pipeline models in Murphi, with their counterexamples
   * - constraints
     - ``constraints/``
     - SDC of the func, shift and bist modes at each level, and the
       constraints of each level's timing views
   * - flow
     - ``flow/``, ``tools/``
     - synthesis, scan, floorplan, pins, power grid, placement, clock tree,
       routing, ECO and final stages of each level, driven by make, with the
       tools' own rules and versions in ``tools/``
   * - sign-off configuration
     - ``signoff/``
     - each level's configuration, the locked limits and the pending list
   * - project checks
     - ``scripts/``, ``tb/``, ``tools/``
     - power of the workloads, static drop at 1.25 times full load, flat
       timing, the hand-off view check, clock gating, SRAM enables, design
       figures, the floorplan check, the port gate paths, the invalidate
       broadcast check, the runs of the slice's mutants, the proof of the
       top's mutant 4, the root gate's open edges, power by unit, idle
       power with toggling request data, the SRAM read check, the clock
       offsets, the session check beside the view check and the model
       writer's offsets
   * - documents
     - ``doc/``
     - the specification, the interface, the integration notes, the
       constraints, the design review, the protocol models and these notes
   * - runs
     - ``runs/``
     - the run table, the recorded sign-off figures, a record of each run
       that decided something, and excerpts of the sign-off and check reports

The layouts
-----------

The release rebuilds both levels from a clean checkout. The slice is the
layout of run route-018, as in release 1.1, which the build gives again
unchanged, and the top is that of run top-055 (runs/top_007.rst). Against
release 1.1, whose top was top-050, the top's netlist is unchanged and its
clock tree, pin buffers and the slice views it was built on are new.

Building the views
------------------

The build needs the installed ``signoff`` command, the tools listed in
tools/README.rst, the ASAP7 platform of the open flow scripts in
``$FLOW_HOME``, Python 3 and make. From a clean checkout:

.. code-block:: sh

   make handoff BUILD=build

This synthesizes the slice and lays it out to GDS with its timing views,
synthesizes the top from its RTL with each slice as a black box at its RTL
ports, lays the top out on the slice's views, merges the GDS of both levels and
collects the views under ``build/handoff/<level>/``. Each stage is redone only
when the content of its inputs changes, so a second call on the same build
folder leaves the layouts alone.

.. code-block:: sh

   make signoff BUILD=build SIGNOFF_FLAGS=--record

This builds the same views, then runs a whole sign-off of the slice and then
of the top, and then the project's own checks. With ``--record`` it writes each
level's figures to the table of recorded sign-off figures in ``runs/``. The
release run took 92 minutes on 15 cores. Only SIGNOFF PASS at both levels,
with every project check passing, signs the block off.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views that chip integration uses, for the top
``kindersley_tlb`` and for the slice ``tlb_slice``, whose copies the top's GDS
and netlist instantiate. Each level gets its GDS, a LEF abstract, Liberty at
the slow, typical and fast corners, the final netlist, SPEF and the SDC of each
mode (func, shift and bist). The SRAMs stay abstract cells in the GDS, since
the kit's macros have no layout. The files and the run that makes each are
listed in the KINDERSLEY-TLB integration notes, section Hand-off views.

Figures
-------

Every value in this table is taken from the release run and the project's
checks on the same build. ``signoff run --release`` was also run on each
level, in a folder of its own on the release run's build, and its check count
stands beside that of the whole run.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - item
     - target
     - release
   * - sign-off verdict, ``tlb_slice``
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed in the whole run and 29 with
       ``--release``
   * - sign-off verdict, ``kindersley_tlb``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed in the whole run and 30 with
       ``--release``
   * - lookups per 1,000 cycles, four ports sustained
     - at least 4,000
     - 4,000
   * - hit latency, request pin to response pin
     - at most 11 cycles
     - 9 cycles
   * - setup and hold slack, slice, every mode and corner
     - at least 0
     - setup +16.6 ps, hold +7.9 ps
   * - setup and hold slack, top, every mode and corner
     - at least 0
     - setup +13.3 ps, hold +8.1 ps
   * - flat setup and hold slack across the hierarchy
     - at least 0
     - setup +1.8 ps, hold +7.9 ps
   * - top's slow timing view against flat timing, every port group
     - within 2 ps
     - 2.10 ps at the shift outputs (missed, ``tool:`` row), every other
       group within 1.00 ps
   * - what the model writer reads against flat timing, every port group
     - within 2 ps
     - 0.25 ps (``make check-views-session`` after the run, on its build)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 4.3%
   * - one port at full rate, share of full load
     - at most 40%
     - 36.8%
   * - static drop of the slice, VDD and VSS
     - at most 0.8%
     - 0.20% and 0.41%
   * - static drop of the top, VDD and VSS
     - at most 1.6%
     - 0.77% and 0.83%
   * - both levels at 1.25 times full load, VDD and VSS
     - at most 3% a rail
     - 1.20% VDD and 1.56% VSS
   * - flops behind clock gates, slice, top and block
     - at least 95%
     - slice 100.0% (97.8% behind its own gates), top 95.9%, block 99.5%
   * - SRAM enabled without an access, idle and sustained
     - none
     - none (0 in both runs)
   * - SLVT share of cells
     - at most 25%
     - slice 4.1%, top 1.3%, block 3.7%
   * - scan chains that shift on the final netlist
     - 18 of 18
     - 18 of 18
   * - memory BIST on the final netlist
     - every slice done, none failing
     - every slice done, none failing (0x000000ff)
   * - no control output unknown after reset
     - none
     - none (``PASS xcheck``)
   * - mutants and coverage
     - sign-off's bars
     - mutants 30 of 30 caught on the slice (100%) and 28 of 30 on the top
       (93.3%), lines 99.7% and 99.6%, branches 99.4% and 99.1% (slice and
       top)
