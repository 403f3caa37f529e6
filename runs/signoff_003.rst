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

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at c49b2da took 92 minutes on 15 cores. Both
levels rebuilt as before (route-008 and top-030, the top's netlist again ``f0ef9487...``), and both whole
sign-off runs passed (excerpts in runs/reports/signoff-slice-release.txt and signoff-top-release.txt, with
the reason of every N/A check):

::

    SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kindersley_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  =====================
figure                      tlb_slice            kindersley_tlb
==========================  ===================  =====================
setup, worst                +27.4 ps             +8.3 ps
hold, worst                 +8.1 ps              +7.8 ps
drop VDD / VSS              0.36% / 0.51%        1.22% / 1.33%
placed cells                26,256               31,309
mutants caught              28 of 30             28 of 30
==========================  ===================  =====================

The top's setup read +15.1 ps in the flow and +8.3 ps at sign-off. Four of the project's checks failed
(runs/reports/checks/):

::

    one_port: 40.7% of full-load power, at most 40% allowed
    flat hold in shift at the fast corner: -3.1 ps, total -22.5 ps
    shift shift_inputs setup: the view reads 5015.10 ps, flat timing 5006.14 ps (+8.96 ps)
    TypeError: read_levels() takes 2 positional arguments but 3 were given

- One-port power stays open (runs/power_002.rst). Idle is 4.6%.
- The flat hold miss is on ``lk2_req_data[17]`` into ``u_port_input2.g_entry[0].data_q[5]``. The top alone
  holds +7.8 ps there, but the flat run counts the port budgets from a mean clock arrival 11.3 ps away from
  the top's own, and the top's ECO repairs hold to 2 ps since the tree stage now repairs it first
  (runs/top_004.rst). It came with the balanced tree and was not seen before the release run.
- The view check's miss is that of signoff-009 (review row H5).
- ``make ir-report`` called the power report's level reader in its old form. Mended at the next commit and
  run on the same build and results, it gives both levels at 1.25 times full load as 1.98% VDD and 2.29% VSS
  against 3%.

Passed in the same run: scan shift 18 of 18 chains (14,196 cycles at 100 MHz) and 2 of 2 alone, gating
97.8% (slice), 95.9% (top) and 99.5% (block), no SRAM enabled without an access, BIST on the netlist with the
injected fault failing its slice alone, the four-state check, design figures (SLVT 1.7%, 10.1% and 2.8%) and
the three protocol model configurations. The drop map is doc/images/kindersley_tlb_drop.png.

``signoff run --release`` on each level, in folders of their own on the release run's build, gave SIGNOFF PASS: the slice with 29 checks, the top with 30.
