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

3. The recovery stage
=====================

``make eco2 THREADS=8`` on commit 5966439 ran the edit on release 1.1's
database, rebuilt with the same netlist and DEF as runs 026, 027 and 033,
in about 12 minutes, and one check session in 2. The edit chose 2,299 runs
of two or more buffers among the eligible ones (the table above counted
2,352 on every buffer, port buffers among them). Read again at their turn,
2,267 runs were removed whole, holding 4,579 buffers, and 32 were cut or
left because their slack had fallen. 13,421 single buffers followed, and
the edit stopped at 18,000 removals with 1,516 um2 of hold buffers removed,
above the 1,420 um2 that the area goal needs, so no buffer was sized back.
No removal failed its check, 1,007 of the removed buffers lay on SRAM input
paths, and the 477 buffers on port nets were kept. The router routed the
joined nets with no violation, and the first check session found every
margin met, so no buffer was put back:

::

   recover: 4579 buffers removed in 2267 whole runs; 32 runs cut or left
   recover: 13421 single buffers removed; 1516.0 um2 of hold buffers removed
   recover: 18000 hold buffers removed of 18000 tried, 1007 of them on SRAM input paths; kept 11055 for timing or limits, 477 at ports; 0 put back
   recover: 0 cells sized back; kept 0 for timing or limits
   recover: every margin met

The 11,055 kept for timing are the buffers that the edit read and left
before it reached 18,000 removals; the rest were not read. The table below
gives the stage's figures on the flow's extraction, in ps, before the edit
and from the check, beside run 033's after.

======  ================  ==============  ==============  ==============
Corner  Setup func        Hold            SRAM hold       Run 033 after,
        before, after     before, after   before, after   hold and SRAM
======  ================  ==============  ==============  ==============
SS      +45.1, +45.1      +39.3, +13.7    +93.2, +73.8    +14.4, +76.3
TT      +169.6, +169.7    +23.2, +8.6     +59.1, +42.8    +8.9, +44.7
FF      +229.9, +230.0    +11.0, +5.3     +31.0, +26.0    +5.0, +25.1
======  ================  ==============  ==============  ==============

``shift`` and ``capture`` read as ``func`` in hold, and ``capture`` as
``func`` in setup.

4. Sign-off
===========

``make signoff THREADS=8`` on commit 5966439 signed the database off with
``signoff/meknes_lce_eco2.toml``. It ended ``SIGNOFF OPEN``: 28 checks
passed, and the goals failed on ``nets_rerouted`` alone, at 33,451, which
``tb/pending`` lists. The frozen check passed 10 of 10 items with no
placement change outside the ``hold*`` exception, and equivalence and the
rtl check passed. ``make equiv-eco2`` proved the netlist equivalent to
release 1.1's synthesis and to its patched RTL. The report lines are in
``runs/036_eco2_runs_first_excerpt.txt``.

::

   OPEN  goals        11 of 12 items passed, 0 s
           fail nets_rerouted: 33451 (at most 27000)
   SIGNOFF OPEN meknes_lce_eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The table below sets the goals of the estimate (run 029) against the three
attempts.

=================  ==============  =================  ========  ========  ========
Figure             Estimate        Goal               Run 030   Run 033   Run 036
=================  ==============  =================  ========  ========  ========
``cells_removed``  20,000          at least 18,000    20,170    21,241    18,000
``cells_added``    0 to 100        at most 200        0         36        0
``cells_resized``  600 to 1,200    at most 1,400      656       750       0
``cells_moved``    0               at most 20         0         0         0
``nets_rerouted``  about 22,000    at most 27,000     39,634    41,545    33,451
``cell_area_um2``  about 15,550    at most 15,736     15,504    15,414    15,620
``power_mw``       129.3 to 129.8  at most 130.0      129.43    129.27    129.47
=================  ==============  =================  ========  ========  ========

