The top on the derated slice views, and the view check at the shift inputs
==========================================================================

The slice's timing views were written without the 5% OCV, so every check arc at a slice input read 8 to 14 ps
kinder than flat timing (runs/top_005.rst, review row H5). Views written with the derates were right, but the
top rebuilt on them (top-033) missed sign-off setup by 23.9 ps from ``lk0_req_valid`` into the gates of
``u_port_input0``. Its core clock tree came out about 40 ps later, and the tree stage took 500 more hold
buffers. We first rebuilt both tops from the same slice layout (route-008) to find the cause:

::

    release scripts, views without derates (top-032 again)
    [INFO CTS-0901]  Latency 364.9 - 557.9 ps, skew 193.0 ps, largest slew at a register 49.1 ps, wire 12243 um
    release scripts, derated views (top-033 again)
    [INFO CTS-0901]  Latency 405.3 - 606.0 ps, skew 200.7 ps, largest slew at a register 52.4 ps, wire 12254 um

Every build below used that slice and 6 or 8 threads a stage. Port-gate figures are ``make port-gate-paths``,
the worst setup at the slow corner in func from each of the eleven valid and ready pins into any clock gate
enable. At the tree stage they are timed on placement estimates, after routing on the stage's own extraction or
on sign-off's.

Why the tree came later
-----------------------

The tree builder balances the top's registers against the slices' flops, so the registers end about 190 ps
behind the slices' clock pins. Those pins sit behind the root gates in the spine, and the east root gates are
the farthest sinks from the clock select at the west edge. On the derated views the timing-driven placement
came out differently, and with it the trunk. Its second level became a BUFx8 at x = 178 um with a 91 ps input
slew, and the trunk ran east to x = 322 um before it turned back west to x = 176 um. The slices' clock pins
were reached at 425 to 437 ps in place of 393 ps, and every register of the top followed them. The derates
left the slice's clock tree arcs as they were (its longest clock path reads 172 to 222 ps over the slew range in
both views), so the view's latency did not move the tree.

Why the port gates sat so far ahead
-----------------------------------

The port budgets count from the register nearest the mean arrival. In top-033 that register clocked at
628.8 ps, and the gate copy ``clone_2_u_port_input0_g_entry_0__u_gate_u_icg`` at 571.9 ps. The setup check
takes the gate's clock early (501.8 ps with the 5% derate) and the reference late, so the gate stood 127 ps
ahead. That is the gate's own delay and its leaf level (57 ps) and the OCV over the 600 ps of clock path that the
two do not share. The enable path itself took 426 ps against 356 ps in top-032:

::

    lk0_req_valid (in)  ->  5 buffers along the strip and up the channel at x = 188 um   (+190 ps)
    2 AND gates in the spine                                                              (+55 ps)
    4 buffers spreading the enable to 7 gate copies                                       (+140 ps)
    clone_2_u_port_input0_g_entry_0__u_gate_u_icg/ENA                slack -76.7 ps at the tree stage

Port 0's pins lie under ``u_slice0``, so its registers want to sit on the straight line from their data pins to
the spine, over the slice. The placer legalized some of them into the 5 um side margin beside the slice or into a
channel, and the builder copied their gate to each group. The enable then crossed the south row to its logic in
the spine and came back down to a gate copy in the margin. The release layout met these paths by +15.7 ps at the
tree stage. Another placement of the same netlist did not. In one rebuild on the old views the fill buffer's
gate copy stood in a channel at y = 42 um, and ``fill_valid`` read -75.8 ps at the tree stage.

Fix
---

- The top's placement puts soft blockages over the south strip, the channels between the slices and the side
  margins of both rows (e8949dd). Global placement then keeps the logic in the spine, where each gated register
  group, its gate copies and its enable logic stay together, and an enable from a pin crosses the south row
  once. Repair and hold buffers may still go into the blocked areas. The blockages are soft, so repair and
  legalization still left 28 registers, 7 clock gates and 127 logic cells there in top-047, against 597, 37 and
  854 in the release layout of a5c9364. 22 registers and 4 gates are the register port's, beside the west pins.
  Six are slice-select registers of port 0 in the channel beside ``u_slice0``, with three gate copies, so port
  0's enable still reaches three gates in that channel. Port 0's worst gate path read +58.2 ps after the ECO.
- The top uses no DC clock gate (ICGx2p67DC to ICGx8DC). At the slow corner they need 74 to 86 ps of enable
  setup, against 41 to 46 ps for ICGx1 to ICGx5, and the builder had sized several port gate copies to them.
- The slice's views carry the derates (df33290).

Results
-------

Both builds use the final scripts. They differ only in the slice views. Sign-off is ``signoff run --only
timing`` of the top.

======================================  ==============  ===============  =============  =============
figure                                  top-032 again   top-033 again    old views      derated views
======================================  ==============  ===============  =============  =============
core clock tree at the tree stage (ps)  364.9 - 557.9   405.3 - 606.0    348.0 - 550.1  338.2 - 545.8
setup at the tree stage (ps)            +13.5           -80.1            +12.7          +19.2
port gates at the tree stage (ps)       +15.7           -76.7            +15.9          +23.5
port gates after the ECO (ps)           +29.7           not routed       +23.7          +49.9
port gates, sign-off's extraction (ps)  -               -                +15.8          +49.4
sign-off setup, func slow (ps)          +8.3 (release)  -23.9 (top-033)  +16.3          +12.4
sign-off hold, fast (ps)                +7.8 (release)  +8.1 (top-033)   +7.9           +7.3
hold buffers after the tree             1,356           1,856            1,236          1,298
hold buffers in all                     3,188           4,082 (top-033)  3,087          3,063
======================================  ==============  ===============  =============  =============

