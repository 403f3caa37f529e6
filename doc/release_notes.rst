KINDERSLEY-TLB release 1.0
==========================

KINDERSLEY-TLB (``kindersley_tlb``) is the L2 translation lookaside buffer of
one GPU L2 half in ASAP7 at 1.1 GHz, and the GPU places two of them. Four
lookup ports from the L2 crossbar enter on the south edge, eight hardened
``tlb_slice`` partitions hold the translations in 40 SRAM macros, and misses go
to the page walker over one miss port. Release 1.0 is the block as it is handed
to chip integration.

The block is not signed off. Both levels gave SIGNOFF PASS in the release
run, but the block is signed off only when every project check passes as
well, and one of them failed. The items below are open. The release run is
``make signoff`` from a clean checkout of the release commit, and every figure
in these notes comes from it unless an item says otherwise. The release commit
is e6d0b6a, and the tag ``v1.0`` names it.

Open items
----------

- One-port power is 40.9% of full load (21.22 of 51.91 mW) against at most
  40% (``make power-workloads``), the one project check that failed. Each
  slice's clock tree ahead of its clock gates runs whenever the top's root gate
  of the slice is open, and that gate follows every lookup in the slice.
  Smaller buffers ahead of the gates are in the flow (runs/power_001.rst).
  Three other trees in the slice did not bring the share below 40%
  (runs/power_002.rst), and a payload gate ahead of the request queue's gates
  lowered it only by raising full load, so it was not taken
  (runs/power_003.rst, design review H4 and PG1 to PG15). In the release run
  the power report also failed on the 18 buffers at the top's scan inputs,
  which its script had no kind of cell for. The script was fixed after the
  release commit (2d0ac0b), and its rerun on the same build failed on the
  one-port share alone, with the same totals.
- No workload measures the idle power of a request bus whose data toggles
  while valid is low, since the testbench changes request data only with a
  request. The KINDERSLEY-TLB design review estimates it at 0.9 to 1.1 mW (row
  PP2), and no run has measured it.
- Sign-off's mutants check caught 30 of 30 mutants on the slice and 28 of 30
  on the top. The top's mutants 4 and 11 survive, and sign-off counts both as
  survivors. Mutant 4 ties off the logic reset of port 2's output FIFO, which
  then leaves a core reset one edge early, and it is proved equal to the RTL
  whenever the core reset is held for two sampled edges or more. Mutant 11
  resets the invalidate broadcast register to 1, and every slice then takes an
  invalidate during a core reset, which the array clear hides at the pins. Its
  proof ended without an answer (runs/runs.csv, rows equiv-mutant-001 and
  equiv-mutant-002), and the broadcast check fails on it, as ``make
  broadcast-check-bad`` showed in the release run. The slice's mutants 10 and
  18 are caught by two sections of the invalidate run
  (runs/slice_mutants_001.rst).
- Sign-off's rtl check of the slice rests 4 of its 11,249 compare points on
  20,000 random cycles, not on a proof. The count stands in the sign-off report
  of the release run. No run record gives it, and none covers a try to prove
  them.

Flat timing, the hand-off view check and ``make ir-report``, which failed in
the release run at c49b2da, pass in this one.

What sign-off and the project's checks leave unchecked is listed in the
KINDERSLEY-TLB integration notes, section What was not checked.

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
       broadcast check, the runs of the slice's mutants and the proof of the
       top's mutant 4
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
layout of run route-008, which the build gives again unchanged, and the top is
that of run top-047:

- The top's netlist is synthesized from its RTL in every build. Synthesis
  charges every clock gating check with the 90 ps by which the tree clocks a
  port's clock gate ahead of the registers that the port budgets count from.
- The top's two scan chains are ordered by clock branch after the clock tree.
- The ECO gives every switching input pin that reaches logic a port buffer of
  its own again, where a repair had taken it out.
- The top's clock tree keeps the buffer sizes that it was balanced with, and
  hold is repaired at the clock tree stage and in the ECO only.
- The top's M8 and M9 straps are 2.0 um wide, M8 10 um apart and M9 8 um apart.

Since the release run at c49b2da we changed these:

- The top's ECO repairs the hold of its clocked inputs against an estimate of
  the mean clock arrival that flat timing counts the port budgets from, which
  takes in the slices' registers (runs/top_005.rst).
- The slice's timing views are written with the derates of its constraints,
  and the top is built on them.
- Each of the top's scan inputs drives a buffer at its pin.
- Soft placement blockages keep the top's logic out of the south strip, the
  channels between the slices and the side margins, and the top uses no DC
  clock gate cells.
- The top's tree stage removes the buffers that the chain order leaves
  without a load, one of which had given ``scan_out[0]`` a second driver
  (runs/top_006.rst).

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
release run took 85 minutes on 15 cores. Only SIGNOFF PASS at both levels,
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
checks on the same build, and the power shares from the power report's rerun
on that build (see Open items). ``signoff run --release`` was also run on
each level, in a folder of its own on the release run's build, and its check
count stands beside that of the whole run.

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
     - setup +27.4 ps, hold +8.1 ps
   * - setup and hold slack, top, every mode and corner
     - at least 0
     - setup +16.6 ps, hold +7.8 ps
   * - flat setup and hold slack across the hierarchy
     - at least 0
     - setup +30.2 ps, hold +7.8 ps
   * - top's slow timing view against flat timing, every port group
     - within 2 ps
     - within 1.32 ps
   * - idle standard-cell power, share of full load
     - at most 15%
     - 4.5%
   * - one port at full rate, share of full load
     - at most 40%
     - 40.9% (missed)
   * - static drop of the slice, VDD and VSS
     - at most 0.8%
     - 0.36% and 0.51%
   * - static drop of the top, VDD and VSS
     - at most 1.6%
     - 1.23% and 1.33%
   * - both levels at 1.25 times full load, VDD and VSS
     - at most 3% a rail
     - 1.99% VDD and 2.29% VSS
   * - flops behind clock gates, slice, top and block
     - at least 95%
     - slice 100.0% (97.8% behind its own gates), top 95.9%, block 99.5%
   * - SRAM enabled without an access, idle and sustained
     - none
     - none (0 in both runs)
   * - SLVT share of cells
     - at most 25%
     - slice 1.7%, top 1.2%, block 1.6%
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
