# KINDERSLEY-TLB

KINDERSLEY-TLB is the L2 translation lookaside buffer of one GPU L2 half in ASAP7 at 1.1 GHz (909 ps). Four
lookup ports from the L2 crossbar enter on the south edge, each request is hashed to one of eight translation
slices, and hits return through a response crossbar. Misses go to the page walker over one miss port, fills come
back on the fill port, and invalidates are broadcast to every slice. The top `kindersley_tlb` holds eight
hardened `tlb_slice` partitions in two rows of four, each with four 256x128 banks and one 64x256 spill array
(40 SRAM macros in all).

![routed top level](doc/images/kindersley_tlb_routed.png)

The block is **not signed off**. Both levels are routed to GDS. The slice `tlb_slice` gives SIGNOFF PASS in a whole
`signoff` run on route-007 (figures in runs/signoff.csv); the top has no whole run yet, and the items below marked
open stand in `signoff/pending` with their figures.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| lookups per 1,000 cycles, four ports sustained | at least 4,000 | 4,000 | `make sim`, test=sustained, at 43aedf9 |
| the same at `QUEUE_DEPTH` 8, 16 and 24 | at least 4,000 | 4,000 at each depth | `make depth-sweep` on the RTL after c1dbe0f |
| hit latency, request pin to response pin | at most 11 cycles | 9 (one spare cycle used, runs/rtl_001_spare_cycles.rst) | `make sim`, test=latency |
| slack, slice, worst of every mode and corner | at least 0 | +17.7 ps, hold +8.2 ps, 0 router violations; sign-off slack and electrical pass | run route-007 (644482d) |
| slack, top, worst of every mode and corner | at least 0 | +21.1 ps, hold +6.9 ps, 0 router violations; sign-off slack and electrical pass | run top-008 (644482d) |
| flat timing across the hierarchy | at least 0 | setup +5.2 ps, hold +7.5 ps | `make flat-timing`, final netlists of route-007 and top-008 |
| idle standard-cell power | at most 15% of full load | 4.4% (of 54.4 mW) | `make power-workloads`, final netlists |
| one port at full rate | at most 40% of full load | 40.8% (open) | `make power-workloads`, final netlists |
| flops behind clock gates | at least 95% | slice 97.8%, top 95.9%, block 99.5% | `make gating-report` |
| SRAM enabled without an access | none | none in idle and sustained | `make sram-enables` |
| static IR drop, slice | at most 0.8% | 0.49% VDD, 0.54% VSS; sign-off ir passes | `make ir-report`, whole sign-off run |
| static IR drop, top | at most 1.6% | 6.61% VDD, 5.25% VSS (open) | `make ir-report`, final top |
| SLVT share | at most 25% of cells | slice 1.0%, top 1.5%, block 1.0% | `make design-figures`, final netlists |
| partition utilization at RTL freeze | 53% | 56.3% routed slice (54.4% placed) | runs route-007, place-010 |
| scan, 18 chains | every chain shifts | 18 of 18 on the top netlist | `make scan-shift LEVEL=kindersley_tlb` |
| memory BIST on the netlist | done, no fail, south row first | 8 of 8 done, none failing, 11,725 cycles | `make bist-netlist` |
| mutants caught | 26 of 30, 14 of 20 control | both levels pass (`signoff run --only lock,design,bench,mutants` at 48661d3) | sign-off mutants check |

SRAM power and timing rest on the kit's typical-only abstract views and are estimates. Figures of runs listed in
runs/runs.csv name their commit there. Power, drop, flat-timing and Vt figures were read on the final netlists of
route-007 and top-008; the scan, BIST, gating and SRAM-enable figures on the earlier routed slice (route-006) and
the placed or routed top, and have not been read again on the rebuild.

## Status

- Closed: specification (doc/plan.rst, doc/interface.rst), design review table (doc/design_review.rst), protocol
  models (`make model`, doc/protocol_models.rst), reference model (model/), the full RTL at full size, the
  self-checking testbench with twelve runs, constraints for both levels in func, shift and bist, both levels
  placed, routed and streamed to GDS, CI.
- Open: a whole `signoff` run of each level, the top's supply connections and IR drop, one-port power,
  flat timing (slice busy into its root gate enable), RTL freeze and coverage.

## Building

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow's tools and the step each one runs are listed in tools/README.rst. The Murphi models need the Debian package
rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vectors, `signoff run --only lock,design,bench,mutants` on both levels, the slice through placement, the equivalence check, the early runs and the floorplan check |
| `make sim` | the twelve testbench runs in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make slice-final top-final` | both levels to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, then the project's own checks |

`build/` is a working folder; every result in it is rebuilt by `make` from the committed files.
