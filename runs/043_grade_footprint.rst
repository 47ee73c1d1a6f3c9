.. ===========================================================================
.. 043_grade_footprint.rst : the 9600 grade's LEF, power and IR drop
.. ===========================================================================

=======================================================
Run 043: the 9600 grade's abstract, power and IR drop
=======================================================

Run 043 read the 9600 grade's routed database of run 040 for three items
that no earlier run of the grade had judged: its LEF abstract against
release 1.2's, its power by sign-off's groups on release 1.1's workload
(review finding 3.S4), and its static IR drop. It is not a whole sign-off.

1. LEF abstract
===============

The abstract was written from the grade's routed DEF with the same command
and arguments as the views step of ``make views`` (``flow/abstract.py``,
with the outline, notch, reserved M6 and M7 tracks and pin access of the
Makefile), and compared with the abstract that run 037 wrote for release
1.2. The two files are byte for byte the same (sha256 1ac7ddb525e29f65...),
so the chip places either grade from one LEF. The grade's other views
were not built.

2. Power and IR drop
====================

A first run of sign-off's power and IR checks on the grade's database
(``signoff run signoff/meknes_lce_9600.toml --only power,ir -j 4``,
commit bebb621) failed both, in 24 minutes: the workload ran ``core_clk``
at the bench's default 937.5 ps while ``func`` signs off 833.3 ps, and
sign-off takes power only at the signed-off period:

::

   FAIL  power        3 of 4 items passed, 1410 s
           fail period/core_clk: the workload test=workload,seed=3 runs core_clk at 0.938 ns, and the mode func signs it off at 0.8333 ns; pass the bench that period in power.workload

A second run with ``workload = "test=workload +period_ns=0.8333"`` ended
with an error after 11 minutes, because sign-off takes either plusargs or
one of the bench's run names there, not both. The configuration now gives
the workload run's plusargs with the grade's period
(``workload = "+test=workload +seed=3 +period_ns=0.8333"``), and the checks
were run a third time at eight threads.

The third run passed the power check, 4 of 4 items, in 22 minutes, with
the workload at 833.3 ps. ``make power-breakdown`` set its table beside
run 036's sign-off of release 1.2, and the table below gives both by
sign-off's groups, in mW, with the estimate of record 038.

====================  ============  ========  =========
Group                 Release 1.2   Estimate  Grade
                      (run 036)               (run 043)
====================  ============  ========  =========
Clock network         5.764         6.483     6.743
Registers             14.060        15.817    15.545
Combinational logic   11.383        12.566    12.364
SRAM views            50.265        56.293    55.830
SRAMs, 3 mW each      48.000        48.000    48.000
Sign-off's figure     129.473       139.159   138.482
====================  ============  ========  =========

The standard cells draw 34.65 mW against the estimate's 34.87 mW, with
leakage 2.218 mW in all groups against 2.196 mW, so the grade's 4.9% SLVT
and its hold buffers fit inside the estimate, and the whole lies 0.7 mW
below it (review finding 3.S4). The clock network is 0.26 mW over its
share, from the grade's 1,846 clock cells against release 1.2's 1,459.

The IR check passed 2 of 2 items after the power check, at 29 minutes in
all: static drop 1.67% on VDD and 1.82% on VSS, both at SRAMs of bank pair
0, against the 3% limit, beside release 1.2's 1.59% and 1.74% (run 036)
and the estimate's 1.72% and 1.87% (record 038). The run ended ``SIGNOFF
PARTIAL`` with both checks passed. No other check of sign-off was run on
the grade here.
