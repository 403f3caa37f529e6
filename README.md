# KINDERSLEY-TLB

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half in ASAP7 at 1.1 GHz (909 ps). Four
lookup ports from the L2 crossbar enter on the south edge, each request is hashed to one of eight translation
slices, and hits return through a response crossbar. Misses go to the page walker over one miss port, fills come
back on the fill port, and invalidates are broadcast to every slice. The top `kindersley_tlb` holds eight
hardened `tlb_slice` partitions in two rows of four, each with four 256x128 banks and one 64x256 spill array
(40 SRAM macros in all).

![routed top level](doc/images/kindersley_tlb_routed.png)

The block is **not signed off**. The release run of release 1.1, `make signoff` from a clean checkout at
b616f18 (runs/signoff_006.rst), built both levels from the committed RTL to GDS, ran a whole `signoff` run of
each in func, shift and bist at the slow, typical and fast corners, then built the hand-off views and ran the
project's checks. Both sign-off runs gave **SIGNOFF PASS** (`tlb_slice` 28 checks, `kindersley_tlb` 29), and
`signoff run --release` on the same build gave SIGNOFF PASS on the slice (29 checks) and on the top (30 checks).
One of the project's own checks failed: the top's slow timing view reads the setup of the shift outputs 4.34 ps
below flat timing, against 2 ps, which stands in `signoff/pending` with its figure and below. One-port power,
which release 1.0 (e6d0b6a) missed, now reads 37.2% of full load. Release commits are named by their hash; this
repository holds no release tag. Excerpts of the reports are in runs/reports/, the recorded figures in
runs/signoff.csv, and the results handed to chip integration in doc/results.rst, doc/integration.rst and
doc/release_notes.rst.

RTL freeze is declared (doc/plan.rst, section RTL freeze). Both levels are synthesized from the committed RTL in
every build, as tools/README.rst describes.

## Targets and measured results

Every figure is from the release run at b616f18 unless the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1,000 cycles, four ports sustained | at least 4,000 | 4,000 | sign-off goals |
| the same at `QUEUE_DEPTH` 8, 16 and 24 | at least 4,000 | 4,000 at each depth | `make depth-sweep` on the RTL after c1dbe0f |
| hit latency, request pin to response pin | at most 11 cycles | 9 (one spare cycle used, runs/rtl_001_spare_cycles.rst) | sign-off goals |
| slack, slice, worst of every mode and corner | at least 0 | setup +16.6 ps, hold +7.9 ps | sign-off of the slice |
| slack, top, worst of every mode and corner | at least 0 | setup +10.1 ps, hold +8.0 ps | sign-off of the top |
| flat timing across the hierarchy | at least 0 | setup +14.6 ps, hold +3.3 ps | `make flat-timing` |
| idle standard-cell power | at most 15% of full load | 4.7% (2.30 of 48.55 mW) | `make power-workloads`, sign-off's extraction |
| idle with toggling request data | at most 15% of full load | 11.4% (5.52 of 48.55 mW; release 1.0 9.8%) | `make power-idle-toggle` on the release build |
| one port at full rate | at most 40% of full load | 37.2% (18.05 mW; release 1.0 40.9%, 21.22 mW) | `make power-workloads`, sign-off's extraction |
| static IR drop, slice | at most 0.8% | 0.20% VDD, 0.41% VSS | sign-off ir |
| static IR drop, top | at most 1.6% | 0.77% VDD, 0.83% VSS at 110.6 mW | sign-off ir |
| the same, both levels at 1.25 times full load | at most 3% a rail | 1.20% VDD, 1.56% VSS | `make ir-report` |
| flops behind clock gates | at least 95% | slice 97.8% (100% with its root gate), top 95.9%, block 99.5% | `make gating-report` |
| SRAM enabled without an access | none | none in idle and sustained | `make sram-enables` |
| SLVT share | at most 25% of cells | slice 4.1%, top 2.8%, block 3.9% | `make design-figures` |
| outline | slice 20,300 to 20,720 um2, top 215,600 to 224,500 um2 at 2.4 to 2.6:1 | slice 20,519 um2 (56.3% routed), top 220,107 um2 at 2.46:1 | sign-off goals |
| scan, 18 chains | every chain shifts | 18 of 18 on the top netlist, 2 of 2 on the slice's, 100 MHz | `make scan-shift-levels` |
| memory BIST on the netlist | done, no fail, south row first | 8 of 8 done, none failing, 11,725 cycles, and an injected fault fails its slice alone | `make bist-netlist` |
| no control output unknown after reset | none | none | `make xcheck` |
| mutants caught | sign-off's bars | slice 30 of 30, top 28 of 30, every control mutant | sign-off mutants |
| coverage | sign-off's bars | lines 99.7% and 99.6%, branches 99.4% and 99.1% (slice, top) | sign-off coverage |
| hand-off views | the top's slow view agrees with flat timing within 2 ps | **4.34 ps** at the shift outputs (the view pessimistic), open; every other group within 1.37 ps | `make check-views` |

