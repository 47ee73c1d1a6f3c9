.. ===========================================================================
.. 030_eco2_signoff.rst : hold buffer recovery and sign-off of release 1.2
.. ===========================================================================

===================================================
Run 030: hold buffer recovery and its sign-off
===================================================

Run 030 built release 1.2 at eight threads from commit 936fe4d (``make
eco2 eco2-spef eco2-gds``) on the rebuilt release 1.1 database, and signed
it off with ``make signoff THREADS=10``, which ran sign-off with
``signoff/meknes_lce_eco2.toml`` and ``--record`` and then the project's
checks on ``build/eco2/flow``. Sign-off ended ``SIGNOFF FAIL`` on one item,
the ECO's ``nets_rerouted`` goal (section 4). Every other check passed, 28
in all, and so did every project check. The report lines are in
``runs/030_eco2_signoff_excerpt.txt``.

1. The recovery stage
=====================

``flow/recover.tcl`` took 11 minutes. It timed ``func``, ``shift`` and
``capture`` at SS, TT and FF in one session on the router's extraction of
release 1.1, tried the 33,199 hold buffers of the repair lists in their
order and removed 20,170 of them. It kept 10,690 whose hold slack less
their own stage delay was within 1 ps of the margin, 1,859 on SRAM input
paths and 477 on a net of a port. No removal failed its check after the
edit, so no buffer was put back. Of the 817 hold buffers that a hold step
had sized up and that were still there, 656 were sized back and 161 kept.
The router routed the joined nets and the 1,299 nets of the resized cells
with no violation, and the stage's final check ended with every margin
met. Its electrical reports of SS, TT and FF list no slew, capacitance or
fanout violation (C4).

The table below gives the stage's own reports before and after, in ps on
the router's extraction, where the specification's margins apply (5 ps of
hold at every endpoint and 10 ps of setup at SS). ``shift`` reads as
``func`` in hold, and ``capture`` as ``func`` in both.

======  ==============  ==============  ===========  ===========
Corner  Setup func      Setup shift     Hold, every  Hold, every
        before, after   before, after   mode before  mode after
======  ==============  ==============  ===========  ===========
SS      +45.1, +45.1    +443.1, +442.3  +39.3        +14.8
TT      +169.6, +176.9  +592.0, +591.4  +23.2        +9.1
FF      +229.9, +235.0  +673.2, +672.7  +14.2        +5.0
======  ==============  ==============  ===========  ===========

Built again inside ``make signoff`` at ten threads after commit b5778f6,
whose only change to the stage is a margin that a scratch run may set, the
stage wrote the same netlist and DEF (sha256 26df52c8... of
``6_final.v``, 9292595d... of ``6_final.def``).

2. The stage's margin check and put-back
========================================

Two scratch runs of the stage on the same database, limited to its first
1,000 removals and 1,000 resized cells (``FLOW_RECOVER_LIMIT``), at four
threads and into scratch folders, showed the two safeguards acting. With
the final check tightened to 6 ps (``FLOW_CHECK_HOLD_MARGIN=6``) the stage
stopped with exit status 1 and kept its database as
``6_recover_missed.odb``:

::

   recover after:
   recover: margin missed: hold func FF 5.102752 below 6
   recover: margin missed: hold shift FF 5.102752 below 6
   recover: margin missed: hold capture FF 5.102752 below 6
   recover: 3 missed margins are not listed in tb/pending

With the put-back rounds tightened to 5.5 ps instead
(``FLOW_PUT_BACK_MARGIN=5.5``), the first round found 11 endpoints below
it, put a BUFx2 back in front of each, routed them and extracted again;
the next reading found none, and the worst hold at FF rose from 5.1 to
5.6 ps.

3. Before and after
===================

The table below sets sign-off's figures of release 1.2 (run 030) against
those of release 1.1. The functional and shift figures of release 1.1 are
run 027's, and its capture figures those of run 028, which timed the
capture mode on the same database. Slack is in ps.

=================================  =================  =================
Figure                             Release 1.1        Release 1.2
=================================  =================  =================
Setup func SS, TT, FF              +55.1 +162.9       +55.2 +167.6
                                   +222.7             +226.7
Setup shift SS, TT, FF             +459.5 +603.4      +458.5 +602.4
                                   +681.9             +681.1
Setup capture SS, TT, FF           +55.1 +162.9       +55.2 +167.6
                                   +222.7             +226.7
Hold func, shift and capture SS    +39.0              +14.0
Hold func, shift and capture TT    +22.9              +8.4
Hold func, shift and capture FF    +13.2              +2.2
IR drop VDD, VSS                   1.59%, 1.74%       1.59%, 1.74%
Power (workload of release 1.1)    130.99 mW          129.43 mW
Cell area                          17,136 um2         15,504 um2
Synthesized cells (netlist)        76,803             76,803
Hold buffers                       33,199             13,029
Hold buffers sized up by hold      1,167              161 (656 sized
repair                                                back, 350 removed)
Core skew SS, TT, FF               21.5 21.0 20.5 ps  21.7 21.1 20.6 ps
Utilization of the L               54.6%              51.4%
=================================  =================  =================

