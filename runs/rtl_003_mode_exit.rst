Leaving shift through a core reset alone
========================================

The interface (section Modes) leaves a mode through a core reset, and the tester holds ``reg_rst_n`` high in
shift, so after a shift only the core was reset. The register side of the crossing (``req_q``,
``xfer_req_q``, ``ack_q``, the command registers, ``rdata_q``) and its core side (``xfer_ack_q`` and the
synchronizer stages of both directions) were cleared by ``reg_rst_n`` alone. An access that the last pattern
left handed to the core side and not yet performed was performed once the core left reset, and its
acknowledge reached ``reg_ack`` with ``reg_req`` low. The register clock select also switches on
``test_mode`` with the register side live, so a short pulse there could leave the same flops in any state
without a pattern.

Failing runs
------------

A phase added to the resets run of the main bench drove the state at the pins: in test mode both sides run
on ``test_clk``, so a register write was taken by the register side and ``rst_n`` lowered before the core side
could perform it, then the documented exit followed. On release 1.3's RTL (842b6fe)::

    BENCH FAIL cycle 107715: reg_ack is 1 with reg_req low, 32 core cycles after the release
    BENCH FAIL cycle 107715: reg_ack rose while reg_req was low
    BENCH FAIL cycle 108507: register 04 reads a5a50001, expected 00000000 under mask ffffffff
    BENCH FAIL cycle 110718: register 04 reads 00000000, expected 5a5a0002 under mask ffffffff
    BENCH FAIL cycle 113171: register 18 reads 00000001, expected 00000000 under mask ffffffff

That phase changed four bench files that are locked, so it was taken out again (commit c129510) after the
release run begun at fe96684 failed sign-off's lock check on both levels. The same run showed the phase
failing gatesim on the slice's netlist for another reason: the capture edges in test mode run the slice from
the state that the shift left, and the top's credit assertion fired. The run was stopped.

The exit is now tested by a bench of its own, ``tb/mode_exit_tb.sv`` (``make mode-exit``). At the change it
writes into the crossing's flops the state that a pattern can leave (an access not yet performed, performed
with its acknowledge in the synchronizer, or acknowledged at the pin; stale read data; the core side's hold
open), for SCRATCH and ERR_INJECT writes, with ``reg_clk`` at 10 and 40 ns, resets of 16 and 26 cycles, and
three positions of the change against ``reg_clk``. With release 1.3's ``reg_port_sync`` in a copy of the RTL
(the bench's lines for the hold and tick flops taken out, since those flops do not exist there)::

    error case 1: a register access (index 1, write 1, data 0xa5a50001) was performed on core edge 19 (R + 3) with none made by the master
    error case 1: reg_ack rose with reg_req low, 3 reg_clk edges after the mode change
    error case 4: ERR_INJECT after the exit: 0x18 reads 0x00000001, expected 0x00000000
    MODE EXIT FAIL: 20 errors, in cases 1 2 3 4 5 6 7

Fix
---

Commit a892129 changes ``reg_port_sync`` alone:

- The register side withdraws its request and clears its command on any ``reg_clk`` edge at which the pin
  ``reg_req`` is low, and raises ``reg_ack`` only on an edge at which ``reg_req`` is high. A master holds
  ``reg_req`` until ``reg_ack`` rises, so this changes nothing for a legal access except that the request
  drops one edge earlier at its end.
- The core side holds every access back from edge 3 of a core reset until a tick has come back from the
  register side. The hold reaches the register side through a synchronizer, each ``reg_clk`` edge that sees
  it toggles the tick, and the core side synchronizes the tick. A tick seen after the top has left reset
  shows a ``reg_clk`` edge after the mode change, whatever the register clock's period, so the withdraw has
  happened before the core can perform anything.

A pattern's state on the first ``reg_clk`` edge after the change cannot be told from a real request by any
synchronous logic, so the interface now asks for ``reg_req`` low at that edge. The tester already holds it
low in the documented exit.

Results
-------

=================================================  ==================================  =============================
run                                                release 1.3's crossing              a892129
=================================================  ==================================  =============================
``make mode-exit``                                 FAIL, 20 errors in 7 of 8 cases     PASS, 8 cases
the main bench, 12 runs                            pass                                pass
``make mode-exit-bad``: no hold                    (not applicable)                    the bench fails, cases 1 and 5
``make mode-exit-bad``: no withdraw                (not applicable)                    the bench fails, 7 cases
``make mode-exit-bad``: reg_ack without reg_req    (not applicable)                    the bench fails, case 7
``make mode-exit-bad``: acknowledge held           (not applicable)                    the bench fails, case 8
=================================================  ==================================  =============================

The no-hold copy fails only in cases 1 and 5, where ``reg_clk`` is 40 ns and the core's reset stages were left
at 0, so the first ``reg_clk`` edge after the change comes after R + 3. With the reset stages left at 1 the
core performs the pattern's access on the first edges after the change and the reset then clears it, in the
mended RTL and the bad copy alike.

On the working layout of a892129's RTL, ``signoff run signoff/kindersley_tlb.toml --only
slack,electrical,crossings,equiv,rtl`` passed after one more [[crossing]] entry: a register-side flop that the
chain order put last on chain 0 drives ``scan_out[0]``, which is read only in shift. The hold and the tick are
listed as synchronizer crossings. Setup and hold read +15.9 and +2.0 ps there.

Not covered
-----------

- The core-side hold is exercised only by the RTL bench's deposits. A pattern shifted into the top's netlist
  is the test of the same exit on the gates (``make scan-mode-exit``, when it lands, on the release build).
- The short pulse at the register clock select is a real edge in the RTL simulation and is not modelled
  narrower than a flop's minimum pulse width. The design's answer to it is the same as to a pattern: any
  register-side state is cleared by the withdraw and the hold.
- The register port's bounds after a core reset were run at the nominal clocks and at 40 ns ``reg_clk`` only.
