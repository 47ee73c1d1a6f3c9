.. ===========================================================================
.. 029_eco2_estimate.rst : size of the hold buffer recovery before its first run
.. ===========================================================================

==========================================
Run 029: estimate of the hold recovery ECO
==========================================

This estimate was written before the first complete run of the recovery
stage (``flow/recover.tcl``, ``make eco2``) on release 1.1's database. It
sets the goals of ``signoff/meknes_lce_eco2.toml``. Its figures come from
the repair lists of release 1.0's stages, the timing of release 1.1's
database on the flow's extraction in all three modes at SS, TT and FF, and
scratch runs of the stage's removal loop on a copy of that database, which
are described in section 3.

1. Candidates
=============

The repair lists name every cell that a hold repair step of release 1.0
added or resized. Their counts are given below; the database of release
1.1 still holds every one of them.

==============================  ======  ======  ==========  ======
Hold repair cells               CTS     Route   Post-route  Total
==============================  ======  ======  ==========  ======
Buffers added                   18,129  12,872  2,198       33,199
Cells resized                   10      1,218   347         1,575
==============================  ======  ======  ==========  ======

The slew and load repair steps added 4 buffers and resized 6 hold buffers
(``hold41745``, ``hold41749`` and ``hold41750`` among them). They are not
candidates. Of the hold buffers, 1,862 (1,272 BUFx2 and 590 BUFx4) lie in
the fan-in of an SRAM data input and are left as they are, since the cause
of sign-off reading hold there below the flow was not found before this
estimate. That leaves 31,337 buffers with 2,579 um2 of cell area. Of the
1,575 resized cells, 1,302 were sized up (every one from BUFx2 to BUFx4,
1,167 of them hold buffers themselves) and 23 down. Only the hold buffers
that were sized up are candidates for sizing back, worth 34 um2 if all
were; port buffers and the buffers of other repair steps (135) keep their
size.

2. Removals
===========

Release 1.1 has little hold slack left to give at the fast corner, which
binds every path: at the loads of the hold buffers the worst slack over
all modes and corners lies between 19 and 80 ps, and 90% of the buffers
see 20 to 35 ps. All buffers on one path see the same slack, so the
buffers were grouped by the slack at their loads (19,828 groups, most of
one or two buffers), and each group was given as many removals as its
slack allows above the 5 ps margin at the median stage delays of section
3 (9.4 ps for a BUFx2, 13.8 ps for a BUFx4). That model gives 22,967
removals (18,702 BUFx2 and 4,265 BUFx4) and 1,799 um2. It does not see
the buffers at ports, which the stage keeps (10% of those examined in the
scratch runs), nor the 1 ps guard of section 3, so the estimate is 20,000
removals, between 18,000 and 23,000.

The hold buffers drew 2.98 mW of release 1.1's 130.99 mW in run 027's
power table (2.60 mW off the SRAM paths). Removing 20,000 of them takes
about 1.7 mW of their own power away, less the switching of the joined
nets, which their drivers now carry.

3. Scratch measurements
=======================

The removal loop was run on a copy of release 1.1's database with a limit
on the number of candidates, writing into a scratch folder. In 1,500
removals of single buffers spread over the database, the worst hold slack
at the loads fell by 8.5 to 16.4 ps behind a BUFx2 (median 9.4) and by
12.2 to 18.5 ps behind a BUFx4 (median 13.8), always at the fast corner.
The stage therefore reads each buffer's own stage delay on the worst early
path through its loads, after the removals before it, and removes it only
where the slack minus that delay stays 1 ps above the margin: in 600
removals the slack read after the removal was never more than 0.9 ps below
that prediction. A limited run of 1,000 removals and 1,000 resized cells
routed with no violation, put no buffer back, and ended with every margin
met (worst hold 5.1 ps at FF on the flow's extraction after routing).

4. Goals
========

Each removal joins two nets into one, which is routed again, and a sized
back cell has its input and output nets routed again. The goals are set
at the low end of the estimate for what must be reached and above its
high end for what may grow.

=================  ==============  ===============
Figure             Estimate        Goal
=================  ==============  ===============
``cells_removed``  20,000          at least 18,000
``cells_added``    0 to 100        at most 200
``cells_resized``  600 to 1,200    at most 1,400
``cells_moved``    0               at most 20
``nets_rerouted``  about 22,000    at most 27,000
``cell_area_um2``  about 15,550    at most 15,736
``power_mw``       129.3 to 129.8  at most 130.0
=================  ==============  ===============

The cell area bound is release 1.1's 17,136 um2 less the 1,400 um2 that
the low end of the estimate recovers (18,000 removals at the 0.078 um2
average of the model). Power is judged on release 1.1's workload, and its
bound keeps at least 1 mW of the estimated saving.
