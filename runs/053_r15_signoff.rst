.. ===========================================================================
.. 053_r15_signoff.rst : release 1.5's port buffer ECO and whole sign-off
.. ===========================================================================

===========================================================
Run 053: release 1.5's port buffer ECO and whole sign-off
===========================================================

Run 053 mended the one miss of run 052, a port whose net met logic beside
its buffer, in the post-route ECO stage on run 052's routed database, and
signed release 1.5 off whole again with its own configuration
(``signoff/meknes_lce_r15.toml``) and the same locked limits. The stages up
to routing were not run again, since none of their inputs changed. The ECO
and the sign-off ran on commit 0955cc2:

::

   make signoff THREADS=8          # the ECO stage, GDS and SPEF, then sign-off
   make views THREADS=4            # beside the sign-off
   make picture
   make insertion THREADS=4
   make reset-bound THREADS=4
   make views-check THREADS=4 SIGNOFF_SLACK=build/signoff/meknes_lce_r15

The ECO stage with the GDS and the extraction took 3 minutes at eight
threads and the sign-off with the project's checks 55 minutes, holding
the project's sign-off lock. ``runs/053_r15_signoff_excerpt.txt`` holds the
sign-off's verdict lines and the project checks' summaries, and
``runs/signoff.csv`` the figures that sign-off recorded (rows
``meknes_lce_r15``).

1. Port buffer ECO
==================

The ECO stage's first round now gives a buffer back to every port that
switches and whose net holds anything but the port and one buffer or
inverter, at the port's pin, before its repairs, and then holds every port
net against the repairs that follow. After the last round it lists every
port still without such a buffer as a missed margin, which stops the stage
unless the pending list holds it. Clock ports and ``scan_mode``, which case
analysis holds in every mode, keep no port buffer, as at placement. The
listing was seen to flag run 052's routed database at ``cache_evict_valid``
alone, the port that sign-off had failed, and to pass placement's database
and run 053's. The stop itself was not run on a bad database.

=================  =========  ========  ==============================  =========================
ECO round 1        WNS (ps)   TNS (ps)  Hold (ps)                       Cells and nets
=================  =========  ========  ==============================  =========================
Run 052            +42.1      0         SS +17.2, TT +10.9, FF +6.6;    1,895 cells, 3,358 nets
                                        SRAM inputs SS +65.7, TT        routed again
                                        +41.9, FF +27.1
Run 053            +42.1      0         SS +17.2, TT +10.9, FF +6.3;    1,896 cells, 3,360 nets
                                        SRAM inputs SS +65.7, TT        routed again
                                        +41.9, FF +27.2
=================  =========  ========  ==============================  =========================

The new buffer (``port_buffer_cache_evict_valid``) stands in front of the
two pins that the port's net fed, and the round met every margin with the
same hold repair as in run 052.

2. Sign-off
===========

``SIGNOFF PASS meknes_lce_r15: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. The figures below are read from its reports.

=============================  ==================================================
Check                          Figure
=============================  ==================================================
slack                          setup +52.3 ps at SS (func and capture,
                               ``u_directory.rotate`` to
                               ``u_directory.close_order``), shift +400.5 ps;
                               hold +3.8 ps at FF in every mode
                               (``u_store_ctrl.entry`` to a scan input of the
                               eviction input)
electrical                     19 of 19, ``port_buffers`` among them: 0 ports
                               meet logic with no buffer or pad between
bench                          12 entries pass; eviction and fetch 2 cycles a
                               line, hit latency 8
coverage                       lines 100% (1,059 of 1,059), branches 99.6%
                               (553 of 555)
mutants                        29 of 30 caught (96.7%), control 20 of 20;
                               survivor 17 (as before)
gatesim                        24 of 24, synthesized and final netlists
power                          132.87 mW at TT on the bench workload
ir                             VDD 1.59%, VSS 1.73%
drc                            0 violations on 146 of 729 windows
routing                        0 opens, 0 shorts, 0 nets above M7; wire
                               1,221,870 um