SRAM power and timing rest on the kit's typical-only abstract views and are estimates.

## Status

- Closed: specification (doc/plan.rst, doc/interface.rst), design review table (doc/design_review.rst), protocol
  models (`make model`, doc/protocol_models.rst), reference model (model/), the full RTL at full size, the
  self-checking testbench with twelve runs, constraints for both levels in func, shift and bist, both levels
  synthesized from the RTL, placed, routed and streamed to GDS, the hand-off views of both levels (`make
  handoff`, doc/integration.rst), the results and integration notes (doc/results.rst, doc/integration.rst),
  release notes (doc/release_notes.rst), coverage in CI, and one-port power after five tries, the last a
  shorter root gate enable and a clock gate for each SRAM (runs/power_004.rst, review rows RT1 to RT4 and SG1
  to SG3).
- Open, each in `signoff/pending` or below with its figure and cause:
  - the view check at the shift outputs, 4.34 ps against 2 ps: about 1.7 ps come from the slice's views,
    written on the router's own extraction, and most of the rest from the model writer's load table for
    `scan_out[9]` (runs/signoff_006.rst)
  - the top's mutants 4 and 11, which survive sign-off's mutants check (below)
  - sign-off's rtl check of the slice, which rests 4 of 11,254 compare points on random cycles, not a proof

The top's hold buffers are 4,705 against 3,201 in release 1.0. The top's netlist and scripts are unchanged, but
on the new slice views its clock tree came out deeper and puts the top's flops 210 ps behind the slices' clock
pins against 185 ps, so the inputs and the paths out of the slices need more hold delay (runs/signoff_006.rst).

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
| `make ci` | the test command: model tests, vectors, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the testbench runs with the SRAM read check and its bad case, the slice through placement, the equivalence check, the early runs and the floorplan check |
| `make sim` | the twelve testbench runs in Verilator, with the SRAM read check bound into every slice (`make sim-alt` in the second simulator) |
| `make sram-read-check-bad` | applies a walker that writes back its probe one cycle late to a copy of the RTL and requires the invalidate run to fail on the SRAM read check (review row SG1) |
| `make model` | the two Murphi models (outside CI) |
| `make slice-final top-final` | both levels to GDS |
| `make handoff` | each level's GDS, DEF, netlist, LEF, and Liberty and SPEF at slow, typical and fast, with SDC for every mode and corner, under build/handoff/, and ends with `make check-views`, the top's slow view against flat timing (doc/integration.rst, Hand-off views) |
| `make check-views-bad` | shows the view check rejecting the typical view handed over as the slow one and a view 3 ps late |
| `make top-cell-classes` | the top's cells by kind, its hold buffers by class and the clock insertion at its flops and slice pins, into build/analysis/top_cells.txt |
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
from a clean checkout took 82 minutes on 15 cores (runs/signoff_006.rst).
