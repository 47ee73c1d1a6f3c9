.. ===========================================================================
.. 009_signoff.rst : second whole sign-off run, on the fixed layout
.. ===========================================================================

=====================================
Runs 008 and 009: fixes and sign-off
=====================================

Run 008 took the fixes of run 007 into the flow: a buffer on every port,
slew repair after hold repair, a hold margin of 20 ps, the SRAM clock pins
left on the core clock for the tree builder, and a tree skew bound of 20 ps
in place of 50 ps. A trial of the tree alone on its placement showed why
the bound was tightened:

=============================  ===========  ===========
Figure (TT, estimated wires)   Bound 50 ps  Bound 20 ps
=============================  ===========  ===========
core-domain skew               64.0 ps      55.2 ps
port registers from the mean   31.4 ps      24.4 ps
=============================  ===========  ===========

Run 009 is run 008 with the grid's M7 landings at full enclosure, and is
the layout of the second whole sign-off run. The router reported no
violation, and the estimate after global routing was +26.4 ps of setup and
+20.0 ps of hold. Sign-off extracted its own parasitics and timed both
modes at every corner:

======  ======  ===============  ==============
Mode    Corner  Worst setup      Worst hold
======  ======  ===============  ==============
func    SS      +37.0 ps         +30.7 ps
func    TT      +158.9 ps        +16.8 ps
func    FF      +221.8 ps        +7.9 ps
shift   SS      +476.3 ps        +30.7 ps
shift   TT      +614.0 ps        +16.8 ps
shift   FF      +689.4 ps        +7.9 ps
======  ======  ===============  ==============

The whole run ended SIGNOFF FAIL, with 24 checks passed and bench,
coverage, ir, drc and record failed. Its checks:

==================  ======  =================================================
Check               Result  Finding
==================  ======  =================================================
lock, size          pass
design, structure   pass
placement, grid     pass
macros, lvs         pass    LVS by metal trace, since the kit has no deck
crossings           pass    resets, handshake and qualified words listed
equiv, rtl          pass    the final netlist against synthesis and RTL
electrical          pass    slew, capacitance and port buffers
corners, slack      pass    36 of 36 items, as the table above
gatesim             pass    20 of 20, both netlists, four starts each
power               pass    activity of the workload on the final netlist
ir                  fail    VSS 3.31% (23.2 mV) at a north-west SRAM; VDD
                            within 3%
bench, coverage     fail    read a testbench that was being extended during
                            the run; the finished bench passes both in the
                            continuous-integration run
mutants             pass    on the same bench
clocks, sdc         pass    port registers inside sign-off's 30 ps window
constrained         pass
exceptions          pass
goals               pass    2.0 and 2.0 cycles per line, hit latency 8
drc                 fail    531 markers of V7.M7.EN.1 at the grid stacks
record              error   no runs/signoff.csv yet
==================  ======  =================================================

The bench and coverage failures came from the working copy of the bench,
which gained the directed checks for the mutant survivors while the run
read it; the same checks pass in the CI run of the committed bench, with
coverage and mutants. The IR miss stands in ``signoff/pending``: the SRAMs
draw 3 mW each and reach the M8 straps only through the 0.12 um M5 feed
strips that cross them and the single-cut stacks of those strips.

The DRC markers sit at the M7 to M8 vias of the grid's stacks, which
carry no M7 enclosure of their own (``ENCLOSURE 0 0`` on M7 in the via
rule the grid generator chose). Keeping the M7 landing off the minimum
width did not change that. The grid script now adds a short M7 piece along
the free track at each of the 2,004 V7 cuts. The record check needs a row
that only a whole run with ``--record`` writes; the next whole run makes it.

Figures of the run: 76,355 synthesized cells, 17,053 um2 of cells without
fill and taps, 1.087 m of wire, 129.05 mW on the workload, setup slack
+37.0 ps and hold slack +7.9 ps. On the routed database the project's checks
read 54.4% utilization of the L's core, core-domain skew 72.6 ps, port
registers 28.2 ps from their mean (TT and FF), all 17 chains shifting,
every control output known after reset, no SLVT cell, and no violation of
the three product rules. A short excerpt of the sign-off output is in
``009_signoff_excerpt.txt``.
