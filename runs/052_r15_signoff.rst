.. ===========================================================================
.. 052_r15_signoff.rst : release 1.5's layout and its first whole sign-off
.. ===========================================================================

======================================================
Run 052: release 1.5's layout and first whole sign-off
======================================================

Run 052 laid out release 1.5, the function of release 1.4 with the fill
order and drain mends (``eco/rtl_queue.patch``), once, as a new layout on
release 1.2's outline, pins, pin order and M8 and M9 straps, and signed it
off whole with its own configuration (``signoff/meknes_lce_r15.toml``) and
the same locked limits. The layout and the sign-off ran on commit 76b0c40:

::

   make gds spef THREADS=8
   make signoff THREADS=8

The layout took 6 minutes at eight threads and the sign-off with the
project's checks 67 minutes, holding the project's sign-off lock, beside
``make views`` at four threads and the CI run at seven.
``runs/052_r15_signoff_excerpt.txt`` holds the sign-off's verdict lines and
the project checks' summaries. Sign-off ended ``SIGNOFF FAIL`` on one item
of its electrical check, and every other check and every project check
passed. Run 053 mends the miss by the post-route ECO and signs off again.

1. Layout
=========

Synthesis with the released settings gave 87,276 cells, 24,704 of them
registers, and 24,989 um2 (sign-off counts 87,260 cells in the same
netlist); release 1.4 had 80,548 and 23,182. The read queue's 57 entries
and the drain's second set of slot ports account for the growth. The
stages read as follows on the flow's own extraction, setup at SS and hold
at FF unless named:

=================  =========  ========  ==============================  =========================
Stage              WNS (ps)   TNS (ps)  Hold (ps)                       Cells added
=================  =========  ========  ==============================  =========================
Placement (ideal)  -14.8      -31.9     n/a                             n/a
Clock tree         +43.4      0         +5.0                            214 and 11,939 hold
                                                                        buffers, 2,047 buffers
Route              +37.3      0         +4.6 (after its repair)         900 hold buffers, DRC 0
Repair round 1     +42.1      0         SS +17.2, TT +10.9, FF +6.6;    1,895 cells, 3,358 nets
                                        SRAM inputs SS +65.7, TT        routed again
                                        +41.9, FF +27.1
=================  =========  ========  ==============================  =========================

The post-route repair met every margin in its first round. The placement's
misses, at most 14.8 ps, were gone after the clock tree's repair.

2. Sign-off
===========

``SIGNOFF FAIL meknes_lce_r15 (not signed off): 28 passed; failed:
electrical``. The failed item reads:

::

   FAIL  electrical   18 of 19 items passed, 2083 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cache_evict_valid

The port's net fed an ``AOI21x1`` beside the buffer that placement had
given the port. Placement's netlist has the port on that buffer alone, and
the clock tree's database has the gate on the port's net already, so the
timing repair after the tree joined it there, with a new buffer beside it
in place of the first. No stage kept the repairs off the port nets, and
none checked the rule. ``cache_fetch_valid`` drives an inverter alone,
which sign-off takes as a buffer.

The other figures, read from its reports, were those below. They are not a
record of the release, since run 053 changes the database.

=============================  ==================================================
Check                          Figure
=============================  ==================================================
slack                          setup +52.3 ps at SS (func and capture,
                               ``u_directory.rotate`` to
                               ``u_directory.close_order``), shift +400.5 ps;
                               hold +4.0 ps at FF in every mode
bench                          12 entries pass; eviction and fetch 2 cycles a
                               line, hit latency 8
coverage                       lines 100% (1,059 of 1,059), branches 99.6%
                               (553 of 555)
mutants                        29 of 30 caught (96.7%), control 20 of 20;
                               survivor 17
power                          132.9 mW at TT on the bench workload
ir                             VDD 1.59%, VSS 1.73%
=============================  ==================================================

3. Project checks
=================

Every project check passed on the routed database: the product rules, the
scan shift of all 17 chains in the simulator (chains 0 to 14 of 1,537
flip-flops, chain 15 of 1,527 and chain 16 of 122), the four-state reset
run, skew (23.9 ps worst, at SS; port registers 10.2 ps from their mean, at
SS), the Vt mix (0% SLVT) and the floorplan targets (utilization 56.3%).
