.. ===========================================================================
.. 050_release14.rst : release run of release 1.4 from a clean clone
.. ===========================================================================

========================================
Run 050: release 1.4 from a clean clone
========================================

Run 050 repeated release 1.4's layout and whole sign-off from a clean clone
of commit a711dfd, with an empty build folder and the release bars, which
compare every recorded figure with run 049's rows of ``runs/signoff.csv``:

::

   git clone <this repository> rel14 && cd rel14
   make signoff RELEASE=1 THREADS=8

It held the project's sign-off lock and took 55 minutes from synthesis to
the last project check, on a machine where the views read-back of run 049
and then a CI run ran beside it. ``runs/050_release14_excerpt.txt`` holds
its verdict lines and the project checks' summaries.

The layout rebuilt the same database: the routed DEF and the routed netlist
have the SHA-256 of run 049's (``4eef8046...`` and ``c94650e1...``). The
run ended ``SIGNOFF PASS meknes_lce_r14: 29 passed; not applicable: lock,
antenna, rebuilt, levels, faults``, and its record check matched all 18
items against run 049's figures. The lock check is not applicable in a
clone outside the project's own folder, since there is no locked copy to
compare with there; run 049 compared it and passed. Every project check
passed: the product rules, the scan shift of all 17 chains, the four-state
reset run, skew (22.2 ps worst, at SS), the Vt mix (0% SLVT) and the
floorplan targets (utilization 53.3%), with the figures of run 049.

The views were not rebuilt in this clone; those of run 049 were built from
the same database in the working checkout. Commit a711dfd is tagged
``v1.4``; the commits after it change only documents and records.

``.ci/run`` passed on a clean clone of commit 924b822 with an empty home
folder, in 9 minutes at seven threads.
