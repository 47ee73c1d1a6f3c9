.. ===========================================================================
.. 047_release13.rst : release run of release 1.3 from a clean clone
.. ===========================================================================

================================================
Run 047: release 1.3 from a clean clone
================================================

Run 047 repeated release 1.3's layout and whole sign-off from a clean clone
of commit e66ed40, with an empty build folder and the release bars, which
compare every recorded figure with run 046's rows of ``runs/signoff.csv``:

::

   git clone <this repository> rel13 && cd rel13
   make signoff RELEASE=1 THREADS=8

It held the project's sign-off lock and took 43 minutes from synthesis to
the last project check, on a machine where the views read-back of run 046
ran beside it at four threads. ``runs/047_release13_excerpt.txt`` holds
its verdict lines and the project checks' summaries.

The layout rebuilt the same database: the routed DEF and the routed netlist
have the SHA-256 of run 046's (``d712d908...`` and ``1c0a5b0a...``). The
run ended ``SIGNOFF PASS meknes_lce_r13: 29 passed; not applicable: lock,
antenna, rebuilt, levels, faults``, and its record check matched all 18
items against run 046's figures. The lock check is not applicable in a
clone outside the project's own folder, since there is no locked copy to
compare with there; run 046 compared it and passed. Every project check
passed: the product rules, the scan shift of all 17 chains, the four-state
reset run, skew (21.5 ps worst, at FF), the Vt mix (0% SLVT) and the
floorplan targets (utilization 53.5%), with the figures of run 046.

The views were not rebuilt in this clone; those of run 046 were built from
the same database in the working checkout. Commit e66ed40 is tagged
``v1.3``; the commits after it change only documents and records.
