.. ===========================================================================
.. 026_eco1_signoff.rst : the store_raw ECO and its sign-off
.. ===========================================================================

===========================================
Run 026: the store_raw ECO and its sign-off
===========================================

Release 1.1 adds the ``CODING`` register (Meknes-LCE specification,
section 10) to the routed database of release 1.0 by an ECO. Run 026 is
``make signoff THREADS=12`` on commit 37063d5: it rebuilt the release 1.0
database from the frozen scripts, applied the ECO (``make eco``), signed the
result off with ``signoff/meknes_lce_eco1.toml`` and ``--record``, and ran
the project's checks on it.

1. The ECO
==========

The edit (``flow/eco_store_raw.tcl``) runs inside the post-route repair
stage, after the release database is read and its wires extracted. It
gates the D input of each of the 102 length-scan stage registers with
``store_raw`` and adds the ``CODING`` flip-flop with its logic, 117 cells
(run 025). The flip-flop was chained ahead of
``u_regfile.req_rdata[7]``, on that register's clock net. The stage log
reads:

::

   eco edit: 117 cells added, store_raw chained ahead of u_regfile.req_rdata\[7\]$_DFFE_PP_
   eco repairs: setup 1, hold 0
   [INFO RSZ-0094] Found 64 endpoints with setup violations.
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   30.307 | ...
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   eco: 120 cells new or changed, 266 nets to route again
   eco: every margin met

Before its wires were routed, the new ``store_raw`` net read 64 head
registers short of their setup margin, and one resize of the new logic
mended them. Hold met its margins after the edit, so the hold repair did
not run. In the release stage it padded 172 endpoints that already met
theirs, which the first ECO run showed (130 buffers on paths the change
does not touch), and the stage now runs each repair only where a margin is
missed. The release database still rebuilds to the same netlist (sha256
2e9f2d8b... of ``6_final.v``, as in run 022). The stage took 1 min 23 s at
eight threads with the release stage, and the detailed router found no
violation.

The table below gives the stage's own reading of its margins on the
release database and after the ECO.

===============================  =======  =========
Margin (flow's extraction)       Before   After ECO
===============================  =======  =========
Setup at SS (10 ps)              +45.2    +45.1
Hold at SS, TT, FF (5 ps)        +39.3,   +39.3,
                                 +23.2,   +23.2,
                                 +14.2    +14.2
SRAM input hold at FF (25 ps)    +31.0    +31.0
===============================  =======  =========

Equivalence (``make equiv-eco``) proved the ECO's netlist equal to the
patched synthesis, register by register, and to the patched RTL. A copy of
the edit with a wrong raw value for ``out_l4`` (0x06 for 0x07) was found
NOT-EQUIVALENT against the patched synthesis.

2. Missed margins
=================

The repair stage used to print "margin missed" and write the database
anyway. It now keeps such a database as ``6_eco_missed.odb`` and exits with
an error unless ``signoff/pending`` lists the item under ``repair:ITEM``. A
scratch copy of the stage, with the setup margin raised to 60 ps before the
final check only, was run on the release database. It stopped with
``eco: margin missed: setup SS 45.156127 below 60`` and ``eco: 1 missed
margins are not listed in signoff/pending``, exit status 1. With a pending
row ``repair:setup_SS`` in the copy it printed the miss as listed, passed,
and wrote the same netlist as the release. A first scratch attempt that
raised the margin for the repair as well stopped earlier, on the padding
check of the legalizer after the heavier repair (three cells); that path
is not taken by the committed margins.

3. Sign-off
===========

Sign-off ended ``SIGNOFF PASS meknes_lce_eco1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` after 65 minutes at ``-j 12``
(the whole target took 74 minutes), and wrote the configuration's 16
figures to ``runs/signoff.csv`` under its own name. The lines that matter
are in ``runs/026_eco1_signoff_excerpt.txt``. The bench check passed 16 of
16 items on the patched copy, the mutants check left only the survivor of
release 1.0 (number 17, in ``lce_decompressor``), and equivalence with the
patched synthesis (``equiv``) and the patched RTL (``rtl``) passed.

The frozen check compared the ECO'd layout with the rebuilt release 1.0
database. Ports, pins, pin order, outline, placement, the clock tree and the
M8 and M9 layers showed no change but the one that the configuration lists,
the new flip-flop as a sink of a ``core_clk`` leaf net. Its figures against
the goals set from the estimate (run 025) are given in the table below.

=================  ========  ====  ========
Figure             Estimate  Goal  Measured
=================  ========  ====  ========
``cells_added``    116       150   120
``cells_removed``  0         0     0
``cells_moved``    0         10    0
``nets_rerouted``  266       340   274
=================  ========  ====  ========

The project's checks on the ECO'd database passed: product rules 3 of 3,
scan shift 18 of 18 (21,014 flip-flops, chain 2 now 1,307 long and
inverted), the four-state reset check 9 of 9 on the patched RTL, skew 6 of
6, Vt mix (no SLVT) and the floorplan check 7 of 7.

4. Against release 1.0
======================

The table below sets the sign-off figures of the ECO'd design against run
022, the release run of 1.0.

==============================  ===============  ===============
Figure                          Run 022 (1.0)    Run 026 (1.1)
==============================  ===============  ===============
Setup, func, SS / TT / FF       +55.1 / +162.9   +55.1 / +162.9
                                / +223.6 ps      / +222.7 ps
Setup, shift, SS / TT / FF      +467.0 / +608.5  +459.5 / +603.4
                                / +686.4 ps      / +681.9 ps
Hold, both modes, SS / TT / FF  +39.0 / +22.9    +39.0 / +22.9
                                / +13.2 ps       / +13.2 ps
IR drop, VDD / VSS              1.59% / 1.73%    1.59% / 1.74%
Power at TT                     129.43 mW        130.99 mW
Workload simulated              3,457.5 ns       6,567.5 ns
Synthesized cells               76,541           76,803
Cell area without macros        17,123 um2       17,136 um2
Registers                       21,013           21,014
Wire length                     1,097,394 um     1,098,266 um
Core skew, worst corner         20.9 ps          21.5 ps (SS)
Port registers from their mean  10.1 ps          10.1 ps (FF)
Utilization of the L            54.5%            54.6%
DRC, router violations          clean, 0         clean, 0
==============================  ===============  ===============

Setup in shift mode lost up to 7.5 ps on the paths from
``u_ring_node.access_addr[5]``, whose output now also drives the decode of
index 11, into ``u_regfile.req_rdata[12]`` at SS and the new read path of
``u_regfile.req_rdata[0]`` at TT and FF. Shift mode times these paths
between the two clocks at the shift period. Functional setup and every hold figure
moved by less than 1 ps. Power is taken on the ``workload`` entry, which in
the patched bench also runs the stream with ``store_raw`` set, so it covers
a workload almost twice as long and is not the same measurement as run
022's. The synthesized count is that of the patched synthesis, which
sign-off reads as the design's netlist; the layout itself holds the release
netlist and the ECO's 120 cells.

Not run here: the hand-off views of release 1.1, which the release run
builds and reads back, and ``make signoff-1.0``, whose configuration was
only run with ``--only lock,design`` after it moved its shared part to
``signoff/lane.toml``.
