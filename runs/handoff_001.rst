Hand-off views of both levels
=============================

``make handoff`` ran on the layouts of the clean-checkout build at 6d722ef (the slice of signoff-002) and of
top-017 (signoff-005), with no layout stage rerun. From an empty ``build/handoff`` it took 2 min 31 s with
six sessions at a time, the view check included, and 7 s when run again with nothing changed.

Parasitics
----------

The router's own extraction of the slice, with the kit's rules, read 60.84 pF over all nets, against
56.62 pF in sign-off's parasitics (7% higher). The hand-off extraction now runs in the open extractor that
sign-off uses, with the kit's via resistances. Its SPEF equals sign-off's ``parasitics/SS.spef`` of both
levels except for the date line. The kit has one set of rules, so the slow, typical and fast files hold the
same extraction, as in sign-off.

Constraints
-----------

Each port budget counts from the register nearest the clock's mean arrival. The hand-off constraints take
that register's arrival at the corner from the routed level and write it into the port delays as numbers.
The first version counted output ``-max`` delays from the early arrival, and the top's lookup outputs read
-11.5 ps of setup slack against 63.2 ps with the project's constraints. Sign-off's timer takes the late
arrival for every ``-max`` delay and the early one for every ``-min`` delay, inputs and outputs alike. With
that rule each of the 18 files (2 levels, 3 modes, 3 corners) gave, in sign-off's timer on the hand-off
netlist and parasitics, the same worst setup and hold slack through every port as the project's
constraints, to 0.001 ps. That comparison was run once by hand and is not part of ``make handoff``.

The router's timer reads the reference pin differently. It counts an output's ``-max`` delay from the
early arrival, with the reconvergence credit of the shared clock path, so flat timing of the block with the
project's constraints reads the lookup outputs at 22.6 ps of setup slack, against 63.3 ps with the hand-off
constraints. ``make flat-timing`` is therefore stricter on the port budgets than sign-off. The view check
below reads the hand-off constraints on both sides, so that this difference does not hide the view's own.

Top timing view
---------------

The model writer builds each port's setup and hold check from the derated paths inside the block, and
writes the clock-to-output delays without derate. A slow view written without derates, as the slice's are,
read the input checks 19 to 41 ps high against flat timing:

=================  =====  ========  ==================  ===============
group (func)       side   flat      view, no derates    view, derates
=================  =====  ========  ==================  ===============
lookup inputs      setup  36.28     77.43               36.11
lookup inputs      hold   30.38     60.19               29.85
walker inputs      setup  34.80     72.26               34.37
walker inputs      hold   76.71     110.87              76.33
register inputs    setup  5621.70   5643.98             5621.57
register inputs    hold   170.58    189.29              170.17
=================  =====  ========  ==================  ===============

The top's views are written with the derates of its constraints. Over all port groups of func, bist and
shift the slow view then reads within 0.88 ps of flat timing, a little worse everywhere except shift output
setup (+0.07 ps). Outputs, in ps:

=================  =====  ========  ========
group (func)       side   flat      view
=================  =====  ========  ========
lookup outputs     setup  63.32     62.75
lookup outputs     hold   114.19    113.70
walker outputs     setup  70.31     69.63
walker outputs     hold   219.49    218.61
register outputs   setup  5711.96   5711.23
register outputs   hold   187.72    187.51
=================  =====  ========  ========

``scripts/check_views.py`` allows 2 ps. ``make check-views-bad`` failed both of its bad views, as it must:
the typical view handed over as the slow one (28 of 28 group figures outside, lookup output setup +263 ps)
and the slow view with its clock-to-output delays 3 ps late (output setup -3.1 to -3.9 ps, hold +2.4 to
+2.6 ps outside; walker output hold +1.97 ps stayed inside).

Abstract
--------

The router's abstract writer, run on the top, gave the whole power grid of every layer and its vias as pins
of VDD and VSS and closed M8 and M9 too. The top's abstract is written from the database by a script of its
own: 759 south and 119 west pins in the interface's order, M1 to M7 closed, the 48 M8 straps as
obstructions and the 183 M9 straps as the pins of VDD and VSS. The open tools read it back with 880 pins and
55 obstructions.

Not done
--------

The slice's views stay as the top was built with them, written without derates and from the router's own
extraction, since new ones would rebuild the top. Flat timing through paths into the slices therefore rests
on checks that leave out the slice's derates; the top's sign-off and flat timing both passed with them. The
hand-off views were not read by a third-party timer or router.
