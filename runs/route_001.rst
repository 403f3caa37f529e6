First routes of the slice
=========================

The slice's route stage repairs setup and hold on the global route, refuses to start the detailed route on
an overflow or a setup miss of more than 15 ps, places the fillers and then routes in detail. Runs route-001
to route-003 took the slice of cts-001 and the next netlist to a routed database.

Overflow at the spill array
---------------------------

With the kit's adjustment of a quarter of every layer the global route overflowed by 484 gcells, and by 593
after the repairs. Most of it lies in the channel between bank 1 and the spill array, whose 520 pins stand on
a 47 um edge::

    (70, 30) 111    (60, 30) 104    (70, 20) 64    (60, 20) 47    (80, 10) 37

Total use was 27% of the tracks, so the router was given more of them: at an adjustment of 0.15 the route
had no overflow, and the detailed route of that run ended with no violation in 6 s. The next netlist
overflowed again by 9 gcells at 0.15 and the flow now keeps 0.10 back. A route that still leaves a few
gcells over after the repairs is routed again with more rounds before the flow gives up.

Shift mode without its port budgets
-----------------------------------

The first route repaired hold to -128 ps and stopped: in shift mode every input missed hold by up to 160 ps.
The constraints had been read before the mode had a scene, so ``at_mean_arrival`` found no clock tree and
set the input delays against the ideal clock. Each mode is now given its scenes first and its constraints
after, and shift hold at global route read -0.2 ps before repair.

Result
------

=====================  ========  ========  ==========  =====  =========  =============
run                    setup     hold      overflow    DRC    cells      hold buffers
=====================  ========  ========  ==========  =====  =========  =============
route-001 (0.25)       stopped   -127.7    593         -      -          -
route-002 (0.15)       +31.9     +4.9      0           0      25,759     -
route-003 (0.10)       +14.4     +7.2      0           0      25,853     2,894
=====================  ========  ========  ==========  =====  =========  =============

Setup and hold are the flow's own figures on the extracted route, at the slow and fast corners, worst over
func, bist and shift. Sign-off's timing of route-003 (``slack`` and ``electrical``) is in eco_001.rst.
