.. ===========================================================================
.. 041_release_rebuild.rst : releases 1.0 to 1.2 rebuilt with the grade setting
.. ===========================================================================

======================================================
Run 041: releases 1.0 to 1.2 rebuilt beside the grade
======================================================

The 9600 grade changed the three mode SDCs (the core period became a
variable with the released 937.5 ps as its default), the Makefile, the
flow settings and the place, clock tree, route and post-route scripts.
Every change to the layout steps is set by the grade, so releases 1.0 to
1.2 must come out as released. Run 041 rebuilt them from an empty build
folder in a clean clone of the branch, at four threads:

::

   git clone -b grade REPO /var/cache/meknes_lce/gradecheck/grade
   make eco eco-synth THREADS=4          # commit 7f2c4e0, 6.5 minutes
   git pull                              # to ebf163f
   make eco2 THREADS=4                   # 18 minutes

The commits between 7f2c4e0 and ebf163f change the records, the README,
the hold table script and the synthesis stamp of a grade other than the
released one; make rebuilt nothing of releases 1.0 and 1.1 after the pull.
Two earlier attempts at the recovery stage were ended by the kernel for
want of memory while a whole sign-off ran beside them; the stage needs
about 20 GB. A first clone of commit 4f63bbf had already rebuilt releases
1.0 and 1.1 with the same digests as below.

1. Netlists and DEFs
====================

The table below gives the sha256 of each file before and after. The
before column is the build of commit d52647d that stood in the project's
cache when this work began, whose digests begin as runs 022, 027 and 034
record them (2e9f2d8b..., 5b399823..., c5f8398e... and 886cdb46...).

======================================  ================  ================
File                                    Before            After
======================================  ================  ================
1.0 ``build/synth/meknes_lce.v``        da235a2b13eb727c  da235a2b13eb727c
1.0 ``build/flow/6_final.v``            2e9f2d8b34b5b03a  2e9f2d8b34b5b03a
1.0 ``build/flow/6_final.def``          0a7e4db006696f39  0a7e4db006696f39
1.1 ``build/eco1/synth/meknes_lce.v``   ed90574a1f6f379e  ed90574a1f6f379e
1.1 ``build/eco1/flow/6_final.v``       5b3998236717e5ee  5b3998236717e5ee
1.1 ``build/eco1/flow/6_final.def``     07c63cddb632db5d  07c63cddb632db5d
1.2 ``build/eco2/flow/6_final.v``       c5f8398e2c21326d  c5f8398e2c21326d
1.2 ``build/eco2/flow/6_final.def``     886cdb4668de9fea  886cdb4668de9fea
======================================  ================  ================

Each pair agrees in all 64 digits; the table gives the first 16. The
recovery stage also printed the figures of run 033 again: 21,236 hold
buffers removed of 21,241 tried, 30 endpoints put back in the first round
and one in the second.

2. Stand-alone SDC
==================

``make views`` takes about 35 minutes at four threads, so the SDC that its
SDC step writes was compared for one corner, SS, in each mode instead. On
the rebuilt release 1.2 DEF, ``flow/views_spef.tcl`` extracted the SS
parasitics once, and ``flow/views_sdc.tcl`` wrote each mode's SDC twice,
once from the constraints of commit d52647d and once from the branch's,
with the views step's libraries:

=====================================  ================  ================
File                                   d52647d           Branch
=====================================  ================  ================
``meknes_lce.func.SS.sdc``             2a4b4c05c849e9e9  2a4b4c05c849e9e9
``meknes_lce.shift.SS.sdc``            7d90324a5b34c372  7d90324a5b34c372
``meknes_lce.capture.SS.sdc``          9e1b9be61b47d8bb  9e1b9be61b47d8bb
=====================================  ================  ================

As a check that the comparison sees a change, the same step on the
grade's SDC followed by ``func.sdc`` wrote a file that differs in the
clock period, the reset ports' and the two handshake bounds (833.3 against
937.5 ps) and the 32 budgets of the core scan pins (417 against 469 ps),
and in no other line.

3. Not run
==========

The TT and FF SDCs, the timing models, LEF and GDS of the views, and
sign-off of the releases were not run. The released configurations now
take their ``func`` and ``shift`` modes from ``signoff/modes.toml`` with
the same SDC files; ``signoff validate`` reads all three as valid, and no
sign-off run of a released configuration was made after that change.
