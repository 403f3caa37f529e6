The view check's open row: the model writer's latest arcs
=========================================================

The view check (``make check-views``) reads the top's slow timing view 2.10 ps below flat timing at the shift
outputs (4,808.40 against 4,810.50 ps at ``scan_out[1]``) in the release run of 4e4f319, against its 2 ps. Every
other port group agrees within 1.1 ps. This record measures where the 2.10 ps come from, tries one change on
the design's side, and gives the project's own check that stands beside the open row.

Build
-----

The runs below read a working build of 4e4f319: the slice, its views and its hand-off parasitics copied from the
release run's build, and the top built again from the tree stage with the same scripts. ``make check-views`` on
it gives the release run's table to the hundredth of a picosecond (-2.10 ps at ``scan_out[1]``).

The writer's arcs against its own session
-----------------------------------------

``make view-writer-offsets`` opens the session that writes the top's slow view as
``flow/kindersley_tlb/views.tcl`` does (the routed top, the hand-off's slow parasitics, the views' constraints,
propagated clocks), sets the derates to 1, and times each chosen output at external loads from 0 to 184.32 fF.
The same session then writes its model, and ``scripts/view_writer_offsets.py`` reads each table point of the
model against the session's arrival at that point's external load (the index less the pin's own capacitance).
Excerpt of build/analysis/view_writer/report.txt:

::

    output         index (fF)  external (fF)  session late  model late  late offset  session early  model early  early offset
    scan_out[1]    2.48        0.00           1680.40       1683.45     +3.05        1580.33        1580.33      +0.00
    scan_out[1]    92.16       89.68          1778.70       1781.76     +3.06        1664.90        1664.92      +0.02
    scan_out[1]    184.32      181.84         1876.17       1879.23     +3.06        1747.55        1747.55      +0.00
    scan_out[8]    2.81        0.00           1604.58       1607.61     +3.03        1503.94        1503.94      +0.00
    scan_out[8]    184.32      181.51         1792.09       1795.12     +3.03        1657.81        1657.82      +0.01
    scan_out[0]    3.46        0.00           1043.80       1044.65     +0.85        951.54         951.54       -0.00
    lk0_rsp_valid  3.95        0.00           940.93        942.00      +1.07        848.05         848.05       +0.00
    miss_valid     0.89        0.00           852.20        853.07      +0.87        767.36         767.35       -0.01
    reg_rdata[0]   2.42        0.00           837.10        838.30      +1.20        376.31         376.25       -0.06

- At every one of its own load points the writer's earliest arc equals the session's earliest arrival within
  0.02 ps, and its latest arc stands above the session's latest arrival by an amount that does not change with
  the load: 3.05 to 3.06 ps at ``scan_out[1]``, 3.03 ps at ``scan_out[8]``, 0.85 to 1.26 ps at the other outputs.
  Rows between two tables' points (for example 23.04 fF at ``scan_out[1]``) read the interpolation of a table
  that lacks the point, and are left out of the excerpt.
- The load table is therefore not the cause, as the earlier probe with no load on the scan outputs had found
  (runs/top_007.rst, The view check that stays open). The offset is in the writer's latest arcs themselves.
  Derated by the constraints' 5%, 3.05 ps become 3.20 ps. The view check reads -2.10 ps at its 4 fF and with
  the clock slew of the view's shell; how the rest divides between the table's interpolation there and the
  clock slew was not measured in this record.
- The writer has no option for its tables or its arcs beyond the scene or corner (its own help was read).
- A probe session in the OpenSTA timer on the machine (``sta``, 3.1.0), on the same netlist, parasitics and
  constraints, wrote one arc a clock and transition with one load index and no earliest arcs. A top view without
  earliest arcs cannot serve the chip's hold checks, so that writer cannot stand in.

A change on the design's side
-----------------------------

The worst shift output, ``scan_out[1]``, is driven from the top's chain end ``u_invalidate_control.data_q[45]``
through 24 buffers, because the chain is reordered by clock branch after the tree and its last flop can lie
anywhere in the east half of the top. One build (not kept) ended each of the top's two chains on its flop
nearest the chain's scan output pin:

==============================  ===================  ==================================
figure                          4e4f319              chains ending near their pins
==============================  ===================  ==================================
worst shift output, view check  -2.10 (scan_out[1])  -2.81 (scan_out[8], from u_slice3)
top cells                       29,027               29,400
SLVT share of the top           1.3%                 3.8%
func slow setup, top alone      15.1 ps              19.5 ps
hold buffers, all stages        2,637                2,851
==============================  ===================  ==================================

The worst shift output moved to a scan output driven from a slice across the top, where the writer's offset is
3.03 ps as well, and the view check read -2.81 ps. A shift output path from a slice to the west edge cannot be
made short, so the change was dropped.

The project's own check beside the open row
-------------------------------------------

``make check-views-session`` times what the writer reads, the top's netlist and slow parasitics on the slice's
slow view, under each mode's hand-off constraints, against flat timing in every port group, within the same
2 ps. On the build of 4e4f319 the largest difference is 0.25 ps (shift inputs), and the shift outputs agree
to 0.00 ps. ``make check-views-session-bad`` hands it the slice's typical view as the slow one, and it fails
(shift outputs hold, -25.84 ps). So the design, its parasitics and the slice's views agree with flat timing
within 0.25 ps, and the 2.10 ps of the view check are the writer's latest arcs. The view check's row stays in
``signoff/pending`` with a reason that starts with ``tool:``.
