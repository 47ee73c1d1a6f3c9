.. ===========================================================================
.. 054_release15.rst : release run of release 1.5 from a clean clone
.. ===========================================================================

========================================
Run 054: release 1.5 from a clean clone
========================================

Run 054 repeated release 1.5's layout and whole sign-off from a clean clone
of commit cdb01e1, with an empty build folder and the release bars, which
compare every recorded figure with run 053's rows of ``runs/signoff.csv``:

::

   git clone <this repository> release15 && cd release15
   make signoff RELEASE=1 THREADS=8

It held the project's sign-off lock and took 65 minutes from synthesis to
the last project check, with the simulator runs of a mutant trace beside it
for its first half. ``runs/054_release15_excerpt.txt`` holds its verdict
lines and the project checks' summaries.

The layout rebuilt the same database in one pass from synthesis to the
post-route ECO: the routed DEF and the routed netlist have the SHA-256 of
run 053's (``abec47e4...`` and ``234cd09f...``), which run 052's layout and
run 053's ECO made in two steps. The run ended ``SIGNOFF PASS
meknes_lce_r15: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``, and its record check matched all 18 items against run 053's
figures. The lock check is not applicable in a clone outside the project's
own folder, since there is no locked copy to compare with there; run 053
compared it and passed. Every project check passed: the product rules, the
scan shift of all 17 chains, the four-state reset run, skew (23.8 ps worst,
at SS), the Vt mix (0% SLVT) and the floorplan targets (utilization 56.3%),
with the figures of run 053.

A first attempt on the same commit, started beside a CI run, was stopped
five minutes into sign-off, when the machine ran out of memory and killed
the sign-off process. It is not a record.

The views were not rebuilt in this clone; those of run 053 were built from
the same database in the working checkout. Commit cdb01e1 is tagged
``v1.5``. The commits after it change only documents and records.

``.ci/run`` passed on a clean clone of commit 2003b13 with an empty home
folder, in 14 minutes at seven threads, beside the first attempt above.
