.. ===========================================================================
.. 027_release11.rst : release run of 1.1 and its hand-off views
.. ===========================================================================

======================================
Run 027: release 1.1 and its views
======================================

Release 1.1 is commit 190e48e, the commit after run 026's record. Run 027
cloned it into a fresh folder with an empty build folder and ran, in order:

::

   make eco eco-gds eco-spef eco-synth THREADS=8
   make signoff RELEASE=1 THREADS=12
   make views THREADS=2
   make views-check THREADS=4 SIGNOFF_SLACK=build/signoff/meknes_lce_eco1

The layout was built at eight threads, as every recorded layout run was,
and took 9 minutes to the ECO'd database with its GDS and SPEF. The release
1.0 database came out with the same netlist as runs 022 and 026 (sha256
2e9f2d8b... of ``build/flow/6_final.v``), and the ECO'd one with the same
netlist as run 026 (5b399823...). ``make views`` ran beside the sign-off
once the layout was built, because the two write different folders.

1. Sign-off
===========

Sign-off applied the release bars and ended ``SIGNOFF PASS
meknes_lce_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` after 65 minutes. The record check passed 18 of 18 items: each of
the 16 figures equals run 026's row in ``runs/signoff.csv``, among them
setup +55.1 ps and hold +13.2 ps, power 131.0 mW, cell area 17,136 um2 and
76,803 synthesized cells. The frozen check against the rebuilt release 1.0
database and the ECO's size goals passed as in run 026 (120 cells added,
none removed or moved, 274 nets routed again), and so did the bench check
on the patched copy (16 of 16 items), equivalence with the patched
synthesis and RTL, and DRC. The mutants check again left only survivor 17
of release 1.0. The report lines are in ``runs/027_release11_excerpt.txt``.

The project's checks then ran on the ECO'd database in the same clone and
all passed: product rules 3 of 3, scan shift 18 of 18 (17 chains, 21,014
flip-flops, chain 2 1,307 long), the four-state reset check 9 of 9 on the
patched RTL, skew 6 of 6 (core 21.5, 21.0 and 20.5 ps at SS, TT and FF
against 80; port registers 8.6, 9.7 and 10.1 ps from their mean against
25), Vt mix (no SLVT, against 32%) and the floorplan check 7 of 7 (54.6% of
the L, against 60%). The whole target took 74 minutes.

2. Views
========

``make views`` took 43 minutes at two threads beside the sign-off, and
``make views-check`` 21 minutes at four threads after it. The check passed
29 of 32 items and missed the three model items, as listed. The lines
below are from its output.

::

   sdc        setup func SS   pass  55.0963 ps against sign-off's 55.096 ps (difference +0.0003, bound 0.1)
   sdc        hold func FF    pass  13.2147 ps against sign-off's 13.215 ps (difference -0.0003, bound 0.1)
   lef        pin access      pass  1282 of 1282 nets routed to the block's 1282 pins, 0 router DRC markers
   model      func SS         MISS  ... worst setup +214.640 ps at core_rst_n (875.235 flat, 1089.875 model),
                                    worst hold -6.580 ps at mc_return_data[249] (70.891 flat, 64.311 model),
                                    30 over 2.0 ps, 1 optimistic
   29 passed, 3 failed

The SDC read-back matched sign-off within 0.0004 ps in both modes at every
corner. The table below gives the model differences, model slack less flat
slack, beside those of run 024 on the release 1.0 layout.

======  ==================  ====================  ==================  ====================
Corner  Inputs, run 024     ``core_rst_n``, 024   Inputs, run 027     ``core_rst_n``, 027
======  ==================  ====================  ==================  ====================
SS      -6.58 to -0.04 ps   +214.9 ps             -6.58 to -0.04 ps   +214.6 ps
TT      -6.67 to -0.04 ps   +156.8 ps             -6.67 to -0.04 ps   +156.1 ps
FF      -6.24 to -0.12 ps   +123.2 ps             -6.25 to -0.11 ps   +122.5 ps
======  ==================  ====================  ==================  ====================

No model slack is above flat timing but that of ``core_rst_n``. Its flat
slack at SS fell from 882 ps on release 1.0 to 875.2 ps, on the path from
the port's input buffer ``input321`` to the bypass gate ``_077530_/A``
(62.3 ps), because the ECO's reset select of ``CODING`` (``eco1_core_reset``,
876.0 ps) hangs one more load on that buffer. An OpenSTA session on the
release views traced both paths. The integration notes' bound for the chip
was lowered from 882 to 875 ps accordingly. The LEF is byte for byte the
file of release 1.0, and the SDC files name other reference registers for
the port budgets.

3. What was not run
===================

``make signoff-1.0`` was not run in this clone. The release 1.0 database
was rebuilt there as the ECO's start and gave release 1.0's netlist, and its
configuration ran only with ``--only lock,design`` after the shared part
moved to ``signoff/lane.toml``. The hand-off views were not read by a chip
of two lanes, and the timing models cover the functional mode only.
