.. ===========================================================================
.. 017_views.rst : hand-off views built and read back once each
.. ===========================================================================

======================================
Run 017: hand-off views and read-back
======================================

Run 017 is ``make views`` and ``make views-check`` at four threads on the
routed database of the committed flow (``6_final.def``, sha256
2a434820...). The figures to match come from ``signoff run
signoff/meknes_lce.toml --only slack -j 4 --out build/signoff_slack`` on
that DEF, which ``make signoff-slack`` now runs. It ended PARTIAL with the
slack check passed (36 of 36 items) and the slack figures of runs 012 to
014, and its report names the same DEF and constraints by their sums. ``make views`` took 22 minutes and ``make views-check`` 15,
and every read passed (29 of 29 items).

Views
=====

Chip integration places two copies of the block. The views below stand in
``build/views``, all written from the signed-off database.

================================  ====================================================
File                              Content and maker
================================  ====================================================
``meknes_lce.gds``                routed GDS, the SRAMs as abstracts (``make gds``)
``meknes_lce.v``                  scan-inserted netlist, 116,064 instances, the
                                  193,350 filler, decap and tap cells left out
                                  (router)
``meknes_lce.{SS,TT,FF}.spef``    parasitics, OpenROAD's extraction of the DEF
``meknes_lce.{SS,TT,FF}.lib``     timing model, one router session a corner
``meknes_lce.lef``                abstract of the L (``flow/abstract.py``)
``meknes_lce.rules.rpt``          the three product rules (``make check-rules``)
``meknes_lce.MODE.CORNER.sdc``    stand-alone constraints of ``func`` and ``shift``
                                  at each corner, written by OpenROAD
================================  ====================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The SDC comes in one file a corner because the port
budgets count from the register nearest the mean clock arrival of that
corner, and that register differs between corners. On ``core_clk`` it is
``u_drain.flight_addr1[14]`` at FF and
``u_directory.update[45].region_bits[21]`` at SS and TT. A chip timing run
takes the file of the corner it times.

Faults found and mended
=======================

The first ``make views`` on the old scripts and the first read-backs showed
five faults. Each is listed with its fix and the figure before and after.

==================================  ==================================  ==================================
Fault                               Before                              After
==================================  ==================================  ==================================
Timing models timed without wires   model session read hold -32.0 ps    +30.2 ps at SS (SPEF read back)
(extraction never reached the       at SS, STA-9772 "no parasitics"
timer)
Router's extraction as hand-off     8.5% more wire capacitance than     OpenROAD's extraction, equal to
SPEF                                sign-off's, func SS read back       sign-off's file but for its date,
                                    +51.61 / +35.52 ps                  +56.38 / +34.46 ps with the same
                                                                        SDC
Committed SDC copied as hand-off    ``source`` of the sign-off          written back by OpenROAD, no
SDC                                 installation, helper calls          ``source``, numbers only
Reserved tracks in the LEF          opening as wide as the wire, so     opening of the wire and its
                                    the router moved the pins off the   spacing and a design rule width
                                    tracks and global route failed      on the obstruction, nets routed
                                    (GRT-1285)                          straight across, no DRC marker
Notch pins under the obstruction    all pins routed, 719 shorts on      a channel out to the notch for
(set back 0.144 um)                 M4, M5 and M6                       each of 586 pins, no DRC marker
==================================  ==================================  ==================================

Three choices of the SDC and its read-back were measured before they were
taken. The router's copy of the helper picked another reference register
than sign-off at FF, and the read-back then gave +233.959 ps of func setup
at FF against sign-off's +234.994. One file for all three corners, written
by the router with the three loaded, picked a register 1.0 ps off at SS
(+56.378 ps against +55.377). OpenROAD, whose timer sign-off uses, picks
the same registers as sign-off at every mode and corner. The router's own
timer read the same netlist, SPEF and SDC 0.13 ps apart from OpenSTA in
hold at SS (+34.590 against +34.462 ps), so the read-back runs in OpenSTA.

Sign-off times with the kit's SEQ Liberty less the enabling condition of
the clock gates' clock arc, since OpenSTA passes no edge through a gate
whose enable is held at 1. ``flow/gate_arcs.py`` makes the same copies in
``build/views_logs/liberty``, and the views and the read-back use them. With
the stock files the shift SDC read back +44.2 ps of hold at SS, against
sign-off's +34.5 ps.

Read-back
=========

