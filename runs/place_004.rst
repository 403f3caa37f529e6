SLVT in repair, with LVT recovery
=================================

Up to place-008 the flow kept repair to LVT cells, and the top missed by 40 to 70 ps on the response handshake and
the invalidate wake (place_003.rst). Both paths are mostly repeaters on 450 to 550 um of wire, where a faster
cell gains on every stage.

Cause and fix
-------------

Run place-009 opened SLVT to the timing-driven placement and to repair on the top of place-007. The top then met
with 18.1 ps to spare, but 33% of its cells were SLVT, against the limit of a quarter. Opening SLVT to the last
repair alone gained nothing (-51.6 ps), so the gain comes from the sizing inside the timing-driven placement.

The flow now lets placement and repair use SLVT and then returns every SLVT cell whose outputs keep more than
40 ps of setup slack to its LVT twin, which has the same footprint. On the database of place-009:

==========  ==============  ===========
margin      SLVT cells      setup (ps)
==========  ==============  ===========
none        5,875 (32%)     +18.1
60 ps       865 (4.7%)      +18.0
40 ps       470 (2.6%)      +18.0
25 ps       296 (1.6%)      +8.1
==========  ==============  ===========

The floorplan check now also holds the SLVT share of each level to a quarter.

Result
------

Run place-010 rebuilt both levels from a clean checkout of 057845b:

================  ========  ========  =======  ========  =======
level             func      bist      SLVT     cells     util
================  ========  ========  =======  ========  =======
tlb_slice         +26.1     +26.1     1.7%     22,794    54.4%
kindersley_tlb    +10.5     +10.5     2.1%     16,800    78.1%
================  ========  ========  =======  ========  =======

Both levels meet setup at placement at the slow corner with 5% OCV and 30 ps of uncertainty, both pass the
floorplan check and neither global route overflows. The top's margin is small: the handshake loop between the
slices and the crossbar remains its worst path, and the clock tree and routing still have to be paid for.

Not checked: hold (no clock tree yet), shift mode, the fast corner, routing beyond a global route, leakage of the
SLVT cells.
