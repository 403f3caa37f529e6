The top from its RTL, its port buffers, its scan order and its grid
===================================================================

Until now the top was built from a netlist frozen in the repository, since synthesis of the same RTL had
missed setup by 68 to 90 ps after the top's tree. These runs make synthesis of the committed RTL the top's
only netlist, and rebuild the top from it with four changes: a charge on the gating checks in synthesis, the
scan chains ordered by clock branch, port buffers that the repairs keep, and wider M8 and M9 straps. Every
run below starts from the same slice (route-008) unless it says otherwise.

Synthesis from the RTL
----------------------

The top's pin-to-gate paths (``lk0_req_valid`` into ``u_port_input0.g_entry[1].u_gate.u_icg/ENA``) missed
because synthesis timed the gate with an ideal clock, while the tree clocks each port gate ahead of the
registers behind it. On top-017 the port gates led their own registers by 37 to 45 ps and the head gate of
``u_port_output3`` by 136 ps, and the register that the port budgets count from sits near the mean of the
top's registers, up to about 90 ps after the gates. Synthesis now charges every clock gating check with
90 ps (``set_clock_gating_check -setup``), and reads each slice as a black box at the ports of its RTL, so the
netlist depends on the committed files alone:

::

    Note: [FLOW-040] 11228 cells, 4055 of them registers, area 1877.3; the clock of 909 ps is met with 13 ps
    to spare, by an estimate of the layout

Three builds of ``make synth-top`` in empty build folders, at 4 and 8 threads, and the main build gave the
same netlist (md5 ``f0ef9487402259c2eebe3ebeb20e7273``).

Rebuilt from that netlist (top-018), the top closed after its ECO at +15.4 ps setup and +7.4 ps hold in the
flow, against the 68 to 90 ps misses of the uncharged netlist. The pin-to-gate paths were still the worst at
the clock tree stage (-53.9 ps before repair, -32.9 ps after) and met at global route.

Scan order by clock branch
--------------------------

The placed chains run west to east in bands, so a shift step often joined two flops of different gate copies.
The clock tree stage now keeps each chain's flops and takes them leaf net by leaf net
(``flow/common/scan_order.tcl``); the chain order of that stage is what the netlist checks read.

::

    scan: chain 0 takes 2027 flops in 194 clock branches
    scan: chain 1 takes 2028 flops in 187 clock branches
    scan: shift steps between clock branches, 2117 before and 379 after

On the same netlist (top-019 against top-018) the hold buffers fell from 6,540 to 5,355, and the scan class of
``make top-cell-classes`` from 1,317 buffers on top-017 to 252.

Port registers moved up the tree (stopped)
------------------------------------------

The hold buffers of the port inputs come from the port budgets: an input pin launches at the early clock of
the reference register and the port register captures at its own late clock, and no common path is credited
between the two. At the fast corner ``u_port_input2.g_entry[1].data_q[34]`` captured at 354.2 ps against a
reference at 296.9 ps, from a branch 25 ps later in nominal delay. Two tries clocked those registers earlier:

- each gate copy and leaf buffer of an input register hung from a tap chosen by arrival, through a buffer of
  its own: 114 of 117 drivers moved, the new branches loaded the trunk, and the later edges came out 70 to
  160 ps late. Stopped at the tree stage;
- each of the 84 gates and leaf buffers hung one level up the tree: setup at the tree stage fell from
  +14.1 ps to -49.6 ps on the same pin-to-gate paths, and to -52.5 ps at global route, where the run
  stopped. The hold buffers at global route fell only from 5,184 to 5,160.

The port gates take their enables from the pins, so they cannot be clocked earlier without the setup of
those enables. That part of the port class stays.

Port buffers
------------

The first whole sign-off run on the rebuilt top failed one item of ``electrical``:

::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: inv_valid

A repair at global route had removed the buffer that ``buffer_ports`` put on ``inv_valid`` and joined the pin
to an AND gate. Two ways of keeping the placed buffers cost the pin-to-gate paths too much:

- the nets between the pins and their buffers kept from repair (top-024): -93.0 ps at the tree stage, -50.1 ps
  at global route, stopped;
- the buffers themselves kept from repair (top-025): -32.5 ps at the tree stage, -60.7 ps and 8,083 hold
  buffers at global route, stopped.

The ECO stage now gives every switching input pin whose net reaches any cell other than a buffer a new
BUFx4f of its own and keeps it from the repairs that follow (top-026):

::

    port buffers: inv_valid buffered again

top-026 closed after its ECO at +17.7 ps setup and +8.8 ps hold in the flow, with no DRC violation.

Grid
----

The top's VSS drop stood at 1.59% against its limit of 1.6% (signoff-005), with VDD at 1.54%. The worst
points are the slices' supply pins (``u_slice5`` at 275.589, 235.17), whose whole current (about 28 mA a
slice at 0.7 V) comes down from the bumps through M9, M8 and M7. Between two bumps of one net, 50 um apart,
the current spreads sideways in M9 and M8, whose straps were 1.6 um wide, M8 12.5 um apart. M8 and M9 now
carry straps of 2.0 um, the widest the kit's rules allow (PDN-0107 refused 2.4 um), and M8 stands 10 um apart.
Neither layer carries signals, and the 50 um bump pitch and the power model are unchanged.

Whole sign-off runs of both levels in one build, on the slice of route-008 (rebuilt unchanged) and top-026:

::

    SIGNOFF PASS tlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL kindersley_tlb (not signed off): 29 passed; failed: record

========  =============  =============  ==============
rail      signoff-005    signoff-008    limit
========  =============  =============  ==============
VDD       1.54%          1.22%          1.6%
VSS       1.59%          1.32%          1.6%
========  =============  =============  ==============

Both runs count 171 mW, the slices' SRAMs included. The top's record item failed only because its figures
differ from those of runs/signoff.csv (cell area 4,200.8 against 4,116.8 um2, 578 excepted endpoints
against 626, and the new aspect-ratio figure), which the release run records. Setup read +15.0 ps and hold
+8.1 ps.
