The top's drop: feed points and the M9 pitch
============================================

After runs/signoff_001.rst the top's drop was the only item of sign-off that failed. Two changes followed,
each with a whole sign-off run of the top on the clean checkout's build (the slice's own whole run, which the
top reads, from the same build).

Feed points along the straps
----------------------------

The top's final stage now gives each bump a feed point every 2 um along each M9 strap of its net under its
16 um pad, in place of one point a strap. Layout unchanged (top-014). Whole run, ``ir`` item:

::

    OPEN  ir   1 of 2 items passed
          fail drop/VSS: 1.908 % (at most 1.6), 13.4 mV at u_slice6 (459.189, 235.17)

VDD read 1.54% (10.8 mV) and passed. With M9 straps 12.5 um apart, the 16 um pad of a VDD bump covered two
VDD straps and that of a VSS bump one VSS strap (VDD 630 points, VSS 315). The run was stopped during drc, once
the drop was read, to free the cores for the next.

M9 at 8 um
----------

M9 straps now stand 8 um apart, so every pad covers two straps of its net. M8 and M9 carry no signal, yet the
rebuilt top (top-017) came out with 31,906 cells against 31,908 and setup +15.8 ps in the flow against +15.2,
so the layout moved a little and the power and flat-timing runs were made again on it.

A whole run of the top on top-017 (26 minutes with 12 cores) gives **SIGNOFF PASS**: 29 checks pass, setup
+33.1 ps, hold +7.8 ps, drop 1.54% VDD (10.8 mV) and 1.59% VSS (11.2 mV) at 170.8 mW
(runs/reports/signoff-top-final.txt). The project's checks were run again on top-017
(runs/reports/checks/):

===================  =============================================================  ======
check                figure                                                          result
===================  =============================================================  ======
power workloads      one port 40.1% (20.99 of 52.38 mW), idle 4.1%                  miss
drop, own script     top 1.54% VDD, 1.59% VSS; both levels at 1.25 times 2.38% and   pass
                     2.62% against 3%
flat timing          setup +22.3 ps, hold +7.8 ps, every mode at slow and fast      pass
design figures       SLVT 1.7% slice, 3.0% top, 1.9% block                          pass
scan shift           18 of 18 chains on the top netlist, 2 of 2 on the slice's      pass
gating               slice 97.8%, top 95.9%, block 99.5%                             pass
SRAM enables         none enabled without an access, idle and sustained             pass
BIST on the netlist  8 of 8 done, no fail; an injected stuck bit fails slice 5 only  pass
===================  =============================================================  ======

The 4 ps margin on VSS is thin. The four-state reset check and the protocol models were not run again, since
they read the RTL only.
