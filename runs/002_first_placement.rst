.. ===========================================================================
.. 002_first_placement.rst : first floorplan and placement of the L
.. ===========================================================================

======================================
Run 002: first floorplan and placement
======================================

The outline was sized from the first synthesis: 11,811 um2 of standard
cells, about 1,490 um2 more for the scan flip-flops, 890 um2 of padding
sites and 1,200 um2 held for hold buffers, with the macros' 11,236 um2, fill
50% of an L of 53,300 um2. That is a box of 266.22 um with a notch of
133.11 um (986 and 493 rows), against the plan's first estimate of 238 um.

Macro fit. Each arm holds its eight macros as two rows of mirrored pairs,
86.9 x 86.2 um with 10.04 um pin channels and a 2.16 um gap between pairs.
Pair 0 sits in the north-west corner and leaves a 44 um strip along the
notch edge for the eviction pins and their registers. Pair 1 is centred on
the east edge of the south-east arm, with 22 um strips along the notch and
south edges. The floorplan check read these results from the placed DEF:

===============  =====================================================
Check            Result
===============  =====================================================
utilization      47.9% of the 52,009 um2 L core (13,677 um2 of cells)
notch            no instance, pin or row in it, blocked on all layers
pin sides        1282 pins, each group on its edge and layer
macros           16 placed, 8 channels of 10.01 and 10.06 um
reserved tracks  1040 of 1040 blocked on each of M6 and M7
scan chains      20,469 flip-flops in 17 chains, none off a chain
===============  =====================================================

Channel tracks. A 10.04 um channel has 279 M3, 209 M5 and 117 free M7
tracks, 605 in all, for the 278 signal pins of the two macros that face it.

Region densities, cells over the area free of macros:

=====================  ========  ==========  ================
Region                 Cells     Macros      Cells over free
=====================  ========  ==========  ================
north-west arm         3,484     5,618       28.8%
south-west quadrant    6,791     0           38.3%
south-east arm         3,403     5,618       28.1%
=====================  ========  ==========  ================

The corner of the L carries most of the logic, as planned, and no region
comes near the placement density of 62%.

Timing. Placed with timing-driven global placement and repaired for slew,
the worst setup slack at SS with ideal clocks was -1.5 ps (TNS -1.5 ps), on
the write-buffer count of the store controller; the 5% limit of the first
placement is -47 ps. A rerun after the notch pins were set back (run 004)
read -25.4 ps on the same kind of path.
