The release runs
================

Two ``make signoff SIGNOFF_FLAGS=--record`` runs were made from clean checkouts, each in an empty build folder.

The first, at cf7aa3d (signoff-009), rebuilt both levels in 12 minutes: the slice came out as route-008
(setup +21.7 ps, hold +8.1 ps after its ECO, 26,256 cells) and the top as top-030 (+15.1 ps, +8.0 ps, 31,309
cells), and the top's synthesized netlist had the md5 ``f0ef9487402259c2eebe3ebeb20e7273`` of every earlier
build. The run then stopped at the hand-off view check, which ``make signoff`` reached through ``make
handoff`` ahead of both sign-off runs:

::

    shift  shift_inputs      setup  5006.14    5015.10    +8.96        DIFFERS
    - shift shift_inputs setup: the view reads 5015.10 ps, flat timing 5006.14 ps (+8.96 ps)
    FAIL: Top timing view against flat timing

Flat timing's worst shift-input path runs from ``scan_in[9]`` to ``u_slice3/u_hit.result_data[2]``, a scan
flop inside a slice, and the view's ends at the slice's pin. The slice's timing views are written without the
5% derates of the constraints, so the top's view leaves them out on the part of the path inside the slice. The
func and bist groups, whose worst paths end at the top's own registers, agreed within 1.11 ps. The slice's
views with derates would change the top, which is built on them, so the miss stays open (review row H5), and
``make signoff`` now builds the views and runs their check after the sign-off runs, as one of its checks.

The second, at c49b2da, is the release run below.
