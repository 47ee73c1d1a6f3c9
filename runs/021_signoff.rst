.. ===========================================================================
.. 021_signoff.rst : whole sign-off of the ECO layout with slew repair
.. ===========================================================================

==========================================
Run 021: whole sign-off, ECO slew repaired
==========================================

Run 021 is ``make signoff THREADS=12`` from a clean checkout of commit
9f87aae, after ``make route gds spef`` there at the default eight threads.
The commit adds the ECO's slew repair of run 020's miss. Sign-off ran its
checks on twelve cores; the layout tools ran at eight, as in every
recorded run. The final netlist equals that of a second build of the same
stage (sha256 2e9f2d8b...). Sign-off ended PASS with 28 checks
passed and wrote ``runs/signoff.csv``, which is committed as written.
``runs/021_signoff_excerpt.txt`` holds its summary lines.

1. Timing
=========

The table below gives sign-off's worst slack in each mode and corner, on its
own extraction with the 5% OCV derates.

======  ======  ==============  ==============
Mode    Corner  Setup (ps)      Hold (ps)
======  ======  ==============  ==============
func    SS      +55.1           +39.0
func    TT      +162.9          +22.9
func    FF      +223.6          +13.2
shift   SS      +467.0          +39.0
shift   TT      +608.5          +22.9
shift   FF      +686.4          +13.2
======  ======  ==============  ==============

The worst path of each mode and corner, from sign-off's timing facts, was
this (the register suffixes of synthesis left out):

.. code-block:: text

   func  SS setup  +55.1  u_directory.state[62][1]/QN -> u_fetch.read_format[0]/D
   func  SS hold   +39.0  u_store_ctrl.write_data[25]/QN -> u_store_ctrl.write_data[135]/SI
   func  TT setup +162.9  mc_write_ready -> u_drain.mc_write_data[161]/D
   func  TT hold   +22.9  u_store_ctrl.write_data[25]/QN -> u_store_ctrl.write_data[135]/SI
   func  FF setup +223.6  mc_write_ready -> u_drain.mc_write_data[161]/D
   func  FF hold   +13.2  u_store_ctrl.write_data[285]/QN -> u_store_ctrl.entry[2].data[147]/SI
   shift SS setup +467.0  u_ring_node.access_addr[5]/QN -> u_regfile.req_rdata[12]/D
   shift SS hold   +39.0  u_store_ctrl.write_data[25]/QN -> u_store_ctrl.write_data[135]/SI
   shift TT setup +608.5  u_ring_node.access_addr[5]/QN -> u_regfile.req_rdata[12]/D
   shift TT hold   +22.9  u_store_ctrl.write_data[25]/QN -> u_store_ctrl.write_data[135]/SI
   shift FF setup +686.4  u_ring_node.access_addr[5]/QN -> u_regfile.req_rdata[12]/D
   shift FF hold   +13.2  u_store_ctrl.write_data[285]/QN -> u_store_ctrl.entry[2].data[147]/SI

Setup in the functional mode is bound by the fetch unit's format lookup at
SS and by the memory controller's write ready at TT and FF. Hold is bound by
scan inputs of the store controller's write queue, which the ECO padded to
about 13 ps at FF. The hold at the SRAM inputs is no longer among the worst
paths.

2. Against run 014
==================

The table below sets the run beside run 014, the layout signed off before
the ECO stage and the reset fix.

===============================  ================  ================
Figure                           Run 014           Run 021
===============================  ================  ================
Setup, func SS                   +55.4 ps          +55.1 ps
Hold, func SS                    +34.5 ps          +39.0 ps
Hold, func TT                    +18.3 ps          +22.9 ps
Hold, func FF                    +3.5 ps           +13.2 ps
IR drop, VDD                     1.58%             1.5851%
IR drop, VSS                     1.72%             1.73%
Power (workload, TT)             129.07 mW         129.43 mW
Cell area without macros         16,900 um2        17,123 um2
Synthesized cells (sign-off)     76,538            76,541
Wire length                      1.093 m           1.097 m
Core skew, worst corner          17.1 ps           20.9 ps
Port registers from mean         7.4 ps            10.1 ps
Utilization of the L, routed     48.6% (placed)    54.5%
===============================  ================  ================

The skew of run 014 was judged on the router's own extraction, and that of
run 021 on the extraction that sign-off makes, which reads clock arrivals
a few picoseconds apart; both are far inside their limits. Run 014's
utilization came from the placed database, run 021's from the routed one
after the ECO.

IR drop, as sign-off's ir check gives it:

.. code-block:: text

   drop/VDD  1.5851 % (at most 3), 11.1 mV at u_store.u_pair0_bank1_word2.u_macro (56.15, 243.12)
   drop/VSS  1.73 % (at most 3), 12.1 mV at u_store.u_pair0_bank1_word2.u_macro (56.15, 242.736)

3. Project checks
=================

The project's checks ran on the same routed database after sign-off, and
each ended with the counts below (rules, scan shift, reset, skew at three
corners and in all, Vt mix, floorplan).

.. code-block:: text

   3 passed, 0 failed
   18 passed, 0 failed
   9 passed, 0 failed
   2 passed, 0 failed
   2 passed, 0 failed
   2 passed, 0 failed
   6 passed, 0 failed
   1 passed, 0 failed
   7 passed, 0 failed

4. Not checked
==============

The release bars were not applied, since sign-off refuses to apply them in
a run that writes the record. The hand-off views of this layout were built
and read back as section 5 gives. SRAM paths, power and IR drop rest on the
SRAM's typical-only view and the specification's 3 mW a macro, and are
estimates.

5. Views
========

``make views THREADS=3`` ran in the same checkout beside sign-off, and
``make signoff-slack`` then ``make views-check`` (three threads each) read
each view back against sign-off's slack of the same DEF. All 29 items
passed. The SDC with the netlist and SPEF gave +55.0912 ps of setup and
+39.0381 ps of hold in the functional mode at SS, and +13.2058 ps of hold at
FF, against sign-off's +55.091, +39.038 and +13.206 ps, and every other mode
and corner agreed as closely. The LEF with each corner's model linked 1,282
pins and 2,558 arcs with no warning, a chip route reached every pin and
crossed the block on a reserved M6 and a reserved M7 track with no DRC
marker, the GDS has one top cell on the 266.22 um box with nothing in the
notch, and the rule report counts no fault.
