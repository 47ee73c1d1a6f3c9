.. ===========================================================================
.. README.rst : table of the layout runs of the lane
.. ===========================================================================

=======================
Meknes-LCE layout runs
=======================

Each run below was made with ``make`` at eight threads on the committed
scripts of its day. Slack is at the slow corner (SS) unless a fast corner
(FF) is named, with the 5% derates and the uncertainties of the functional
constraints; before the clock tree, clocks are ideal. Area is the layout's
cell area with the 16 macros (11,236 um2 of them). Overflow is the global
router's count of gcell edges beyond their capacity with no free track left.
DRC is the detailed router's own count. A record of each run that decided
something stands beside this table.

===  ==========================  ===========  ========  ========  ========  ========  =====  ===========
Run  Netlist and change          Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
===  ==========================  ===========  ========  ========  ========  ========  =====  ===========
001  RTL of the first synthesis  synthesis    n/a       n/a       n/a       n/a       n/a    22,818
002  first placement, box 266    placement    -1.5      -1.5      n/a       n/a       n/a    25,010
003  first clock tree and route  routing      +32.0     0         +13.4     0         3,603  26,240
004  notch pins set back         routing      n/r       n/r       n/r       0         1,259  n/r
005  pins on tracks              routing      +35.9     0         +15.7     0         0      n/r
006  SS and FF repair, trunks    routing      +34.6     0         +10.0     0         0      26,965
007  frozen RTL, 4 entries       sign-off     +20.1     0         +10.0     0         0      27,381
008  port buffers, skew 20 ps,   routing      +26.4     0         +20.0     0         0      27,323
     SRAMs on the core clock
009  full M7 grid enclosure      sign-off     +37.0     0         +7.9      0         0      28,289
010  M5 feeds at 2.56 um         IR check     +19.7     0         +20.0     0         0      n/r
011  M7 piece at each V7 cut     routing      +22.1     0         +18.5     0         0      n/r
012  pair flip, slot free rate   sign-off     +55.4     0         +3.5      0         0      28,135
013  clean clone of run 012      sign-off     +55.4     0         +3.5      0         0      28,135
014  scattered streams in bench  sign-off     +55.4     0         +3.5      0         0      28,135
019  post-route ECO, netlist     sign-off     +55.6     0         +14.3     0         0      28,161
     of run 014                  (partial)
020  reset masks, ECO            sign-off     +55.0     0         +13.2     0         0      28,340
021  ECO slew repair             sign-off     +55.1     0         +13.2     0         0      28,359
022  release 1.0, clean clone    sign-off     +55.1     0         +13.2     0         0      28,359
     of 9514580                  (release)
026  store_raw ECO on release    sign-off     +55.1     0         +13.2     0         0      28,372
     1.0 (release 1.1)
027  release 1.1, clean clone    sign-off     +55.1     0         +13.2     0         0      28,372
     of 190e48e                  (release)
030  hold recovery on release    sign-off     +55.2     0         +2.2      0         0      26,740
     1.1 (release 1.2)
031  release 1.0, whole run      sign-off     +55.1     0         +13.2     0         0      28,359
     of its configuration
032  release 1.2, clean clone    sign-off     +55.2     0         +2.2      0         0      26,740
     of 511ee59                  (release)
033  recovery checked in fresh   sign-off     +55.2     0         +2.6      0         0      26,650
     sessions, SRAM paths taken
034  release 1.2, clean clone    sign-off     +55.2     0         +2.6      0         0      26,650
     of 82cc5dd                  (release)
036  recovery with whole runs    sign-off     +55.1     0         +3.6      0         0      26,856
     of buffers first
037  release 1.2, clean clone    sign-off     +55.1     0         +3.6      0         0      26,856
     of 5f8af23
039  9600 grade, LVT synthesis   placement    -39.9     -3,843.8  n/a       n/a       n/a    25,505
039  9600 grade, LVT and SLVT    placement    -11.7     -27.8     n/a       n/a       n/a    25,536
     synthesis
040  9600 grade, SLVT by slack   clock tree   -4.2      -4.2      +5.0      n/a       n/a    26,695
040  9600 grade, SLVT by slack   routing      +22.2     0         +6.0      0         0      26,924
041  releases 1.0 to 1.2, clean  routing      n/r       n/r       n/r       n/r       n/r    n/r
     clone of the grade branch
042  run 040, sign-off's timing  sign-off     +16.5     0         +4.5      n/r       n/r    n/r
                                 (partial)
