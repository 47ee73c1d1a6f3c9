.. ===========================================================================
.. 014_signoff.rst : whole sign-off run with the scattered streams
.. ===========================================================================

=========================================
Run 014: sign-off with scattered streams
=========================================

Run 014 is ``make signoff`` at eight threads in a fresh clone of commit
6396314. That commit adds strides 8 and 11 to the bench's ``rates`` run and
changes no RTL or layout script. The rebuilt routed netlist was equal to
that of runs 012 and 013, byte for byte.

The run ended SIGNOFF PASS with 28 checks passed. Every figure of sign-off
equalled run 013's, and ``runs/signoff.csv`` came out unchanged. The bench
passed 16 of 16 items with the longer ``rates`` run, and coverage and
mutants passed on it. The project's checks passed on the same layout, with
the figures of run 013. A continuous-integration run on a fresh clone of the
same commit, with an empty home folder, passed in 1,200 s beside it. The
lines of the run are kept in ``runs/014_signoff_excerpt.txt``.

The limits of run 013's record hold here too: DRC on the windows that the
deck's seed draws, LVS by metal trace, and SRAM paths, power and IR drop as
estimates on the typical-only SRAM view.