Hold at FF now binds on a scan path between units whose launch and capture
clocks part at the first level of the tree
(``u_store_ctrl.entry[6].data[325]`` to the ``SI`` of
``u_compressor.u_pack.out_data[161]``): +2.2 ps in sign-off against the
stage's +5.0 ps. Sign-off extracts with OpenRCX and the stage with the
router's extractor, and on unshared clock branches the two part by up to
about 3 ps (run 028, section 4). The specification's margins are defined
on the flow's extraction, and every sign-off hold slack stays positive.

Run 033 later found that explanation incomplete. The stage read its final
extraction under the name of its first, which its timing scenes never saw,
so its +5.0 ps rested on the parasitics read before the edit. A fresh
session on the same final extraction reads +2.2 ps at FF, so the recovery
of this run missed the 5 ps margin at FF on the flow's extraction. That
+2.2 ps lies at another endpoint than sign-off's +2.2 ps, and the two
extractions still differ: at sign-off's worst endpoint
(``u_compressor.u_pack.out_data[161]`` scan input) the fresh session reads
+5.1 ps (run 033, section 1).

The power table of run 027 against run 030 (``make power-breakdown``)
gives the change by group, in mW. All of it is in the combinational logic,
where the hold buffers are: their power fell from 2.98 to 1.42 mW.

====================  =======  =======  ======
Group                 1.1      1.2      Change
====================  =======  =======  ======
Clock network         5.766    5.765    -0.001
Registers             14.047   14.065   +0.018
Combinational logic   12.911   11.339   -1.571
SRAM macros           50.269   50.265   -0.004
Leakage (all groups)  2.215    2.195    -0.020
Sign-off's figure     130.993  129.434  -1.558
====================  =======  =======  ======

By unit, the decompressor fell by 0.44 mW, the store controller by 0.31,
the compressor by 0.29, the eviction input by 0.20, the drain by 0.16 and
the return input by 0.12 mW; the rest moved by 0.01 mW or less.

4. Frozen check and goals
=========================

The frozen check compared the layout with release 1.1's DEF and passed 10
of 10 items: ports, pins, pin order, outline, placement (the removals
allowed by the ``hold*`` exception), clock tree, ``logic``, and the M8 and
M9 layers unchanged, and no listed exception without a change. With
``logic`` kept, the netlists differ only in buffers and sizes (C6).
Sign-off's equivalence with release 1.1's synthesis and RTL passed, both
proofs of ``make equiv-eco2`` found the netlist equivalent to release
1.1's synthesis and to its patched RTL, and the scan shift check shifted
every chain of the new netlist (section 5). The table
below sets the ECO's figures against the goals of the estimate (run 029).

=================  ==============  =================  ========
Figure             Estimate        Goal               Measured
=================  ==============  =================  ========
``cells_removed``  20,000          at least 18,000    20,170
``cells_added``    0 to 100        at most 200        0
``cells_resized``  600 to 1,200    at most 1,400      656
``cells_moved``    0               at most 20         0
``nets_rerouted``  about 22,000    at most 27,000     39,634
``cell_area_um2``  about 15,550    at most 15,736     15,504
``power_mw``       129.3 to 129.8  at most 130.0      129.43
=================  ==============  =================  ========

The estimate of the nets routed again was wrong. It counted one net for
each removal, the net that the removal joins. Sign-off counts two, since
the removed buffer's output net goes as well, and two for each resized
cell, which gives 2 x 20,170 + 1,299 less the nets shared by adjacent
edits. At 18,000 removals, the low end of the estimate, at least 36,000
nets change, so the goal of 27,000 cannot be met together with the goal on
removals. The goal is kept as written before the run, and the miss is
listed in ``tb/pending`` with its figure and cause. Sign-off therefore
ends ``SIGNOFF OPEN`` on this database, and the release bars, which allow
no open item, are not met.

5. Project checks
=================

The project's checks on ``build/eco2/flow`` all passed: product rules 3 of
3 (no shape on a reserved track, padding beside every five-pin cell, clock
trunks on M6 and M7 only), scan shift 18 of 18 (21,014 flip-flops on 17
chains, chain 2 1,307 long), the four-state reset check 9 of 9, skew 6 of
6 (core 21.7, 21.1 and 20.6 ps at SS, TT and FF against 80; port
registers 8.6, 9.7 and 10.1 ps from their mean against 25), Vt mix (no
SLVT, against 32%) and the floorplan check 7 of 7 (51.4% of the L,
against 60%).

6. Not checked and open
=======================

* The 1,859 hold buffers on SRAM input paths were left as they are. Run
  028 later traced the difference between the two extractions there, so a
  later recovery could take them with margins read on sign-off's
  extraction.
* The 477 hold buffers on a net of a port were not tried, and the 135 port
  and repair buffers that a hold step resized keep their size.
* The put-back rounds never acted in the release stage; they were seen
  acting only in the scratch run of section 2.
* The estimate of the removal's hold effect (1 ps guard) rests on 600
  removals of run 029; in this run no removal failed its check.
