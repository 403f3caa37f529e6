Hold recovery at both levels
============================

Release 1.2 carried 2,911 hold buffers in each slice and 2,637 in the top (runs/hold_001.rst,
runs/top_cells_001.rst). The approach is written in the specification, section Hold repair. This record gives
the builds that led to it, with the flow's own figures at the ECO and sign-off's slack where we ran it
(``signoff run --only`` on the build, not a whole run). Constraints, uncertainties, derates and repair margins
are release 1.2's throughout.

Builds
------

=====  ==========================================================  =========  ===========  ==========================
build  change                                                      slice      top          sign-off slack, setup/hold
                                                                   hold bufs  hold bufs
=====  ==========================================================  =========  ===========  ==========================
1.2    release 1.2 (4e4f319)                                       2,911      2,637        slice +16.6/+7.9,
                                                                                           top +13.3/+8.1
h1     slice only: chains leaf by leaf after the tree, no hold     1,080      -            -
       repair at the tree stage, delay cells freed for hold
       repair, removal pass in the ECO
h2     repair pads only the ends that miss the margin; sessions    715        -            slice +15.5/+6.6;
       read parasitics before constraints                                                  scan_out[1] unbuffered
h4     scan outputs buffered at their pins; leaves taken nearest   713        1,193        slice +12.3/+3.5,
       first; top with the same hold repair                                                top +27.9/-10.2
h5     ECO timed on sign-off's extraction                          718        1,182        slice +12.3/+3.5,
                                                                                           top +5.4/+2.1
h6     h5, top ECO hold repair with buffers only                   718        1,486        not run
h7     h6 without the removal pass at the top                      718        1,757        top -0.4/+2.1
h8     h5, top ECO repairs setup again behind hold repair          718        1,182        top +16.7/+2.1
h9     h8, spares' reach checked again after placement's first     718        699          top +31.3/+2.0
       repair (two more clusters at the top)
=====  ==========================================================  =========  ===========  ==========================

What each step found
--------------------

- Chains leaf by leaf cut the slice's shift steps between clock leaves from 2,395 to 319. In release 1.2 every
  one of the 1,083 chain pairs with a hold buffer crossed a leaf net (runs/hold_001.rst).
- Hold repair at the tree stage on estimated wires, followed by another round at global route, padded twice.
  The slice now repairs hold once, at global route (796 buffers there in h2).
- The router's hold repair by default keeps slack in hand beyond its margin: in h1 the ECO's repair, asked for
  2 ps, left the worst end at +9.7 ps and put in 380 buffers at 56 ends. The router setting that pads only the
  ends that miss the margin brought the slice from 1,080 to 715 buffers.
- Taking each leaf's flops in placement order made long shift wires, which load the flops' functional outputs.
  In the build before h4, with the scan outputs already buffered, the slice's ``busy`` output lost 8 ps to a QN that drove a far scan input (99.6 ps against 73.0 in
  release 1.2). Nearest first, the chains measure 10,938 um between flop origins (7,796 um in placement order).
- The restitch moved both chain ends of the slice, and sign-off's electrical check found ``scan_out[1]`` driven
  straight by a flop. Each scan output whose driver is not a buffer now gets one at its pin.
- In h4 sign-off failed hold in shift at the fast corner by 10.2 ps at ten ends, from ``u_reg_port_sync.wdata_q``
  into ``u_register_block.scratch_q``. The flow read +3.4 ps there. Timed in the router on sign-off's
  extraction the same path read -9.97 ps: the capture clock through the core tree arrives 13.9 ps later than the
  router's extraction gives. The ECO now times both levels on sign-off's extraction of the routed layout.
- In h5 sign-off setup at the top fell to +5.4 ps on ``lk1_req_data[31]``, whose path held an HB3xp67 that the
  ECO's hold repair had put in (63 ps at the slow corner). Buffers only (h6) put in 642 buffers at 417 ends, and
  buffers only without the removal pass (h7) 600 at 387 ends, which left setup at -0.4 ps. A second setup repair behind the hold repair (h8) gave
  +16.7 ps with 1,182 buffers.
- h9 changed only the top's placement, by two spare clusters, and its hold buffers fell from 1,182 to 699: the
  top's count moves with its placement by hundreds of buffers, so one build's figure says little about a
  setting. Release 1.3 is h9 (5a96491).

Bars
----

The bars of this work are: at most 2,000 hold buffers in a slice (aim 1,500), no more than release 1.2's in the
top in total and in any class (aim 1,600), setup within 5 ps of release 1.2 at both levels (slice at least
+11.6 ps, top at least +8.3 ps), and flat setup no lower than +1.8 ps. The release run of release 1.3
(runs/signoff_008.rst) gives the figures that count.

Not done
--------

- The removal pass judges each buffer by its worst path less its own delay. It takes no account of the wire
  that the removal joins, so the ECO's hold repair puts back part of what it took out (69 taken out and 5 put
  back in the slice, 313 and 338 in the top in h8).
- The top's global-route stage still adds about 1,400 buffers: its setup repair takes out buffers and mends the
  hold that this breaks with plain buffers. The removal pass in the ECO then takes out a part of them.
