# KINDERSLEY-TLB

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half in ASAP7 at 1.1 GHz (909 ps). Four
lookup ports from the L2 crossbar enter on the south edge, each request is hashed to one of eight translation
slices, and hits return through a response crossbar. Misses go to the page walker over one miss port, fills come
back on the fill port, and invalidates are broadcast to every slice. The top `kindersley_tlb` holds eight
hardened `tlb_slice` partitions in two rows of four, each with four 256x128 banks and one 64x256 spill array
(40 SRAM macros in all).

![routed top level](doc/images/kindersley_tlb_routed.png)

The block is **not signed off**. Release 1.3.1 mends the register crossing, which release 1.3 let perform an
access that a scan pattern had left in it when a mode was left through a core reset alone
(runs/rtl_003_mode_exit.rst). Its release run, `make signoff` from a clean checkout at 4788527
(runs/signoff_009.rst), built both levels from the committed RTL to GDS, ran a whole `signoff` run of each in
func, shift and bist at the slow, typical and fast corners, then built the hand-off views and ran the project's
checks. The slice came out equal to release 1.3's layout, and the top is a new one. Both sign-off runs gave
**SIGNOFF PASS** (`tlb_slice` 28 checks, `kindersley_tlb` 29), and `signoff run --release` on the same build
gave SIGNOFF PASS on the slice (29 checks) and on the top (30 checks). Two of the project's own checks failed,
and their three rows stand in `signoff/pending`. The top's slow timing view reads the setup of the shift inputs
2.22 ps and of the shift outputs 2.91 ps below flat timing, against 2 ps, and the session that writes the view
reads the shift inputs 2.12 ps below. The shift inputs miss because the slice's `scan_in[1]` reaches its first
hold buffer over 8.78 fF of wire inside the slice, which the slice's view lumps into the pin
(runs/view_writer_002.rst). A buffer at the slice's scan input pins is the fix, and it is not built. The shift
outputs' row has a reason that starts with `tool:`, since the model writer writes its latest clock-to-output
arcs above its own session (runs/view_writer_001.rst). Release commits are named by
their hash; this repository holds no release tag. Excerpts of the reports are in runs/reports/, the recorded
figures in runs/signoff.csv, and the results handed to chip integration in doc/results.rst,
doc/integration.rst and doc/release_notes.rst.

RTL freeze is declared (doc/plan.rst, section RTL freeze). Both levels are synthesized from the committed RTL in
every build, as tools/README.rst describes.

## Targets and measured results