043  run 040, LEF, power and     sign-off     n/r       n/r       n/r       n/r       n/r    n/r
     IR drop                     (partial)
044  release 1.3's path with     placement    -3.8      -3.8      n/a       n/a       n/a    25,514
     release 1.1's function
044  same, one trial route       routing      +44.0     0         +5.8      n/r       0      n/r
     (SRAM hold missed)
045  release 1.3's mends on the  bench        n/a       n/a       n/a       n/a       n/a    n/a
     bench, both functions
046  release 1.3, mended RTL     placement    -7.4      -29.6     n/a       n/a       n/a    26,485
046  same                        clock tree   +48.1     0         +4.5      n/a       n/a    27,794
046  same, post-route repair     routing      +45.1     0         +7.1 FF   n/r       0      n/r
     in two rounds
046  same, whole sign-off        sign-off     +53.3     0         +4.6 FF   n/r       0      27,813
047  release run of 1.3, clean   sign-off     +53.3     0         +4.6 FF   n/r       0      27,813
     clone of e66ed40
048  release 1.4's mends on the  bench        n/a       n/a       n/a       n/a       n/a    n/a
     bench, both functions
049  release 1.4, rate mends     placement    +2.6      0         n/a       n/a       n/a    26,526
049  same                        clock tree   +32.4     0         +5.0      n/a       n/a    27,690
049  same, post-route repair     routing      +40.1     0         +7.0 FF   n/r       0      n/r
     in one round
049  same, whole sign-off        sign-off     +50.6     0         +2.3 FF   n/r       0      27,707
050  release run of 1.4, clean   sign-off     +50.6     0         +2.3 FF   n/r       0      27,707
     clone of a711dfd
051  release 1.5's mends on the  bench        n/a       n/a       n/a       n/a       n/a    n/a
     bench, both functions
052  release 1.5, fill order     placement    -14.8     -31.9     n/a       n/a       n/a    27,848
     and drain mends
052  same                        clock tree   +43.4     0         +5.0      n/a       n/a    29,252
052  same, post-route repair     routing      +42.1     0         +6.6 FF   n/r       0      n/r
     in one round
052  same, whole sign-off        sign-off     +52.3     0         +4.0 FF   n/r       0      29,290
     (port buffer missed)
053  run 052's route with the    routing      +42.1     0         +6.3 FF   n/r       0      n/r
     port buffer put back
053  same, whole sign-off        sign-off     +52.3     0         +3.8 FF   n/r       0      29,290
054  release run of 1.5, clean   sign-off     +52.3     0         +3.8 FF   n/r       0      29,290
     clone of cdb01e1
===  ==========================  ===========  ========  ========  ========  ========  =====  ===========

Run 019 is the first run of the post-route ECO stage, on run 014's routed
database, judged by every sign-off check but the bench, coverage, mutants
and record; its slack and area are sign-off's. Records 015 to 018 are not
layout runs: 015 is the reset phase sweep of the bench and the RTL fault it
found, 016 the bench's ordering cases, 017 the hand-off views and their
read-back, and 018 the figures of the integration notes. Run 020 failed
sign-off on two slew misses of the ECO's hold buffers, and run 021, with the
ECO's slew repair, ended SIGNOFF PASS; both ran from clean checkouts, and
their slack and area are sign-off's. Run 022 is the release run of commit
9514580 (``v1.0``): sign-off with the release bars, which compared its
figures with run 021's record and found them equal, and the hand-off views
built and read back in the same clone. Record 023 is not a layout run: it
times each corner's timing model of the release against flat timing at the
ports. Record 024 traces the differences that it found and rebuilds the
models of the same database with the mended views scripts. Record 025 is
the estimate of the store_raw ECO, written before its first run. Run 026 is
that ECO on the rebuilt release 1.0 database, signed off with its own
configuration and ``--record``, and run 027 the release run of commit
190e48e (``v1.1``) from a clean clone, with the views of release 1.1 built
and read back there; the slack and area of both are sign-off's. Record 028
gives the starting figures of release 1.2 on release 1.1's database (power
by group and unit, repair cells, hold spread, the SRAM correlation and the
first timing of the capture mode), and record 029 the estimate of the hold
recovery, written before its first complete run. Run 030 is that recovery
on the rebuilt release 1.1 database, signed off with its own configuration
and ``--record``; its slack and area are sign-off's, and its hold is the
worst of the three modes. Run 031 is the whole sign-off of release 1.0's
configuration on its rebuilt database, which ended SIGNOFF PASS with the
recorded figures unchanged. Run 032 is the release run of commit 511ee59
from a clean clone: its record check found run 030's figures again, and
the release bars failed on the one open goal of the recovery. Run 033 is
the recovery with its margin check in sessions of its own and the SRAM
input paths' hold buffers as candidates, signed off with ``--record`` on
commit 1e6d6c1; its hold is the worst of the three modes, and its record
also corrects the final check of run 030. Run 034 is the release run of
commit 82cc5dd from a clean clone, with the views of release 1.2 built and
read back there: its record check found run 033's figures again, and the
release bars failed on the one open goal. Record 035 is not a layout run: it bounds
the hold buffer removals that the recovery's nets goal allows, from release
1.1's hold slack and stage delays. Run 036 is the third attempt at the
recovery, which removes whole runs of adjacent hold buffers first and
single ones only up to the removal and area goals, signed off with
``--record`` on commit 5966439; its hold is the worst of the three modes,
and its database is release 1.2's. Run 037 is the release run of commit
5f8af23 from a clean clone, with the views of release 1.2 built and read
back there: its sign-off ended open on the nets goal alone and wrote
figures equal to run 036's record. Record 038 is not a layout run either:
from run 033's sign-off it counts the setup endpoints at SS that an 833.3
ps core period fails, by unit and path class, with the worst paths' depth
and delay, and estimates that grade's power and IR drop by sign-off's
groups.

