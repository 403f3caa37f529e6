Clock offset of the top and its hold buffers, releases 1.0 and 1.1
==================================================================

We ran ``make clock-offsets`` at the slow and fast corners on the final databases of release 1.1 (b616f18,
runs/signoff_006.rst) and release 1.0 (e6d0b6a, runs/signoff_005.rst). The top alone was read with its final
SPEF and the slice's views. The flat design was read from flat timing's own inputs, which carry sign-off's
extraction with one ``read_spef -path`` for each slice copy. Each corner and mode is one session on 4 threads,
and a whole build takes about 40 seconds. Nothing in the flow was changed.

::

    make clock-offsets CLOCK_OFFSETS_BUILD=<release 1.0 build> CLOCK_OFFSETS_OUT=<out>/rel6
    make clock-offsets CLOCK_OFFSETS_BUILD=<release 1.1 build> CLOCK_OFFSETS_OUT=<out>/rel11 \
        CLOCK_OFFSETS_COMPARE=<out>/rel6/figures.json
    make clock-offsets-bad CLOCK_OFFSETS_BUILD=<release 1.1 build>

The bad case failed on a missing SPEF (``no file .../missing.spef``) and on a sinks file cut before its mean
(``tlb_slice_slow.clock has no mean_arrival_ps``), as it must.

Slice clock pins
----------------

Arrivals are rising mid arrivals (halfway between early and late) in func, in ps. The view's latency is its
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew. The registers are the slice's own, in flat
timing, relative to the slice's clock pin (3,441 in each slice).

=======  ======  ===========  =========  ========  ========  ===========  ======================
release  corner  top pin      slew       view min  view max  flat pin     registers, mean (range)
=======  ======  ===========  =========  ========  ========  ===========  ======================
1.0      slow    309.4-331.7  26.9-28.2  127.5     180.8     313.0-336.0  158.3 (133.0 to 172.5)
1.1      slow    348.0-356.9  21.6-22.3  113.3     188.9     360.2-368.2  160.7 (116.0 to 178.7)
1.0      fast    199.7-221.0  14.2-15.2  74.4      103.7     202.6-224.5  93.1 (78.0 to 99.7)
1.1      fast    229.6-238.1  11.7-12.2  65.9      109.0     240.4-248.1  92.5 (68.3 to 104.9)
=======  ======  ===========  =========  ========  ========  ===========  ======================

The view and register columns are those of ``u_slice0``. The other slices differ by less than 0.3 ps there, and
each slice's row is in the reports (``clock_offsets.txt`` beside each ``figures.json``). In 1.1 the slice's registers spread
62.7 ps at slow against 39.6 ps in 1.0, and the view's max path stands 28 ps above the register mean (189 against
161) where it stood 22 ps above it in 1.0.

Means and the offset
--------------------

