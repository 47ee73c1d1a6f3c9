.. ===========================================================================
.. 033_eco2_recheck.rst : recovery checked in fresh sessions, SRAM paths taken
.. ===========================================================================

==========================================================
Run 033: the recovery's margin check and the SRAM paths
==========================================================

Run 033 built release 1.2 at eight threads from commit 8a0169d (``make
eco2 eco2-spef eco2-gds``) on the release 1.1 database of the earlier runs,
and again on a new machine from commit 1e6d6c1, whose changes to 8a0169d
touch only documents: there ``make eco2`` rebuilt releases 1.0, 1.1 and 1.2
from an empty build folder, and a clean clone of commit 0568652 built the
same three (run 034). Every build wrote the same netlist and DEF (sha256
c5f8398e... of ``6_final.v``, 886cdb46... of ``6_final.def``). ``make
signoff THREADS=8`` on commit 1e6d6c1 then signed it off. Two
things changed in the recovery stage. Its margin check now times the
routed database in a session of its own, because the check of run 030 had
read stale parasitics, and the hold buffers on SRAM input paths are now
candidates, with the SRAM inputs' own margins. Sign-off ended ``SIGNOFF
OPEN``: 28 checks passed, and the one item that failed is the ECO's goal on
the nets routed again, which ``tb/pending`` lists (section 5). Every
project check passed. The report lines are in
``runs/033_eco2_recheck_excerpt.txt``.

1. The stale final check
========================

In run 030 the stage reported +5.0 ps of hold at FF after routing, and
sign-off +2.2 ps. Run 030 put the difference down to the two extractors.
A scratch session that timed run 030's final database on the stage's own
final extraction (``6_2_recover_after.spef``), with the stage's modes and
scenes, read lower figures, at FF the same worst slack as sign-off:

======  ================  ================  ==========
Corner  Stage, in its     Fresh session,    Sign-off
        own session       same extraction   (run 030)
======  ================  ================  ==========
SS      +14.8 ps          +13.9 ps          +14.0 ps
TT      +9.1 ps           +8.6 ps           +8.4 ps
FF      +5.0 ps           +2.2 ps           +2.2 ps
======  ================  ================  ==========

The two +2.2 ps at FF lie at different endpoints, though. At sign-off's
worst endpoint, the scan input of ``u_compressor.u_pack.out_data[161]``
launched from ``u_store_ctrl.entry[6].data[325]``, the fresh session reads
+5.1 ps, and on run 033's database +5.5 ps where sign-off reads +2.6 ps.
So the difference between the two extractors that run 028 measured on
unshared clock branches (up to about 3 ps) is real as well; the stale
reading came on top of it.

The stage read each extraction with ``read_spef -name flow`` and had
defined its nine scenes on that name after the first. A second scratch
session on the same database read release 1.1's extraction first, then the
final one under the same name, then the final one under a new name with
the scenes defined again. The second reading repeated the first exactly
(hold at FF -14.1 ps, on parasitics that no longer fit the netlist), and
the third gave +2.2 ps. A SPEF read again under the same name therefore
never reached the scenes, and every reading of run 030 after the edit,
its put-back rounds and margin check among them, rested on the parasitics
read before the edit. The recovery of run 030 missed the specification's
5 ps margin at FF on the flow's own extraction, and its check did not see
it.

The edit (``flow/recover.tcl``) now ends with the routed and filled
database in ``6_2_recover.odb``. ``flow/recover_check.tcl`` then reads it
in a new session, extracts it, times every mode at every corner, and puts
a buffer back in front of each endpoint below its margin; after such a
round it writes the database again and make runs the check once more, for
at most three rounds, and the fourth only judges. Every extraction is read
under a name of its own and the scenes are defined on it. Both scripts
share the views, modes and reports of ``flow/recover_timing.tcl``. A
first try that kept the rounds in the edit's session, with a new name for
each extraction, ran out of the machine's 48 GB in its third round.

2. SRAM input paths
===================

Run 028 traced sign-off's lower reading at the SRAM inputs to the two
extractors (1.2 to 2.5 ps on release 1.1), which the specification's SRAM
margins (36, 13 and 25 ps at SS, TT and FF) already hold with 8 ps, so the
1,859 hold buffers on SRAM input paths are now candidates. Each corner has
its own copy of each mode, and the SRAM clock pins of that copy carry the
corner's extra SRAM margin (31, 8 and 20 ps) as a hold uncertainty of
their own, as the post-route repair stage of release 1.0 does. The one
5 ps margin of the stage then holds at every endpoint, and the reports give
the SRAM inputs' own slack beside it.

3. The recovery stage
=====================

