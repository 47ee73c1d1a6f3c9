.. ===========================================================================
.. 037_release12.rst : release run of 1.2 from run 036's recovery
.. ===========================================================================

==================================================
Run 037: release 1.2 from a clean checkout, again
==================================================

Run 037 is the release run of release 1.2 after the third recovery (run
036) changed its database. It cloned the release commit 5f8af23 into a
fresh folder with an empty build folder and an empty home folder, and ran,
with a cleared environment but for the command path:

::

   make eco2 eco2-gds eco2-spef eco-synth THREADS=8
   make signoff THREADS=8
   make views THREADS=4
   make reset-bound THREADS=3
   make views-check THREADS=4 SIGNOFF_SLACK=build/signoff/meknes_lce_eco2

The layout took 19 minutes from synthesis to the recovered database with
its GDS and SPEF. It rebuilt releases 1.0 and 1.1 with the netlists and
DEFs of runs 022, 027 and 033 (sha256 2e9f2d8b... and 0a7e4db0... for 1.0,
5b399823... and 07c63cdd... for 1.1), and release 1.2 with the netlist and
DEF of run 036 (fab00930... of ``6_final.v``, 348c9630... of
``6_final.def``). The recovery printed the figures of run 036 again: 2,267
whole runs holding 4,579 buffers, 13,421 single buffers, and every margin
met at the first check. A first start of the sign-off waited for another
session's sign-off lock and was stopped; the second started at once on the
same build folder.

1. Sign-off
===========

``make signoff`` ended ``SIGNOFF OPEN meknes_lce_eco2 (not signed off): 27
passed; open: goals`` after 84 minutes. The one open item is the goal on
the nets routed again, 33,451 against 27,000, which ``tb/pending`` lists;
no other check failed. The lock check was not applicable in the clone,
which has no locked files beside it, and ``signoff lock`` passes in the
project. Every other check passed as in run 036: the frozen check with
``logic`` 10 of 10, equivalence and the rtl check, the bench, coverage,
gate simulation, the mutants (survivor 17 only), DRC and LVS, routing,
power (129.47 mW) and IR drop (1.59% and 1.74%), and timing in all three
modes (setup +55.1 ps at SS, hold +3.6 ps at FF). The run wrote its 16
figures to ``runs/signoff.csv``, and the clone's file was left with no
difference from the committed one, so every figure equals run 036's
record. The report lines are in ``runs/037_release12_excerpt.txt``.

The table below gives the goals of the recovery in this run.

=================  =================  ========
Figure             Goal               Run 037
=================  =================  ========
``cells_removed``  at least 18,000    18,000
``cells_added``    at most 200        0
``cells_resized``  at most 1,400      0
``cells_moved``    at most 20         0
``nets_rerouted``  at most 27,000     33,451
``cell_area_um2``  at most 15,736     15,620
``power_mw``       at most 130.0      129.47
=================  =================  ========

The project's checks then ran on the recovered database in the same clone
and all passed: product rules 3 of 3, scan shift 18 of 18 (21,014
flip-flops on 17 chains), the four-state reset check 9 of 9, skew 6 of 6
(core 21.7, 21.1 and 20.6 ps at SS, TT and FF; port registers 8.6, 9.7 and
10.1 ps from their mean), Vt mix (no SLVT) and the floorplan check 7 of 7
(51.6% of the L). The target ended with exit status 0, since sign-off's
verdict was open, not failed.

Release 1.2 is therefore not signed off: it goes out from run 036's
database with the nets goal as its one listed miss. It is tagged ``v1.2``
on commit 5f8af23 as released, not signed off.

2. Views
========

``make views`` took 34 minutes at four threads beside the sign-off.
``make views-check`` took 21 minutes at four threads against this run's
sign-off report, made from the same DEF and constraints. It passed 38 of
41 items and missed the three model items, as listed. The SDC of each mode
with the netlist and SPEF reproduced sign-off's worst setup and hold at
every corner to within 0.0005 ps (setup 55.1094 ps in ``func`` at SS and
hold 3.5552 ps at FF against sign-off's 55.109 and 3.555 ps, the capture
SDC among them). The LEF linked with each corner's model as one placed
instance, a chip route reached all 1,282 pins and crossed the block on
reserved M6 and M7 tracks with no router DRC marker, the GDS has one top
cell on the 266.22 um box with nothing in the notch, and the rule report
counts no fault. The model items' worst readings are as in run 034:
``core_rst_n``, whose bound the integration notes give, and the hold of
``mc_return_data`` inputs, pessimistic by 6.3 to 6.7 ps. ``make reset-bound`` gave 875.337 and 907.893 ps at SS
for ``core_rst_n`` and ``ring_rst_n``, so the bounds of the integration
notes (875 and 907 ps) stand.

3. CI
=====

A clean clone of commit 9bb5a62, which holds the 9600 grade's flow
setting, the grade's CI branch and the race-safe stamps on top of the
release commit, ran ``.ci/run`` with an empty home folder and only the
system's command path. It passed in 14.1 minutes, beside the rebuild below
and the views check: sign-off's lock (not applicable in the clone), design,
bench, coverage and mutant checks of release 1.0, the checks of release
1.1's patched copy, the read of release 1.2's configuration, the two-lane
ring bench, release 1.0's flow through placement with the floorplan check
and its self-test, its early sign-off and both proofs, and beside them the
9600 grade's flow through placement, its early sign-off (4 items passed)
and both proofs. Clean clones of the later commits 5a662c5, cbf8f79 and
ffa9fb3 ran it again in the same way and passed in 13.7, 13.5 and 11.1
minutes; the commits after ffa9fb3 change only documents and records.

Another clean clone of commit 9bb5a62 ran ``make eco2 THREADS=8`` from an
empty build folder in 20 minutes, beside CI. It rebuilt every release with
the same digests as this run: 1.0's synthesized netlist (da235a2b...), the
netlists and DEFs of releases 1.0, 1.1 and 1.2 given above. The grade's
changes to the shared flow scripts and constraints therefore leave the
three releases as released.
