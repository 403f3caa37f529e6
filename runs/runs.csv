run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,util_pct,note
place-001,2026-12-22,uncommitted,tlb_slice,place,-5.8,-5.8,-7.5,,,2871.4,19506,54.5,first slice netlist (17023 cells); func-only repair; bist the same; outline 167.0 x 116.1 from measured area
place-001,2026-12-22,uncommitted,kindersley_tlb,place,-515.4,-4769.4,-7.9,,,2560.5,17147,77.6,func-only repair: func -64.9 but bist -515.4 on register-block paths; see place_001.rst
place-002,2026-12-22,uncommitted,kindersley_tlb,place,-53.5,-542.2,-7.8,,,,,,func and bist repaired together; both modes -53.5
place-003,2026-12-22,d57e927,tlb_slice,place,-22.4,-270.7,-7.3,0,,2919.2,19356,54.7,slice netlist 6ad8ac38; func and bist equal; inv_valid to miss marks
place-003,2026-12-22,d57e927,kindersley_tlb,place,-90.9,-1048.6,-7.9,0,,2715.7,17846,77.7,top netlist efc9266d; func and bist equal; crossbar rsp_ready loop
place-004,2026-12-22,uncommitted,kindersley_tlb,place,-139.3,-5284.5,-7.8,,,,,,port registers fenced into the south strip (top netlist 24360ec2); rejected; see place_002.rst
place-005,2026-12-22,56fea78,kindersley_tlb,place,-84.4,-1515.9,-7.8,,,,,,same netlist without the fence; func only
place-006,2026-12-22,3cf6600,tlb_slice,place,-14.1,-135.0,-7.4,0,,3435.2,22742,54.4,slice netlist 919749bb (20210 cells); outline 171.8 x 119.3; func and bist equal
place-006,2026-12-22,3cf6600,kindersley_tlb,place,-64.7,-711.1,-7.9,0,,2729.3,17727,78.2,top netlist fd5e0c5f (8653 cells); bist -64.7 / -703.7; 8400 repair buffers; see place_002.rst
place-007,2026-12-22,c621988,tlb_slice,place,0.0,0.0,-7.5,0,,3458.6,23110,54.5,clean checkout; slice netlist 5a158d3e (20403 cells); setup slack +16.6 in func and bist
place-007,2026-12-22,c621988,kindersley_tlb,place,-53.1,-1334.0,-7.9,0,,2729.4,17728,78.2,top netlist 2fcd8c32 (8840 cells) on the slice views of this run; bist the same; see place_003.rst
place-008,2026-12-22,c621988,kindersley_tlb,place,-41.0,-523.4,-7.9,,,,,,best of eight draws (density 0.6 and 0.8; seeds 1 to 4); worst -71.1; density 0.6 kept
place-009,2026-12-22,uncommitted,kindersley_tlb,place,0.0,0.0,-7.9,,,,,,SLVT open to placement and repair on the top of place-007: +18.1 with 33% SLVT cells; SLVT in repair_timing alone -51.6
place-010,2026-12-22,057845b,tlb_slice,place,0.0,0.0,-7.5,0,,3451.9,22794,54.4,clean checkout; slice netlist e9c7218f (20382 cells); +26.1 in func and bist; SLVT 1.7%
place-010,2026-12-22,057845b,kindersley_tlb,place,0.0,0.0,-7.9,0,,2703.7,16800,78.1,top netlist b0cdeb3f (8648 cells); +10.5 in func and bist; SLVT 2.1%; see place_004.rst
cts-001,2026-12-23,uncommitted,tlb_slice,cts,24.4,0.0,8.0,,,3655.2,25012,55.5,SRAM clocks 30 ps ahead of their launching registers; sweep of 30/60/80 ps and of tree skew and gate copies; no hold buffer on an SRAM input; see cts_001.rst
route-001,2026-12-23,uncommitted,tlb_slice,groute,,,-127.7,593,,,,,kit's quarter kept back on every layer: overflow at the spill array's pin edge; shift mode read without its port budgets; see route_001.rst
route-002,2026-12-23,uncommitted,tlb_slice,route,31.9,0.0,4.9,0,0,,25759,,a tenth and a half kept back; detailed route clean in 6 s
route-003,2026-12-23,3943ac9,tlb_slice,route,19.9,0.0,7.2,0,0,3784.9,25853,56.1,make slice-final from the slice netlist of 2026-12-23 00:21; sign-off slack passes; 58 slew pins and 40 unbuffered ports; 2894 hold buffers; see eco_001.rst
route-004,2026-12-23,uncommitted,tlb_slice,eco,14.1,0.0,7.6,0,0,3803.2,27001,56.2,ports buffered at placement; slew at the copies of the clock gates 722 ps (102 pins)
route-005,2026-12-23,uncommitted,tlb_slice,eco,17.5,0.0,8.1,0,0,3811.9,26237,56.3,test enable tree rebuilt after the tree; 9 slew pins left on one net; 2803 hold buffers
route-006,2026-12-23,e5460b4,tlb_slice,eco,18.1,0.0,8.1,0,0,3812.4,26243,56.3,ECO repairs slew with the mode pins free: sign-off slack and electrical pass every item; 2808 hold buffers (94 from the ECO)
top-001,2026-12-23,uncommitted,kindersley_tlb,cts,-79.6,-957.1,8.0,,,3608.4,22820,78.6,root gates where the placer put them (ICGx1); gating check of g_root[7] from slice busy; registers at 600 ps; see top_001.rst
top-002,2026-12-23,uncommitted,kindersley_tlb,route,,,,,,,,,detailed route stopped: 4144 slice pins off the M5 track grid (DRT-0073)
top-003,2026-12-23,uncommitted,kindersley_tlb,groute,-19.3,-201.1,-0.8,247,,4822.7,35886,79.1,root gates fixed beside the clock pins; spine overflow; 9225 hold buffers; SLVT 22.5%
top-004,2026-12-23,uncommitted,kindersley_tlb,groute,27.3,0.0,6.9,46,,,,,slices on the 0.432 um grid; SLVT 25.6%
top-005,2026-12-23,uncommitted,kindersley_tlb,groute,-52.4,,5.4,11,,,,,delay cells in repair: used as setup repeaters; rejected
top-006,2026-12-23,uncommitted,kindersley_tlb,groute,-41.8,-1122.2,-3.6,70,,4802.3,34781,79.1,LVT recovery after each repair; gate copies at the top; test enable tree
top-007,2026-12-23,4383c19,kindersley_tlb,eco,5.7,0.0,7.2,0,0,4612.5,33628,77.5,36 um spine; clock on M5 to M7; -43.6 at global route; routed clean; ECO 950 hold buffers; sign-off slack and electrical pass; 7083 hold buffers
route-007,2026-12-23,644482d,tlb_slice,eco,17.7,0.0,8.2,0,0,3812.0,26238,56.3,clean rebuild from floorplan; extraction through SPEF; sign-off slack and electrical PASS; 2803 hold buffers (89 from the ECO); 1 SRAM input buffered
top-008,2026-12-23,644482d,kindersley_tlb,eco,21.1,0.0,6.9,0,0,4511.9,32181,77.4,clean rebuild on route-007; -28.5 at global route and +31.2 routed; ECO 282 hold buffers; sign-off slack and electrical PASS; 5327 hold buffers
signoff-top-001,2026-12-23,644482d,kindersley_tlb,signoff,21.1,0.0,6.9,0,,4511.9,32181,77.4,whole sign-off run of top-008: SIGNOFF FAIL on drop 5.24% (M5 straps 48 um apart) and drc and lvs (north slices misplaced in the stream); see top_002.rst
top-009,2026-12-23,52db4a4,kindersley_tlb,eco,17.6,0.0,5.9,0,0,4497.0,32297,77.4,top rebuilt from the floorplan with M5 straps every 5.4 um; sign-off ir 0.77% VDD and 0.69% VSS; drc and lvs pass; sign-off slack +13.8 and +6.5; see top_002.rst
route-008,2026-12-23,d3dde30,tlb_slice,eco,21.7,0.0,8.1,0,0,3812.1,26256,56.3,clock buffers ahead of the gates sized down at a 45 ps aim (29 of 44); see power_001.rst
top-010,2026-12-23,d3dde30,kindersley_tlb,eco,5.0,0.0,7.7,0,0,,31629,,on route-008 with the top's tree at 45 ps; one port 39.9% of full load; flat setup -2.0 ps on lk3_rsp_ready; see power_001.rst
top-011,2026-12-23,uncommitted,kindersley_tlb,eco,15.2,0.0,7.7,0,0,,30400,,top repaired to 15 ps; one port 40.1%; flat setup +9.4 ps
route-009,2026-12-23,uncommitted,tlb_slice,groute,,,,2,,,,,slice clock buffers at a 55 ps aim: 2 gcell edges one track over; stopped before detailed routing
route-010,2026-12-23,uncommitted,tlb_slice,eco,12.7,0.0,8.6,0,0,3802.7,26382,,clock gates not copied (38 in place of 169) and 8% of tracks kept back; slice insertion 215 ps against 189
top-012,2026-12-23,uncommitted,kindersley_tlb,groute,-59.4,,,,,,,,on route-010: pin-to-clock-gate paths miss setup; stopped before detailed routing
top-013,2026-12-23,uncommitted,kindersley_tlb,eco,11.0,0.0,7.8,0,0,,30990,,top repaired to 10 ps; one port 39.9%; flat setup +5.2 ps with the top alone at -17.8 ps in the flat script
top-014,2026-12-23,ba615ad,kindersley_tlb,eco,15.2,0.0,7.8,0,0,,31908,,top repaired to 15 ps with its tree at a 55 ps aim; one port 39.8% of full load (21.31 of 53.51 mW); flat setup +15.2 ps; chosen
top-015,2026-12-23,uncommitted,kindersley_tlb,groute,-59.4,,,,,,,,top synthesized again against route-008's view (11203 cells): -90.4 ps after the tree on lk0_req_valid into u_port_input0 clock gates; stopped; see tools/frozen/README.rst
top-016,2026-12-23,0fc9e71,kindersley_tlb,cts,-68.3,,2.8,,,,21490,,clean checkout with the top synthesized against the slice's RTL port list (11228 cells); run stopped after the tree
signoff-002,2026-12-23,6d722ef,tlb_slice,signoff,27.4,0.0,8.1,0,0,3736.4,26256,56.3,make signoff from a clean checkout: SIGNOFF PASS; see signoff_001.rst
signoff-003,2026-12-23,6d722ef,kindersley_tlb,signoff,27.8,0.0,7.7,0,0,4116.3,31908,77.4,"make signoff from a clean checkout (top-014): SIGNOFF FAIL on ir only (2.99% VDD, 2.93% VSS); one port 40.1%; see signoff_001.rst"
signoff-004,2026-12-23,19a97ec,kindersley_tlb,signoff,,,,,,,,,"feed points along the straps on top-014: VDD 1.54% passes, VSS 1.91% fails; stopped during drc; see signoff_002.rst"
top-017,2026-12-23,652d6d6,kindersley_tlb,eco,15.8,0.0,7.8,0,0,,31906,77.4,M9 straps 8 um apart; rebuilt from the floorplan
signoff-005,2026-12-23,652d6d6,kindersley_tlb,signoff,33.1,0.0,7.8,0,0,4116.8,31906,77.4,whole run on top-017: SIGNOFF PASS; drop 1.54% VDD and 1.59% VSS; one port 40.1% (own check); see signoff_002.rst
top-018,2026-12-23,35fd02a,kindersley_tlb,eco,15.4,0.0,7.4,0,0,4647.0,33105,77.5,netlist synthesized from the RTL with the 90 ps gating charge; M8 and M9 straps 2.0 um; see top_003.rst
route-011,2026-12-23,uncommitted,tlb_slice,groute,,,,2,,,,,no clock gate copies; global route overflow 2; stopped; see power_002.rst
route-012,2026-12-23,uncommitted,tlb_slice,eco,13.4,0.0,8.8,0,0,,26322,,no copies with the last global route keeping no tracks back; see power_002.rst
top-020,2026-12-23,uncommitted,kindersley_tlb,groute,-92.0,,2.9,0,,,36318,,top on route-012: paths into the slices' inputs miss; stopped; see power_002.rst
top-019,2026-12-23,5b99dd7,kindersley_tlb,eco,14.5,0.0,8.8,0,0,,31745,77.5,scan chains by clock branch: hold buffers 6540 to 5355; see top_003.rst
top-021,2026-12-23,uncommitted,kindersley_tlb,cts,,,,,,,,,input registers' gates on taps by arrival: trunk loaded and edges 70 to 160 ps late; stopped; see top_003.rst
top-022,2026-12-23,uncommitted,kindersley_tlb,groute,-52.5,,7.6,0,,,33600,,input registers' gates one level up the tree: pin-to-gate setup -49.6 at cts; stopped; see top_003.rst
route-013,2026-12-23,uncommitted,tlb_slice,eco,7.2,0.0,8.1,0,0,,26320,,buffers ahead of the gates at a 55 ps aim; see power_002.rst
top-023,2026-12-23,uncommitted,kindersley_tlb,eco,15.6,0.0,8.9,0,0,,31756,,top on route-013; one port 40.0% (21.32 of 53.31 mW) with the flow's extraction; see power_002.rst
signoff-006,2026-12-23,5b99dd7,kindersley_tlb,signoff,11.1,0.0,,0,0,4200.7,,,"whole run on top-019: FAIL on lock (limits copied again after), electrical (inv_valid without a port buffer), levels and record; see top_003.rst"
top-024,2026-12-23,uncommitted,kindersley_tlb,groute,-50.1,,7.5,0,,,31098,,nets between pins and port buffers kept from repair: cts -93.0; stopped; see top_003.rst
top-025,2026-12-23,uncommitted,kindersley_tlb,groute,-60.7,,,0,,,34335,,port buffers kept from repair: cts -32.5 and 8083 hold buffers; stopped; see top_003.rst
route-014,2026-12-23,uncommitted,tlb_slice,eco,18.2,0.0,7.9,0,0,,26870,,clusters of 48 sinks: 167 clock gates; see power_002.rst
top-026,2026-12-23,6f46240,kindersley_tlb,eco,17.7,0.0,8.8,0,0,,31746,77.5,port buffers restored at the ECO stage (inv_valid); see top_003.rst
top-027,2026-12-23,uncommitted,kindersley_tlb,eco,-9.8,,8.6,0,0,,32344,,top on route-014; one port 40.6% (21.91 of 53.93 mW) with the flow's extraction; see power_002.rst
signoff-007,2026-12-23,6f46240,tlb_slice,signoff,,,,0,0,3736.4,26256,56.3,whole run on route-008 rebuilt unchanged in the main build: SIGNOFF PASS
signoff-008,2026-12-23,6f46240,kindersley_tlb,signoff,15.0,0.0,8.1,0,0,4200.8,31746,,whole run on top-026: only record fails; drop 1.22% VDD and 1.32% VSS at 171 mW; see top_003.rst
top-028,2026-12-23,bba6e5f,kindersley_tlb,eco,15.2,0.0,8.1,0,0,,33180,77.4,top's tree keeps the sizes it was balanced with; flops 528.6 to 566.0 ps (37.4 ps); 4698 hold buffers; see top_004.rst
top-029,2026-12-23,uncommitted,kindersley_tlb,groute,-66.3,,5.0,0,,,,,top-028 with no non-default rule on the clock nets: setup missed at global route; stopped; see top_004.rst
top-030,2026-12-23,611a2c1,kindersley_tlb,eco,15.1,0.0,8.0,0,0,,31308,77.4,hold repaired at the tree stage and the ECO only; flops 530.3 to 570.3 ps (40.1 ps); 2836 hold buffers; one port 40.5% with the flow's extraction; see top_004.rst
top-031,2026-12-23,uncommitted,kindersley_tlb,eco,16.7,0.0,8.8,0,0,,29484,,smaller tree buffers kept and no hold repair on global routes: 71.9 ps spread; 3234 hold buffers; one port 40.4% with the flow's extraction; see top_004.rst
signoff-009,2026-12-23,cf7aa3d,kindersley_tlb,handoff,15.1,0.0,8.0,0,0,,31309,77.4,make signoff from a clean checkout: route-008 and top-030 rebuilt unchanged; stopped at the view check (shift input setup 8.96 ps off flat timing) before sign-off; see signoff_003.rst
signoff-010,2026-12-23,c49b2da,tlb_slice,signoff,27.4,0.0,8.1,0,0,3736.4,26256,56.3,release run: make signoff from a clean checkout; SIGNOFF PASS; see signoff_003.rst
signoff-011,2026-12-23,c49b2da,kindersley_tlb,signoff,8.3,0.0,7.8,0,0,4027.0,31309,77.4,"release run: SIGNOFF PASS; drop 1.22% VDD and 1.33% VSS; project checks: one port 40.7%, flat hold -3.1 ps in shift at fast, view check 8.96 ps at shift inputs, ir-report stopped on a script error (1.98%/2.29% at 1.25x when mended); see signoff_003.rst"
signoff-012,2026-12-23,c49b2da,tlb_slice,signoff,27.4,0.0,8.1,0,0,3736.4,26256,56.3,signoff run --release on the release run's build: SIGNOFF PASS; see signoff_003.rst
signoff-013,2026-12-23,c49b2da,kindersley_tlb,signoff,8.3,0.0,7.8,0,0,4027.0,31309,77.4,signoff run --release on the release run's build: SIGNOFF PASS (30 checks); see signoff_003.rst
mutants-001,2026-12-23,438f8da,kindersley_tlb,mutants,,,,,,,,,signoff run --only mutants -j 4: mutants PASS in 579 s; 28 of 30 caught over all modules (2 more proved equivalent) and 20 of 20 in control logic (1 set aside); survivors 4 (u_port_output2 reset) and 11 (u_invalidate_control.send_q reset value)
equiv-mutant-001,2026-12-23,fd0970a,kindersley_tlb,equiv,,,,,,,5470,,make equiv-mutants (output_reset) with 4 threads: EQUIVALENT exit 0 in 47 s; MUTANT_EDGES=1 at 438f8da: NOT-EQUIVALENT exit 1 at rsp_valid[2]
equiv-mutant-002,2026-12-23,fd0970a,kindersley_tlb,equiv,,,,,,,181713,,make equiv-mutant-broadcast_reset with 4 threads: INCONCLUSIVE exit 2 after 13 min (search share spent at 750 s); the mutant changes the SRAM enables during the reset
broadcast-001,2026-12-23,fd0970a,kindersley_tlb,bench,,,,,,,,,make broadcast-check PASS: resets run 15 acceptances 15 broadcasts 64 core resets and invalidate run 262 and 262 with no error; broadcast-check-bad fails on mutant 11 at the first checked core reset
route-015,2026-12-23,uncommitted,tlb_slice,eco,5.5,0.0,7.7,0,0,,26962,56.6,payload gate ahead of the queue's entry and age gates: 3 copies on the first net after the clock pin; 3274 hold buffers; see power_003.rst
top-034,2026-12-23,uncommitted,kindersley_tlb,eco,12.4,0.0,8.0,0,0,,31650,77.4,"top on route-015: 5235 hold buffers; one port 39.8% (22.64 of 56.85 mW) with the flow's extraction, against 40.5% (21.65 of 53.51) on route-008 and top-030; not taken; see power_003.rst"
top-032,2026-12-23,08a3b5f,kindersley_tlb,eco,15.1,0.0,8.0,0,0,,31661,77.4,release layout with input hold repaired at the ECO against the estimated flat reference; 3188 hold buffers (+352); see top_005.rst
signoff-014,2026-12-23,08a3b5f,tlb_slice,timing,27.4,0.0,8.1,,,,26256,,signoff run --only timing on route-008 unchanged: pass; see top_005.rst
signoff-015,2026-12-23,08a3b5f,kindersley_tlb,timing,8.3,0.0,7.8,,,,31661,,signoff run --only timing on top-032: pass; flat timing met in every mode and corner (shift fast hold +7.8); view check +8.96 ps at shift inputs; see top_005.rst
top-033,2026-12-23,uncommitted,kindersley_tlb,eco,-8.2,-16.4,8.3,0,0,,30841,77.4,top rebuilt on slice views with derates: new placement and tree (core clock about 40 ps later); 4082 hold buffers; not taken; see top_005.rst
signoff-016,2026-12-23,uncommitted,kindersley_tlb,timing,-23.9,-84.7,8.1,,,,30841,,signoff run --only timing on top-033: setup misses from lk0_req_valid into u_port_input0's gates (12 endpoints); flat timing met; view check -2.48 ps at shift inputs; see top_005.rst
mutants-002,2026-12-23,bdc61fc,tlb_slice,mutants,,,,,,,,,"signoff run --only bench,coverage,mutants -j 4: mutants PASS in 169 s; 30 of 30 caught over all modules and 20 of 20 in control logic with the release run's draw; mutants 10 and 18 caught by test=invalidate; lines 99.7% branches 99.4%; see slice_mutants_001.rst"
mutant-runs-001,2026-12-23,bdc61fc,tlb_slice,bench,,,,,,,,,"make mutant-runs: the invalidate run fails on both patches, mutant_spill_way_high at script line 2349 (a spill victim missed) and mutant_queue_spill_row at line 2571 (8 misses among queued spill hits); make sim 12 of 12 in 12.2 s and sim-alt 12 of 12 in 36.3 s on the RTL"
mutants-003,2026-12-23,c43e8a1,kindersley_tlb,mutants,,,,,,,,,"signoff run --only coverage,mutants -j 4 on the new cases: mutants PASS in 569 s; 28 of 30 (2 proved equivalent) and 20 of 20 (1 set aside); survivors 4 and 11 as before; lines 99.6% branches 99.1%; bench 17 of 17"
signoff-017,2026-12-24,a5c9364,tlb_slice,signoff,27.4,0.0,8.1,0,0,3736.4,26256,56.3,release run: make signoff from a clean checkout; SIGNOFF PASS; see signoff_004.rst
signoff-018,2026-12-24,a5c9364,kindersley_tlb,signoff,8.3,0.0,7.8,0,0,,31661,77.4,release run: SIGNOFF PASS; flat timing met (shift fast hold +7.8); project checks failed: one port 40.7% (21.35 of 52.45 mW) and view check +8.96 ps at shift inputs; see signoff_004.rst
top-035,2026-12-24,4d2951e,kindersley_tlb,eco,15.1,0.0,8.0,0,0,4414.8,31661,77.4,release layout rebuilt from 4d2951e on another machine: same cells and 3188 hold buffers as top-032; core clock tree 364.9-557.9 ps; port gates +15.7 ps at the tree stage and +29.7 after the ECO; see top_006.rst
top-036,2026-12-24,df33290,kindersley_tlb,cts,-80.1,-733.7,17.0,,,3486.3,20702,76.9,top-033 again (release scripts on the derated slice views) to the tree stage: tree 405.3-606.0 ps; lk0_req_valid into u_port_input0's gate copies -76.7 and fill_valid -29.5; 1856 hold buffers; routing stopped; see top_006.rst
top-037,2026-12-24,uncommitted,kindersley_tlb,cts,-56.5,-125.7,17.4,,,3693.7,23094,77.0,port input registers in regions in the south strip (derated views): port gates met but fill_valid into the fill buffer's gate -48.5 and the miss outputs missed; 3814 hold buffers at the tree stage; not taken; see top_006.rst
top-038,2026-12-24,uncommitted,kindersley_tlb,eco,16.4,0.0,8.5,0,0,4393.1,29957,77.4,core clock select at the centre of the spine (derated views): tree 394.8-588.1 ps; port gates +14.2 at the tree stage and +37.0 after the ECO; signoff run --only timing func slow +10.6; not taken; see top_006.rst
top-039,2026-12-24,uncommitted,kindersley_tlb,eco,16.8,0.0,8.9,0,0,4203.4,29602,77.3,core clock select at the centre of the spine (views without derates): tree 348.1-539.7 ps; fill_valid -75.8 at the tree stage into a gate copy in a channel; signoff run --only timing func slow +7.7; not taken; see top_006.rst
top-040,2026-12-24,c3bdefa,kindersley_tlb,cts,-122.6,,-1.7,,,,,,spine regions for each port's registers and the miss fill and invalidate buffers (views without derates): inv_data broadcast from the east-end region and port 0's response gates missed; not taken; see top_006.rst
top-041,2026-12-24,c3bdefa,kindersley_tlb,cts,-99.9,,5.2,,,,,,the same on the derated views: port 0's response gates -101.8; not taken; see top_006.rst
top-042,2026-12-24,0237484,kindersley_tlb,cts,-44.3,,5.9,,,,,,soft blockages over the channels and side margins alone (views without derates): miss buffer registers moved into the strip and miss_ready -44.1; 3195 hold buffers at the tree stage; not taken; see top_006.rst
top-043,2026-12-24,0237484,kindersley_tlb,cts,-68.7,,4.4,,,,,,the same on the derated views: miss_ready -58.9 and fill_valid -26.8; 3500 hold buffers at the tree stage; not taken; see top_006.rst
top-044,2026-12-24,uncommitted,kindersley_tlb,place,-689.4,-226012.4,9.8,,,4206.2,24933,77.3,spine regions with the port outputs added (views without derates): placement spread with 2660 long wires; stopped; see top_006.rst
top-045,2026-12-24,87d354d,kindersley_tlb,eco,21.0,0.0,8.2,0,0,4259.8,29222,77.3,final scripts on the views without derates: soft blockages over strip channels and margins; no DC clock gates; scan input buffers; tree 348.0-550.1 ps; port gates +15.9 at the tree stage and +23.7 after the ECO; 3087 hold buffers; see top_006.rst
top-046,2026-12-24,87d354d,kindersley_tlb,eco,15.3,0.0,8.0,0,0,4309.9,29589,77.3,final scripts on the derated slice views: tree 338.2-545.8 ps; port gates +23.5 at the tree stage and +49.9 after the ECO; 3063 hold buffers; see top_006.rst
signoff-019,2026-12-24,87d354d,kindersley_tlb,timing,16.3,0.0,7.9,,,,29222,,signoff run --only timing on top-045 (views without derates): pass; port gates +15.8 on sign-off's extraction; see top_006.rst
signoff-020,2026-12-24,87d354d,kindersley_tlb,timing,12.4,0.0,7.3,,,,29589,,signoff run --only timing on top-046 (derated views): pass; port gates +49.4 on sign-off's extraction; make handoff view check passes (shift inputs +0.32 ps; largest difference 1.96 ps at shift outputs); see top_006.rst
signoff-021,2026-12-24,d6b9550,tlb_slice,signoff,,,,,,,26256,,release run attempt (make signoff SIGNOFF_FLAGS=--record from a clean checkout): SIGNOFF PASS (28 checks); the slice came out as route-008; see top_006.rst
signoff-022,2026-12-24,d6b9550,kindersley_tlb,signoff,,,,,,,29589,,release run attempt: structure failed (scan_out[0] with a second driver from a dead port buffer left by the chain order); the layout was top-046 again; run stopped before the project checks; see top_006.rst
top-047,2026-12-24,uncommitted,kindersley_tlb,eco,23.1,0.0,8.0,0,0,4309.4,29693,77.3,top-046 with the dead buffers removed after the chain order (45 at the tree stage): same tree; port gates +23.4 at the tree stage and +33.5 after the ECO; 3201 hold buffers; see top_006.rst
signoff-023,2026-12-24,uncommitted,kindersley_tlb,timing,16.6,0.0,7.8,,,,29693,,"signoff run --only structure,timing on top-047: pass; make handoff view check passes (shift inputs +0.43 ps; largest difference 1.32 ps); see top_006.rst"
signoff-024,2026-12-24,e6d0b6a,tlb_slice,signoff,27.4,0.0,8.1,0,0,3736.4,26256,56.3,release run: make signoff from a clean checkout (85 minutes); SIGNOFF PASS (28 checks); signoff run --release SIGNOFF PASS (29 checks); the slice came out as route-008; see signoff_005.rst
signoff-025,2026-12-24,e6d0b6a,kindersley_tlb,signoff,16.6,0.0,7.8,0,0,3946.7,29693,77.3,release run: SIGNOFF PASS (29 checks); the top came out as top-047; flat timing +30.2/+7.8; view check passes (1.32 ps); one port 40.9% (21.22 of 51.91 mW) fails; see signoff_005.rst
signoff-026,2026-12-24,e6d0b6a,tlb_slice,release,27.4,0.0,8.1,,,,26256,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (29 checks); see signoff_005.rst
signoff-027,2026-12-24,e6d0b6a,kindersley_tlb,release,16.6,0.0,7.8,,,,29693,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (30 checks) in 65 minutes; see signoff_005.rst
route-016,2026-12-24,05ec994,tlb_slice,eco,15.0,0.0,8.6,0,0,3812.8,26358,56.3,busy leaves out a response taken in the cycle; 202 gate copies against 169; see power_004.rst
top-048,2026-12-24,05ec994,kindersley_tlb,eco,15.1,0.0,,0,0,4314.1,29250,77.3,on route-016; one port 39.9% (21.80 of 54.62 mW) on the flow's extraction; see power_004.rst
route-017,2026-12-24,ee36194,tlb_slice,eco,12.6,0.0,8.6,0,0,3815.7,26461,56.3,SRAM clocks gated by their enables; sign-off timing missed shift hold by 2.9 ps on scan_in[1]; see power_004.rst
top-049,2026-12-24,ee36194,kindersley_tlb,eco,17.3,0.0,8.5,0,0,,28814,,on route-017; 2726 hold buffers; one port 37.6% (18.52 of 49.31 mW) on the flow's extraction; see power_004.rst
route-018,2026-12-24,97d0e05,tlb_slice,eco,13.0,0.0,7.9,0,0,,26595,,route-017 with the shift inputs held to 8 ps in the ECO repair: shift hold +7.9 ps at fast; signoff run --only timing passes (54 of 54 slack items); see power_004.rst
top-050,2026-12-24,b616f18,kindersley_tlb,eco,15.2,0.0,7.5,0,0,4441.2,30382,77.4,the top of the release run on route-018: tree 386.1-597.8 ps; 4705 hold buffers (port inputs 2129; behind slice outputs 1622; other registers 824; scan inputs 130); see signoff_006.rst
signoff-028,2026-12-24,b616f18,tlb_slice,signoff,16.6,0.0,7.9,0,0,3750.4,26595,56.3,release run: make signoff from a clean checkout (82 minutes); SIGNOFF PASS (28 checks); the slice came out as route-018; see signoff_006.rst
signoff-029,2026-12-24,b616f18,kindersley_tlb,signoff,10.1,0.0,8.0,0,0,4078.5,30382,77.4,release run: SIGNOFF PASS (29 checks); the top came out as top-050; flat timing +14.6/+3.3; one port 37.2% (18.05 of 48.55 mW) met; view check fails (shift outputs setup -4.34 ps against 2 ps); see signoff_006.rst
signoff-030,2026-12-24,b616f18,tlb_slice,release,16.6,0.0,7.9,,,,26595,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (29 checks) in 24 minutes; see signoff_006.rst
signoff-031,2026-12-24,b616f18,kindersley_tlb,release,10.1,0.0,8.0,,,,30382,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (30 checks) in 74 minutes; see signoff_006.rst
top-051,2026-12-24,uncommitted,kindersley_tlb,eco,14.6,0.0,9.5,,,,30195,,slice views from the hand-off parasitics on route-018; 4013 hold buffers; hand-off views not written; see top_007.rst
top-052,2026-12-24,uncommitted,kindersley_tlb,eco,15.5,0.0,6.9,,,,30109,,and tree copies of the slice views at the mean register arrival; tree 524.1-708.4 ps; 3932 hold buffers; offset +1.8/+8.1 ps; view check -3.22 ps; see top_007.rst
top-053,2026-12-24,uncommitted,kindersley_tlb,eco,30.3,0.0,9.5,,,,28913,,and the tree built without the data paths (379.6-557.5 ps); 2827 hold buffers; offset -3.3/+3.2 ps; view check -2.05 ps (lk3_req_data[39]); see top_007.rst
top-054,2026-12-24,uncommitted,kindersley_tlb,eco,17.4,0.0,9.6,,,,29076,,and buffers kept at 524 data input and scan output pins; 2756 hold buffers; view check -2.81 ps (scan_out[16]); see top_007.rst
top-055,2026-12-24,649baaf,kindersley_tlb,eco,15.1,0.0,9.5,,0,4280.4,29027,77.3,and buffers kept at the 16 slice scan output pins; 2637 hold buffers (port inputs 1217; behind slice outputs 733; other registers 524; scan inputs 163); offset -3.4/+3.2 ps; flat setup +5.8 ps; view check -2.10 ps (scan_out[1]); see top_007.rst
top-056,2026-12-24,uncommitted,kindersley_tlb,eco,19.5,0.0,9.6,,0,4322.1,29400,77.3,the build of 4e4f319 with each of the top's chains ending on its flop nearest its scan output pin; 2851 hold buffers; SLVT 3.8%; view check -2.81 ps (scan_out[8] from u_slice3); dropped; see view_writer_001.rst
top-057,2026-12-24,4e4f319,kindersley_tlb,eco,15.1,0.0,9.5,,0,4280.4,29027,77.3,the top of the release run of release 1.2 on route-018; its stage figures equal those of top-055; 2637 hold buffers (port inputs 1217; behind slice outputs 733; other registers 524; scan inputs 163); see signoff_007.rst
signoff-032,2026-12-24,4e4f319,tlb_slice,signoff,16.6,0.0,7.9,0,0,3750.4,26595,56.3,release run of release 1.2: make signoff from a clean checkout (92 minutes); SIGNOFF PASS (28 checks); the slice came out as route-018; see signoff_007.rst
signoff-033,2026-12-24,4e4f319,kindersley_tlb,signoff,13.3,0.0,8.1,0,0,3917.7,29027,77.3,release run of release 1.2: SIGNOFF PASS (29 checks); the top came out as top-055; flat timing +1.8/+7.9; one port 36.8% (17.75 of 48.17 mW); offset +0.2/+5.9 ps; view check fails (shift outputs setup -2.10 ps against 2 ps); see signoff_007.rst
signoff-034,2026-12-24,4e4f319,tlb_slice,release,16.6,0.0,7.9,,,,26595,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (29 checks) in 25 minutes; see signoff_007.rst
signoff-035,2026-12-25,4e4f319,kindersley_tlb,release,13.3,0.0,8.1,,,,29027,,signoff run --release -j 4 on the release run's build: SIGNOFF PASS (30 checks) in 89 minutes; see signoff_007.rst
route-019,2026-12-25,uncommitted,tlb_slice,eco,13.3,0.0,9.6,,0,,,,"hold recovery h1: chains leaf by leaf after the tree; hold repaired once at global route with the delay cells HB1xp67 to HB4xp67; removal pass in the ECO; 1080 hold buffers; see hold_002.rst"
route-020,2026-12-25,uncommitted,tlb_slice,eco,12.5,0.0,6.4,,0,,,,"h2: repair pads only the ends that miss its margin; parasitics before constraints; 276 spares in 23 clusters; 715 hold buffers; sign-off +15.5/+6.6 ps with scan_out[1] unbuffered; see hold_002.rst"
route-021,2026-12-25,uncommitted,tlb_slice,eco,11.2,0.0,5.9,,0,3663.2,24486,55.5,"h5: scan outputs buffered; leaves nearest first; ECO on sign-off's extraction; 718 hold buffers (scan inputs 89; pins 436; SRAM inputs 111; other 77 at h4); sign-off +12.3/+3.5 ps; see hold_002.rst"
top-058,2026-12-25,uncommitted,kindersley_tlb,eco,35.4,0.0,1.8,,0,,,,"h4: hold repair with delay cells and removal pass in the ECO on the router's extraction; 1193 hold buffers; sign-off hold -10.2 ps in shift (reg port into register block); see hold_002.rst"
top-059,2026-12-25,uncommitted,kindersley_tlb,eco,3.6,0.0,2.7,,0,,,,"h5: ECO on sign-off's extraction; 1182 hold buffers; sign-off setup +5.4 ps on lk1_req_data[31] behind an HB3xp67; see hold_002.rst"
top-060,2026-12-25,uncommitted,kindersley_tlb,eco,2.5,0.0,2.7,,0,,,,"h7: ECO hold repair with buffers only and no removal pass; 1757 hold buffers; sign-off setup -0.4 ps; dropped; see hold_002.rst"
top-061,2026-12-25,uncommitted,kindersley_tlb,eco,16.3,0.0,2.7,,0,,,,"h8: setup repaired again behind the ECO's hold repair; 1182 hold buffers; sign-off +16.7/+2.1 ps; see hold_002.rst"
top-062,2026-12-25,5a96491,kindersley_tlb,eco,30.4,0.0,0.6,,0,4150.5,27256,77.2,"h9: spares' reach checked again after the first repair (408 spares in 34 clusters); 699 hold buffers; sign-off +31.3/+2.0 ps; see hold_002.rst"
route-022,2026-12-25,uncommitted,tlb_slice,final,,,,,,,,,"working build of 5a0e256 with a BUFx4f at each scan_in pin of the slice after the chains are stitched again; make check-views-session passes (shift inputs +0.32 ps); make check-views: shift inputs +0.08, shift outputs -2.67, walker inputs -2.25 ps; not adopted, no sign-off run; see view_writer_002.rst"
signoff-036,2026-12-25,5a96491,tlb_slice,signoff,12.3,0.0,3.5,0,0,3587.6,24486,55.5,"release run of release 1.3: make signoff from a clean checkout (106 minutes); SIGNOFF PASS (28 checks); 718 hold buffers; 276 spares; see signoff_008.rst"
signoff-037,2026-12-25,5a96491,kindersley_tlb,signoff,31.3,0.0,2.0,0,0,3787.8,27256,77.2,"release run of release 1.3: SIGNOFF PASS (29 checks); 699 hold buffers; 408 spares; flat timing +11.0/+2.6; view checks fail at the shift ports (2.55, 2.79 and 2.63 ps); clock offset -17.6/-4.8 ps; see signoff_008.rst"
signoff-038,2026-12-25,5a96491,tlb_slice,release,12.3,0.0,3.5,,,,24486,,"signoff run --release -j 6 on the release run's build: SIGNOFF PASS (29 checks) in 15.6 minutes; see signoff_008.rst"
signoff-039,2026-12-25,5a96491,kindersley_tlb,release,31.3,0.0,2.0,,,,27256,,"signoff run --release -j 6 on the release run's build: SIGNOFF PASS (30 checks) in 48.8 minutes; see signoff_008.rst"
top-063,2026-12-25,uncommitted,kindersley_tlb,eco,14.3,0.0,,,,,,,"working build of 84a8cc0 whose tree builder reads the slices' slow latency 13 ps later, to move the top's flops later against flat timing; the ECO's estimate reads the top's mean 16.4 ps behind the flat mean (release -12.5 ps), the tree 75 ps later, 1529 hold buffers; dropped; see signoff_008.rst"
eco-001,2026-12-25,uncommitted,tlb_slice,eco,,,,,0,3587.6,24486,,"release 1.4 ECO, first slice build on release 1.3's database (code landed at a25992d): 85 spares, 195 nets touched, 0 routing violations; see eco_build_001.rst"
eco-002,2026-12-25,uncommitted,kindersley_tlb,eco,,,,,0,3787.8,27256,,"release 1.4 ECO, first top build (code landed at a25992d): 35 spare gates and 4 spare flops on clknet_leaf_28__05025_, 79 nets touched, 0 violations; scan 18 of 18 and 2 of 2; see eco_build_001.rst"
signoff-040,2026-12-25,uncommitted,tlb_slice,eco-signoff,-415.6,,3.7,,,3587.6,24486,,"signoff run signoff/tlb_slice_eco.toml on eco-001: 22 passed; equiv 5 registers and 132 SRAM inputs differ (patches learned from too few vectors), setup -415.6 ps at inv_data into a miss slot, slew and load misses on spares, gatesim 2 runs; see eco_build_001.rst"
eco-003,2026-12-25,uncommitted,tlb_slice,eco,,,,,0,3587.6,24486,,"second slice build (code at f69772e): fresh-vector check, repair buffers, patched cones at flop D: 200 spares, 343 nets touched; see eco_build_001.rst"
signoff-041,2026-12-25,uncommitted,tlb_slice,eco-signoff,-1271.3,,3.9,,,3587.6,24486,,"signoff on eco-003: equiv 15 miss slots differ (an unproved match), setup -1271.3 ps, 762 nets rerouted; power and ir pass; see eco_build_001.rst"
signoff-042,2026-12-25,uncommitted,kindersley_tlb,eco-signoff,-1261.2,,2.1,,,3787.8,27256,,"signoff run signoff/kindersley_tlb_eco.toml on eco-002 over eco-003's slice views: 27 passed incl. frozen, equiv, rtl, gatesim 24 of 24; setup -1261.2 ps from the slice view's inv_data requirement, slew and load on patch nets, 183 nets rerouted; see eco_build_001.rst"
eco-004,2026-12-25,uncommitted,tlb_slice,eco,,,,,0,3587.6,24486,,"third slice build (code at 3512369: every match proved, two-input cone cost): 136 spares, 247 nets touched, 0 violations; see eco_build_001.rst"
signoff-043,2026-12-25,uncommitted,tlb_slice,eco-signoff,-781.2,,3.5,,,3587.6,24486,,"signoff on eco-004: 27 passed incl. equiv 6 of 6, rtl, frozen (496 nets rerouted, bound 550), gatesim 24 of 24; setup -781.2 ps (unbuffered op 3 decode and three spares in series), slew and load misses; see eco_build_001.rst"
eco-005,2026-12-25,3512369,kindersley_tlb,eco,,,,,0,3787.8,27256,,"second top build: every match proved, repair buffers; 46 spare gates and 4 spare flops, 94 nets touched, 0 violations; see eco_build_001.rst"
signoff-044,2026-12-25,3512369,kindersley_tlb,eco-signoff,-787.7,,2.5,,,3787.8,27256,,"signoff on eco-005 over eco-004's slice: 27 passed incl. frozen (95 nets rerouted of 225), equiv, rtl, gatesim, drc; setup -787.7 ps and min period -427.5 ps through the slice's view, 19 slew misses on spare inputs; see eco_build_001.rst"
signoff-045,2026-12-25,16af036,tlb_slice,eco-signoff,-655.3,,,,,3587.6,24486,,"signoff --only slack,electrical,frozen,equiv on the fourth slice build (the third's patch, buffers placed widest net first): frozen and equiv pass; setup -655.3 ps, 19 slew misses (worst 0.42 ns), remap4242 at 27.1 fF; see eco_build_001.rst"
top-064,2026-12-25,uncommitted,kindersley_tlb,final,15.9,0.0,2.0,,0,3803.0,27920,77.3,"working build of the mended register crossing (a892129's RTL) on release 1.3's rebuilt slice, whose digest equals release 1.3's; signoff --only slack,electrical,crossings,equiv,rtl passed after a static crossing entry for scan_out; see rtl_003_mode_exit.rst"
signoff-046,2026-12-25,fe96684,tlb_slice,signoff,12.3,0.0,3.5,0,0,3587.6,24486,55.5,"release run begun at fe96684, stopped after the slice's sign-off: lock failed on four locked bench files that the shift exit phase had changed, and gatesim failed its resets run on the slice's netlist; see signoff_009.rst"
signoff-047,2026-12-25,4788527,tlb_slice,signoff,12.3,0.0,3.5,0,0,3587.6,24486,55.5,"release run of release 1.3.1: make signoff from a clean clone; SIGNOFF PASS (28 checks); the slice's layout equals release 1.3's; see signoff_009.rst"
signoff-048,2026-12-25,4788527,kindersley_tlb,signoff,15.9,0.0,2.0,0,0,3803.0,27920,77.3,"release run of release 1.3.1: SIGNOFF PASS (29 checks); full load 45.84 mW; view checks fail at the shift ports (2.22 and 2.91 ps, session 2.12 ps); see signoff_009.rst"
signoff-049,2026-12-26,4788527,tlb_slice,release,12.3,0.0,3.5,,,,24486,,"signoff run --release -j 6 on the release run's build: SIGNOFF PASS (29 checks) in about 24 minutes; see signoff_009.rst"
signoff-050,2026-12-26,4788527,kindersley_tlb,release,15.9,0.0,2.0,,,,27920,,"signoff run --release -j 8 on the release run's build: SIGNOFF PASS (30 checks) in about 41 minutes; see signoff_009.rst"
