.. ===========================================================================
.. 020_signoff.rst : whole sign-off of the ECO layout, slew miss
.. ===========================================================================

=============================================
Run 020: whole sign-off of the first ECO flow
=============================================

Run 020 is ``make signoff`` from a clean checkout of commit ebf1046, with
the layout built there by ``make route gds spef`` at eight threads and
sign-off at eight. The netlist is the one with the reset masks of run 015
(sign-off counts 76,541 synthesized cells), and the final netlist equals
the one of run 019's last section (sha256 8960b1cc...). Sign-off ended
SIGNOFF FAIL with 27 checks passed and one failed, and wrote
``runs/signoff.csv``. ``runs/020_signoff_excerpt.txt`` holds its summary
lines.

1. The miss
===========

The electrical check failed on two hold buffers that the ECO had inserted:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 885 s
           fail slew/func/SS: 2 pins over; worst hold41749/Y 0.376 ns (at most 0.32),
             hold41750/Y 0.362 ns (at most 0.32)
           fail slew/shift/SS: the same two pins

Both are ``BUFx2`` cells driving long wires. The ECO repaired hold but not
slew, and the wires of its new cells are only estimated until they are
routed. The flow's own routing stage mends slew after hold repair for the
same reason, and the ECO now does likewise: ``repair_design`` with a 20%
margin on slew and load, a second hold repair, and a count of slew and
load violations on the extracted wires after the route. In a build of the
fixed stage the repair found 4 slew violations, resized 4 cells and added
one buffer, and after the route the flow counted none. Run 021 judges it.

2. Figures
==========

Everything else passed. The table below gives the main figures of the run
beside run 014.

===============================  ================  ================
Figure                           Run 014           Run 020
===============================  ================  ================
Setup, func SS                   +55.4 ps          +55.0 ps
Setup, func TT / FF              +176.4 / +235.0   +163.0 / +222.6
Hold, SS                         +34.5 ps          +39.0 ps
Hold, TT                         +18.3 ps          +22.9 ps
Hold, FF                         +3.5 ps           +13.2 ps
Setup, shift SS                  +426.5 ps         +467.0 ps
IR drop, VDD / VSS               1.58% / 1.72%     1.59% / 1.73%
Power (workload, TT)             129.07 mW         129.40 mW
Cell area without macros         16,900 um2        17,105 um2
Synthesized cells (sign-off)     76,538            76,541
Wire length                      1.093 m           1.097 m
Router and sign-off DRC          0 / clean         0 / clean
===============================  ================  ================

The hold paths are the same in both modes. The worst hold at FF moved off
the SRAM inputs to registers of the store controller's write queue.

The project's checks ran on the same layout and all passed: the product
rules (no shape on a reserved track, no padding fault, no trunk wire off
M6 and M7), the scan shift of all 17 chains, the four-state reset check,
the skew check (core skew 20.9 ps at SS, port registers within 10.2 ps of
their mean at FF), the Vt mix (0% SLVT) and the floorplan check (54.5% of
the L's core against the 60% ceiling).

3. Views
========

``make views`` and ``make views-check`` ran on the layout of this run as a
rehearsal. The SDC read-back matched sign-off's slack (from ``make
signoff-slack``) to within 0.0005 ps at every corner and mode, but all 12
timing items failed, because the check counted a full adder's unconnected
``SN`` output as a loaded driver without parasitics. The check now counts
an output missing from its instance's connections as driving nothing, and
with that change the same views passed all 29 items.
