# KINDERSLEY-TLB

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half in ASAP7 at 1.1 GHz (909 ps). Four
lookup ports from the L2 crossbar enter on the south edge, each request is hashed to one of eight translation
slices, and hits return through a response crossbar. Misses go to the page walker over one miss port, fills come
back on the fill port, and invalidates are broadcast to every slice. The top `kindersley_tlb` holds eight
hardened `tlb_slice` partitions in two rows of four, each with four 256x128 banks and one 64x256 spill array
(40 SRAM macros in all).

![routed top level](doc/images/kindersley_tlb_routed.png)

The block is **not signed off**: one-port power is 40.1% of full load against at most 40%, a miss of the project's
own power check that stands in `signoff/pending`. `make signoff` from a clean checkout (commit 6d722ef) built both
levels to GDS, ran a whole `signoff` run of each in func, shift and bist at the slow, typical and fast corners,
and then the project's checks (runs/signoff_001.rst). The slice `tlb_slice` gave **SIGNOFF PASS** there. The top
failed only its static drop, which two grid changes then brought within the limit; the whole run of the top on
that layout gives **SIGNOFF PASS** (runs/signoff_002.rst). Excerpts of the reports are in runs/reports/, the
recorded figures in runs/signoff.csv.

RTL freeze is declared (doc/plan.rst, section RTL freeze). The top's synthesized netlist is frozen in tools/frozen/,
since synthesis of the same RTL now gives netlists that miss setup after the top's clock tree
(tools/frozen/README.rst).

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1,000 cycles, four ports sustained | at least 4,000 | 4,000 | sign-off goals, whole runs at 6d722ef |
| the same at `QUEUE_DEPTH` 8, 16 and 24 | at least 4,000 | 4,000 at each depth | `make depth-sweep` on the RTL after c1dbe0f |
| hit latency, request pin to response pin | at most 11 cycles | 9 (one spare cycle used, runs/rtl_001_spare_cycles.rst) | sign-off goals, whole runs at 6d722ef |
| slack, slice, worst of every mode and corner | at least 0 | setup +27.4 ps, hold +8.1 ps (sign-off) | whole run, route-008 layout, 6d722ef |
| slack, top, worst of every mode and corner | at least 0 | setup +33.1 ps, hold +7.8 ps (sign-off) | whole run, top-017 layout |
| flat timing across the hierarchy | at least 0 | setup +22.3 ps, hold +7.8 ps, every mode at slow and fast | `make flat-timing` on route-008 and top-017 |
| idle standard-cell power | at most 15% of full load | 4.1% (2.16 of 52.38 mW) | `make power-workloads` on route-008 and top-017, sign-off's extraction |
| one port at full rate | at most 40% of full load | **40.1%** (20.99 mW), open | the same |
| static IR drop, slice | at most 0.8% | 0.36% VDD, 0.51% VSS | sign-off ir, whole run at 6d722ef |
| static IR drop, top | at most 1.6% | 1.54% VDD, 1.59% VSS at 170.8 mW (2.99% and 2.93% before the grid changes) | sign-off ir, whole run on top-017 |
| the same, both levels at 1.25 times full load | at most 3% a rail | 2.38% VDD, 2.62% VSS | `make ir-report` on route-008 and top-017 |
| flops behind clock gates | at least 95% | slice 97.8%, top 95.9%, block 99.5% | `make gating-report` on route-008 and top-017 |
| SRAM enabled without an access | none | none in idle and sustained | `make sram-enables` on route-008 and top-017 |
| SLVT share | at most 25% of cells | slice 1.7%, top 3.0%, block 1.9% | `make design-figures` on route-008 and top-017 |
| partition utilization at RTL freeze | 53% | 52.0% at the floorplan, 56.3% routed (slice outline 171.882 x 119.34 um, 442 rows) | floorplan and final stages, 6d722ef |
| scan, 18 chains | every chain shifts | 18 of 18 on the top netlist, 2 of 2 on the slice's, 100 MHz | `make scan-shift-levels` on route-008 and top-017 |
| memory BIST on the netlist | done, no fail, south row first | 8 of 8 done, none failing, 11,725 cycles; an injected fault fails its slice alone | `make bist-netlist` on route-008 and top-017 |
| no control output unknown after reset | none | none | `make xcheck` (the four-state simulator) in `make signoff` at 6d722ef |
| mutants caught | 26 of 30, 14 of 20 control | both levels pass | sign-off mutants, whole runs at 6d722ef |
| coverage | sign-off's bars | both levels pass | sign-off coverage, whole runs and CI |

SRAM power and timing rest on the kit's typical-only abstract views and are estimates. Runs listed in
runs/runs.csv name their commit there; runs/power_001.rst records how one-port power came under 40%, with a
share that read 39.8% with the flow's extraction and 40.1% with sign-off's; the remaining 0.1 point is open.

## Status

- Closed: specification (doc/plan.rst, doc/interface.rst), design review table (doc/design_review.rst), protocol
  models (`make model`, doc/protocol_models.rst), reference model (model/), the full RTL at full size, the
  self-checking testbench with twelve runs, constraints for both levels in func, shift and bist, both levels
  placed, routed and streamed to GDS, the slice's LEF and per-corner Liberty views, a whole sign-off run of each
  level from a clean checkout, the project's own checks, RTL freeze, coverage in CI.
- Open: one-port power at 40.1% of full load (signoff/pending). The top's netlist is frozen, since synthesis of
  the same RTL now misses setup after the top's tree on the pin-to-clock-gate paths (tools/frozen/README.rst). The
  top's VSS drop has 0.01 points to spare. The top's mutants 4 and 11 survive and are argued undetectable at the
  pins. Sign-off's rtl check of the slice rests 4 of 11,249 compare points on random cycles, not a proof.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, then the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |

`build/` is a working folder; every result in it is rebuilt by `make` from the committed files. A `make signoff`
from a clean checkout took 71 minutes on 15 cores (runs/signoff_001.rst).
