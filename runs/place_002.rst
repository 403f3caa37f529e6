Placement on the current netlists
=================================

Run place-006 took the slice netlist of 20,210 cells and the top netlist of 8,653 cells through placement. Both
levels pass the floorplan check (rows, orientations, pins, halos, chains, layers), and the global route of each
ends without overflow. The slice outline is 171.8 x 119.3 um at 54.4% utilization.

================  =========  ======  =======  ========  =======
level             func WNS   bist    TNS      cells     util
================  =========  ======  =======  ========  =======
tlb_slice         -14.1      -14.1   -135.0   22,742    54.4%
kindersley_tlb    -64.7      -64.7   -711.1   17,727    78.2%
================  =========  ======  =======  ========  =======

The slice is within the 45 ps aimed at for this pass. Its worst paths all start at inv_valid (540 ps of input
delay) and end on the miss marks, 11 to 15 cells deep, at about (96, 88)::

    -14.1  14  port  96,89  inv_valid -> u_miss.miss_marked[3]$_DFF_P_/D

Top failing paths
-----------------

The top misses by 65 ps. The worst paths are the response handshake: rsp_port or rsp_valid leave a slice, pass
the round robin of the crossbar in the spine and return to a slice as rsp_ready in the same cycle. For the end
slices that is about 550 um of wire, 16 to 19 cells deep, most of them repeaters::

    -64.7  19    6,20    6,20  u_slice0/rsp_port[1] -> u_slice0/rsp_ready
    -62.7  17  557,20  557,20  u_slice3/rsp_port[1] -> u_slice3/rsp_ready
    -59.6  16   6,170 557,170  u_slice4/rsp_port[1] -> u_slice7/rsp_ready
    -19.1  16 557,170 557,170  u_slice7/miss_valid -> u_slice7/miss_ready

The slice keeps about 100 ps of clock-to-output and 206 ps of setup behind these pins, so the top has about 570 ps
for the round trip. No placement reaches that; a registered rsp_ready (with a one-entry skid in the slice's
response buffer) or a crossbar copy for each half of the spine would. The lookup inputs (slice hash before the
port input register, 12 cells, -28 ps) and inv_valid to the wake registers (11 cells, -24 ps) come next.

Port register fence
-------------------

Run place-004 fenced the input and output registers of each lookup port into the south strip under its own pins.
Only registers can be fenced by name, and the hash logic between them spread out, so the port inputs got worse
(-139.3 ps against -84.4 ps on the same netlist without the fence). The fence was dropped.

Not checked: hold (no clock tree yet), shift mode, the fast corner, routing beyond a global route. Repair added
about 8,400 buffers at the top, mostly on the lane buses along the spine and the response buses.
