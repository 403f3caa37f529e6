The top's clock plan, its hold buffers and the view check
=========================================================

Release 1.1 (top-050) put the top's flops 35.3 ps behind flat timing's mean arrival at the slow corner and held
4,705 hold buffers, and its slow timing view read the shift outputs 4.34 ps below flat timing
(runs/signoff_006.rst, runs/clock_offset_001.rst). We rebuilt the top five times from the release 1.1 slice
(route-018), in the shared scratch build, with the flow's thread settings. Each run took 6 to 8 minutes from the floorplan
or the tree stage to the hand-off views. The figures come from each run's ``eco.figures``, ``make
top-cell-classes``, ``make flat-timing`` and ``make check-views``.

Cause
-----

The tree builder balances a slice's clock pin with the clock tree latency of the slice's view. The model writer
gives that of the latest register (182.8 ps at slow, at no slew), while the slice's registers sit 156.2 ps behind
the pin on average. The top's flops therefore came about 27 ps behind the slices' registers, plus the slew
terms of the view's table (runs/clock_offset_001.rst has the figures). The view check's miss had three parts,
found one at a time below: the slice's views written on the router's extraction, data inputs and scan outputs
whose nets reach far from their pins, and a part that is still open.

Runs
----

=======  ============================================================  ======  =====  ======  =====  =====  ==========  ==========  =========
run      change                                                        hold    (a)    (c)     (e)    (b)    offset      flat setup  view
                                                                       bufs                                 slow, fast  (ps)        check
=======  ============================================================  ======  =====  ======  =====  =====  ==========  ==========  =========
top-050  release 1.1                                                   4,705   2,129  1,622   824    130    +35.3, +24  +14.6       -4.34
top-051  slice views on the hand-off parasitics                        4,013   -      -       -      -      -           -           -
top-052  and tree copies of the views at the slices' mean latency      3,932   1,381  1,247   1,122  182    +1.8, +8.1  -           -3.22
top-053  and the tree built without the data paths                     2,827   1,325  732     614    156    -3.3, +3.2  +18.2       -2.05
top-054  and a buffer kept at every data input and scan output pin     2,756   1,336  713     541    166    -3.7, +3.0  +18.2       -2.81
top-055  and a buffer kept at every slice scan output pin              2,637   1,217  733     524    163    -3.4, +3.2  +5.8        -2.10
=======  ============================================================  ======  =====  ======  =====  =====  ==========  ==========  =========

Classes are those of ``make top-cell-classes``: (a) port inputs, (c) behind slice outputs, (e) other registers,
(b) scan inputs. The offset is flat timing's mean arrival of the top's registers less that of every register, in
func (top-052 to top-055: the "top" and "flat" columns of ``make flat-timing``). Flat setup is the worst of the
flat run. The view check column is the largest difference of ``make check-views``. Release 1.0 held 3,201
buffers, 1,307 of class (a) and 1,198 of class (c). A dash is a figure that the run did not measure: the hand-off
views of top-051 were not written, because an edit of the tree script restarted its tree stage.

top-052: tree copies
--------------------

``scripts/tree_liberty.py`` writes copies of the slice's slow and fast views in which both clock tree arcs are
moved so that at no slew they read the slice's mean register arrival from its clock sink file (180.71 to 154.46
ps at slow, 105.82 to 89.38 ps at fast). The top's tree stage alone reads them. Timing top-054's final database
with the copies in place of the views gave the same worst slack and the same paths, since no check reads these
arcs.
The offset fell to 1.8 ps at slow and 8.1 ps at fast, but the tree came out about 140 ps later:

::

    [INFO CTS-0901]  Latency 524.1 - 708.4 ps, skew 184.3 ps, largest slew at a register 55.8 ps, wire 12822 um

We then built only the tree on top-052's placement, five ways, and timed it on placement estimates (the ECO's
own estimate of flat timing's mean, which reads the slices' registers a few ps early):