The run reached what the expectation of section 2 gave within 1%:
``make rerouted-nets`` counts 33,379 nets changed by the removals (15,379
runs of removed buffers, 2,533 of them of two or more, holding 5,154
buffers), against 33,596 expected, and sign-off's 72 more are nets whose
wires the router changed beside them. Every other goal is met. The nets
goal stays missed by 6,451, about 8,100 nets fewer than run 033 and 6,200
fewer than run 030. It is the third attempt, and the first of its kind;
record 035 bounds every choice of at least 18,000 removals above 27,000
nets, so the goal is not met by any order of removals at the
specification's margins.

5. Before and after
===================

The table below sets sign-off's figures of run 036 against release 1.1's
and run 033's. Slack is in ps; hold is the worst of the three modes, which
read alike.

=================================  ================  ================  ================
Figure                             Release 1.1       Run 033           Run 036
=================================  ================  ================  ================
Setup func and capture SS, TT, FF  +55.1 +162.9      +55.2 +167.6      +55.1 +165.2
                                   +222.7            +226.3            +225.2
Setup shift SS, TT, FF             +459.5 +603.4     +458.6 +602.6     +459.5 +603.2
                                   +681.9            +681.2            +681.7
Hold SS, TT, FF                    +39.0 +22.9       +14.2 +8.6 +2.6   +14.1 +8.5 +3.6
                                   +13.2
Worst input port, SS               +56.8 (run 028)   +59.5             +57.0
IR drop VDD, VSS                   1.59%, 1.74%      1.59%, 1.74%      1.59%, 1.74%
Power (workload of release 1.1)    130.99 mW         129.27 mW         129.47 mW
Cell area                          17,136 um2        15,414 um2        15,620 um2
Hold buffers of the repair lists   33,199            11,958 and 36     15,199
                                                     put back
Core skew SS, TT, FF               21.5 21.0 20.5    21.2 20.8 20.3    21.7 21.1 20.6
Port registers, worst corner       10.1              10.1              10.1
Utilization of the L               54.6%             51.2%             51.6%
=================================  ================  ================  ================

Power by group (``make power-breakdown`` against run 033's sign-off
output) moved by +0.20 mW, all of it in combinational logic (+0.207 mW):
the 15,199 hold buffers of the repair lists that remain draw 1.44 mW,
against 1.22 mW in run 033. Against release 1.1 the recovery saves
1.52 mW.

On the flow's extraction of the routed database (``make hold-table``,
``func``; ``shift`` and ``capture`` read alike), 85 register endpoints lie
between 0 and 5 ps at FF and none below 0, and the SRAM inputs' worst hold
is +71.3, +39.6 and +20.4 ps at SS, TT and FF. Sign-off's worst hold at FF
is +3.6 ps, on the scan input of ``u_compressor.u_pack.out_data[369]``,
which the recovery stage read at or above 5 ps.

6. Project checks
=================

The project's checks on ``build/eco2/flow`` all passed: product rules 3 of
3, scan shift 18 of 18 (21,014 flip-flops on 17 chains, 1,563 shift
cycles), four-state reset 9 of 9, skew 21.7, 21.1 and 20.6 ps in the core
and 8.6, 9.7 and 10.1 ps at the port registers, SLVT 0%, and floorplan 7
of 7 with utilization 51.6%.

7. Release database
===================

Runs 030, 033 and 036 all end with every margin and every goal met but the
nets goal. Run 036 misses that goal by the least (33,451 against 39,634 and
41,545), meets the cell area and power goals, and keeps sign-off's worst
hold at FF higher (+3.6 ps against +2.6 and +2.2), so release 1.2 goes out
from run 036's database. ``RECOVER_ORDER=runs`` is the default of
``make eco2``, and ``RECOVER_ORDER=list`` rebuilds run 033's.

8. Not checked
==============

The 11,055 buffers that the edit read and kept, and the others that it did
not read after the goals were reached, were not counted by reason. The
per-removal guard of 1 ps still rests on run 029's 600 removals. Power was
taken on release 1.1's workload only, as before.
