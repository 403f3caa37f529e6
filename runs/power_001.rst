One-port power and the clock buffers ahead of the gates
=======================================================

``make power-workloads`` on the final netlists of route-007 and top-008 gave the one-port workload 40.8% of
full load (22.16 of 54.36 mW), against at most 40%.

Where the power goes
--------------------

The per-instance report of each workload was summed by level and cell kind (a probe outside the flow).

===================================  ========  ==========  ======
cells                                one port  four ports  idle
===================================  ========  ==========  ======
slice clock buffers (eight slices)   4.84      7.01        0.01
slice clock gates                    0.98      2.17        0.01
slice other buffers                  3.09      10.23       0.10
slice flops and logic                6.57      17.02       0.24
top clock buffers                    1.55      1.61        1.55
top other cells                      5.11      16.30       0.49
===================================  ========  ==========  ======

Each slice gets an eighth of the one-port lookups, one every eight cycles on average, and its pipeline is nine
cycles deep, so its root gate is open about three quarters of the time. The 44 buffers of a slice's tree ahead
of its clock gates then switch on every edge: 0.52 mW a slice with one port, 0.69 mW with four. The tree
builder had made 25 of them BUFx12f and 6 BUFx16f, driving five to ten gates each at 20 to 32 ps of slew
(slow corner).

A probe on the flat design (same activity, masters swapped in the timer only) put the share at 40.05% with the
slices' leaf buffers as BUFx4f, and at 39.80% with the top's large tree buffers as BUFx6f too.

The fix
-------

After the tree, ``flow/common/clock_power.tcl`` takes each buffer of the tree ahead of the clock gates, deepest
first, and gives it the smallest master of the tree's buffer list whose loads stay within 45 ps at every
corner that the session reads. In the slice 29 of 44 buffers became smaller (19 BUFx12f to BUFx6f, 4 to BUFx8,
2 to BUFx4f, 3 BUFx16f to BUFx12f, 1 BUFx6f to BUFx4f), in the top 11 of 73. The SRAM clock branches are
chosen after that, from the new arrivals.

Runs
----

Each row is a rebuild of the slice from its clock tree and of the top from its floorplan, with
``make power-workloads`` (netlist runs of the testbench, typical corner) and ``make flat-timing`` on the result.
The share is one port over full load; setup is the flow's own figure after the ECO stage, at the slow corner.

=====================================================  ========  =========  =====  ===========  =========  ==========
run                                                    one port  full load  share  slice setup  top setup  flat setup
=====================================================  ========  =========  =====  ===========  =========  ==========
route-007 and top-008                                  22.16 mW  54.36 mW   40.8%  +17.7 ps     +21.1 ps   +5.2 ps
route-008 and top-010: buffers at 45 ps, both levels   21.19 mW  53.17 mW   39.9%  +21.7 ps     +5.0 ps    -2.0 ps
route-008 and top-011: top repaired to 15 ps           21.33 mW  53.20 mW   40.1%  +21.7 ps     +15.2 ps   +9.4 ps
route-008 and top-013: top repaired to 10 ps           21.27 mW  53.30 mW   39.9%  +21.7 ps     +11.0 ps   +5.2 ps
route-008 and top-014: 15 ps, top's tree at 55 ps      21.31 mW  53.51 mW   39.8%  +21.7 ps     +15.2 ps   +15.2 ps
=====================================================  ========  =========  =====  ===========  =========  ==========

Two more tries stopped in the flow and were not measured:

- Buffers at 55 ps in the slice too (route-009): the slice's global route was left with 2 gcell edges one track over and
  the route stage stopped.
- No copies of the slice's clock gates (route-010 and top-012; 38 gates in place of 169 copies), which cut the tree ahead of the
  gates to a third of its power in a probe without activity: the slice's clock insertion rose from 189 to
  215 ps, and the top, whose tree puts the slices' clock pins that much ahead of its own registers, missed
  setup by 59.4 ps at global route on the input paths into its port clock gates
  (``lk0_req_valid`` into ``u_port_input0.g_entry[1].u_gate.u_icg``).

With the smaller buffers the top's own setup first came out at +5.0 ps, and flat timing missed by 2.0 ps on
the top's input port paths (``lk3_rsp_ready`` into ``u_port_output3.head_data_q[23]``, against +6.2 ps for
the top alone). The top now repairs setup to a margin of 15 ps and sizes its tree at an aim of 55 ps, the last
row. The share moves by 0.1 to 0.2 points between rebuilds of the top that leave the slices alone, so the
0.2 points under the limit are a thin margin.
