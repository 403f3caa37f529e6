First placement of both levels
==============================

The first slice netlist (17,023 cells, 2,713 registers) and the top netlist were taken through the floorplan and
placement scripts, with scan flops swapped in, two chains stitched per level and one round of timing repair.
Timing is at the slow corner with ideal clocks, 5% OCV and 30 ps of setup uncertainty.

The slice outline came out at 167.0 x 116.1 um (430 rows). At the planned 164 x 114 um the measured area would
have filled 55% of the core at the floorplan already, so the floorplan script now sizes the outline from the
netlist, keeping the planned shape. The slice met its func budget within 6 ps.

Cause
-----

Placement and repair first saw only the func constraints. The top then read well in func and badly in bist::

    -515.4  7  124,160  532,138  u_reset_control.core_rst_n_q$_DFF_P_/QN -> u_register_block.bist_start_q[3]$_SDFF_PP0_/D
    -428.3  6    1,163  532,138  u_reg_port_sync.index_q[4]$_DFF_P_/QN -> u_register_block.bist_start_q[3]$_SDFF_PP0_/D

In func, mbist_mode is held at 0, so the BIST start registers had no timed fan-in and the placer put them beside
the slices they drive, 400 um from the register block.

Fix
---

Each mode's constraints now time a scene of their own, and placement and repair see func and bist together.

======================  ==========  ==========
top, slow corner        func only   func, bist
======================  ==========  ==========
func WNS (ps)           -64.9       -53.5
bist WNS (ps)           -515.4      -53.5
func TNS (ps)           -955.5      -542.2
======================  ==========  ==========

Not checked: hold (no clock tree yet), shift mode, routing beyond a global route.