==============================================  ==========  ==========  ==========  ==========
mean arrival, func, ps                          1.0 slow    1.1 slow    1.0 fast    1.1 fast
==============================================  ==========  ==========  ==========  ==========
top's registers, top alone                      494.9       548.6       313.6       349.3
ECO's flat estimate (pins plus view's mean)     477.6       514.6       304.3       328.2
slice clock pins, flat                          328.2       364.8       217.1       245.0
slices' registers, flat                         486.3       525.6       310.0       337.5
top's registers, flat                           501.8       565.9       319.9       365.0
every register, flat (flat timing's mean)       488.3       530.6       311.2       341.0
offset: top's registers less every register     13.5        35.2        8.7         24.0
top's registers less the slices'                15.5        40.3        9.9         27.5
==============================================  ==========  ==========  ==========  ==========

The release notes' 35.3 and 13.5 ps are reproduced. They are the mean of the top's registers less the mean of
every register, both in the flat design at slow (565.9 less 530.6 ps, 35.2 ps before rounding). The same
difference at fast is 24.0 ps in 1.1 and 8.7 ps in 1.0. The top alone reads 548.6 ps at slow on the router's
extraction against 565.9 ps in flat timing on sign-off's extraction, so the two sources must not be mixed.
The ECO's lead, the top's reference less its flat estimate, reads 34.0 and 21.1 ps (slow, fast) here in 1.1.
The ``flat reference`` lines of eco.log give 34.2 and 21.4 ps, and 17.3 and 9.1 ps in 1.0.

The top's own registers span 530.9 to 556.6 ps at slow in the top alone, and their RTL units differ by less than
14 ps in mean (``u_reg_port_sync`` earliest at 537.8, ``u_response_crossbar`` and ``u_port_input2`` latest at
551 to 552). The tree builder puts each slice pin at the view's max path ahead of that, so pin plus max path
(537 to 546 ps) lies among the top's registers, while the slices' registers sit at pin plus their mean, about
28 ps sooner. Flat timing adds another 11 ps, by which sign-off's extraction reads the slice clock pins later.
The offset therefore comes from balancing the slices on the view's max path, not on their mean register
arrival, and it grew with the gap between the two and with the deeper top tree.

The CTS log's ``CTS-0901 Latency 386.1 - 597.8 ps`` is the tree builder's own figure at the tree stage. Its
``report_clock_latency`` in the same log names the ends: ``u_slice6/clk`` at the early end (232.7 ps, a slice
pin whose view latency the builder adds) and ``u_reset_control.slice_rst_n_q[3]`` at the late end (627.4 ps,
with the late derate). On the final database the reset synchronizers no longer stand out (532.4 to 546.9 ps),
so the late end was moved by routing and the ECO. The tree-stage database was not timed here.

Hold buffers by class and offset
--------------------------------

Each hold buffer is timed on its worst hold path in func or shift at each corner. Bare slack is the path's slack
less the delay of the hold buffers on it (each with the wire into it), and for a path from a port less the
ECO's lead. The offset is the capture clock's mid arrival less the launch clock's. A port launches at its
budget's reference register less the lead, an output port captures at that register, and a slice launches or
captures at its clock pin plus the view's mean register arrival. A buffer is needed where its bare slack misses
hold at a corner, and caused by the offset where it would meet hold at every such corner had the capture clock
arrived with the launch clock. The offset share is the part of the missing hold delay, summed over the class,
that the offset accounts for. Both corners together, offset of the worst corner:

========================  ====  ====  ===  ====  =====  =====  =====  ===  ==========  =========  ======  =====
class                     rel.  bufs  <0   0-10  10-20  20-40  40-60  >60  not needed  lead only  caused  share
========================  ====  ====  ===  ====  =====  =====  =====  ===  ==========  =========  ======  =====
(a) port inputs           1.0   1307  29   320   421    537    0      0    183         130        180     45%
(a) port inputs           1.1   2129  257  71    196    1599   6      0    456         370        393     53%
(b) scan inputs           1.0   149   32   84    17     16     0      0    75          0          6       45%
(b) scan inputs           1.1   130   23   52    6      0      45     4    63          0          7       75%
(c) behind slice outputs  1.0   1198  12   99    284    803    0      0    569         0          629     100%
(c) behind slice outputs  1.1   1622  33   38    37     1499   15     0    478         0          1144    100%
(e) other registers       1.0   547   118  254   167    8      0      0    376         0          14      54%
(e) other registers       1.1   824   49   126   7      0      565    77   223         0          405     92%
========================  ====  ====  ===  ====  =====  =====  =====  ===  ==========  =========  ======  =====

Class (d), slice inputs, holds no buffer in either release. Tables for each corner alone are in the reports.

- Behind slice outputs: 1,499 of 1,622 buffers sit on paths whose capture flop is 20 to 40 ps behind the
  slice's mean register, and the offset covers every picosecond of their missing hold delay. 1,144 would
  not be needed at all with a zero offset, against 629 in 1.0.
- Port inputs: 1,599 buffers see 20 to 40 ps, mostly the ECO's lead. 370 miss only by that lead, and 393 would
  be unneeded with the capture at the reference, about half of the missing delay.
- 456 port buffers and 478 slice-output buffers meet hold without their buffers on these timings. They were
  added against the router's extraction at the ECO, with the tree stage's margin, or in bist, which was not
  timed here.

Other registers
---------------

The class grew by 277 buffers. By the units at the ends of each buffer's worst path at slow:

==========================================  ====  ====  =================  =================
launch to capture, mode                     1.0   1.1   offset 1.0, ps     offset 1.1, ps
==========================================  ====  ====  =================  =================
shift, u_reg_port_sync to reg_rdata         102   381   -21.1              52.6
shift, u_reg_port_sync to u_register_block  156   238   -18.3              42.9
func, u_response_crossbar to u_port_output  11    83    4.1                1.2 and -0.5
func, u_port_output3 within                 0     20    --                 5.0
shift, u_reg_port_sync to reg_ack           3     13    -11.1              63.3
==========================================  ====  ====  =================  =================

The growth is in shift mode. There the register port's flops take test_clk through the register clock select,
and the port budgets of reg_rdata and reg_ack count from the test clock's reference, which is a core flop. At
slow the 111 flops of ``u_reg_port_sync`` arrive at 583.8 ps in 1.1 against 622.7 ps for the rest of the top
(reference 621.6 ps), 39 ps ahead. In 1.0 they arrived at 574.8 against 561.8 ps, 13 ps behind. The core tree
grew deeper by about 60 ps and the register clock branch did not, so every path from the register port into a
core flop or an output budget now needs 40 to 60 ps of hold delay in shift. Those 619 buffers are class (e)
because they start at a flop. The response crossbar to port output paths add 83 buffers at offsets near zero
and were not analysed further.

Not measured
------------

- bist was not timed. Its constraints differ from func in the mode pins only.
- Bare slack removes each buffer's delay and the wire into it, and keeps the last wire, so it is an estimate.
  No buffer was taken out and the path timed again.
- The tree-stage database was not timed, so the CTS-0901 range rests on the CTS log alone.
- CRPR is in the path slack but not in the mid arrivals that give the offset.
