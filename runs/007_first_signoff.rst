.. ===========================================================================
.. 007_first_signoff.rst : first whole sign-off run and what it showed
.. ===========================================================================

=====================================
Run 007: first whole sign-off run
=====================================

Run 007 built the frozen RTL (``DICT_ENTRIES`` = 4) through routing and the
GDS merge, and ran ``signoff run signoff/meknes_lce.toml`` once in both modes
at SS, TT and FF. The run was stopped after the DRC check, before the
clock, constraint and exception checks of the timing group had reported,
to start run 008 with the fixes below. Its checks ended as follows:

==================  ======  =================================================
Check               Result  Finding
==================  ======  =================================================
lock, size          pass
design, bench       pass    all ten runs; 2.0 and 2.0 cycles per line, hit
                            latency 8
coverage, mutants   pass    four survivors (listed below)
structure, grid     pass
placement, macros   pass
routing, lvs        pass    LVS by metal trace, since the kit has no deck
crossings           fail    693 unlisted crossings: resets and the register
                            handshake
electrical          fail    38 hold buffers over the 0.32 ns slew limit; 46
                            ports meet logic with no buffer
slack               fail    hold at SS and FF on mc_return_data inputs,
                            worst -2.6 ps; setup met in every mode
equiv, rtl          fail    16 SRAM clock pins differ from the netlist
gatesim             fail    every final-netlist run; synthesis netlist passes
power, ir           error   the workload fails on the final netlist
drc                 fail    528 markers of V7.M7.EN.1
antenna             n/a     the kit has no antenna rules
==================  ======  =================================================

Cause and fix, one line each:

* The SRAM clock pins had been moved onto the nearest register leaf of the
  tree, and that leaf was behind a clock gate, so the SRAMs stopped with the
  gate. This explains the equiv, rtl, gatesim, power and ir results. Run 008
  keeps the SRAM clock pins on the core clock for the tree builder.
* Ports met logic directly. Run 008 buffers every port after the chains are
  joined.
* Hold buffers drove long wires. Run 008 repairs slew after hold repair and
  raises the hold margin to 20 ps.
* The crossings were not listed. The configuration now lists the two reset
  synchronizers, the handshake synchronizers and the qualified address,
  data and response words.
* The power grid's M5 to M8 stacks kept their M7 landing to the minimum
  width, which leaves no V7 enclosure on its sides. Run 009 keeps only the
  M6 landing at the minimum width.

Mutant survivors of this run, each a bit stuck in the RTL as read for
mutation: the pending-bit clear of one directory slot, the ``idle`` term of
the eviction input that feeds the empty status, the credit test of the
eviction input, and the format-1 upper-sector select of the decompressor.
The last cannot show at the ports, since a format-1 row's upper sector is
written as zero; the others call for directed tests.
