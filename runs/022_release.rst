.. ===========================================================================
.. 022_release.rst : release 1.0 sign-off and hand-off views
.. ===========================================================================

=================================
Run 022: release 1.0 sign-off run
=================================

Run 022 is the release run of commit 9514580, tagged ``v1.0``. In a clean
clone of that commit it ran ``make route gds`` at eight threads, then
``make signoff RELEASE=1 THREADS=12``, which runs ``signoff run
signoff/meknes_lce.toml --release -j 12`` and the project's own checks.
Beside the sign-off, ``make views THREADS=3`` built the hand-off views from
the same database, and ``make views-check THREADS=4
SIGNOFF_SLACK=build/signoff/meknes_lce`` read them back against the slack of
this run. The flow took 5 minutes, sign-off 75 and the project's checks
9 more, the views 28 and their read-back 11. The final netlist has the
sha256 2e9f2d8b... of the two earlier builds of this flow, so the layout is
the one that run 021 signed off. ``runs/022_release_excerpt.txt`` holds the summary lines of the
sign-off report.

1. Verdicts
===========

Sign-off ended SIGNOFF PASS with 29 checks passed. Nothing was left
unrun, and frozen, antenna, rebuilt, levels and faults did not apply. The
release bars added the record check, which compared the run's 16 figures
with run 021's ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meknes_lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled its record, for example ``setup_slack_ns`` 0.055091
(within 0.0187), ``hold_slack_ns`` 0.013206, ``power_mw`` 129.43 and
``synth_cells`` 76541. The table below gives every check of the run.

==============================  ======  ==========================================
Check                           Result  Detail
==============================  ======  ==========================================
Sign-off, release bars          PASS    29 checks, record 18 of 18
Product rules                   pass    3 of 3, no violation of any rule
Scan shift                      pass    18 of 18, 17 chains, 21,013 flip-flops
Four-state reset                pass    9 of 9 control outputs known from edge 4
Skew                            pass    6 of 6, core 20.9 ps at SS (limit 80),
                                        port registers 10.1 ps from their
                                        mean at FF (limit 25)
Vt mix                          pass    SLVT 0.0% (limit 32%)
Floorplan and utilization       pass    7 of 7, L utilization 54.5% (limit 60%)
Hand-off views read back        pass    29 of 29
==============================  ======  ==========================================

2. Figures
==========

The table below gives the figures of the release from this run's report.
Slack is sign-off's, on its own extraction with the 5% OCV derates.

==========================  ===================================
Figure                      Value
==========================  ===================================
Setup, func SS / TT / FF    +55.1 / +162.9 / +223.6 ps
Setup, shift SS / TT / FF   +467.0 / +608.5 / +686.4 ps
Hold, both modes            +39.0 / +22.9 / +13.2 ps
IR drop                     VDD 1.59%, VSS 1.73% (limit 3%)
Power                       129.43 mW
Cell area without macros    17,123 um2
Synthesized cells           76,541
Die area                    70,873 um2
Core skew SS / TT / FF      20.9 / 20.5 / 20.1 ps
Port registers from mean    8.6 / 9.7 / 10.1 ps
==========================  ===================================

3. Hand-off views
=================

The read-back passed all 29 items. The SDC of each mode and corner, read
with the netlist and SPEF in static timing analysis, gave sign-off's worst
setup and hold to within 0.0003 ps, against the 0.1 ps bound:

.. code-block:: text

   sdc  setup func SS   pass  55.0912 ps against sign-off's 55.091 ps (difference +0.0002, bound 0.1)
   sdc  hold func FF    pass  13.2058 ps against sign-off's 13.206 ps (difference -0.0002, bound 0.1)
   sdc  setup shift SS  pass  466.9937 ps against sign-off's 466.994 ps (difference -0.0003, bound 0.1)
   29 passed, 0 failed

The GDS had one top cell on the 266.22 um box with no shape in the notch,
the router routed all 1,282 pins of the LEF abstract and two chip nets
across the reserved M6 and M7 tracks without a marker, and each corner's
Liberty model linked as one placed instance with 1,282 pins and 2,558 arcs.
The rule report counted no fault.

4. Not checked
==============

The models were compared with flat timing in a later run on these same
views (run 023), not in this one. Everything listed as open in the README
stays open, and none of it is judged by the checks above.
