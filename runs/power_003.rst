One-port power: a second gate level in the request queue
========================================================

The release run read one port at 40.7% of full load with sign-off's extraction, and runs/power_002.rst traced
the excess to each slice's tree ahead of its clock gates, which runs whenever the top's root gate of the slice
is open. In the one-port window of the register-level run, slice 0's ``busy`` is high 62.5% of the edges, while
each gate inside the slice opens on at most one edge in eight (the queue state gate on one in four). At full
load the age gate's enable is high on half the edges.

Change tried
------------

The request queue holds 1,952 of the slice's 3,436 flops behind its 16 entry gates and its age gate, and every
allocation and age update needs a registered lane valid. We tried a payload gate in front of those 17 gates,
enabled by the OR of the four lane valids, so that the tree to their copies stops between arrivals. It changes
the gating structure of the plan, so it was reviewed on its own, by a review that read only the requirements,
the plan and the change (doc/design_review.rst, section "Payload gate review"). The RTL change:

.. code-block:: systemverilog

   logic payload_clk;

   clock_gate u_payload_gate (
     .clk         (clk),
     .enable      (|lane_valid),
     .test_enable (test_mode),
     .gated_clk   (payload_clk)
   );

The entry gates and the age gate then take ``payload_clk`` in place of ``clk``, and an assertion checks that
no entry is allocated without a lane valid. The testbench's twelve runs passed on it. The assertion failed on a
copy whose lane 0 allocates without its valid, and every run failed (7,258 errors in one_port) with the payload
enable tied low.

The tree builder made three copies of the payload gate, all on the first net after the slice's clock pin, and
101 copies of the entry gates behind them (62 before). The slice's tree ahead of its gates then reached 123
gate copies and 82 other sinks through 39 buffers, against 169 copies through 49 buffers, and the slice's
insertion delay rose from 172.8 to 180.7 ps to 184.3 to 192.8 ps at the tree stage.

A second try kept every gate but those enabled from slice inputs from being copied (``set_dont_touch`` ahead of
the tree on the new placement). The copies fell to 37, but the insertion delay rose to 296.5 to 306.2 ps and the
tree ahead of the gates needed 72 buffers, so it was stopped at the tree stage.

Results
-------

Both columns are ``make power-workloads`` with the flow's extraction (typical corner, the netlists' own runs).
The release build is signoff-010/011's (route-008, top-030), the payload gate's is route-015 and top-034.

=============================  ==================  ==================
mW, sustained / one port       release netlists    payload gate
=============================  ==================  ==================
slices, tree ahead of gates    5.361 / 4.021       4.437 / 3.328
slices, clock gates            2.186 / 0.992       2.607 / 1.054
slices, tree behind gates      0.816 / 0.196       1.890 / 0.441
slices, hold buffers           2.925 / 0.711       3.892 / 0.981
slices, all                    35.952 / 15.047     38.595 / 15.485
top, tree ahead of gates       1.457 / 1.457       1.655 / 1.655
top, hold buffers              0.284 / 0.050       0.711 / 0.214
top, all                       17.561 / 6.607      18.251 / 7.158
both levels                    53.51 / 21.65       56.85 / 22.64
one port of full load          40.5%               39.8%
idle of full load              4.5%                4.7%
=============================  ==================  ==================

=====================  ===================  ===================
eco stage (flow)       route-008 / top-030  route-015 / top-034
=====================  ===================  ===================
slice setup, slow      +21.7 ps             +5.5 ps (bist)
slice hold buffers     2,820                3,274
top setup, slow        +15.1 ps             +12.4 ps (bist)
top hold buffers       2,836                5,235
=====================  ===================  ===================

The tree ahead of the slices' gates lost 0.69 mW with one port, but the payload gate's own tree, the added gate
copies and 454 more hold buffers a slice took back all but 0.1 mW of it inside the slices. The later clock at
the queue's registers also gave the top a slice view with more latency, and the top then took 2,399 more hold
buffers and a longer trunk. The share fell 0.7 points only because full load rose 3.3 mW, which is not a
better block, so the change is not taken. One-port power stays open in signoff/pending.

Not checked
-----------

No sign-off run was made on route-015 or top-034, and the share was not read with sign-off's extraction.
