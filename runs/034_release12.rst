.. ===========================================================================
.. 034_release12.rst : release run of 1.2 after the recheck, and its views
.. ===========================================================================

=================================================
Run 034: release 1.2 from a clean clone, again
=================================================

Run 034 repeated the release run of release 1.2 on a new machine, after
run 033 had changed the recovery. It cloned commit 0568652 into a fresh
folder with an empty build folder and an empty home folder, and ran, in
order:

::

   make eco2-gds eco2-spef THREADS=7
   make views THREADS=4
   git pull                       # to 82cc5dd
   make signoff RELEASE=1 THREADS=8
   make views-check THREADS=4 SIGNOFF_SLACK=RUN033
   make reset-bound THREADS=3

where ``RUN033`` is run 033's sign-off folder. The commits that the pull
brought (1e6d6c1, 93cb802 and 82cc5dd) change the tools page, the layout
picture and its script, ``runs/signoff.csv`` with run 033's figures, and
the text of the nets row in ``tb/pending``; none of them is an input of
the layout. The layout took 23 minutes from synthesis to the recovered
database with its GDS and SPEF, at seven threads beside run 033's build.
It rebuilt release 1.0 and 1.1 with the netlists of runs 026 and 027
(sha256 2e9f2d8b... and 5b399823...), and release 1.2 with the netlist
and DEF of run 033 (c5f8398e... and 886cdb46...).

1. Sign-off
===========

Sign-off applied the release bars and ended ``SIGNOFF FAIL
meknes_lce_eco2: 28 passed; failed: goals`` after 85 minutes. The one
failed item is the goal on the nets routed again, 41,545 against 27,000,
which ``tb/pending`` lists as open; the release bars allow no open item,
so release 1.2 is not signed off and not tagged. Every other check passed
as in run 033: the frozen check with ``logic`` 10 of 10 (21,241 removals
allowed), equivalence, the bench, gate simulation, the mutants (survivor 17
only), DRC and LVS, routing, power (129.27 mW) and IR drop, and timing in
all three modes (setup +55.2 ps at SS, hold +2.6 ps at FF). The record
check passed 18 of 18 items, every figure equal to run 033's rows in
``runs/signoff.csv``. The lock check was not applicable in the clone, which
has no locked files beside it; ``signoff lock`` passes in the project. The
report lines are in ``runs/034_release12_excerpt.txt``.

The project's checks then ran on the recovered database in the same clone
and all passed: product rules 3 of 3, scan shift 18 of 18 (21,014
flip-flops on 17 chains), the four-state reset check 9 of 9, skew 6 of 6
(core 21.2, 20.8 and 20.3 ps at SS, TT and FF; port registers 8.6, 9.7 and
10.1 ps from their mean), Vt mix (no SLVT) and the floorplan check 7 of 7
(51.2% of the L). The whole target took 93 minutes and ended with exit
status 2 from make, after sign-off's verdict.

2. Views
========

``make views`` took 35 minutes at four threads beside run 033's sign-off,
and ``make views-check`` 26 minutes at four threads beside this
run's sign-off. The check read the views back against run 033's sign-off
report, which was made from the same DEF and constraints (the check
compares their digests), because this run's own report was not yet
written. It passed 38 of 41 items and missed the three model items, as
listed. The SDC of each mode with the netlist and SPEF reproduced
sign-off's worst setup and hold at every corner to within 0.0005 ps (hold
at FF 2.5687 ps in ``func``, ``shift`` and ``capture`` against sign-off's
2.569 ps). The LEF linked with each corner's model as one placed instance,
a chip route reached all 1,282 pins and crossed the block on reserved M6
and M7 tracks with no router DRC marker, the GDS has one top cell on the
266.22 um box with nothing in the notch, and the rule report counts no
fault. The model items found 31, 30 and 31 slacks over the 2 ps bound at
SS, TT and FF, one of them optimistic at each corner, ``core_rst_n``,
whose bound the integration notes give; the worst pessimism is the hold of
``mc_return_data[249]``, 6.2 to 6.7 ps. ``make reset-bound`` gave 875.313
and 907.893 ps at SS for ``core_rst_n`` and ``ring_rst_n``, the bounds of
release 1.1.

3. CI
=====

A further clean clone of commit 1e6d6c1, whose later commits change only
records, the picture and the text of a pending row, ran ``.ci/run`` with
an empty home folder and a cleared environment but for the tool paths. It
passed in 15.6 minutes at seven threads, beside run 033's sign-off at
eight. Clean clones of commits 82f02f6 and 57cefb7 ran it again on an idle
machine with only the system's command path and an empty home folder: both
passed, in 12.0 and 12.4 minutes.
