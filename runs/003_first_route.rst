.. ===========================================================================
.. 003_first_route.rst : first clock tree and route, and their fixes
.. ===========================================================================

=====================================================
Runs 003 to 006: first clock tree, route and fixes
=====================================================

Run 003 built the clock tree and routed the first placement at the slow
corner alone. The tree gave the core domain's registers 264 to 292 ps of
latency, 27.6 ps of skew by the tree builder's count and 71.4 ps by the
timer over all edges with derates. Global routing left no edge without a
free track. The detailed router ended with 3,603 violations in three
kinds:

==========================  =====  ===============================================
Violation                   Count  Cause
==========================  =====  ===============================================
RightWayOnGridOnly          1,259  pin shapes off the M4 and M5 track grid
Short                       1,172  pins on the notch edges against the notch
Lef58SpacingEndOfLine       1,172  the same pins, end-of-line space to the notch
==========================  =====  ===============================================

The router takes the notch of the die for an obstruction, so a pin drawn up
to the notch edge can never meet its spacing. Run 004 set the notch pins
back by 0.144 um, and the shorts and end-of-line faults went. The pins had
been placed on a track grid that the tools later moved into step with the
rows, so run 005 aligns the tracks first and puts every pin centre on a
track of its layer; the router then ended with no violation, and the
sign-off's routing, placement, grid and macro checks passed on its DEF.

The product-rule check on run 005's routed DEF found 159.9 um of clock
trunk wire below M6, away from any pin, on 56 pieces: the trunk layers of
the global router bound only its guides. Run 006 holds every trunk net to
M6 and M7 by the router's per-net setting and repairs at SS and FF
together. Its figures against the earlier runs:

==========================  ==================  ==========
Figure                      Earlier             Run 006
==========================  ==================  ==========
setup slack after routing   +32.0 ps (003)      +34.6 ps
hold slack after routing    +13.4 ps (003, SS)  +10.0 ps
router violations           3,603 (003)         0
trunk wire below M6         159.9 um (005)      0
wire on reserved tracks     0 (005)             0
padding faults              0 (005)             0
==========================  ==================  ==========

Slacks are the router's estimates from global-route parasitics.
