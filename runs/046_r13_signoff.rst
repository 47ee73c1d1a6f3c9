.. ===========================================================================
.. 046_r13_signoff.rst : release 1.3's layout and its first whole sign-off
.. ===========================================================================

=====================================================
Run 046: release 1.3's layout and whole sign-off
=====================================================

Run 046 laid out release 1.3, the mended function (``rtl/`` with
``eco/rtl.patch`` and ``eco/rtl_mend.patch``), once, as a new layout on
release 1.2's outline, pins, pin order and M8 and M9 straps, and signed it
off whole with its own configuration and the same locked limits. Every
step ran at eight threads on an empty build folder, on commit 60f95e3:

::

   make signoff THREADS=8          # synthesis to GDS and SPEF, then sign-off
   make views THREADS=4            # beside the sign-off
   make views-check THREADS=4 SIGNOFF_SLACK=build/signoff/meknes_lce_r13
   make reset-bound THREADS=4

The sign-off held the project's sign-off lock. The layout took five
minutes and the sign-off with the project's checks 52 minutes in all.
``runs/046_r13_signoff_excerpt.txt`` holds the sign-off's verdict lines
and the project checks' summaries; ``runs/signoff.csv`` holds the figures
that sign-off recorded (rows ``meknes_lce_r13``).

The same database had been built once before on another machine, from
the same sources without the crossing entries below, and its whole
sign-off failed one check, ``crossings``
(8 of 11 items): the ring node's new synchronizer of the core's ready flag
was not listed, and in the shift mode, where ``scan_en`` is now free and
the reset synchronizers are bypassed, 1,858 paths from ``core_rst_n`` and
``ring_rst_n`` reached registers with no scheme. Commit 60f95e3 lists the
first as a two-flop synchronizer and the second as an ``other`` crossing of
the shift mode, with the reason that the tester holds both resets steady
while it shifts. Sign-off passes an ``other`` entry as listed with a
reason and does not verify it (see section 4). That machine was replaced
before its run ended, so none of its reports are kept; the routed DEF of
this run has the same SHA-256 (``d712d908...``) as that build's.

1. Layout
=========

Synthesis with the released settings gave 80,098 cells, 23,175 of them
registers, and 23,853 um2 (sign-off counts 80,082 cells in the same
netlist). Release 1.1's synthesis of record had 76,803 cells and 21,014
registers; the difference is the mends' new storage. The stages read as
follows on the flow's own extraction, setup at SS and hold at FF unless
named:

=================  =========  ========  ==============================  =========================
Stage              WNS (ps)   TNS (ps)  Hold (ps)                       Cells added
=================  =========  ========  ==============================  =========================
Placement (ideal)  -7.4       -29.6     n/a                             area 26,485 um2
Clock tree         +48.1      0         +4.5                            11,608 + 231 hold buffers
Route              +32.6      0         +5.0 (after its repair)         1,109 hold buffers,
                                                                        DRC 0
Repair round 1     +45.1      0         SS +9.1, TT +9.4, FF +5.6;      1,925 cells, 3,434 nets
                                        SRAM inputs FF +23.2            routed again
Repair round 2     +45.1      0         SS +9.1, TT +9.4, FF +7.1;      58 cells, 114 nets
                                        SRAM inputs SS +74.6, TT
                                        +44.8, FF +27.2
=================  =========  ========  ==============================  =========================

After round 1 the SRAM input hold at FF read +23.2 ps, below the
specification's 25 ps, so the stage ran its second round, which met every
margin: setup +45.1 ps, hold +7.1 ps at FF, SRAM inputs +27.2 ps at FF and
+74.6 ps at SS, shift-mode hold +7.1 ps at FF. The router counted no DRC
violation after either round.

2. Sign-off
===========

``SIGNOFF PASS meknes_lce_r13: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. The figures below are read from its
reports.

=============================  ==================================================
Check                          Figure
=============================  ==================================================
slack                          setup +53.3 ps at SS (func and capture), shift
                               +467.1 ps; hold +4.6 ps at FF in every mode
SRAM input hold                +68.5 ps at SS, +21.4 ps at FF (sign-off's
                               extraction, which reads lower than the flow's)
bench                          12 entries pass; eviction and fetch 2.000 cycles a
                               line, hit latency 8, strides 2, 3 (and offset),
                               5 to 8 and 11 at 2.000, scattered streams
                               (alternate, random, two hits a miss) at 2.000
mutants                        29 of 30 caught (96.7%), control 20 of 20; mutant
                               15 (the eviction input's idle flag), which
                               survived before the bench's flush_end case c,
                               is caught by ``reuse``; mutant 17 survives
power                          130.84 mW at TT on the bench workload (macros
                               98.17, internal 65.69, switching 14.95, leakage
                               2.20)
ir                             VDD 1.59%, VSS 1.73%
drc                            0 violations on 146 of 729 windows
routing                        0 opens, 0 shorts, 0 nets above M7; wire
                               1,114,188 um
frozen                         ports, pins, pin order, outline, M8 and M9: 0
                               changes against release 1.2's footprint
crossings                      13 of 13 items
=============================  ==================================================

The shift mode timed 23,283 ``scan_en`` endpoints (the ``SE`` pins of the
23,175 flip-flops and the test enables of 108 clock gates). Its worst setup
slack is +7,398.1 ps at SS, +7,559.0 at TT and +7,645.3 at FF, all at clock
gates, so the settle time that the chip's test must allow is 601.9 ps at SS
(integration notes, section 8). The worst ``scan_en`` hold slack is +11.6 ps
at FF.

3. Project checks and views
===========================

Every project check passed on the routed database: the product rules
(reserved tracks, padding, clock trunks), the scan shift of all 17 chains
in the simulator (chains 0 to 14 of 1,441 flip-flops, chain 15 of 1,438 and
chain 16 of 122), the four-state reset run, skew (21.5 ps worst, at FF;
port registers 10.4 ps from their mean), the Vt mix (0% SLVT) and the
floorplan targets (utilization 53.5%).

``make views`` took 16 minutes at four threads beside the sign-off.
``make reset-bound`` on the views gave 760 ps for ``core_rst_n`` and 909 ps
for ``ring_rst_n`` (760.014 and 909.066 ps of flat slack at SS), the same
figures as sign-off's functional slack at SS. ``make views-check`` first
stopped with an error in its comparison of the written SDC with the
committed one, which now names the core period by a variable; commit
e66ed40 mends the comparison, and the check was run again.
It took 10 minutes at four threads and passed 38 of 41 items: the
written SDC reproduced sign-off's worst setup and hold in all three modes
at every corner to within 0.0005 ps, the LEF and each model linked with
1,282 pins and 2,558 arcs, a chip route reached every pin and crossed on
the reserved tracks with no DRC marker, and the GDS and rule report were
clean. The three misses are the model items, as for every earlier release:
at each corner ``core_rst_n``'s model setup is above flat timing (+248.5,
+176.8 and +136.8 ps at SS, TT and FF), ``cache_fill_ready``'s model setup
is above it by 2.33, 2.10 and 2.04 ps, which earlier views did not show
and whose cause is not traced, and 11, 14 and 13 other slacks are below it
by more than 2 ps (hold by up to 7.03 ps).

4. What stays open
==================

* The shift-mode crossing of ``core_rst_n`` and ``ring_rst_n`` is listed,
  not verified: it rests on the tester holding both resets steady while it
  shifts (integration notes, section 8).
* Mutant 17 survives, as in release 1.2 (``tb/pending``).
* No release run from a clean clone of the commit has been made in this
  run; it is run 047 if made.
