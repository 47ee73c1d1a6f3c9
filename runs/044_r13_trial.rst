.. ===========================================================================
.. 044_r13_trial.rst : release 1.3's flow tried on release 1.1's function
.. ===========================================================================

============================================================
Run 044: release 1.3's flow on release 1.1's function
============================================================

Run 044 tried the machinery of release 1.3 before its mends existed.
``eco/rtl_mend.patch`` and ``eco/tb_mend.patch`` were absent, so
``WITHOUT_MENDS=1`` copied the frozen sources into ``build/r13`` with
release 1.1's three patches alone, and the build said so:

::

   release 1.3 trial: WITHOUT_MENDS is set, so build/r13 holds release 1.1's function, without eco/rtl_mend.patch eco/tb_mend.patch

Every step ran at four threads, on a machine that other work shared:

::

   make place WITHOUT_MENDS=1 THREADS=4
   make check-floorplan WITHOUT_MENDS=1 THREADS=4
   make early WITHOUT_MENDS=1 THREADS=4
   make route WITHOUT_MENDS=1 THREADS=4                      # the one trial route
   signoff run signoff/meknes_lce_r13.toml --only slack,electrical -j 4 \
       -D build=build/r13_trial --out build/r13_trial/signoff_slack
   signoff run signoff/meknes_lce_r13.toml --only frozen -D layout=eco2 \
       --out build/signoff_frozen_rel12
   make check-scan SCAN_NETLIST=build/r13_trial/r13/flow/6_final.v WITHOUT_MENDS=1

Each sign-off run held the project's sign-off lock. The figures below are
of release 1.1's function and stand for release 1.3's only until its own
layout replaces them.

1. Synthesis and placement
==========================

Synthesis with the released settings gave 76,819 cells, 21,014 of them
registers (release 1.1's synthesis of record had 76,803). The placement
stage read the shift mode beside the functional one, so ``buffer_ports``
gave ``scan_en`` a port buffer, and ``scan_mode`` one as well, which the
two modes hold at different values (642 input buffers, against 640 in
release 1.0's placement). Placement built ``scan_en`` a tree of 843
buffers and inverters, 13 levels deep. The table below gives the placed figures.

================================  ==============================
Figure                            Run 044, placement
================================  ==============================
WNS, ``func`` at SS (ideal)       -3.8 ps (``u_store_ctrl.wb_count[3]``)
TNS                               -3.8 ps
Instances                         90,033 (6,946 taps, 16 macros,
                                  21,014 scan flip-flops)
Cell area with the macros         25,514 um2
Utilization of the L core         48.7% (limit 60%)
``scan_en`` setup, shift at SS    +6,889.6 ps (ideal clocks)
================================  ==============================

The placement stage repairs no setup, and the clock tree stage took the
functional mode to +44.4 ps. The floorplan check passed all seven items,
with every ``SE`` pin on ``scan_en``'s tree and chains of 1,306 registers
(1,302 on chain 15, 122 on chain 16).

The first early sign-off failed its crossing item in the shift mode, 25
of 26:

::

   fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring_node.access_addr[0]$_DFFE_PP_/SE, ... ring_clk to core_clk: no bound on the paths to u_compressor.u_class.out_addr[0]$_DFF_P_/SE, ... and 20994 more

``scan_en`` carries a delay against each clock, and the pairing of the
``ring_clk`` delay with ``core_clk``'s registers (and the reverse) is a
crossing to sign-off. False paths had taken those pairings out. They are
now bound to the 10 ns shift period by ``set_max_delay
-ignore_clock_latency``, with the clock crossings' hold exceptions, and
the early run was made again on the same placement (section 5).

2. Trial route
==============

The clock tree stage repaired hold to 5 ps only where missed, in both
modes, and added 15,427 hold buffers. With 390 more at the route stage and
1,485 after routing, the trial holds 17,302, against 15,199 in release 1.2
after its recovery and 12,422 in the 9600 grade (run 040). What the shift
mode adds to that count was not traced. After the tree ``scan_en``'s worst
hold in the shift mode was +6.8 ps at FF on the flow's estimate, from the
port buffer through two stages.

The post-route repair stopped twice. The first time its legalization, which
locks every unchanged cell, left a clock tree stage hold buffer
(``hold13344``) inside a neighbour's padding, and the placement check
reported that one padding fault and stopped the stage (which neighbour was
not traced). The stage now legalizes a second time with every cell free
(0.1 um at most was moved), and was run again on the same routed database.
The second time it met every margin on the flow's extraction but one, and
kept its database as ``6_eco_missed.odb``:

::

   eco after:
   worst setup SS 44.0
   worst hold FF 5.8
   worst SRAM input hold FF 21.6
   worst shift hold FF 5.8
   eco: margin missed: SRAM input hold FF 21.633697 below 25

The repair had taken every endpoint to +7 ps with the SRAM margin added,
and routing the changed nets again then shortened the net of
``_091186_`` into ``wd_in[20]`` of ``u_pair0_bank1_word1`` from 41.5 to
36.1 fF, and its hold at FF from +30.8 to +21.6 ps. The stage's 2 ps
allowance for rerouting does not cover a net that loses a detour. This is
not mended, and release 1.3's layout will stop at the same check if the
same happens there.

3. Sign-off's timing of the trial
=================================

Sign-off's slack and electrical checks read the trial's database written
out as a DEF, and passed 54 of 54 and 19 of 19 items in 27 minutes; the
electrical items include a buffer at every port that switches, which
``scan_en`` now is in the shift mode. The table below gives the worst slack
of each mode and corner from its ``sta.tsv`` files.

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +54.5       +16.5
func     TT      +170.2      +10.3
func     FF      +226.8      +4.5
shift    SS      +463.2      +16.5
shift    TT      +604.4      +10.3
shift    FF      +682.4      +4.5
capture  SS      +54.5       +16.5
capture  TT      +170.2      +10.3
capture  FF      +226.8      +4.5
=======  ======  ==========  =========

Sign-off timed 21,118 ``scan_en`` endpoints in the shift mode at each
corner: the ``SE`` pins of the 21,014 flip-flops and the test enables of
the clock gates. The table below gives the worst of them and the settle
time that follows, 10 ns less the 2 ns outside and less the slack.

======  ==========================  ===========  ===============
Corner  Worst setup slack           Settle time  Worst hold
======  ==========================  ===========  ===============
SS      +7,403.9 ps (clock gate)    596.1 ps     +30.7 ps
TT      +7,554.1 ps (clock gate)    445.9 ps     +21.2 ps
FF      +7,633.0 ps (clock gate)    367.0 ps     +16.4 ps
======  ==========================  ===========  ===============

The binding endpoint at every corner is the test enable of
``u_decompressor.u_fill_buffer.g_entry[3].u_gate_entry.u_icg``. The worst
flip-flop is +7,454.8 ps at SS (545.2 ps). The router's timer, given the
trial's database and sign-off's SS parasitics, read that gate's path at
+7,409.4 ps and took it apart: 330.2 ps from the port through the port
buffer and nine stages of the tree, the gate's clock pin reached 169.8 ps
before the reference register of the port budgets, 62.6 ps of setup and
the 28 ps uncertainty. The integration notes (section
8) give the SS figure as the settle time that the chip's test must allow.

The project's scan shift check (``make check-scan`` on the trial's routed
netlist) passed 18 of 18 items: every one of the 21,014 flip-flops is on a
chain, and each of the 17 chains returned its pattern after its length in
shift cycles with ``scan_en`` held high through its new tree.

4. Frozen footprint
===================

``flow/footprint.py`` wrote ``signoff/footprint_1.2.def`` from release
1.2's routed DEF, which the integrator's rebuild at commit 41d24a0 gave
with sha256 348c963095b8d414... as released. It keeps the die area, 2,288
rows, 1,284 pins, the 16 macros (the check reads a netlist from the start
file and wants one cell at least) and 5,096 supply wires and vias on M8
and M9, in 750 kB. Sign-off's frozen check read it as the start and passed
6 of 6 items (ports, pins, pin order, outline, M8 and M9) with release
1.2's own DEF as the final layout. A copy of that DEF with ``scan_en``'s
pin moved 0.768 um north failed it (``-D build=build/frozen_bad``):

::

   FAIL  frozen       5 of 6 items passed, 168 s
           fail pins: 1 changes: scan_en (was M4 0.0 72.432 0.192 72.456, is M4 0.0 73.2 0.192 73.224)

The pin order item still passed, since the move kept the pins' order.
The trial's own routed DEF passed the same check, 6 of 6 items (``-D
build=build/r13_trial``), so release 1.3's path keeps release 1.2's
outline, pins, pin order and M8 and M9 straps.

