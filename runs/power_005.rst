Idle power with toggling request data
=====================================

The interface asks request, fill and invalidate data to hold only while their valid is high, so a neighbour
may change them on every edge while the block has no work. No testbench workload did that, and the design
review's row PP2 gave only an estimate (0.9 to 1.1 mW, about 7% idle share). We measured it on the release
netlists.

What was run
------------

``make power-idle-toggle`` runs the testbench's idle workload inside ``scripts/idle_toggle_window.sv``. Once the
block has been quiet for 32 edges, the window drives new pseudo-random values onto ``lk0_req_data`` to
``lk3_req_data``, ``fill_data`` and ``inv_data`` (448 bits) on each of its 1,000 edges, with every valid low. It
counts the changes of every bit between edges and fails below 0.4 changes per bit per edge, or when any valid
is high in the window. Activity, selection and the power session are the workload rules of
``make power-workloads``, and the report sets the run beside sustained and plain idle under the 15% idle limit.

The build read the release run at e6d0b6a (slice route-008, top top-047) at commit 03803ab, with the
netlists and parasitics that sign-off wrote, at the typical corner:

.. code-block:: sh

   make FLOW_BUILD=$REL/flow SIGNOFF_OUT=$REL/signoff SYNTH_DIR=$REL/synth ANALYSIS_STAGE=final power-idle-toggle

where ``REL`` is the release run's build folder. Both levels were final, so every run took its activity from
its netlist run. The window's check gave the same lines on the register-level run and on the netlist run:

.. code-block:: text

   IDLE TOGGLE lk0_req_data bits 72 mean 0.502 least 0.462
   IDLE TOGGLE fill_data bits 96 mean 0.501 least 0.458
   IDLE TOGGLE inv_data bits 64 mean 0.498 least 0.462
   IDLE TOGGLE edges 1000 bits 448 mean 0.499 least 0.447 at lk2_req_data[13], valid high on 0 edges
   IDLE TOGGLE PASS

The register-level run ended with BENCH PASS, so the idle run's own checks (no response, miss or invalidate
done, every ready high, the status register) held with the data toggling. No macro was enabled or clocked in
either idle window.

Result
------

Idle with toggling data reads 5.11 mW, 9.8% of full load (51.91 mW), against 2.31 mW (4.5%) for plain idle. It
meets the 15% limit. Sustained and plain idle were rerun in the same build and give the release figures.

===========  ========  =========  =======  =====  ============  =====
run (mW)     internal  switching  leakage  total  of full load  limit
===========  ========  =========  =======  =====  ============  =====
sustained    25.82     25.69      0.396    51.91  100.0%
idle         0.90      0.96       0.454    2.31   4.5%          15%
idle_toggle  2.13      2.53       0.450    5.11   9.8%          15%
===========  ========  =========  =======  =====  ============  =====

======  =============================  ======  =========  =====  ===========
level   kind (mW)                      cells   sustained  idle   idle_toggle
======  =============================  ======  =========  =====  ===========
slices  clock tree ahead of the gates  392     5.308      0.002  0.002
slices  clock gates                    1352    2.135      0.008  0.008
slices  clock tree behind the gates    1328    0.794      0.006  0.006
slices  flops                          27488   8.293      0.084  0.084
slices  hold buffers                   22560   2.899      0.038  0.038
slices  repair buffers and inverters   23120   5.550      0.065  0.065
slices  logic                          133808  10.351     0.185  0.185
slices  all                            210048  35.329     0.388  0.389
top     clock tree ahead of the gates  119     1.423      1.423  1.423
top     clock gates                    340     0.892      0.156  0.156
top     clock tree behind the gates    53      0.068      0.000  0.000
top     flops                          4055    3.443      0.262  0.488
top     hold buffers                   3201    0.374      0.005  0.363
top     repair buffers and inverters   14749   9.061      0.060  2.154
top     logic                          7176    1.316      0.016  0.134
top     all                            29693   16.578     1.922  4.718
both    all                            239741  51.907     2.310  5.106
======  =============================  ======  =========  =====  ===========

The data adds 2.80 mW, between 2.5 and 3 times the review's estimate, and all of it but 0.001 mW stays in
the top. The slices do not change, because the port registers load only behind their entry gates. Most of it is in the
buffers that repair placed on the raw pin nets from the south edge to the spine (2.09 mW among the repair
buffers and inverters) and in hold buffers on the same inputs (0.36 mW). The estimate counted the wires
alone. The top's flops rise by 0.23 mW, among them the port, fill and invalidate data registers whose data pins
follow the pins. Summed
over the top's instances by name in the two runs' instance reports (a one-off reading, not kept as a script),
the rise is 1.10 mW in ``load_slew`` buffers, 0.90 mW in ``rebuffer`` buffers, 0.36 mW in hold buffers and
0.15 mW in the cells of ``u_port_input``.

Bad cases
---------

``make power-idle-toggle-bad`` on the same build rejected each of these, with the lines below:

.. code-block:: text

   - idle_toggle: 9.8% of full-load power, at most 1% allowed
   IDLE TOGGLE FAIL: lk0_req_data[0] changed on 0 of 1000 edges, at least 0.40 per edge needed
   IDLE TOGGLE FAIL: a valid was high on 2 edges of the window

The second is the window with its data held (``+hold_data``), the third an invalidate valid forced high for
one edge near the end of the window (``+raise_valid``). The forced valid is seen at two samples, since the
force and its release fall on the sampling edges.

Not checked
-----------

- Only the typical corner and one pattern, with half of the bits changing on an edge. A neighbour that
  inverts every bit on every edge would roughly double the 2.80 mW, which would bring idle to about 7.9 mW (15.2%). That
  is a linear reading of this run and was not measured.
- The nets from the pins to the first cells are charged to the neighbour's drivers (the constraints give every
  input a ``BUFx2`` driving cell), so their switching is not in the figure.
- The netlist run is zero-delay, so glitches on the paths from the pins are not counted.
- The design review's row PP2 and the release documents still give the estimate.