Every figure is from the release run at 4788527 unless the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1,000 cycles, four ports sustained | at least 4,000 | 4,000 | sign-off goals |
| the same at `QUEUE_DEPTH` 8, 16 and 24 | at least 4,000 | 4,000 at each depth | `make depth-sweep` on the RTL after c1dbe0f |
| hit latency, request pin to response pin | at most 11 cycles | 9 (one spare cycle used, runs/rtl_001_spare_cycles.rst) | sign-off goals |
| slack, slice, worst of every mode and corner | at least 0 | setup +12.3 ps, hold +3.5 ps | sign-off of the slice |
| slack, top, worst of every mode and corner | at least 0 | setup +15.9 ps, hold +2.0 ps | sign-off of the top |
| flat timing across the hierarchy | at least 0 | setup +13.9 ps, hold +1.9 ps | `make flat-timing` |
| idle standard-cell power | at most 15% of full load | 4.7% (2.14 of 45.84 mW) | `make power-workloads`, sign-off's extraction |
| idle with toggling request data | at most 15% of full load | 11.0% (5.04 of 45.84 mW) | `make power-idle-toggle` |
| one port at full rate | at most 40% of full load | 38.0% (17.40 mW; release 1.3 37.9%, 17.50 mW) | `make power-workloads`, sign-off's extraction |
| static IR drop, slice | at most 0.8% | 0.24% VDD, 0.24% VSS | sign-off ir |
| static IR drop, top | at most 1.6% | 0.76% VDD, 0.82% VSS at 108.7 mW | sign-off ir |
| the same, both levels at 1.25 times full load | at most 3% a rail | 1.24% VDD, 1.32% VSS | `make ir-report` |
| flops behind clock gates | at least 95% | slice 97.8% (100% with its root gate), top 95.8%, block 99.5% | `make gating-report` |
| SRAM enabled without an access | none | none in idle and sustained | `make sram-enables` |
| SLVT share | at most 25% of cells | slice 5.4%, top 2.1%, block 5.0% | `make design-figures` |
| outline | slice 20,300 to 20,720 um2, top 215,600 to 224,500 um2 at 2.4 to 2.6:1 | slice 20,519 um2 (55.5% utilization), top 220,107 um2 at 2.46:1 | sign-off goals |
| scan, 18 chains | every chain shifts | 18 of 18 on the top netlist, 2 of 2 on the slice's, 100 MHz | `make scan-shift-levels` |
| memory BIST on the netlist | done, no fail, south row first | 8 of 8 done, none failing, 11,758 cycles, and an injected fault fails its slice alone | `make bist-netlist` |
| no control output unknown after reset | none | none | `make xcheck` |
| leaving a mode through a core reset alone | no access that the master did not make, `reg_ack` only for an open access, every register at reset | RTL bench: 8 of 8 cases with the crossing's flops loaded, `reg_clk` at 10 and 40 ns; top netlist: a write loaded through the chains, pass | `make mode-exit`; `make scan-mode-exit` on the release build after the run (3d167cf) |
| mutants caught | sign-off's bars | slice 30 of 30, top 28 of 30, every control mutant | sign-off mutants |
| coverage | sign-off's bars | lines 100.0% and 99.8%, branches 99.7% and 99.3% (slice, top) | sign-off coverage |
| hand-off views | the top's slow view agrees with flat timing within 2 ps | **2.22 ps** at the shift inputs and **2.91 ps** at the shift outputs (the view pessimistic), both open; every other group within 1.75 ps | `make check-views` |
| what the model writer reads | agrees with flat timing within 2 ps | **2.12 ps** at the shift inputs, open; every other group within 0.74 ps | `make check-views-session` |
| slice's hold buffers | at most 2,000 (aim 1,500) | 718: scan inputs 90, behind the pins 438, SRAM inputs 112, other 78 (release 1.2 2,911) | `make slice-hold-classes` |
| top's hold buffers | at most release 1.2's 2,637 in total and in each class (aim 1,600) | 1,229: port inputs 333, scan inputs 63, behind slice outputs 580, other registers 253 (release 1.2 1,217, 163, 733 and 524; release 1.3 699 in all) | `make top-cell-classes` |
| spare cells | at least 1% of cells (slice 270, top 290), every flop and logic cell within 40 um of each kind of one cluster | slice 276, farthest cell 31.3 um; top 396, farthest 36.1 um | the flow's spare placement, checked after placement's first repair |
| top's mean register arrival against flat timing's mean | within 10 ps at the slow and the fast corner (release 1.2) | -0.1 ps slow, +9.2 ps fast (release 1.3 -17.6 and -4.8 ps) | `make clock-offsets` |
| top's clock tree ahead of its gates, full load | at most release 1.1's 1.308 mW | 1.190 mW | `make power-workloads` |

SRAM power and timing rest on the kit's typical-only abstract views and are estimates.

## Status

- Closed: specification (doc/plan.rst, doc/interface.rst), design review table (doc/design_review.rst), protocol
  models (`make model`, doc/protocol_models.rst), reference model (model/), the full RTL at full size, the
  self-checking testbench with twelve runs, constraints for both levels in func, shift and bist, both levels
  synthesized from the RTL, placed, routed and streamed to GDS, the hand-off views of both levels (`make
  handoff`, doc/integration.rst), the results and integration notes (doc/results.rst, doc/integration.rst),
  release notes (doc/release_notes.rst), coverage in CI, and one-port power after five tries, the last a
  shorter root gate enable and a clock gate for each SRAM (runs/power_004.rst, review rows RT1 to RT4 and SG1
  to SG3), the top's clock tree built to the slices' mean register arrival (doc/plan.rst, Top clock tree;
  review row H10), the slice's views written from the hand-off parasitics, and the SRAM read check in every
  register-level bench (review row SG1), hold recovery at both levels (doc/plan.rst, Hold repair;
  runs/hold_002.rst), spare cells at both levels (doc/plan.rst, Spare cells; runs/spares_001.rst), and the
  register crossing's mode exit with its RTL and netlist benches (doc/plan.rst, One domain alone;
  runs/rtl_003_mode_exit.rst). The top's new clock tree brought its mean register arrival within 0.1 ps of flat
  timing's at the slow corner and 9.2 ps at the fast one (runs/signoff_009.rst).
