Slice clock tree and the SRAM clock edge
=======================================

The slice's tree is built with the five SRAM clock pins taken off, and each SRAM is then hung on the ungated
part of the register tree through a buffer of its own beside the clock pin. The tap is the one that brings
the SRAM's edge closest to a chosen advance ahead of the mean edge at the registers that launch its inputs.
All runs below are on the placed slice of netlist e9c7218f (20,382 cells), repaired at the slow and fast
corners in func, bist and shift.

SRAM edge
---------

A late SRAM clock fails the hit stage. With the SRAMs left where the tree's own ranking put them, 30 to 55 ps
behind their launching registers, the worst setup paths before repair were the hit result registers::

    u_hit.result_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1028.0 1069.9  -41.8 (VIOLATED)
    u_hit.result_data[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1028.1 1069.0  -40.9 (VIOLATED)

An early edge helps the read stage and hold into the SRAM, and costs setup into the SRAM address and data.
At placement, with ideal clocks, the worst setup into and out of the SRAMs was +26 and +27 ps, and the
worst hold at an SRAM input +9.8 ps (a tenth of the inputs under +20 ps). The sweep, after repair:

=========  ==================  ===========  ============  =============
advance    SRAM edge (ps)      setup (ps)   hold (ps)     hold buffers
=========  ==================  ===========  ============  =============
30 ps      143 to 171          +24.4        +8.0          2,021
60 ps      110 to 160          -6.0         +8.0          2,170
80 ps      110 to 121          +0.1         +8.0          2,104
=========  ==================  ===========  ============  =============

No hold buffer went to an SRAM input in any of the three. The hold buffers of the 30 ps run end at scan
inputs (927), at data inputs of flops (362, most of them lane registers behind inputs whose minimum delay is
0) and at AO32 inputs (59). The flow keeps 30 ps, which gave the best setup.

Tree options
------------

=========================  ===========  =============
tree (advance 30 ps)       setup (ps)   hold buffers
=========================  ===========  =============
skew 30 ps                 +24.4        2,021
skew 15 ps                 +25.0        2,193
skew 15 ps, gate copies    +25.1        1,756
skew 30 ps, gate copies    +10.5        2,167
=========================  ===========  =============

The first tree put the clock gates 90 to 110 ps ahead of their registers, and the gating checks of the
response buffer gates, whose enables come from ``rsp_ready`` at 640 ps, missed by 27 ps after repair. Copies
of a gate beside its registers take the gate's edge later. The flow keeps a skew of 15 ps with gate copies.
The clock pins' worst slew at the typical corner is 44.5 ps against the limit of 60.

Not checked here: the scan chains' order is unchanged, but the shift test was not run on this layout.