The edit took 13 minutes and each check session about 2. The edit tried
the hold buffers of the repair lists in their order and removed 21,236, of
which 1,066 lay on SRAM input paths. It kept 11,483 whose slack less their
own stage delay was within 1 ps of the margin and 477 on a net of a port.
Five removals failed their check after the edit and were put back at once.
Of the hold buffers that a hold step had sized up, 750 were sized back and
186 kept. The router routed the joined nets and the 1,489 nets of changed
cells with no violation. The first check found 30 endpoints below the
margin and put a BUFx2 back in front of each (59 nets routed again), the
second found one (2 nets), and the third found every margin met. The
electrical reports at SS, TT and FF list no slew, capacitance or fanout
violation (C4).

The table below gives the stage's reports before the edit and from the
last check, in ps on the flow's extraction. The hold column counts every
endpoint with the SRAM inputs less their extra margin, against 5 ps, and
the SRAM column gives the SRAM inputs' own slack. ``shift`` and
``capture`` read as ``func`` in hold, and ``capture`` as ``func`` in setup.

======  ================  ================  ==============  ==============
Corner  Setup func        Setup shift       Hold            SRAM hold
        before, after     before, after     before, after   before, after
======  ================  ================  ==============  ==============
SS      +45.1, +45.1      +443.1, +442.5    +39.3, +14.4    +93.2, +76.3
TT      +169.6, +176.9    +592.0, +591.4    +23.2, +8.9     +59.1, +44.7
FF      +229.9, +235.1    +673.2, +672.5    +11.0, +5.0     +31.0, +25.1
======  ================  ================  ==============  ==============

A scratch run of the check alone on the stage's database, with its final
margin tightened to 6 ps (``FLOW_CHECK_HOLD_MARGIN=6``, round 4), stopped
with exit status 1 and kept the database as ``6_recover_missed.odb``:

::

   recover: margin missed: hold func FF 5.045974 below 6
   recover: margin missed: hold shift FF 5.045974 below 6
   recover: margin missed: hold capture FF 5.045974 below 6
   recover: 3 missed margins are not listed in tb/pending

4. Before and after
===================

The table below sets sign-off's figures of release 1.2 in run 033 against
those of release 1.1 and of run 030. The functional and shift figures of
release 1.1 are run 027's and its capture figures run 028's, as given in
run 030's record. Slack is in ps; hold is the worst of the three modes,
which read alike.

=================================  ================  ================  ================
Figure                             Release 1.1       Run 030           Run 033
=================================  ================  ================  ================
Setup func SS, TT, FF              +55.1 +162.9      +55.2 +167.6      +55.2 +167.6
                                   +222.7            +226.7            +226.3
Setup shift SS, TT, FF             +459.5 +603.4     +458.5 +602.4     +458.6 +602.6
                                   +681.9            +681.1            +681.2
Setup capture SS, TT, FF           as func           as func           as func
Hold SS                            +39.0             +14.0             +14.2
Hold TT                            +22.9             +8.4              +8.6
Hold FF                            +13.2             +2.2              +2.6
IR drop VDD, VSS                   1.59%, 1.74%      1.59%, 1.74%      1.59%, 1.74%
Power (workload of release 1.1)    130.99 mW         129.43 mW         129.27 mW
Cell area                          17,136 um2        15,504 um2        15,414 um2
Placed cells (no fill or tap)      118,604           98,434            97,399
Synthesized cells (netlist)        76,803            76,803            76,803
Hold buffers of the repair lists   33,199            13,029            11,958, and 36
                                                                       put back
Hold buffers sized up by hold      1,167             161               186 (750 sized
repair, kept at that size                                              back, 231
                                                                       removed)
Core skew SS, TT, FF               21.5 21.0 20.5    21.7 21.1 20.6    21.2 20.8 20.3
Port registers from their mean,    10.1              10.1              10.1
worst corner
Utilization of the L               54.6%             51.4%             51.2%
=================================  ================  ================  ================

The placed cells of release 1.1 and run 030 are derived from run 033's:
sign-off's 97,399 placed cells with its 21,241 cells removed and 36 added
against release 1.1, and run 030's 20,170 removals and none added. The sign-off hold at FF binds on the same scan
path as in run 030, ``u_store_ctrl.entry[6].data[325]`` to the scan input
of ``u_compressor.u_pack.out_data[161]``, whose launch and capture clocks
part at the first level of the tree; the flow's extraction reads +5.5 ps
there (section 1).

On sign-off's extraction (``make hold-table``, ``func``; ``shift`` and
``capture`` read alike) 72 register endpoints lie between 0 and 5 ps at FF
and none below 0; the SRAM inputs' worst hold is +70.7, +39.2 and +19.7 ps
at SS, TT and FF, 5.6 ps below the flow's reading at SS and 5.4 ps at FF,
and within the 8 ps that the specification's SRAM margins hold for the
difference between the two extractions. The ports' worst hold is +23.8 ps
at FF.