Each view was read once by the tool that would use it. The table below
gives each read of ``checks/views_check.py`` and what it gave.

======================  =========================================  ===============================================
View                    Read by                                    Result
======================  =========================================  ===============================================
GDS                     KLayout's Python module                    top cell ``meknes_lce`` alone, 42 layers with
                                                                   shapes, box (0, 0) to (266.220, 266.220),
                                                                   nothing inside the notch
Rule report             parsed                                     reserved track hits 0, padding faults 0,
                                                                   trunk wire and via landings off pins 0,
                                                                   3 passed and 0 failed
LEF and Liberty         router, one instance in a 304.64 um die    at each corner 1,282 pins in both views, all
(``views_block.tcl``)   with the kit's LEFs, linked and placed     linked, 2,558 arcs, paths timed through the
                                                                   block, 0 warnings
LEF pins                router, every block pin to a port on the   1,282 of 1,282 nets routed, 0 DRC markers
(``views_pins.tcl``)    die's edge
LEF reserved tracks     router, two chip nets across the block in  M6 net straight on y 50.128, M7 net on
(``views_route.tcl``)   a die as tall as the block                 x 96.208 over the full height, 0 DRC markers
SDC, netlist, SPEF      OpenSTA, one session a mode and corner     table below; no ``source``, no helper, every
(``views_timing.tcl``)                                             port delay a number, case analysis, 6
                                                                   exceptions, clocks, uncertainty and derates
                                                                   as committed
======================  =========================================  ===============================================

The SDC read-back gave the worst setup and hold below against sign-off's
slack run on the same DEF.

=====  ======  ===============  ===============  =============  =============
Mode   Corner  Setup, read      Setup, sign-off  Hold, read     Hold, sign-off
=====  ======  ===============  ===============  =============  =============
func   SS      +55.3775 ps      +55.377 ps       +34.4618 ps    +34.462 ps
func   TT      +176.3896 ps     +176.390 ps      +18.3412 ps    +18.341 ps
func   FF      +234.9940 ps     +234.994 ps      +3.5154 ps     +3.515 ps
shift  SS      +426.4967 ps     +426.497 ps      +34.4618 ps    +34.462 ps
shift  TT      +578.5142 ps     +578.514 ps      +18.3412 ps    +18.341 ps
shift  FF      +663.1163 ps     +663.116 ps      +3.5154 ps     +3.515 ps
=====  ======  ===============  ===============  =============  =============

The bound is 0.1 ps. The SPEF is sign-off's extraction and the SDC is
written by sign-off's timer, so only rounding separates the two figures, to
0.0001 ps in the SDC and 0.001 ps in sign-off's report. A wrong reference
register moved a port path by 1 ps, which the bound catches. The largest
difference was 0.0005 ps. OpenSTA found 7 drivers without parasitics, the
inverted carry outputs of full adders, which drive no load.

``make views-check-selftest`` fed eight damaged views and caught each: the
committed SDC as hand-off (``source`` and helper), an SDC without a case
analysis and a false path, a setup uncertainty 10 ps larger (setup read
10.0 ps low), a LEF without ``cache_fill_ready``, a LEF with the reserved
tracks covered (global route failed), a LEF without the pin channels, a GDS
of 100 um and a rule report with 3 hits.

Not checked
===========

The items below were not read back or are known limits of the views.

* The timing models were read for pins, links and arcs only. Their delays
  were not compared with flat timing of the block in a chip. The router
  warns (LPN-0006) that it leaves out exceptions with ``-to``, here the
  clock crossings, so the models may be tight there. They were written with
  the 5% derates of the functional constraints loaded, and whether a chip
  run should derate the block again was not settled. They cover the
  ``func`` mode alone.
* The SDC names registers inside the block as reference pins of the port
  budgets, so it serves the netlist and SPEF, not the timing model.
* The netlist was read by OpenSTA only. It was not simulated or proven
  equal to ``6_final.v``, though it holds the same instances less the
  physical cells.
* One copy was placed, at R0. A mirrored copy keeps its reserved tracks on
  the chip's only where its origin lands them there, and that was not tried.
* The LEF obstructs M8 and M9 over the whole L, over the supply pins too.
  A chip grid that joins the block there was not tried.
* The GDS was opened and measured, not checked against the deck again. The
  SRAMs have no drawn layout in the kit.
* The skew check (``make check-skew``) still reads the router's own
  extraction, about 8% heavier than sign-off's.
