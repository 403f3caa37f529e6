A spill write that one front end read differently
=================================================

The first mutant run of the top (``signoff run signoff/kindersley_tlb.toml --only lock,design,bench,mutants``)
stopped before drawing any mutant, because with no mutant on, ``test=miss_fill`` failed on the RTL as the mutant
check reads it, while the same run passed on the RTL in Verilator::

    BENCH FAIL cycle 3279: script line 142: ctx 06 va 1ca963ef4ac59 missed, expected a hit
    BENCH FAIL cycle 3507: script line 149: ctx 06 va 1ca963ef4c9b0 missed, expected a hit

Diagnosis
---------

Each slice unit was read alone through that front end and put back among the source RTL. Only
``fill_control`` reproduced the failure. Running both readings of it side by side on the same inputs showed
the first difference in the spill write data of the victim write::

    source   80000000001624d1c102e54b1f7a4831 00000000003fc4caff3ce54b1f7a4031
    read     00000000000000000000000000000000 00000000003fc4caff3ce54b1f7a4031

The victim went into way 1 through ``spill_write_data[victim_way*ENTRY_W +: ENTRY_W]`` with a one-bit
``victim_way``, and the front end wrote that indexed part-select as zeros. A victim that moved into spill way 1
was then lost, and its next lookup missed.

Fix and figures
---------------

Commit ee24549 writes the victim into one of two fixed halves. No other indexed part-select in the RTL has a
variable index on its left-hand side.

====================================  ======  =====
figure                                before  after
====================================  ======  =====
test=miss_fill on the source RTL      pass    pass
test=miss_fill as the mutant check    fail    pass
top mutants, all (26 of 30 needed)    none    21
====================================  ======  =====

Later testbench work brought the top to 28 of 30 and the slice to a pass (run at 48661d3). The synthesized
netlists from before ee24549 were not simulated to see whether synthesis read the construct the same way.