- Open, each in `signoff/pending` or below with its figure and cause:
  - the view check at the shift inputs, 2.22 ps against 2 ps, and the session check there, 2.12 ps: the slice's
    `scan_in[1]` drives 8.78 fF of wire inside the slice to its first hold buffer, and a buffer at the slice's
    scan input pins is not built (runs/view_writer_002.rst)
  - the view check at the shift outputs, 2.91 ps against 2 ps: the session check reads them 0.74 ps below flat
    timing, and the model writer's latest arcs stand above its own session (`tool:` row,
    runs/view_writer_001.rst)
  - the top's mutants 4 and 11, which survive sign-off's mutants check (below)
  - sign-off's rtl check of the slice, which rests 4 of 11,254 compare points on random cycles, not a proof
  - the SRAM read check runs in every register-level bench that the project builds, but sign-off's own bench
    does not carry it, and its conditions are written unit by unit; the memory test's reads are not checked
  - no released layout has used a spare cell, and the spares' reach is checked at placement, not on the final
    layout
  - after a mode pin change, `reg_req` must be low at the first `reg_clk` edge, since no synchronous logic can
    tell a pattern's state from a real request there (doc/interface.rst, Modes); the core side's hold is
    exercised by the RTL bench's loaded flops, not by a shifted pattern at a slow `reg_clk`
- The metal-only ECO planned as release 1.4 is deferred. It would make invalidate op 3 all other contexts in the
  slice and add the register PORT_FENCE at 0x20 (doc/interface.rst, sections All other contexts and Port fence;
  doc/plan.rst, Release 1.4 ECO; review rows E1 to E5). Neither change is in the RTL. Its patches in `eco/`, its
  make include `eco/eco.mk`, its scripts (scripts/eco_map.py, scripts/eco_netlist.py, scripts/eco_masks.py,
  scripts/eco_spares_report.py, flow/common/eco_start.tcl, flow/common/eco_change.tcl) and its configurations
  `signoff/tlb_slice_eco.toml` and `signoff/kindersley_tlb_eco.toml` stay in the tree outside the build and CI.
  They run at commit 842b6fe on release 1.3's database, where both ECO layouts passed equivalence and the frozen
  check but missed setup by 655.3 ps in the slice and 787.7 ps in the top (runs/eco_build_001.rst).

Sign-off's mutants check passes at 30 of 30 on the slice and 28 of 30 on the top. The slice's mutants 10 and 18
are caught by two sections of the invalidate run, an invalidate by address of a region that shares a spill row
with two victims, and lookups of spill victims queued behind an invalidate by context
(runs/slice_mutants_001.rst). `make mutant-runs` shows the invalidate run failing on each mutant applied to a copy
of the RTL.

The top's mutant 4 ties off the logic reset of port 2's output FIFO, which then leaves a core reset one edge
early. `make equiv-mutants` proves it equal to the RTL on the units it lies between while the core reset stays
low for two sampled edges or more, as every legal reset does (exit 0 in 32 s), and finds a difference at port 2's
response valid with a one-edge reset. The top's mutant 11 resets the invalidate broadcast register to 1, so every
slice takes an invalidate on edges 3 to 5 of a core reset, before its own reset reaches it. The array clear hides
this at the pins. Its proof ended without an answer (exit 2), since the SRAM pins do differ, but `make
broadcast-check`, which holds the slices' `inv_valid` to the invalidates accepted at the pins through the
testbench's resets and invalidate runs, fails on it. Sign-off still counts both as survivors.

## Building

