.. ===========================================================================
.. 036_eco2_runs_first.rst : third recovery, whole runs of buffers first
.. ===========================================================================

====================================================================
Run 036: hold buffer recovery with whole runs of buffers first
====================================================================

1. Choice
=========

Runs 030 and 033 removed every hold buffer that timing allowed, in the
order of release 1.0's repair steps, and missed the goal of at most 27,000
nets routed again (39,634 and 41,545). A removed buffer deletes one net, and
each run of removed buffers that follow one another on a path changes one
more, so a removal standing alone costs two nets, while a run of k buffers
costs k + 1. Record 035 showed that no choice of at least 18,000 removals
fits within 27,000 nets at the specification's margins.

This run makes the third attempt, with a choice of a different kind
(``make eco2`` with ``RECOVER_ORDER=runs``, now the default of
``eco/eco2.mk``; ``RECOVER_ORDER=list`` repeats run 033). It spends the
fewest nets for the other goals:

* In each tree of hold buffers, the largest connected set of two or more
  buffers whose least slack, less the sum of their stage delays, keeps the
  margin and the 1 ps guard is chosen, on timing read before any removal.
* These runs are removed first, the longest first and the most slack left
  first among runs of one length. Each run is read again when its turn
  comes, and each buffer is removed with the same checks as before, top
  buffer first. A buffer that fails its check ends its run.
* Single buffers follow, those that join or extend a removed run first and
  the larger ones first, only until 18,000 buffers are removed and at least
  1,420 um2 of cell area is recovered (the goal of 15,736 um2 against
  release 1.1's 17,135.8 um2, run 027, with 20 um2 kept for buffers put
  back).
* Hold-resized buffers are sized back only while the area is short of
  that figure.

Margins, guard, the put-back rounds and every other rule of the recovery
stay as in run 033.

2. Expectation
==============

Written before the run, from record 035's table of release 1.1's hold
buffers (``make removal-bound``, which now adds the runs-first estimate
with ``--runs-first``):

==============================================  ========
Runs of two or more that timing allows          2,352
Buffers in them                                 4,756
Trees with a single removal only                17,084
Single removals taken                           13,244
Removals                                        18,000
Nets changed by removals                        33,596
Area of removed buffers                         1,783 um2
==============================================  ========

The estimate expects about 33,600 nets changed by removals, and a few
dozen more for buffers put back, against 27,000. The nets goal stays
missed by about 6,700, some 8,000 fewer than run 033. No buffer should
need sizing back, so ``cells_resized`` should be near zero. Cell area
should end near 15,355 um2 and power near 129.2 mW, from run 033's 1.72 mW
for 1,722 um2 recovered.