The weakest port gate path after the fix is ``fill_valid`` into the fill buffer's gates in both builds (+15.9
and +23.5 ps at the tree stage). On the old views it is also the weakest at sign-off's extraction (+15.8 ps),
on the derated ones ``lk1_rsp_ready`` (+49.4 ps). The two trees now start within 10 ps of each other, and
both are shallower than the release tree.

Hold buffers by class (``make top-cell-classes``):

====================  =======  =========  =============
class                 release  old views  derated views
====================  =======  =========  =============
port inputs           1,409    1,380      1,267
scan inputs           164      163        154
behind slice outputs  962      1,112      1,167
slice inputs          0        0          0
other registers       653      432        475
total                 3,188    3,087      3,063
====================  =======  =========  =============

The class behind the slice outputs grew by 205 buffers on the derated views and by 150 on the old ones. The
shallower tree brings the top's flops 184 ps behind the slices' clock pins on average, against 193 ps in the
release layout (549.7 ps at the flops and 356.4 ps at the pins, against 533.7 and 349.7 ps). Each path from a
flop inside a slice to a top flop therefore has about 9 ps less hold slack. The other classes shrank by more.

The view check
--------------

On the derated views the view check had read the shift inputs 2.48 ps early (top-033). The slow view drove the
lumped capacitance of ``scan_in[9]`` and read the input 5.0 ps slower than flat timing on the routed net. Port
buffering had left the scan inputs alone, because they fed slice pins and the chain order took each chain head
from the port net. The wire from the pin to the first repair buffer was 50 um for ``scan_in[9]`` and 100 um for
``scan_in[1]``. Each scan input now drives a buffer at its pin, placed after the chain order, and repair
leaves the net from the pin alone (87d354d). On the derated-views build, ``make handoff`` then gave:

::

    shift  shift_inputs      setup  4974.22    4974.54    +0.32        agrees
    shift  outputs           setup  4930.57    4928.61    -1.96        agrees
    Tolerance 2.0 ps; the largest difference is 1.96 ps.

This first attempt passes the check. The shift outputs now lie 0.04 ps inside the tolerance, against 0.73 ps
before. That group was not changed, so a later build can cross it. In top-047 they read 1.32 ps (below).

Dead buffers after the chain order
----------------------------------

The first release run of these scripts (d6b9550) failed sign-off's structure check on the top:

::

    FAIL  structure    6 of 7 items passed, 30 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

The chain order at the tree stage moved the end of chain 0 to another flop and connected ``scan_out[0]`` to it.
The port buffer of the old end, ``output8199``, was left driving a net that still bore the port's name, and the
netlist written from the layout joined that net to the port as a second driver. Eight repair buffers of old shift
steps were also left without a load. The release layout of a5c9364 had 13 such buffers, but none on a port's net.
The tree stage now removes every buffer without a load, with its output net, until none is left (45 at the tree
stage). The tree is the same as before. Repair after it came out differently (top-047):

====================================  ===============
figure                                top-047
====================================  ===============
port gates at the tree stage (ps)     +23.4
port gates after the ECO (ps)         +33.5
sign-off setup, func slow (ps)        +16.6
sign-off hold, fast (ps)              +7.8
sign-off structure                    pass
view check, largest difference        1.32 ps (shift outputs), shift inputs +0.43 ps
hold buffers in all                   3,201
buffers without a load                0
====================================  ===============

By class its hold buffers are 1,307 behind the port inputs, 149 on scan inputs, 1,198 behind slice outputs and
547 between the top's own registers. Against the release layout that is 236 more behind the slice outputs and
13 more in all. The top's flops sit 184.7 ps behind the slices' clock pins on average (532.4 against 347.7 ps),
8.6 ps closer than in the release layout, which takes that class up as above.

Tried and not taken
-------------------

Each was judged at the tree stage on one or both views, with the DC gates and the scan input buffers in.

=========================================================  ============  ============================================
change                                                     tree stage    what failed
=========================================================  ============  ============================================
port input registers in regions in the south strip         -56.5 ps      ``fill_valid`` and the miss outputs, and
                                                                         3,814 hold buffers at the tree stage, since
                                                                         the input wires became short
core clock select at the centre of the spine               +12.4 and     tree 15 ps shallower. ``fill_valid`` into a
                                                           -78.6 ps      gate copy in a channel (-75.8 ps) on the old
                                                                         views. Both met sign-off after routing
                                                                         (+10.6 and +7.7 ps)
regions in the spine for each port's registers             -99.9 and     the invalidate broadcast from an east-end
                                                           -122.6 ps     region, and port 0's response gates
blockages over the channels and margins alone              -68.7 and     the miss buffer's registers moved into the
                                                           -44.3 ps      strip, under their output pins
spine regions with the port outputs added                  -689 ps at    the placement spread (2,660 long wires),
                                                           placement     stopped
=========================================================  ============  ============================================

Open and not checked
--------------------

- Both builds were made once each. The tree stage's figures rest on placement estimates.
- The port gate figures at sign-off's extraction come from ``make port-gate-paths`` on sign-off's slow SPEF,
  not from sign-off's own report, which lists only the five worst paths of each group. Sign-off's slack check
  passed on both builds, so every port gate path met there.
- Flat timing, power, drop, scan and the netlist checks were not run on these builds. The release run covers
  them.
