Release 1.4 ECO: first builds and sign-off
==========================================

``make eco-slice`` and ``make eco-top`` ran on release 1.3's databases, which the build folder held as make had
rebuilt them: the start digests of both levels equal ``eco/start_digest.txt`` (slice 68,763 instances, top
223,616). The ECO configurations were then signed off on the results. This record gives the first build of
each level and what it taught.

First build
-----------

=================================  ==================  =====================
figure                             tlb_slice           kindersley_tlb
=================================  ==================  =====================
changed end points (new regs)      284                 8 (4)
points, shared functions           37, 12              12, 4
spares taken                       85 (no flop)        35 gates, 4 flops
nets touched                       195                 79
routing violations, antennas       0, 0                0, 0
layers changed                     M2 to M6, V1 to V5  M2 to M7, V1 to V6
=================================  ==================  =====================

At the top, M8 and M9 and their vias are unchanged. The top's four spare flops were taken onto
``clknet_leaf_28__05025_``, a leaf of the ungated core clock, and threaded into chain 0 after
``u_register_block.u_parity_counter.clear_q`` and ``u_register_block.u_fill_drop_counter.clear_q``. ``make
scan-shift-levels`` on the ECO's netlists shifted 18 of 18 chains of the top (chain 0 now 2,031 flops) and 2 of
2 of the slice, and its scan report counts the 4 spare flops taken into a chain.

Sign-off of the slice's first build
-----------------------------------

``signoff run signoff/tlb_slice_eco.toml`` passed lock, placement, grid, size, structure, frozen (5 of 5, with
0 cells added, removed, moved or resized and 365 nets rerouted), design, lvs, crossings, parasitics, corners,
routing, macros, coverage, bench, constrained, clocks, exceptions, sdc, drc, mutants and goals. It failed::

    FAIL  equiv        4 of 6 items passed
            fail registers: 5 of 3441 registers' next states differ from the synthesised netlist:
            g_bank[3].u_bank.u_gate.u_icg, u_miss.miss_marked[15], u_miss.miss_marked[3], u_miss.miss_marked[8],
            u_spill.u_gate.u_icg
            fail macros: 132 of 821 macro inputs differ from the synthesised netlist: u_spill.u_macro/ce_in, ...
    FAIL  slack        setup/func/SS: -0.4156 ns, inv_data[2] to u_miss.miss_marked[8]$_DFF_P_/D;
            284 of 7907 endpoints miss
    FAIL  electrical   slew/func/SS: 35 pins over; worst spare_22_oa0/A1 0.8556 ns;
            capacitance/func/SS: worst spare_2_nand1/Y 63.14 fF
    FAIL  gatesim      test=invalidate and test=invalidate_other fail on the netlist
    ERROR power, ir    the power workload named test=sustained, which the patched bench calls
            test=sustained,cases=cases

Hold was met (+3.7 ps). The equivalence failures are patches learned from too few vectors: the mapping's own
simulation on 65,536 fresh vectors found the same 134 end points. The mapping now checks every patch on fresh
vectors and runs again with the failing vectors as seeds, and takes the patched netlist's own cone at a flop's
D where it costs little more. The slew and load misses are two-input spares driving shared functions and wide
nets across the block; the mapping now puts spare buffers on such nets. The power workload is named as the
patched bench runs it.

The setup miss lies on release 1.3's critical path. In release 1.3 the slice's worst path already ran from
``inv_data`` into ``u_miss.miss_marked[5]`` with 12.3 ps to spare, and op 3 changes exactly these sixteen miss
slots, so any patch there adds at least one gate and the wire to a spare after the compare. In the first build
the patch added two AO21 spares 20 to 40 um away, and the frozen gate that feeds them now drives 27 fF.

Slice, second build
-------------------

