.. ===========================================================================
.. 018_integration.rst : clock insertion and hand-off figures for the chip
.. ===========================================================================

=====================================
Run 018: integration figures
=====================================

Run 018 measures what the chip needs to place the block, on the layout built
by ``make route gds`` from commit 750aeab. No RTL or layout script changed
since run 014, and the floorplan, scan shift and product rules checks gave
run 014's figures on this layout. The commands ran at four threads.

=====================================================  =========================
Command                                                Result
=====================================================  =========================
``make insertion THREADS=4``                           table below
``make pin-table``                                     1,282 signal pins in 42
                                                       ports, 52 supply straps
``make picture``                                       ``doc/layout.png``
``make views THREADS=4``                               written, not usable (below)
``make check-floorplan``, ``check-scan``,              all passed
``check-rules``, ``bench-ring-pair``
``signoff run ... --only clocks -j 4``                 PASS, 16 of 16 items
=====================================================  =========================

1. Insertion delay
==================

``make insertion`` reads ``build/flow/6_final.odb`` in one session for each
corner, extracts it with the kit's rules, reads the SPEF back and times it
with ``constraints/func.sdc``. Each figure is the arrival at the clock pins,
midway between early and late, from the edge at the clock port. Lines of
``build/insertion/insertion_SS.rpt``:

.. code-block:: text

   corner clock     group             pins      min     mean      max
   SS     core_clk  registers        20891    307.7    316.9    326.9
   SS     core_clk  macros              16    307.5    312.8    324.4
   SS     core_clk  port registers    2252    310.5    316.7    324.6
   SS     ring_clk  registers          122     64.8     65.5     65.9
   SS     ring_clk  port registers      71     64.8     65.5     65.9

The mean arrival at the registers of ``core_clk``, against which the port
budgets count, is summed up below for the three corners.

======  =========  =========  ==============  ======================
Corner  Registers  SRAMs      Port registers  ``ring_clk`` registers
======  =========  =========  ==============  ======================
SS      316.9 ps   312.8 ps   316.7 ps        65.5 ps
TT      233.9 ps   230.8 ps   233.8 ps        47.9 ps
FF      186.9 ps   184.4 ps   186.8 ps        38.4 ps
======  =========  =========  ==============  ======================

The spread of the ``core_clk`` registers is 19.2 ps at SS, 15.5 ps at TT
and 15.2 ps at FF, and the port registers lie within 7.9 ps of their mean at
every corner.

Sign-off's clocks check (``signoff run signoff/meknes_lce.toml --only clocks
-j 4 --out build/signoff_clocks``) ran on the same layout with its own
extraction and passed, 16 of 16 items, in 4,412 s. Its figures set against
this run's are given below.

======  ===========================  ===========================
Corner  ``core_clk`` mean, sign-off  ``ring_clk`` mean, sign-off
======  ===========================  ===========================
SS      318.2 ps (316.9 here)        65.4 ps (65.5 here)
TT      235.3 ps (233.9 here)        47.9 ps (47.9 here)
FF      188.5 ps (186.9 here)        38.4 ps (38.4 here)
======  ===========================  ===========================

Its shift mode figures equal its functional ones. It also reported
``clock_skew_ns`` 0.0172, ``port_skew_ns`` 0.0091 and ``clock_slew_ps``
29.2.

2. Extraction
=============

The first session's figures were 9 to 10 ps above those of the skew check
in run 014 (224.6 ps mean at TT against 233.9 ps). The extraction differs
with what the session has loaded. ``flow/extract.tcl`` (``make spef``)
extracts before any Liberty is read and gave 2,141,285 pieces of metal. The
same extraction after the libraries are read, as in ``flow/insertion.tcl``
and ``flow/views.tcl``, gave 1,602,851 pieces. Both files hold the same
194.464 pF in all, but the resistances differ. Sign-off's own SPEF, read
into the same session, decides between them at two clock pins at SS.

=================================================  =========  =========  ========
SS, ps                                             Session    make spef  Sign-off
=================================================  =========  =========  ========
``u_directory.update[45].region_bits[21]``, late   342.9      332.7      342.5
``u_decompressor.fill_credit_ok``, early           293.0      283.1      294.9
=================================================  =========  =========  ========

The session's extraction is within 2 ps of sign-off's, and ``make spef``
reads about 10 ps early. The skew check of run 014 read ``make spef``'s
file, so its arrivals were 10 ps early and its skew 2.1 ps low (17.1 ps
against 19.2 ps at SS). Both stay far inside their limits. The insertion
figures above use the session's extraction.

3. Hand-off views
=================

``make views`` ran with the views target as it stands. Its sessions extract
and write the SPEF but never read it back, so the Liberty models were
written with no wire parasitics, as a warning in ``views_SS.log`` says. The
model's ``core_clk`` ``max_clock_tree_path`` at SS reads 223.7 ps at zero
input slew, against 343 ps late at the latest register above, and the
session reported a worst hold slack of -32.0 ps at SS. The models of this
run are therefore not given to the chip.

The LEF abstract covers the whole L with obstructions on M4 and M5, and the
notch pins stand 0.144 um inside it. A chip router that honours the
obstructions cannot reach those 586 pins. Neither fault was mended here,
since the views target is being reworked apart from this run.

4. Failures seen on bad input
=============================

``flow/pin_table.py`` stopped with exit status 1 on a DEF in which
``cache_evict_addr[0]`` was moved 12.9 um off the notch edge ("is on no
edge of the L"), and on a document without one of its markers, and left the
document unchanged both times. ``flow/insertion.tcl`` stopped with exit
status 1 on corner ``XX``, whose libraries do not exist.

5. Not measured
===============

The items below were not measured in this run.

* Insertion in shift mode by ``make insertion``. Sign-off's figures for that
  mode are given above.
* The chip's own grid and its drop. The block's drop is run 014's, not
  measured again, and power was not run again either.
* A chip-level route to the LEF abstract, a via between crossing reserved
  M6 and M7 tracks inside the L, and a mirrored placement.
* Timing of scan capture, which no mode of the constraints covers.