5. Early sign-off again
=======================

With the shift period's bound on the crossed ``scan_en`` pairings, placement
gave the same figures as before, and the early run on it passed lock,
placement (taps), exceptions (3 of 3), constrained (26 of 26) and sdc (30
of 30), in about 9 minutes:

::

   PASS  constrained  26 of 26 items passed, 551 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  sdc          30 of 30 items passed, 555 s
   figures: timed_endpoints=1.5291e+05 exceptions=25 excepted_endpoints=67708 max_delays_ns=10.938

The trial route was laid out while the shift constraints still held the
false paths; its layout differs from the present flow's only in how the
router timed those pairings, which have over 7 ns of slack either way.
Sign-off's timing of section 3 read the present constraints.

6. CI
=====

A clean clone of commit bf9ad64 ran ``make test THREADS=4 WITHOUT_MENDS=1``
with an empty home folder and only the command path, holding the sign-off
lock, and passed in 1,010 s (16.8 minutes) on the shared machine: sign-off's
design (14 of 14), bench (16 of 16), coverage (3 of 3) and mutant (2 of 2)
checks on release 1.3's configuration, the lock check not applicable in
the clone; the two-lane ring bench on the copy (``BENCH PASS``, 75
accesses); release 1.3's placement, the floorplan check and its self-test,
the early run (4 passed) and both proofs; and beside them the 9600 grade's
placement at two threads, its early run (4 passed) and both proofs. One
mutant survives, the one that the README lists since run 007
(``store_line_format[0]`` held at zero in ``lce_decompressor``). CI itself
runs at seven threads, and ``.ci/run`` does not set ``WITHOUT_MENDS``, so
it fails at the missing patches until the mends land.

7. Not run
==========

No whole sign-off was run, and release 1.3's own layout was not built,
since its mends had not landed. The trial's GDS, parasitics file and
views, the project's own checks on its routed database but the scan shift
check, its equivalence proofs and the bench on its netlist were not run.
The post-route stage's new shift-mode hold item has not been seen to fail
on its own, since the functional hold misses of the same run triggered the
repair too.
