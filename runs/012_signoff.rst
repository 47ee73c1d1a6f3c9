.. ===========================================================================
.. 012_signoff.rst : pair flip, slot free rate and third whole sign-off
.. ===========================================================================

============================================
Run 012: pair flip, slot free rate, sign-off
============================================

Run 012 is the first layout of the RTL with the pair flip bit and the faster
slot free (Meknes-LCE lane specification, sections 3.1 and 3.4). Both came
from testbench probes of strided streams with a fetch hit of every line, made
on the RTL of run 009 before the change. The whole-address parity put two
thirds of a stride-3 or stride-6 stream on one pair, and one-line slots were
freed at most every second cycle, so scattered evictions had no margin. The
probe figures (testbench ``workload`` with every line fetched, 2,400 lines,
seed 3) were:

=========================  ==================  ==================
Stream                     RTL of run 009      RTL of run 012
=========================  ==================  ==================
stride 1, 2, 4             2.000 to 2.003      2.000
stride 3                   2.341               2.000
stride 5                   2.148               2.000
stride 6                   2.390               2.000
stride 7                   2.235               2.000
stride 8 (scattered)       2.335               2.000
stride 11                  2.344               2.000
=========================  ==================  ==================

The figures are eviction cycles per line; fetches gave the same to within
0.01. The probes were made with a copy of the ``workload`` run that fetches
every line of a stream at one stride; the copy is not part of the bench. The
flip bit alone brought strides 3, 5 and 6 to 2.000 but left strides 7, 8 and
11 at 2.23 to 2.30. Ending the walk one cycle earlier changed nothing. The
limit was the number of slots the drain may hold taken: a one-line slot
stays taken for about 8 cycles, from its selection until its line has left
``mc_write``, so 4 slots allowed one slot every 2 cycles, exactly the rate at
which scattered evictions open them. With 8 slots taken every stride reached
2.000. The directory also tests the next oldest slot in the cycle of a free;
a trial with 8 slots and without that test also reached 2.000 on these
streams, so the depth alone carries the gain here. The ``rates`` run now
holds strides 8 and 11 as well, and a copy of the RTL with 4 slots taken
fails it at 2.28 and 2.30 cycles a line. The pipeline model was run
again with the pair taken from the slot (740,320 states, no error) and every
fault switch still gave its counterexample.

The flow ran unchanged at eight threads. Synthesis gave 76,554 cells
(76,538 by sign-off's count). Placement reached -44.0 ps of setup with
ideal clocks, on the lookup path from the fetch address through the
directory to the fetch unit's write count; the repairs after the tree met it.

==================  =========  ========  ========  ========  ====  ============
Stage               WNS (ps)   TNS (ps)  Hold      Overflow  DRC   Area (um2)
==================  =========  ========  ========  ========  ====  ============
placement           -44.0      -128.0    n/a       n/a       n/a   25,480
clock tree          +27.6      0         +3.4      n/a       n/a   27,276
routing (router)    +45.6      0         +18.8     0         0     n/a
sign-off            +55.4      0         +3.5 FF   n/a       0     28,135
==================  =========  ========  ========  ========  ====  ============

The whole sign-off run (``make signoff``, 5,030 s) passed 25 checks. It
failed design, because the bench then had 15 runs where the check allows 12,
and ir, drc and record only on rows of ``signoff/pending`` under which
nothing failed any more. Timing at each corner:

======  ======  ===============  ==============
Mode    Corner  Worst setup      Worst hold
======  ======  ===============  ==============
func    SS      +55.4 ps         +34.5 ps
func    TT      +176.4 ps        +18.3 ps
func    FF      +235.0 ps        +3.5 ps
shift   SS      +426.5 ps        +34.5 ps
shift   TT      +578.5 ps        +18.3 ps
shift   FF      +663.1 ps        +3.5 ps
======  ======  ===============  ==============

IR drop was 1.58% on VDD and 1.72% on VSS (3.31% on VSS in run 009), with
the M5 feeds at twice the density, and DRC found no marker of V7.M7.EN.1
now that each V7 cut has its M7 piece. The worst hold path, 3.5 ps at FF,
runs from the store controller's write data register to an SRAM data input.
Power was 129.1 mW on the workload at TT.

The project's checks passed on the routed database: product rules, scan
shift through all 17 chains, the four-state reset run, Vt mix (no SLVT),
floorplan and utilization (48.6% of the L), and clock skew. The skew check
had read the routed DEF with wires estimated from placement, which gave
83.6 ps of core skew and 25.3 ps of port register spread at TT, both over
their limits. That estimate prices the M6 and M7 trunks at the default
clock wire resistance, about four times their own. With the routed
database's extracted parasitics (``make spef``), the same layout reads:

========  ==============  ===========================
Corner    Core skew       Port registers from mean
========  ==============  ===========================
SS        17.1 ps         7.4 ps
TT        14.2 ps         7.4 ps
FF        14.4 ps         7.4 ps
========  ==============  ===========================

Sign-off's own port check read 9.1 ps at SS against its 46.9 ps window. A
trial on run 009's placement that priced the trunks at the default value
while the tree was built made the placement estimate pass (9.6 ps), but its
own extraction spread the port registers to 23.7 ps at SS and setup lost
22 ps, so it was not taken.

Run 013 repeats the whole sign-off from a clean checkout with the bench
grouped into 12 runs and the closed rows removed from ``signoff/pending``.
