.. ===========================================================================
.. 013_signoff.rst : whole sign-off run from a clean checkout
.. ===========================================================================

====================================
Run 013: sign-off from a clean clone
====================================

Run 013 is ``make signoff`` at eight threads in a fresh clone of commit
569e030, with an empty build folder. It rebuilt synthesis, floorplan,
placement, clock tree, routing and the GDS, and wrote the same routed
netlist as run 012, byte for byte. The bench then held 12 runs and
``signoff/pending`` only the cell count of the plan.

The run ended SIGNOFF PASS with 28 checks passed and 4,726 s in all. The
record check wrote its 16 figures to ``runs/signoff.csv`` and compared none,
since the run recorded them. The file came out equal to the one of run 012.
The lines of the run and of the project's checks are kept in
``runs/013_signoff_excerpt.txt``.

The table below gives the figures of the run.

================================  ===========================================
Figure                            Run 013
================================  ===========================================
Setup, func, SS                   +55.4 ps (``cache_fill_ready`` to the fill
                                  credit register)
Hold, FF                          +3.5 ps (store write data to an SRAM input)
Power, workload at TT             129.1 mW
IR drop                           VDD 1.58%, VSS 1.72%
DRC                               no marker in the judged rules
Bench                             12 runs, 2.0 cycles a line both ways, hit
                                  latency 8
Core skew, extracted              17.1 ps (SS), 14.2 ps (TT), 14.4 ps (FF)
Port registers from their mean    7.4 ps at SS, TT and FF
Utilization of the L              48.6%
Scan shift                        17 chains, 21,013 flip-flops, all pass
Four-state reset run              9 control outputs known from edge 4
SLVT share                        0%
Product rules                     0 violations of each of the three
================================  ===========================================

The sign-off's DRC runs the deck on 146 of the die's 729 windows, drawn by
its seed, and does not judge 13 rules that stock blocks break as well. LVS
traces metal to the cells' pins, since the kit has no LVS deck. The SRAMs
rest on their typical-only timing view, so paths through them, power and
IR drop are estimates.