With the check on fresh vectors (three rounds, the last differing nowhere), spare buffers on wide nets and the
patched cone at each flop's D, the slice took 200 of its 276 spares (44 NAND2, 39 NOR2, 2 XOR2, all 46
inverters, all 23 buffers, AO21 and OA21, no flop), touched 343 nets and routed with no violation. Sign-off
now passed power and ir as well, and the spill array's inputs and the bank gates in equivalence, but::

    FAIL  equiv        fail registers: 15 of 3441 registers' next states differ from the synthesised netlist:
                       u_miss.miss_marked[0], u_miss.miss_marked[10], ... (every miss slot but 13)
    FAIL  slack        setup/func/SS: -1.2713 ns, inv_valid to u_miss.miss_marked[6]$_DFF_P_/D; 240 endpoints miss
    FAIL  gatesim      test=invalidate and test=random,seed=2 fail on the netlist

The miss slots' cones matched frozen nets by their values alone, and one of those matches (an AO32 of the
patched netlist taken for an OR2 of the frozen one) holds on every vector drawn but not in general. The fresh
vectors could not show it. The mapping now proves every match and every shared function by a SAT check of the
two cones, with the equivalence checker's solver, and keeps a learned function at a flop's D only where it is
proved; a disproved one's counterexample joins the next round. So proved, the slice's patch needs about 184
two-input gates, and mapped onto the spare kinds it runs out of NAND2, so it has not been built.

Top, first sign-off
-------------------

``signoff run signoff/kindersley_tlb_eco.toml`` on the top's ECO (35 spare gates and 4 spare flops, 79 nets
touched; at that time without repair buffers) over the slice's second build passed lock, size, structure,
frozen (9 of 9, with M8, M9 and their vias held), placement, crossings, design, equiv (6 of 6), parasitics,
grid, corners, macros, rtl, bench, clocks, constrained, exceptions, sdc, power, lvs, coverage, routing, gatesim
(24 of 24, the patched bench on the ECO netlist) and ir. It failed::

    FAIL  slack        setup/func/SS: -1.2612 ns, u_invalidate_control.data_q[0]$_DFF_P_/QN to u_slice4/inv_data[0];
                       min_period/func/SS: -0.32139 ns, u_slice0/clk
    FAIL  electrical   slew/func/SS: 45 pins over; worst spare_26_buf0/A 0.9132 ns;
                       capacitance: u_invalidate_control.outstanding_q$_SDFF_PP0_/QN 65.24 fF

The setup miss is the slice's: its ECO view asks for ``inv_data`` 1.27 ns early, because of the slice's own
miss at the miss slots. The slew and load misses are the top's own patch nets, which the repair buffers that
came later address.

Slice, third build
------------------

With every match proved and a cone's cost counted in two-input gates, the mapping took proved learned functions
at most miss slots. Four rounds ran (the third found one end point differing on fresh vectors, the fourth none;
three learned functions were disproved and their counterexamples joined the vectors). The patch took 136 of the
slice's 276 spares::

    kind    unused  taken   left  farthest cell from one (um)
    flop        46      0     46                         30.3
    nand        46     18     28                         36.0
    nor         46     10     36                         30.3
    xor         23      2     21                         42.3
    inv         46     38      8                        118.2
    buf         23     23      0                          inf
    ao          23     23      0                          inf
    oa          23     22      1                        235.5

It touched 247 nets and routed with no violation; M2 to M6 and V1 to V5 changed. Sign-off of that build
(``signoff run signoff/tlb_slice_eco.toml``) passed 27 checks, equiv (6 of 6), rtl (7 of 7), frozen (0 cells
added, removed, moved or resized, 496 nets rerouted against the bound of 550), gatesim (24 of 24), bench,
coverage, mutants, power, ir, drc and lvs among them, with hold at +3.5 ps. It failed::

    FAIL  slack        setup/func/SS: -0.78119 ns (at least 0), inv_data[1] to u_miss.miss_marked[12]$_DFF_P_/D;
                       287 of 7907 endpoints miss
    FAIL  electrical   slew/func/SS: 25 pins over; worst spare_16_ao0/A2 1.057 ns;
                       capacitance/func/SS: spare_7_nand0/Y 78.6 fF, remap4242/Y 25.67 fF
    ERROR record       runs/signoff.csv has no row for tlb_slice_eco