=============================================  ===============  ============================
tree stage on top-052's placement              latency (ps)     top's mean, flat mean (ps)
=============================================  ===============  ============================
views, timing-driven (release 1.1)             341.7 - 553.1    530.9, 505.6
views, without the data paths                  367.1 - 578.4    558.7, 527.5
copies at the mean, timing-driven              524.1 - 708.4    692.4, 678.9
copies halfway to the latest register          354.0 - 549.4    529.9, 511.5
copies at the mean, without the data paths     379.6 - 557.5    537.2, 532.5
=============================================  ===============  ============================

Timing-driven, the builder delayed the whole tree for the copies. Without the data paths it kept the latency of
release 1.1 and still lined the top's flops up with the slices' registers. The longer tree had cost hold
buffers, since the 5% derates act on every picosecond of a clock path that launch and capture do not share.

top-053: the tree without the data paths
----------------------------------------

With ``clock_tree_synthesis -no_timing`` the hold buffers fell to 2,827 and flat setup rose to 18.2 ps. The
view check then failed on the lookup inputs (-2.05 ps at ``lk3_req_data[39]``). Repair had taken the port
buffers off most data inputs, so the view lumps the input's 10.7 fF of wire into its pin, and the constraints'
driving cell sees it whole. The shift outputs read -1.93 ps at ``scan_out[1]``, driven straight by a BUFx2.
This run also tried a buffer at each scan output, which repair sized back down to BUFx2, and ``make
top-cell-classes`` failed on its 18 buffers, whose names no rule knew. That check stands as it is, and the
buffers were renamed.

top-054 and top-055: buffers at the pins
----------------------------------------

Every data input now gets a BUFx4f at its pin and every scan output a BUFx6f, named as port buffers, with the
buffer and the net to the pin kept from repair (524 buffers). The input groups then agreed within 0.9 ps. The
shift outputs read -2.81 ps at ``scan_out[16]``, whose path leaves ``u_slice7/scan_out[0]`` into 9.0 fF, where
the slice's view reads its table between load points of 5.76 and 23.04 fF. top-055 also buffers each slice scan
output at its pin (540 buffers in all), and the shift outputs read -2.10 ps at ``scan_out[1]``, on a path that
stays inside the top. The pin buffers add delay ahead of every input path, and class (a) fell to 1,217.

The view check that stays open
------------------------------

Two probes on top-054 and top-055 show that the top's view's load table is not the cause:

- The model writer's load points for ``scan_out[16]`` stayed 3.40, 92.16 and 184.32 fF with ``set_load`` of 0
  and of 40 fF on the scan outputs in the views' constraints. The writer has no option for its table points.
- With no load on the scan outputs in the shift constraints, the check reads the view at the first point of its
  table, where it holds no interpolation. The view then reads 3.75 ps (top-054) and 3.50 ps (top-055) below flat
  timing, more than at the constraints' 4 fF.

::

    shift  outputs       setup  4816.65    4813.15    -3.50        DIFFERS

So the view's clock-to-output of the scan outputs itself reads about 3.5 ps long against flat timing, and its
table's slope brings that back to about 2 ps at 4 fF. The cause was not found in this session. The clock port's
slew in the view's shell was measured at 0.66 ps of the release 1.1 miss and was not measured again. The view is
pessimistic on paths with almost 5 ns of slack. It stands in ``signoff/pending``.

What is not done
----------------

- The hold buffers reach 2,637 against the aim of half of release 1.0's (1,600). The port budgets count an input
  from the register nearest the mean arrival with a minimum delay of 0, the hold uncertainty is 8 ps and the
  derates act on about 510 ps of clock latency; none of these changed. Of class (a), the buses reached most
  often on top-054 were ``lk3_req_data`` (240), ``reg_wdata`` (201), ``lk2_req_data`` (174), ``test_mode``
  (166), ``inv_data`` (166) and ``reg_rst_n`` (165). The mode and reset pins enter through the reset
  synchronizers' test bypass.
- Flat setup fell to 5.8 ps on top-055, on a path inside the top, against 10.1 ps on the top alone. It still
  meets.
- The tree's power ahead of the gates was not measured on these runs. The release run measures it.
