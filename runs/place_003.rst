Placement from a clean checkout, and the spread between draws
=============================================================

Run place-007 built both levels from a clean checkout of c621988: synthesis, the slice's floorplan, placement and
views, then the top's synthesis on those views, floorplan and placement. The slice now meets its budgets with
16.6 ps to spare in func and bist. The top misses by 53.1 ps in both modes; the floorplan check passes at both
levels and neither global route overflows.

Top failing paths
-----------------

::

    -53.1  16  557,170  557,170  u_slice7/rsp_port[1] -> u_slice7/rsp_ready
    -43.6  11  port     259,165  inv_valid -> u_request_spine.wake_q[5]$_SDFF_PP0_/D
    -38.6  17  557,20   557,20   u_slice3/rsp_port[1] -> u_slice3/rsp_ready
    -36.9  11  port     241,150  lk0_req_data[22] -> u_port_input0.g_entry[1].slice_q[7]$_DFF_P_/D

The response handshake loop between the slices and the crossbar stays the worst path, now at the east end. Next
come inv_valid, which enters at the east end of the south edge and must reach the wake registers of all eight
slices in the spine in the same cycle (11 cells, about 450 um), and the slice hash ahead of the port input
registers.

Draws
-----

Run place-008 placed the top of place-007 eight times, at densities 0.6 and 0.8 with four placement seeds each:

=========  ======  ======  ======  ======
density    seed 1  seed 2  seed 3  seed 4
=========  ======  ======  ======  ======
0.6        -53.1   -54.8   -64.5   -41.0
0.8        -46.9   -55.9   -69.2   -71.1
=========  ======  ======  ======  ======

The draws spread over 30 ps and neither density is better on average, so the flow keeps 0.6 and seed 1. A second
round of repair (-61.2) and placement without the routability pass (-53.1) gained nothing either. The 45 ps aimed at
for this pass needs the handshake and the invalidate wake to leave the single cycle.

Hold into the SRAMs
-------------------

A hold check of the placed slice of place-006 at the fast corner, with ideal clocks, found every SRAM input met by
11 ps or more; the 285 failing ends are lane inputs whose minimum input delay is 0, which 299 buffers would mend.
The hold buffers that the SRAM inputs need therefore depend on the skew of the clock tree, which this pass does
not build.