The worst path runs from ``inv_data[1]`` through ``spare_7_nand0``, the shared decode of op 3, which drives 16
sinks over 78.6 fF with a slew of 1.0 ns (403 ps), and then through three spares in series (OA21, AO21, AO21,
each over 10 to 22 fF) into the slot. The buffers were all taken by narrower nets before the decode's turn
came; the mapping now buffers the widest nets first. The series of three spares comes from the mapping of a
sum of products with the late op decode at its head.

Setup at the slice, by attempt:

=========================================  =============  ======================================
build                                      worst setup    cause
=========================================  =============  ======================================
release 1.3                                +12.3 ps       ``inv_data`` into a miss slot
first ECO build                            -415.6 ps      two AO21 spares 20 to 40 um away after
                                                          the frozen D logic
second ECO build (buffers, cones)          -1,271.3 ps    many more spares and inverter pairs
third ECO build (proved, two-input cost)   -781.2 ps      the op 3 decode unbuffered, three
                                                          spares in series
fourth: the widest nets buffered first      -655.3 ps      three spares in series after the op 3
                                                          decode, now buffered
=========================================  =============  ======================================

The fourth slice build reused the third's proved patch and only placed the spare buffers widest net first (30
buffers and inverter pairs). ``signoff run signoff/tlb_slice_eco.toml --only slack,electrical,frozen,equiv`` on
it passed frozen and equiv and read setup at -655.3 ps (inv_data[9] into ``u_miss.miss_marked[12]``), 19 spare
inputs over the slew limit (worst 0.42 ns, against 1.06 ns in the third build) and one capacitance miss, the
frozen ``remap4242`` now driving 27.1 fF. The top was not rebuilt or signed off again over it.

The miss slots lie on release 1.3's critical path with 12.3 ps to spare, so a metal-only patch there must not
add more than one fast gate and its wire. What is still to try is a mapping that orders each slot's function by
arrival (the op decode, which arrives last, into the last gate), buffers the decode at its source and takes the
spares nearest to the slot flops.

Top, second build
-----------------

Mapped again with every match proved and with repair buffers, over the slice's third build, the top took 46
spare gates (10 NAND2, 6 NOR2, 12 inverters, 8 AO21, 10 buffers) and 4 spare flops of its 408 spares, touched
94 nets and routed with no violation; M2 to M7 and V1 to V6 changed, M8 and M9 did not. ``signoff run
signoff/kindersley_tlb_eco.toml`` passed 27 checks, among them frozen (9 of 9, 95 nets rerouted against the
bound of 225), equiv and rtl (6 of 6), gatesim (24 of 24), bench, coverage, mutants, power, ir, lvs and drc,
with hold at +2.5 ps and the capacitance limits now met. It failed::

    FAIL  slack        setup/func/SS: -0.78767 ns, u_invalidate_control.data_q[0]$_DFF_P_/QN to u_slice4/inv_data[0];
                       min_period/func/SS: -0.42747 ns, u_slice0/clk
    FAIL  electrical   slew/func/SS: 19 pins over; worst spare_14_nand0/A 0.5384 ns (at most 0.32)
    FAIL  levels       tlb_slice: the slice's sign-off says FAIL

The setup and minimum period misses are the slice's, seen through its view. The slew misses are the inputs of
spares that the fence flops and the shared write decode drive across the register block.

Spares at the top after the change:

::

    kind    unused  taken   left  farthest cell from one (um)
    flop        68      4     64                         35.7
    nand        68     10     58                         42.0
    nor         68      6     62                         59.6
    xor         34      0     34                         35.7
    inv         68     12     56                         59.6
    buf         34     10     24                        135.3
    ao          34      8     26                        103.0
    oa          34      0     34                         35.7
