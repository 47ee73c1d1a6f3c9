.. ===========================================================================
.. 039_grade_trials.rst : trial syntheses and placements of the 9600 grade
.. ===========================================================================

==================================================
Run 039: trial syntheses of the 9600 speed grade
==================================================

The 9600 grade closes release 1.1's function at a core period of 833.3 ps
on release 1.2's outline, pins, macros and power grid. Before any change to
the layout steps, two syntheses at 833.3 ps were placed on the frozen
floorplan with the released placement step, which repairs slew and load but
not setup. Trial A synthesized with LVT alone, the released library set.
Trial B let synthesis choose SLVT as well, and let the placement step keep
and choose it. Both ran at four threads on commit 0584ac3 with the flow
scripts of commit 4f63bbf, which differ from it only in steps that a grade
with SLVT by slack turns on, and in the SLVT scan twins that trial B
needs:

::

   make GRADE=9600 GRADE_DIR=build/9600_lvt SLVT=none THREADS=4 place paths
   make GRADE=9600 GRADE_DIR=build/9600_slvt SYNTH_VTS="LVT SLVT" SLVT=free THREADS=4 place paths

Slack is at SS in ``func`` with ideal clocks and the placement estimate of
the wires, as in every placement row of the run table. Cells are the kit
instances of the placed netlist that have a threshold flavour, as
``checks/vt_mix.py`` counts them (6,946 tap cells and the 16 SRAMs apart).

1. Results
==========

The table below gives the two trials.

=====================  ===============  ===============
Figure                 A: LVT           B: LVT and SLVT
=====================  ===============  ===============
Synthesized cells      76,579           76,305
SLVT in synthesis      0                5,172 (6.8%)
Synthesis estimate     -114.8 ps        -128.6 ps
Placed cells           82,764           82,782
SLVT at placement      0.0%             5.9% (4,921)
WNS at placement       -39.9 ps         -11.7 ps
TNS at placement       -3,843.8 ps      -27.8 ps
Failing endpoints      251              4
=====================  ===============  ===============

The synthesis estimate is the synthesis tool's own, before placement, and
was worse with SLVT allowed. Synthesis relaxes a whole clock when one path
misses by far, so the estimate is no guide between the two. Placement put
trial B 28 ps ahead of trial A with 5.9% SLVT, about a fifth of the 25%
that the grade's plan allows.

2. Failing paths
================

``make paths`` lists every failing endpoint with its worst path, its depth
in cells and the share of wire in its delay, and counts them by the units
at either end. Trial A:

==================  ================  =====  ========  ==========  =====  ====
From                To                Ends   Worst     TNS         Depth  Wire
==================  ================  =====  ========  ==========  =====  ====
port                drain             226    -39.9     -3,573.7    9      14%
fetch unit          fetch unit        5      -27.8     -89.6       15     4%
directory           directory         14     -21.4     -75.1       24     3%
directory           fetch unit        3      -33.5     -68.4       28     2%
directory           drain             2      -34.6     -35.0       16     7%
port                decompressor      1      -1.5      -1.5        12     4%
==================  ================  =====  ========  ==========  =====  ====

Trial B:

==================  ================  =====  ========  ==========  =====  ====
From                To                Ends   Worst     TNS         Depth  Wire
==================  ================  =====  ========  ==========  =====  ====
directory           fetch unit        3      -11.7     -27.2       36     1%
directory           directory         1      -0.7      -0.7        37     1%
==================  ================  =====  ========  ==========  =====  ====

Four classes fail in trial A:

- ``mc_write_ready`` into the drain's write data registers (226 ends). The
  input enters with 470 ps of the period gone, and a buffer driving 43
  loads slows the last gate (``OA332x1``, 110 ps) before each register.
  Slew and fanout, not depth, cost the time, so sizing and buffering can
  mend it. The same port also feeds the drain's buffer clock gate, whose
  clock arrives about 150 ps before the registers' mean; that path first
  failed after the clock tree (run 040).
- The fetch's format lookup in the directory (``u_directory`` region
  compares into ``u_fetch.read_format``), the worst path of release 1.2:
  28 cells, 700 ps of cell delay and 12 ps of wire. It is a chain of
  ``AOI21``/``OAI21`` stages, so faster cells, not shorter wires, help.
- Directory state updates (``u_directory.state``), 24 cells deep, and the
  fetch unit's read-ahead from ``u_fetch.fetch_addr``, 15 cells.
- Directory drain selects into the drain's flight address, 16 cells.

Trial B leaves only the format lookup, at -11.7 ps, after synthesis put
SLVT on it and rebuilt it 36 cells deep. No class missed by more than
40 ps, and every class but the port one is logic depth with little wire,
which SLVT on the path speeds up, so no class was judged to need an RTL
change at this point. Run 040 takes the grade through a complete layout with LVT
synthesis and SLVT given by slack.

3. Notes
========

A first placement of trial B's netlist with the released dont-use list,
which bars SLVT from the layout steps, read -101.8 ps, TNS -14,808 ps and
471 failing endpoints, with 1.6% SLVT left. The slew and load repair had
resized most SLVT cells of the netlist to LVT. A grade that synthesizes
with SLVT must therefore let the layout steps keep it.

The scan swap had no twin for SLVT flip-flops at first and stopped on
trial B's netlist. The kit's ``SDFHx1`` to ``SDFHx3`` exist in SLVT, and
the flow now swaps SLVT flip-flops to them (432 in trial B).

Not run on these trials: the clock tree, routing, sign-off and the
project's checks. Their slack is the placement estimate only.
