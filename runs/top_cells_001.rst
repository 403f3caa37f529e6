Hold buffers and clock insertion of the top on top-017
======================================================

We ran ``make top-cell-classes`` (1b82bbc) on the final database and SPEF of top-017, the top that gave
SIGNOFF PASS in runs/signoff_002.rst. The session took about 4 seconds on 4 threads. Nothing in the flow was changed.
Every one of the 228,891 cells is placed and meets a rule. Without the slices, taps, fillers and decaps the top
holds 31,906 cells, the count of the flow's figures. ``make top-cell-classes-bad`` failed on a missing
database and on a copy of the database with one spare gate, as it must.

Cells and hold buffers
----------------------

================================  ======  ================================  ======
kind                              cells   kind                              cells
================================  ======  ================================  ======
scan flops (no plain flops)       4,055   other repair buffers              15,304
clock gates from the RTL          91      logic from repair                 274
clock gate copies                 256     logic from synthesis              6,859
clock-tree buffers, inverters     128     tie cells                         6
clock selects                     2       taps                              12,439
gate enable buffers               31      fillers                           25,555
test enable tree                  16      decaps                            158,983
hold buffers                      4,884   slices                            8
================================  ======  ================================  ======

A buffer goes to the first class whose rule it meets, and "also" counts those that meet a later rule too.

========================  ======  =======  ====  ====
class                     chains  buffers  also  ends
========================  ======  =======  ====  ====
(a) port inputs           617     1,706    568   862
(b) scan inputs           782     1,317    185   978
(c) behind slice outputs  196     450      10    197
(d) slice inputs          19      22       3     50
(e) other registers       531     1,389    0     526
========================  ======  =======  ====  ====

- Of the port class, 1,472 buffers reach back to a data port (fill_data, reg_wdata and lk3_req_data most
  often). The other 234 see only mode, scan or reset pins. test_mode and reg_rst_n enter many cones through
  the reset synchronizers' test bypass. The classes follow the logic, not the timer's worst hold path, so a
  buffer whose cone holds a port counts as a port input even where its failing path started at a flop.
- Of the scan class, 1,217 buffers sit between two core_clk flops, and 94 join a reg_clk and a core_clk flop.

Clock insertion
---------------

Late rising arrivals in func at the slow corner, with the 5% OCV of the constraints:

================  ========  =====  =====  =====  =====  ======
sinks             clock     count  min    mean   max    spread
================  ========  =====  =====  =====  =====  ======
slice clock pins  core_clk  8      336.4  348.1  356.3  19.9
top flops         core_clk  3977   499.8  518.6  534.2  34.4
top flops         reg_clk   78     181.1  189.8  192.0  10.9
================  ========  =====  =====  =====  =====  ======

By x, the flops between 250 and 350 um (1,693 flops, mean 511.9 ps) are the earliest and those between 150
and 200 um (343 flops, mean 528.4 ps) the latest. Every other 50 um bin has a mean of 513 to 525 ps. The
earliest flops are lane 2's data registers of the request spine at about (293, 160) um, in the spine above
slice 1, behind ``clone_2`` of the lane 2 gate. The latest are lane 1's data registers at about (180, 136) um,
in the channel between slices 0 and 1, behind ``clone_1`` of the lane 1 gate.

The two paths share the clock select and the first six trunk buffers, up to 325.1 ps. After that:

==============================  ===========================  ==========================  =====
stage, with its input wire, ps  earliest flop                latest flop                 added
==============================  ===========================  ==========================  =====
seventh trunk buffer            clkbuf_6_1_0, BUFx4f, 43.1   clkbuf_6_0_0, BUFx8, 49.5   +6.4
eighth trunk buffer             clkbuf_7_2, BUFx12f, 34.0    clkbuf_7_1, BUFx8, 53.7     +19.7
last trunk buffer               clkbuf_leaf_15, BUFx8, 61.0  clkbuf_leaf_9, BUFx8, 55.7  -5.3
wire to the gate                1.3                          4.3                         +3.0
gate copy (ICGx2)               34.8                         43.7                        +8.9
gate to flop                    0.5                          2.2                         +1.7
==============================  ===========================  ==========================  =====

Averaged over the earliest and the latest tenth of the flops (397 each), the trunk adds 21.0 of the 27.0 ps
between them, the gates 4.2 and the leaf 1.8. The clock select (61.3 ps) is common to all. The trunk
delivers the clock to the gates' clock pins between 461.8 and 489.5 ps (one gate, the head gate of port
output 3, takes it at 383.5 ps and has a small tree of its own), and the gates take 27.6 to 51.2 ps for 2 to
56 flops each. The spread of the top's flops therefore comes mostly from the trunk's last three buffers,
whose branches differ in buffer size and end at different times, and next from the gates' own delay, which
grows with their load. The clock select and the shared trunk are common to every flop.

The slices' root gates see their clock 236 to 255 ps after the select. Slices 0 and 4 (the west column) are
the earliest at 336.5 ps, and slices 1, 3, 5 and 7 the latest at 354 to 356 ps.

Not run
-------

Only func at the slow corner was timed here. Hold is repaired at the fast corner and in every mode, and that
was not analysed. The hold classes rest on the netlist's structure. The database holds 4,884 hold buffers,
the same count as the flow's eco figures.