frozen                         ports, pins, pin order, outline, M8 and M9: 0
                               changes against release 1.2's footprint
crossings                      13 of 13 items
=============================  ==================================================

Mutant 25, which survived on release 1.4, was caught on release 1.5 by the
``ring_reset`` entry. It was traced after this run in copies of the RTL and
bench. The mutant holds slot 3's flip bit at 1 out of reset (the value
written outside reset, not the reset value that run 049's record took it
for). In the failing draw a line opened slot 3 and was fetched in the next
cycle, so the fetch took pair 0 from the lookup's bypass while the store
write took pair 1 from the stored bit, and the fill returned zeros
(``cache_fill id 25 line 0900038``, edge 8489). In the simulator the same
mutant fails 4 of 48 runs of release 1.4's bench at seeds 1 to 4, so its
survival there came from sign-off's single draw. Sign-off proved one other
mutant equivalent (13, a register bit of the length scan held at 1). The shift mode timed 24,868
``scan_en`` endpoints (the ``SE`` pins of the 24,704 flip-flops and the
test enables of 164 clock gates). Its worst setup slack is +7,357.8 ps at
SS, +7,535.3 at TT and +7,632.3 at FF, all at the clock gate of the header
decoder, so the settle time that the chip's test must allow is 642.2 ps at
SS, against 845.2 ps in release 1.4 (integration notes, section 8). The
worst ``scan_en`` hold slack is +12.1 ps at FF.

3. Project checks and views
===========================

Every project check passed on the routed database: the product rules
(reserved tracks, padding, clock trunks), the scan shift of all 17 chains
in the simulator (chains 0 to 14 of 1,537 flip-flops and chain 15 of 1,527,
returning their data inverted, and chain 16 of 122, returning it true),
the four-state reset run, skew (23.8 ps worst, at SS; port registers 10.5
ps from their mean, at SS), the Vt mix (0% SLVT) and the floorplan targets
(utilization 56.3%, standard cells 18,054 um2).

``make views`` took 14 minutes at four threads beside the sign-off, from
the database that the sign-off read. ``make insertion`` gave the clock
arrivals of the integration notes, section 5.2. ``make reset-bound`` on the
views gave 775 ps for ``core_rst_n`` and 908 ps for ``ring_rst_n`` (775.262
and 908.022 ps of flat slack at SS); the paths were read in a timing
session of their own on the views (162.2 ps to the bypass gate
``_131851_/B`` and 37.2 ps to the ring synchronizer's first stage). The
same kind of session read the worst hold at the SRAM inputs on the views'
extraction, +21.0 ps at FF and +65.4 ps at SS, where the flow's extraction
reads +27.2 and +65.7 ps.

``make views-check`` took 12 minutes at four threads after the sign-off and
passed 38 of 41 items: the written SDC reproduced sign-off's worst setup
and hold in all three modes at every corner to within 0.0005 ps, the LEF
and each model linked with 1,282 pins and 2,558 arcs, a chip route reached
every pin and crossed on the reserved tracks with no DRC marker, and the
GDS and rule report were clean. The three misses are the model items, as
for every earlier release: at each corner ``core_rst_n``'s model setup is
above flat timing (+242.1, +174.2 and +136.1 ps at SS, TT and FF), and 20
other slacks a corner are below it by more than 2 ps, the hold of 19 inputs
(15 of them ``cache_evict_data`` bits) and the setup of
``cache_fetch_valid``. The largest, 11.5 ps of hold and 7.0 ps of setup,
are both at ``cache_fetch_valid``, whose net runs about 80 um from its pin
to its first cell, an inverter that the clock tree stage's repair put in
place of a buffer that placement's repair had already set about 90 um from
the pin.

Not run for this record: ``make views-model-check-selftest``. The release
run from a clean clone is run 054.