Runs 039 and 040 are the 9600 speed grade (core clock 833.3 ps), built
with ``make GRADE=9600`` into ``build/9600`` at four threads. Run 039
placed two trial syntheses with the released placement step, which does
not repair setup; its slack is at SS with ideal clocks. Run 040 is the
first complete layout with SLVT given by slack, and its routing row is the
post-route repair's reading on the flow's extraction, with hold at FF.
Neither run has been judged by sign-off. Run 041 rebuilt releases 1.0
to 1.2 in a clean clone of the grade's branch with the netlists and DEFs
of their records, and compared the stand-alone SDC of each mode at SS.
Run 042 is sign-off's timing group, its early run and the project's own
checks on run 040's databases; its slack is sign-off's, with hold at FF.
Run 043 compares the grade's LEF abstract with release 1.2's and runs
sign-off's power and IR checks alone on the grade's database.
Run 044 took release 1.1's function through release 1.3's flow at four
threads, before the mends existed. Its placement row is at SS with ideal
clocks; its routing row is the post-route repair's reading on the flow's
extraction, with hold at FF, from a database that the stage kept aside
because it missed the SRAM input hold margin at FF (+21.6 ps against 25).

Run 045 ran the bench of release 1.3 on release 1.2's function and on
release 1.3's, and is not a layout run. Run 046 laid out release 1.3 and
signed it off whole; its placement row is at SS with ideal clocks, its
routing row the post-route repair's reading on the flow's extraction, and
its sign-off row sign-off's own slack and cell area with the macros.
Run 047 repeated run 046 from a clean clone with the release bars.
Run 048 ran the bench of release 1.4 on release 1.3's function and on
release 1.4's, and is not a layout run. Run 049 laid out release 1.4 and
signed it off whole, with its rows read as run 046's. Run 050 repeated
run 049 from a clean clone with the release bars.

``runs/signoff.csv`` is generated: sign-off writes it with the figures of a
whole run made by ``make signoff``, which passes ``--record``, and it is
committed as written.

Run 012 used the RTL with the pair flip bit and the faster slot free, and
its slack and area are sign-off's (cells 16,900 um2 with the macros). Runs
013 and 014 rebuilt the same layout from clean checkouts, each ending
SIGNOFF PASS; run 014 carries the final bench.
Runs 010 and 011 are trials on run 009's flow, each with one grid change,
judged by sign-off's power and IR checks (010) and by the router (011); their
slack is the router's estimate. Run 009's slack is sign-off's, from extracted parasitics, and its area the
routed cells (17,053 um2) with the macros. Runs 007 to 009 used the frozen RTL (``DICT_ENTRIES`` = 4, 76,371 cells and
21,040 registers after synthesis). Area after run 006 is that of the clock
tree stage. Runs 002 to 006 used the first netlist (``DICT_ENTRIES`` = 8) and the RTL
before the fixes of the drain gap and the fetch ordering; run 001 also
holds the cell counts at 4 and 16 entries. Hold in runs 003 to 005 is at the
slow corner only; run 006 repairs and reports both corners. Slack after
routing is the router's estimate from global-route parasitics; sign-off
extracts its own.
