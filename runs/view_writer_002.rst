The session check's shift input row: the slice's scan_in[1]
===========================================================

In release 1.3 the session check (``make check-views-session``) reads the shift setup from ``scan_in[17]`` to
``u_slice7/scan_in[1]`` at 4,962.67 ps, while flat timing reads the same input at the flop behind it,
``u_slice7/u_input.g_lane[3].data[38]$_DFF_P_/SI``, at 4,965.30 ps. The difference of -2.63 ps is above the
check's 2 ps, where release 1.2 agreed within 0.25 ps. Since 1.2 the slice's chains are stitched again after the
clock tree, and ``scan_in[1]`` now reaches its chain through the delay cell ``hold6421`` (HB3xp67) over
8.78 fF of wire inside the slice. ``scan_in[0]`` carries 1.25 fF.

The writer's checks against its own session
-------------------------------------------

``make slice-view-writer-offsets`` opens the session that writes the slice's slow view as
``flow/tlb_slice/views.tcl`` does and writes the model first. On the release build it wrote the release's
``tlb_slice_slow.lib`` again byte for byte. The session is then probed at every index point of each chosen pin's
tables. For an input the input delay is 0 and the clock and data slews are those of the point, so the setup
requirement is the period less the setup slack and the hold requirement is the hold slack negated, with the
views' derates kept. Clock-to-output arrivals are taken with the derates at 1, as the writer leaves those arcs
underated. Offsets are the model less the session. A positive offset on a check or a late arc, or a negative one
on an early arc, makes the view more pessimistic than its session. Excerpt of ``report.txt`` (offset at the
index points, in ps, with the clock and data slew of the extreme):

==============  =====  =========  =========  ================  ==============
input           check  data edge  at (0, 0)  lowest offset     highest offset
==============  =====  =========  =========  ================  ==============
scan_in[0]      setup  rise       +0.00      -0.09 (5, 80)     +0.00 (40, 0)
scan_in[1]      setup  rise       +0.00      -2.65 (160, 160)  +0.00 (0, 0)
scan_in[1]      setup  fall       -0.01      -2.65 (80, 160)   +0.00 (20, 0)
scan_in[1]      hold   rise       +0.00      -0.01             +0.00
lane_data[0]    setup  rise       -0.00      -0.03 (10, 10)    +0.00
lane_data[218]  setup  fall       +0.00      -0.03 (160, 5)    +0.00
inv_data[23]    setup  rise       +0.02      -0.05 (10, 160)   +0.02 (0, 0)
==============  =====  =========  =========  ================  ==============

Every hold check, and the setup checks of every input but ``scan_in[1]``, agree within 0.09 ps at all 64
points. The clock-to-output arcs of ``scan_out[0]`` and ``scan_out[1]`` stand +0.24 to +0.48 ps above the
session (late) and 0.00 to -0.24 ps below it (early). The ``scan_in[1]`` setup offset depends on the data slew
alone, the same at every clock slew and for both edges:

============================  =====  =====  =====  =====  =====  =====  =====
data slew at the pin (ps)     5      10     20     40     80     160    302
============================  =====  =====  =====  =====  =====  =====  =====
setup offset (ps)             -0.21  -0.82  -1.89  -2.49  -2.63  -2.64  -2.64
late wire delay to hold6421   6.17   6.78   7.85   8.45   8.60   8.61   8.61
============================  =====  =====  =====  =====  =====  =====  =====

The session's late wire delay from the pin to ``hold6421/A`` is 5.97 ps at 0 ps slew and grows with the slew,
while the early one stays at 5.23 ps. The offset is that growth to the hundredth, so the writer builds its setup
checks with the wire's late delay at zero slew. At the slews of the check's path (23.0 ps clock, 67.8 ps rising
data) the table reads -75.13 ps against the session's -71.81 ps (-3.33 ps, of which about 0.7 ps is the table's
interpolation between 40 and 80 ps).

The session check against flat timing
-------------------------------------

We timed the path with ``report_checks -format full_clock_expanded`` in flat timing and in the session check,
and the slice's part of it in the writing session at the slews seen at ``u_slice7``. Lines of the reports:

::

    session check   load_slew14093/Y (BUFx2)   67.068   49.559  5451.940
                    u_slice7/scan_in[1]        67.832    4.232  5456.172
                    u_slice7/clk               23.018    0.592 10373.710
                    library setup time                  75.132 10418.842
    flat timing     load_slew14093/Y (BUFx2)   69.499   46.076  5448.458
                    u_slice7/hold6421/A        76.406   12.107  5460.564
                    u_slice7/hold6421/Y        26.601   66.493  5527.058
    writing session scan_in[1] (in)            67.832    0.000     0.000
                    hold6421/A                 85.841    8.588     8.588
                    hold6421/Y                 26.985   68.607    77.195

The same path, split by stage (session less flat slack, ps):

==============================================================  ======
stage                                                           ps
==============================================================  ======
top driver load_slew14093 on the view's lumped 8.78 fF          -3.48
wire into the slice and hold6421 from the pin's ramp            -2.83
slice clock latency (the gate's load and the wire to clkbuf_0)  +0.37
setup time of the flop at its clock slew                        -0.02
session check against flat timing with exact checks             -5.96
writer's setup table against its own session at these slews    +3.33
session check against flat timing (the check's row)             -2.63
==============================================================  ======

So the miss is the design's. The long wire from ``scan_in[1]`` to its delay cell cannot be carried by a view
that shows it as a lumped pin capacitance, and the top-level session reads it 5.96 ps pessimistic. The writer's
own error on that pin is optimistic and hides 3.33 ps of it. A buffer at the pin (as ``scan_out[1]`` got after
the chains were stitched again) would leave a short wire behind the pin and should close both.

Bad case
--------

``make slice-view-writer-offsets-bad`` moves the setup checks of ``scan_in[0]`` and ``scan_in[1]`` in a copy of
the written model by +3 ps and must fail on ``scan_in[0]``, which agrees within 0.09 ps as written. It failed
with ``scan_in[0] setup rise: the model is +3.00 ps from its session``.

Not measured
------------

- The typical and fast views, and the slice's other inputs beyond the five above.
- The buffer at the scan inputs was built once, after the release run, in a working build of 5a0e256 with the
  slice's tree stage changed to put a ``BUFx4f`` at each ``scan_in`` pin (not committed; the release keeps the
  layout of 5a96491). ``make check-views-session`` then passed, shift inputs +0.32 ps and every group within
  0.70 ps. ``make check-views`` on that build read the shift inputs within 0.08 ps, but still failed at the shift
  outputs (-2.67 ps, the top's writer) and now also at the walker inputs (setup -2.25 ps), which was not traced.
  No sign-off run was made on that build.
- The table's interpolation error was measured only at the two slew pairs of the check's path.
- ``make slice-view-writer-offsets`` fails on the release build, since ``scan_in[1]`` setup stands 2.65 ps
  from its session against a tolerance of 1 ps.