The installed `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts as signed off. The
flow's tools and the step each one runs are listed in tools/README.rst. The Murphi models need the Debian package
rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vectors, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the testbench runs with the SRAM read check and its bad case, the shift exit bench and its bad crossings, the slice through placement, the equivalence check, the early runs and the floorplan check |
| `make sim` | the twelve testbench runs in Verilator, with the SRAM read check bound into every slice (`make sim-alt` in the second simulator) |
| `make sram-read-check-bad` | applies a walker that writes back its probe one cycle late to a copy of the RTL and requires the invalidate run to fail on the SRAM read check (review row SG1) |
| `make mode-exit` | eight shift exits on the RTL with a scan pattern's register access written into the register crossing at the mode change, with `reg_clk` at 10 and 40 ns; `make mode-exit-bad` requires it to fail on four bad copies of the crossing |
| `make scan-mode-exit` | on the top's final netlist, shifts a pattern through all 18 chains that leaves a SCRATCH write in the register crossing, leaves shift as documented and checks `reg_ack`, the registers, the readies and the first access; it runs in `make netlist-checks` |
| `make model` | the two Murphi models (outside CI) |
| `make slice-final top-final` | both levels to GDS |
| `make handoff` | each level's GDS, DEF, netlist, LEF, and Liberty and SPEF at slow, typical and fast, with SDC for every mode and corner, under build/handoff/, and ends with `make check-views`, the top's slow view against flat timing (doc/integration.rst, Hand-off views) |
| `make check-views-bad` | shows the view check rejecting the typical view handed over as the slow one and a view 3 ps late |
| `make check-views-session` | times what the model writer reads, the top's netlist and slow parasitics on the slice's slow view, against flat timing in every port group within 2 ps; it stands beside the view check while that is open, and `make check-views-session-bad` shows it rejecting the slice's typical view as the slow one |
| `make view-writer-offsets` | sets the top's slow model beside the session that writes it, output by output and load point by load point (runs/view_writer_001.rst); `make view-writer-offsets-bad` shows it failing on a cut input |
| `make slice-hold-classes` | the slice's hold buffers by the end of their worst path, the buffers that each mode and corner needs at 0 and 8 ps, and the chain order against the clock tree; `HOLD_CLASSES_COMPARE` sets another build's figures beside them, and `make slice-hold-classes-bad` shows it failing |
| `make slice-view-writer-offsets` | sets the slice's slow model beside the session that writes it, input by input and index point by index point (runs/view_writer_002.rst); `make slice-view-writer-offsets-bad` shows it failing |
| `make check-floorplan` | holds the placed levels to the floorplan, scan and spare cell targets, and fails on a copy of the placed slice with one spare cluster removed |
| `make top-cell-classes` | the top's cells by kind, its hold buffers by class and the clock insertion at its flops and slice pins, into build/analysis/top_cells.txt |
| `make clock-offsets` | each slice pin's clock arrival against its view's clock tree path, the slices' and the top's mean register arrival in flat timing at the slow and the fast corner, and the top's hold buffers by class and clock offset; `CLOCK_OFFSETS_COMPARE` sets another build's figures beside them, and `make clock-offsets-bad` shows it failing |
| `make port-gate-paths` | the worst setup from each valid, ready, fill and invalidate pin into the top's clock gate enables, after routing or (with `PORT_GATES_ODB` and an empty `PORT_GATES_SPEF`) at the tree stage |
| `make gate-terms` | the edges on which each slice's root gate is open in the one-port and sustained windows, and the term that held each, held to at most 63% since the specification gives five edges in eight; `make gate-terms-bad` shows it failing |
| `make power-units` | the workloads' power by unit of the slice and the top, with the toggle rates of the spine lanes and the slice pins; `make power-units-bad` shows it failing |
| `make power-idle-toggle` | idle power with the lookup, fill and invalidate data changing on every edge and every valid low, beside sustained and plain idle against the 15% idle limit (runs/power_005.rst), and `make power-idle-toggle-bad` shows its checks failing |
| `make drop-map` | the top's static drop and rise as a picture, doc/images/kindersley_tlb_drop.png, from sign-off's drop analysis |
| `make equiv-mutants` | proves the top's mutant 4 equal to the RTL under the core reset rule (tools/README.rst) |
| `make broadcast-check` | holds the slices' `inv_valid` to the invalidates accepted at the pins, and `make broadcast-check-bad` fails on the top's mutant 11 |
| `make mutant-runs` | applies the slice's mutants 10 and 18 to a copy of the RTL and requires the invalidate run to fail on each |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, then the hand-off views and the project's own checks, and `SIGNOFF_FLAGS=--record` records the figures. Its last step runs the Murphi models, so install the Debian package rumur first (`apt-get install rumur`) |

`build/` is a working folder, and every result in it is rebuilt by `make` from the committed files. A `make signoff`
from a clean checkout took 137 minutes on 15 cores while both `signoff run --release` runs and a CI run shared the
machine (runs/signoff_009.rst).
