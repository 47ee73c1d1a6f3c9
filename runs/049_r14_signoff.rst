.. ===========================================================================
.. 049_r14_signoff.rst : release 1.4's layout and its whole sign-off
.. ===========================================================================

================================================
Run 049: release 1.4's layout and whole sign-off
================================================

Run 049 laid out release 1.4, the function of release 1.3 with the rate
mends (``eco/rtl_rate.patch``), once, as a new layout on release 1.2's
outline, pins, pin order and M8 and M9 straps, and signed it off whole with
its own configuration (``signoff/meknes_lce_r14.toml``) and the same locked
limits. The layout ran on commit 61c24ce and the sign-off that this record
reports on commit 3471ae8, whose changes since touch only the bench patch,
the pending list and the records, so the layout was not rebuilt:

::

   make signoff THREADS=8          # synthesis to GDS and SPEF, then sign-off
   make views THREADS=4            # beside the sign-off
   make picture
   make insertion THREADS=4
   make reset-bound THREADS=4
   make views-check THREADS=4 SIGNOFF_SLACK=build/signoff/meknes_lce_r14

The layout took 8 minutes at eight threads and the sign-off with the
project's checks 50 minutes, holding the project's sign-off lock.
``runs/049_r14_signoff_excerpt.txt`` holds the sign-off's verdict lines and
the project checks' summaries, and ``runs/signoff.csv`` the figures that
sign-off recorded (rows ``meknes_lce_r14``).

Two whole runs came before it on the same database, and neither is a
record:

* On commit 61c24ce sign-off stopped at once with ``SIGNOFF ERROR``, since
  the stride-3 row of ``tb/pending`` named a check that its configuration
  does not have. No check ran. The project's checks all passed on the
  database. The row now carries a key of the project's own.
* On commit 6c05a20 the design check failed (``bench/parameters``: the
  bench set the lane's ``DICT_ENTRIES`` on its instance) and the gate-level
  check could not build the bench on either netlist. The run was stopped.
  Commit 3471ae8 instantiates the lane with its own parameters and moves
  the 16-entry runs to a copy of the RTL in ``make bench-dict16``.

1. Layout
=========

Synthesis with the released settings gave 80,548 cells, 23,182 of them
registers, and 23,871 um2 (sign-off counts 80,532 cells in the same
netlist); release 1.3 had 80,098 and 23,175. The stages read as follows on
the flow's own extraction, setup at SS and hold at FF unless named:

=================  =========  ========  ==============================  =========================
Stage              WNS (ps)   TNS (ps)  Hold (ps)                       Cells added
=================  =========  ========  ==============================  =========================
Placement (ideal)  +2.6       0         n/a                             n/a
Clock tree         +32.4      0         +5.0                            185 and 10,622 hold
                                                                        buffers
Route              +32.0      0         +5.1 (after its repair)         741 hold buffers, DRC 0
Repair round 1     +40.1      0         SS +7.4, TT +10.0, FF +7.0;     2,253 cells, 4,039 nets
                                        SRAM inputs SS +69.0, TT        routed again
                                        +42.3, FF +26.8
=================  =========  ========  ==============================  =========================

The post-route repair met every margin in its first round. Placement read
+2.6 ps where release 1.3's read -7.4 ps.

2. Sign-off
===========

``SIGNOFF PASS meknes_lce_r14: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. The figures below are read from its
reports.

=============================  ==================================================
Check                          Figure
=============================  ==================================================
slack                          setup +50.6 ps at SS (func and capture,
                               ``u_directory.state`` to ``u_fetch.read_format``),
                               shift +364.6 ps; hold +2.3 ps at FF in every mode
                               (``mc_return_data`` into the return input)
bench                          12 entries pass; eviction and fetch 2 cycles a
                               line, hit latency 8
coverage                       lines 99.9% (982 of 983), branches 99.4%
mutants                        28 of 30 caught (93.3%), control 20 of 20;
                               survivors 17 (as before) and 25 (the reset value
                               of one slot's flip bit, which a slot takes
                               again when it opens)
gatesim                        24 of 24, synthesized and final netlists
power                          130.81 mW at TT on the bench workload
ir                             VDD 1.59%, VSS 1.73%
drc                            0 violations on 146 of 729 windows
routing                        0 opens, 0 shorts, 0 nets above M7; wire
                               1,123,640 um
frozen                         ports, pins, pin order, outline, M8 and M9: 0
                               changes against release 1.2's footprint
crossings                      13 of 13 items
=============================  ==================================================

The shift mode timed 23,290 ``scan_en`` endpoints (the ``SE`` pins of the
23,182 flip-flops and the test enables of 108 clock gates). Its worst setup
slack is +7,154.8 ps at SS, +7,376.1 at TT and +7,498.3 at FF, all at the
clock gate of the match array, so the settle time that the chip's test
must allow is 845.2 ps at SS, against 601.9 ps in release 1.3 (integration
notes, section 8). The worst ``scan_en`` hold slack is +16.6 ps at FF.

Mutant 25 was found by reasoning to change no output: a slot's flip bit is
written when the slot opens, before any read of it, so its reset value is
never seen. Sign-off's proof did not decide it within its time, and no test
can catch it.

3. Project checks and views
===========================

Every project check passed on the routed database: the product rules
(reserved tracks, padding, clock trunks), the scan shift of all 17 chains
in the simulator (chains 0 to 14 of 1,442 flip-flops, chain 15 of 1,430
and chain 16 of 122, all returning their data true), the four-state reset
run, skew (22.2 ps worst, at SS; port registers 8.8 ps from their mean, at
FF), the Vt mix (0% SLVT) and the floorplan targets (utilization 53.3%).

``make views`` took 15 minutes at four threads beside the sign-off.
``make reset-bound`` on the views gave 795 ps for ``core_rst_n`` and 907 ps
for ``ring_rst_n`` (795.679 and 907.342 ps of flat slack at SS); the paths
were read in a timing session of their own on the views (141.8 ps to the
bypass gate ``_081452_/A`` and 37.5 ps to the ring synchronizer's first
stage). ``make insertion`` gave the clock arrivals of the integration
notes, section 5.2.

``make views-check`` took 13 minutes at four threads beside the release run
and passed 38 of 41 items: the written SDC reproduced sign-off's worst
setup and hold in all three modes at every corner to within 0.0004 ps, the
LEF and each model linked with 1,282 pins and 2,558 arcs, a chip route
reached every pin and crossed on the reserved tracks with no DRC marker,
and the GDS and rule report were clean. The three misses are the model
items, as for every earlier release: at each corner ``core_rst_n``'s model
setup is above flat timing (+235.3, +164.2 and +124.6 ps at SS, TT and FF),
and 21, 30 and 28 other slacks are below it by more than 2 ps (hold by up
to 5.95 ps). The setup of ``cache_fill_ready``, which release 1.3's models
gave 2.0 to 2.3 ps above flat timing, is no longer above it.
