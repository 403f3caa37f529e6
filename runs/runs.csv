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
