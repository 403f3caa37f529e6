Sign-off timing of the routed slice, and the ECO stage
======================================================

Each routed slice was given to sign-off's ``slack`` and ``electrical`` checks (extracted parasitics, every
mode at SS, TT and FF, 5% OCV). Setup and hold passed from the first run on. The ``slack`` check itself fails
only on the pending row of the slice's slack, under which nothing fails any more.

Electrical on the first route
-----------------------------

::

    fail slew/func/SS: 58 pins over; worst u_queue.g_entry[11].u_gate.u_icg/SE 0.3854 ns (at most 0.32)
    fail port_buffers: 40 ports meet logic with no buffer or pad between: bist_start, fill_data[18], ...

The test enable of the clock gates comes straight from ``test_mode``. Under case analysis that net has no
transition for the timer, so repair never saw its slew, while the Liberty limit still applies. Forty inputs
reached logic without a buffer. Placement now buffers every port that switches and repairs the mode nets too
(``repair_design -case_ports``).

Electrical on the second route
------------------------------

::

    fail slew/func/SS: 102 pins over; worst clone_7_u_queue_g_entry_1__u_gate_u_icg/SE 0.7221 ns (at most 0.32)

The ports passed, but the copies of the clock gates that the tree adds were hung on the test enable nets
after placement, and the case analysis again hid them. After the tree the flow now takes out the buffers
behind ``test_mode`` and builds its tree anew by place, as for ``scan_en``.

Electrical on the third route
-----------------------------

::

    fail slew/func/SS: 9 pins over; worst rebuffer4607/A 0.3359 ns (at most 0.32)

One net of eight loads behind a mode pin was left. The ECO stage (``eco.tcl``, on the routed database) now
repairs slew and load under the views' constraints, which leave the mode pins free, and then repairs setup
and hold at both corners in every mode on the extracted wires. On that route it inserted 1 buffer for slew and
94 hold buffers (hold from +4.2 to +8.3 ps by the flow's extraction), and routed with no violation.

Figures
-------

=========================  ==========  ==========  ==========  ===========  ===========
slice                      setup (ps)  hold (ps)   slew pins   port faults  hold bufs
=========================  ==========  ==========  ==========  ===========  ===========
route-003, sign-off        +19.9       +7.2        58          40           2,894
route-004, sign-off        +14.1       +7.6        102         0            2,928
route-005, sign-off        +17.5       +8.1        9           0            2,803
=========================  ==========  ==========  ==========  ===========  ===========

Slack is sign-off's worst over every mode and corner. Hold buffers include those of the ECO stage.
Not run here: the rest of sign-off (routing, DRC, LVS, power, drop) on the slice.