Power by group (``make power-breakdown`` on run 033's sign-off output),
in mW, against release 1.1's figures of run 030's record. The power of
release 1.1's sign-off was not run again on this machine, so the table by
unit was not compared.

====================  =======  =======  ======
Group                 1.1      1.2      Change
====================  =======  =======  ======
Clock network         5.766    5.763    -0.003
Registers             14.047   14.066   +0.019
Combinational logic   12.911   11.176   -1.735
SRAM macros           50.269   50.265   -0.004
Leakage (all groups)  2.215    2.194    -0.021
Sign-off's figure     130.993  129.271  -1.722
====================  =======  =======  ======

The hold buffers still present draw 1.22 mW, against 2.98 mW in release
1.1 and 1.42 mW in run 030.

5. Frozen check and goals
=========================

The frozen check compared the layout with release 1.1's DEF and passed 10
of 10 items: ports, pins, pin order, outline, placement (21,241 removals
allowed by the ``hold*`` exception, no cell moved), clock tree, ``logic``,
and M8 and M9 unchanged (C6). Sign-off's equivalence with release 1.1's
synthesis and its rtl check passed, and both proofs of ``make equiv-eco2``
found the netlist equivalent to release 1.1's synthesis and to its patched
RTL. The table below sets the ECO's figures against the goals of the
estimate (run 029).

=================  ==============  =================  ========  ========
Figure             Estimate        Goal               Run 030   Run 033
=================  ==============  =================  ========  ========
``cells_removed``  20,000          at least 18,000    20,170    21,241
``cells_added``    0 to 100        at most 200        0         36
``cells_resized``  600 to 1,200    at most 1,400      656       750
``cells_moved``    0               at most 20         0         0
``nets_rerouted``  about 22,000    at most 27,000     39,634    41,545
``cell_area_um2``  about 15,550    at most 15,736     15,504    15,414
``power_mw``       129.3 to 129.8  at most 130.0      129.43    129.27
=================  ==============  =================  ========  ========

``make rerouted-nets`` (``eco/rerouted_nets.py``) compares the netlists of
release 1.1 and 1.2 and counts the nets that the removals change. Each
removed buffer deletes one net, and each run of removed buffers that follow
one another on a path changes one more, the net that now drives the run's
loads:

==========================================  =======
Hold buffers at the start (``hold*``)       33,834
Chains of hold buffers on one path          19,161
Removed hold buffers, nets deleted          21,241
Runs of removed buffers, nets joined        19,368
Nets changed by removals                    40,609
Runs of one buffer                          17,610
Runs of two or more, and their buffers      1,758 holding 3,631
Most removals within 27,000 nets            14,436
==========================================  =======

The rest of sign-off's 41,545 are the nets of the 750 cells sized back and
of the 36 buffers put back. At the specification's margins almost every
chain's slack leaves room for one buffer's delay, so removals stand alone:
with the runs of two or more as found, each further removal costs two nets,
and at most 14,436 of this run's removals fit within 27,000 nets. Record
035 bounds every other choice of removals from release 1.1's slack and
stage delays, at 14,718. The goal on nets cannot be met together with that
of at least 18,000 removals. Both
goals are kept as written before the first run, and the miss is listed in
``tb/pending``, whose row now gives this run's figure and bound. Sign-off
of release 1.2 therefore ends ``SIGNOFF OPEN``, and the release bars, which
allow no open item, cannot be met until the goals are settled.

6. Project checks
=================

The project's checks on ``build/eco2/flow`` all passed: product rules 3 of
3, scan shift 18 of 18 (21,014 flip-flops on 17 chains, chain 2 1,307
long), the four-state reset check 9 of 9, skew 6 of 6 (core 21.2, 20.8 and
20.3 ps at SS, TT and FF against 80; port registers 8.6, 9.7 and 10.1 ps
from their mean against 25), Vt mix (no SLVT, against 32%) and the
floorplan check 7 of 7 (51.2% of the L, against 60%). Sign-off's mutant
check passed with the one known survivor (survivor 17, the store line's
format bit in ``select_store_upper``), and its DRC check with no judged
marker.

7. Not checked and open
=======================

* The nets goal stays missed (section 5).
* The flow's extraction and sign-off's still differ by up to about 3 ps on
  clock branches that launch and capture do not share: the recovery held
  5.0 ps at FF on the flow's extraction, where sign-off reads +2.6 ps. The
  specification defines the margin on the flow's extraction.
* The 477 hold buffers on a net of a port were not tried, and 186 hold
  buffers that a hold step sized up keep their size, which their checks
  asked for.
* The 1 ps guard on a removal's predicted slack rests on run 029's 600
  removals; in this run 5 removals failed their check in the edit and 31
  endpoints needed a buffer back after routing.
* The run on the new machine did not repeat run 027's power of release 1.1,
  so the power change by unit was not measured again.
