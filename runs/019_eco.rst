.. ===========================================================================
.. 019_eco.rst : post-route ECO stage and its margins
.. ===========================================================================

==========================================
Run 019: post-route ECO on extracted wires
==========================================

Run 014 signed off with 3.5 ps of hold slack at FF, on the path from the
store controller's write data register to an SRAM data input, whose hold
time comes from the SRAM's typical-only view. The flow had no stage after
routing, and its last hold repair worked on the global router's estimate.
Run 019 adds that stage, ``flow/eco.tcl``, which ``make route`` now runs
after routing. It reads the routed database (``5_route.odb``), extracts its
wires with the kit's rules, loads them for SS, TT and FF, repairs setup and
hold to the margins of the specification (Meknes-LCE lane specification,
section 9), legalizes only the new and resized cells, routes the nets of
every changed cell again incrementally, restores the filler with the
padding sites kept, and writes ``6_final.odb``. It ends with a line that
says whether every margin was met.

1. Margins
==========

The margins were set from two measurements on run 014's layout. The kit's
flip-flops show hold times at FF up to 11.4 ps above their typical figure
at the same slews, and at SS up to 22.3 ps above it, so the SRAM's typical
50 ps was given 12 ps at FF and 23 ps at SS. Sign-off's extraction then
read hold at the SRAM inputs lower than the flow's, as the table below
gives, while at the registers the two agreed within 1 ps. Sign-off's
figures come from ``signoff run --only slack`` on the same DEF.

==========  =================  ===================  ==========
Corner      Flow's extraction  Sign-off's own       Difference
==========  =================  ===================  ==========
SS          50.5 ps            43.0 ps              7.5 ps
TT          24.0 ps            18.3 ps              5.7 ps
FF          8.5 ps             3.5 ps               5.0 ps
==========  =================  ===================  ==========

The SRAM inputs therefore get a further 8 ps at every corner. The cause of
the difference was not traced; it is confined to the macro pins.

2. First trial on run 014's netlist
===================================

The stage was first run on run 014's routed database and judged by sign-off
(``signoff run --only`` of every check except the bench, coverage, mutants
and record, at eight threads). The slack check read the figures below
before and after the ECO.

=========================  ==========  ==========
Sign-off's reading         Run 014     After ECO
=========================  ==========  ==========
Setup, SS                  +55.4 ps    +55.6 ps
Hold, SS                   +34.5 ps    +35.8 ps
Hold, TT                   +18.3 ps    +24.0 ps
Hold, FF                   +3.5 ps     +14.3 ps
Hold at SRAM inputs, SS    +43.0 ps    +75.7 ps
Hold at SRAM inputs, TT    +18.3 ps    +46.8 ps
Hold at SRAM inputs, FF    +3.5 ps     +28.8 ps
=========================  ==========  ==========

Every other layout check of that run passed as well: DRC, LVS, routing, IR
drop, power, gate-level simulation, equivalence and the constraint checks,
24 in all. Its goals check could not read the bench figures, because the
bench was left out. The ECO inserted 325 hold buffers and resized 54 cells
on that netlist, and the router finished the incremental route with no
violation.

3. The stage on the released netlist
====================================

The reset fix of run 015 changed the netlist (76,557 synthesized cells).
On its routed database the stage read the figures below in the flow's own
extraction. Two builds of commit 1837d44, at four and at eight threads, gave
the same final netlist.

The second column is the stage of run 020, the third the stage with the
slew repair that run 020's miss called for (commit 9f87aae, run 021).

=========================  ==========  ==========  ==========  ==============
Flow's reading             Before      After, 020  After, 021  Margin asked
=========================  ==========  ==========  ==========  ==============
Setup, SS                  +45.5 ps    +45.1 ps    +45.2 ps    10 ps
Hold, SS                   +29.8 ps    +39.3 ps    +39.3 ps    5 ps
Hold, TT                   +17.4 ps    +23.2 ps    +23.2 ps    5 ps
Hold, FF                   +4.1 ps     +14.2 ps    +14.2 ps    5 ps
Hold at SRAM inputs, SS    +51.0 ps    +93.3 ps    +93.2 ps    36 ps
Hold at SRAM inputs, TT    +21.1 ps    +65.1 ps    +59.1 ps    13 ps
Hold at SRAM inputs, FF    +4.1 ps     +37.1 ps    +31.0 ps    25 ps
=========================  ==========  ==========  ==========  ==============

The worst paths, as ``build/flow/6_eco_before.rpt`` and
``6_eco_after.rpt`` give them, were these:

.. code-block:: text

   before  SS max  u_evict_input.beat0_addr[19] -> u_fetch.read_format[0]                45.5
   before  SS min  mc_return_data[194] -> u_return_input.lower_data[194]                  29.8
   before  TT min  mc_return_data[194] -> u_return_input.lower_data[194]                  17.4
   before  FF min  u_store_ctrl.write_data[225] -> u_store.u_pair0_bank0_word3.u_macro    4.1
   after   SS max  u_evict_input.beat0_addr[19] -> u_fetch.read_format[0]                45.1
   after   SS min  u_store_ctrl.write_data[25] -> u_store_ctrl.write_data[135] (SI)       39.3
   after   TT min  u_store_ctrl.write_data[25] -> u_store_ctrl.write_data[135] (SI)       23.2
   after   FF min  u_store_ctrl.write_data[285] -> u_store_ctrl.entry[2].data[147] (SI)   14.2
   after   FF min  u_store_ctrl.write_data[481] -> u_store.u_pair0_bank1_word3.u_macro    37.1

The first hold repair found 54 endpoints below their margins, inserted
1,964 hold buffers and resized 351 cells (0.5% of the cell area).
Legalization moved five cells more than 12 rows, the farthest 5.9 um. In
the stage of run 021 the slew repair then found 4 violations, resized 4
cells and added one buffer, and the second hold repair added 234 buffers
and resized 48 cells. The incremental route rewired 4,692 nets and ended
with no violation. The repair goes well past its margins: every hold
endpoint at FF ended at 14 ps or more, although only those below 5 ps (and
the SRAM inputs below 25 ps) had to move. The second round says why: the
router pads endpoints that meet hold narrowly "for coupling and variation",
340 of them for up to 0.6% of the area, unless the hold margin is set just
below zero. The first round printed no such line, so its overshoot is
taken to have the same cause without proof. It costs area and leakage, not
timing, and the setup slack moved by 0.4 ps. Sign-off's reading of these
databases is that of runs 020 and 021.

4. Not checked
==============

The stage repairs the functional mode only. Shift mode is timed by
sign-off, and hold buffers only add delay to its paths. The ECO margins
rest on the SRAM's typical-only view, and the 8 ps for sign-off's lower
reading at the macro pins is a measured difference whose cause is unknown.
