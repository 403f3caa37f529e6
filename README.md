# KINDERSLEY-TLB

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half in ASAP7 at 1.1 GHz (909 ps). Four
lookup ports from the L2 crossbar enter on the south edge, each request is hashed to one of eight translation
slices, and hits return through a response crossbar. Misses go to the page walker over one miss port, fills come
back on the fill port, and invalidates are broadcast to every slice. The top `kindersley_tlb` holds eight
hardened `tlb_slice` partitions in two rows of four, each with four 256x128 banks and one 64x256 spill array
(40 SRAM macros in all).

![routed top level](doc/images/kindersley_tlb_routed.png)

The block is **not signed off**. The release run, `make signoff` from a clean checkout at c49b2da
(runs/signoff_003.rst), built both levels from the committed RTL to GDS, ran a whole `signoff` run of each in
func, shift and bist at the slow, typical and fast corners, then built the hand-off views and ran the project's
checks. {VERDICTS} The open items stand in `signoff/pending` with their figures and below. Excerpts of the reports
are in runs/reports/, the recorded figures in runs/signoff.csv, and the results handed to chip integration in
doc/results.rst.

RTL freeze is declared (doc/plan.rst, section RTL freeze). Both levels are synthesized from the committed RTL in
every build; tools/README.rst says how.

## Targets and measured results

Every figure is from the release run at c49b2da unless the row says otherwise.

{TABLE}

SRAM power and timing rest on the kit's typical-only abstract views and are estimates.

## Status

- Closed: specification (doc/plan.rst, doc/interface.rst), design review table (doc/design_review.rst), protocol
  models (`make model`, doc/protocol_models.rst), reference model (model/), the full RTL at full size, the
  self-checking testbench with twelve runs, constraints for both levels in func, shift and bist, both levels
  synthesized from the RTL, placed, routed and streamed to GDS, the hand-off views of both levels (`make
  handoff`, doc/integration.rst), the results and integration notes (doc/results.rst, doc/integration.rst),
  release notes (doc/release_notes.rst), coverage in CI.
{OPEN}

## Building

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow's tools and the step each one runs are listed in tools/README.rst. The Murphi models need the Debian package
rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vectors, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through placement, the equivalence check, the early runs and the floorplan check |
| `make sim` | the twelve testbench runs in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make slice-final top-final` | both levels to GDS |
| `make handoff` | each level's GDS, DEF, netlist, LEF, and Liberty and SPEF at slow, typical and fast, with SDC for every mode and corner, under build/handoff/; ends with `make check-views`, the top's slow view against flat timing (doc/integration.rst, Hand-off views) |
| `make check-views-bad` | shows the view check rejecting the typical view handed over as the slow one and a view 3 ps late |
| `make top-cell-classes` | the top's cells by kind, its hold buffers by class and the clock insertion at its flops and slice pins, into build/analysis/top_cells.txt |
| `make drop-map` | the top's static drop and rise as a picture, doc/images/kindersley_tlb_drop.png, from sign-off's drop analysis |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, then the hand-off views and the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |

`build/` is a working folder; every result in it is rebuilt by `make` from the committed files. A `make signoff`
from a clean checkout took {MINUTES} minutes on 15 cores (runs/signoff_003.rst).
