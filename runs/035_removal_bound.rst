.. ===========================================================================
.. 035_removal_bound.rst : the most removals that the nets goal allows
.. ===========================================================================

============================================================
Record 035: the most hold buffer removals within 27,000 nets
============================================================

Record 035 is not a layout run. ``make removal-bound THREADS=8`` on commit
b363059 read release 1.1's database as run 033 rebuilt it
(``build/eco1/flow/6_final.odb``) with the recovery's views, modes, SRAM
margins and the flow's extraction (``flow/recover_bound.tcl``), and wrote
for each of its hold buffers the worst early slack through its loads over
every mode and corner and the buffer's own stage delay on that path, as the
recovery reads them before its first removal. The session took about two
minutes. ``eco/removal_bound.py`` then asks how many removals the nets goal
allows, whatever order or choice a recovery makes.

Each removed buffer deletes one net, and each run of removed buffers that
follow one another on a path changes one net more, so the question is how
many buffers can go together on one path. The script takes each tree of
hold buffers (a buffer and the hold buffers that it drives, down to the
first cell that is not one), searches every subset of it, and lets a subset
go where the least slack among its buffers, less the sum of their stage
delays, keeps the margin. It is generous on purpose: the other buffers of
the tree and other paths through the removed ones are not checked, buffers
on a net of a port (which the recovery keeps) are candidates, the 60
buffers with no timed path go at no cost, the nets of resized and put-back
cells are not counted, and the choice over trees is the linear relaxation
of the knapsack, which is at least the best whole choice.

==============================================  ========
Hold buffers of release 1.1                     33,834
On a net of a port                              530
With no timed path through their loads          60
Trees of hold buffers                           19,750
Trees where at most one buffer can go           17,088
Removals that timing allows, no nets goal       21,971
Most removals within 27,000 nets                14,718
==============================================  ========

With the margin and guard of the recovery (6 ps) and the full stage delay,
at most 14,718 removals fit within 27,000 nets; run 033 removed 21,241 of
the 21,971 that timing allows. The figure rests on the stage delay read
before any removal, which a removal may take off the slack only in part,
so the script was also run with looser settings (``--margin`` and
``--delay-share``):

=============================================  ==================
Margin kept, share of each stage delay          Most removals
=============================================  ==================
6 ps (margin and guard), 100%                   14,718
5 ps (the specification's margin), 100%         15,062
5 ps, 80%                                       17,558
0 ps, 80%                                       18,478
=============================================  ==================

Only with no hold margin at all and a fifth of every stage delay left on
the path does the bound reach the goal of 18,000 removals. At the
specification's margin the two goals of the recovery, at least 18,000
removals and at most 27,000 nets routed again, cannot both be met. Both
stay as written before the first run, and the miss stays listed in
``tb/pending``.

The script exits 1 on input that it cannot read, seen on an empty table,
on a table without its header, on a row with a figure that is not a number,
and on a configuration without the goals.

Not checked: the bound takes the slack drop as the sum of the stage delays
measured on one path each, and does not time the removals again.
