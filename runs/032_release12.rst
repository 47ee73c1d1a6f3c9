.. ===========================================================================
.. 032_release12.rst : release run of 1.2 and its views
.. ===========================================================================

====================================
Run 032: release 1.2 and its views
====================================

Run 032 cloned commit 511ee59 into a fresh folder with an empty build
folder and ran, in order:

::

   make eco2 eco2-gds eco2-spef eco-synth THREADS=8
   make views THREADS=2
   make signoff RELEASE=1 THREADS=10
   make views-check THREADS=4 SIGNOFF_SLACK=RUN030

where ``RUN030`` is run 030's sign-off folder. The layout was built at
eight threads and took 26 minutes from synthesis to the recovered
database with its GDS and SPEF, beside other runs. It
rebuilt release 1.0 and 1.1 with the netlists of runs 026 and 027
(sha256 2e9f2d8b... and 5b399823...), and release 1.2 with the netlist and
DEF of run 030 (26df52c8... and 9292595d...). The recovery removed the same
20,170 hold buffers and sized back the same 656.

1. Sign-off
===========

Sign-off applied the release bars and ended ``SIGNOFF FAIL
meknes_lce_eco2: 28 passed; failed: goals`` after 72 minutes. The one
failed item is the goal on the nets routed again, 39,634 against 27,000,
which ``tb/pending`` lists as open; the release bars allow no open item,
so release 1.2 is not signed off and not tagged. Every other check passed
as in run 030: the frozen check with ``logic`` 10 of 10, equivalence,
the bench, gate simulation, the mutants (survivor 17 only), DRC and LVS,
routing, power (129.43 mW) and IR drop, and timing in all three modes
(setup +55.2 ps at SS, hold +2.2 ps at FF). The record check found all 18
items equal to run 030's rows in ``runs/signoff.csv``. The lock check was
not applicable in the clone, which has no locked files beside it; ``signoff
lock`` passes in the project. The report lines are in
``runs/032_release12_excerpt.txt``.

The project's checks then ran on the recovered database in the same clone
and all passed: product rules 3 of 3, scan shift 18 of 18 (21,014
flip-flops on 17 chains), the four-state reset check 9 of 9, skew 6 of 6
(core 21.7, 21.1 and 20.6 ps at SS, TT and FF; port registers 8.6, 9.7 and
10.1 ps from their mean), Vt mix (no SLVT) and the floorplan check 7 of 7
(51.4% of the L). The whole target took 80 minutes and ended with exit
status 1, from sign-off's verdict.

2. Views
========

``make views`` took 40 minutes at two threads beside the other runs, and
``make views-check`` 24 minutes at four threads. The check read the views
back against run 030's sign-off report, which was made from the same DEF
and constraints (the check compares their digests), because this run's
own report was not yet written. It passed 38 of 41 items and missed the
three model items, as listed. The SDC with the netlist and SPEF
reproduced sign-off's worst setup and hold of every mode and corner to
within 0.0004 ps; the capture lines read:

::

   sdc        setup capture SS   pass  55.1650 ps against sign-off's 55.165 ps (difference +0.0000, bound 0.1)
   sdc        hold capture SS    pass  14.0052 ps against sign-off's 14.005 ps (difference +0.0002, bound 0.1)
   sdc        setup capture TT   pass  167.5798 ps against sign-off's 167.580 ps (difference -0.0002, bound 0.1)
   sdc        hold capture TT    pass  8.4398 ps against sign-off's 8.440 ps (difference -0.0002, bound 0.1)
   sdc        setup capture FF   pass  226.6841 ps against sign-off's 226.684 ps (difference +0.0001, bound 0.1)
   sdc        hold capture FF    pass  2.2373 ps against sign-off's 2.237 ps (difference +0.0003, bound 0.1)

The model items missed as in release 1.1: the models are optimistic only
at ``core_rst_n`` (+214.6, +156.1 and +122.5 ps at SS, TT and FF, flat
875.313 ps at SS), which the integration notes' bound of 875 ps covers,
and pessimistic elsewhere by up to 6.7 ps at the hold of input ports. The
LEF is the same file as releases 1.0 and 1.1.
