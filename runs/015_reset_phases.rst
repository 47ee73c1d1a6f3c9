.. ===========================================================================
.. 015_reset_phases.rst : reset phase sweep and the first edge of reset
.. ===========================================================================

==============================
Run 015: reset phase sweep
==============================

Run 015 adds a sweep of the reset's phase to the testbench runs
``core_reset`` and ``ring_reset``. It also settles the draft observation
that ``mc_return_ready`` was still high at the fourth edge after the core
reset pin fell. The sweep found five outputs that stayed high for one edge
after their domain's reset asserted, and commit 786a4e1 closed them. Each
run now ends with 16 phases spread over its own clock's period (938 ps and
10 ns in the simulator, which rounds the core clock's half period to the
picosecond). At each phase the reset pin falls and rises at the same offset
from an edge and is held 4 to 7 edges. Edges are numbered from the time the
pin itself changes. An edge at that very time is edge 1, because its flop
may take either level and the 2 or 3 edges of Meknes-LCE interface, section
8, must hold whichever it takes.

1. The sweep
============

The core reset falls in mid-traffic, with a drain burst open, returns owed
and fetches outstanding, one edge after beat 0 of an eviction whose beat 1
is held back. ``cache_evict_ready`` must stay high for that beat until the
core is in reset (Meknes-LCE interface, section 4.1). The edge at which it
falls therefore gives the edge at which the synchronizer asserted the reset.
From the next edge to edge 3 of the release every ``ready`` and ``valid`` of
the core ports must be low. An eviction and a fetch offered in the first
cycle after the reset must then be taken.

The ring node has no output that shows its synchronizer, so the ring sweep
takes the reset as asserted at edge 2 and released at edge 2 when the pin
changes clear of an edge, which is what a flop does in simulation. At a
change on an edge it allows one edge more. The node is reset with a read in
its handshake with the core and frames passing through it. The ring master
drops its word when its own reset falls, and the sweep puts the word back
50 ps later, so that frames keep arriving while the node enters reset.
``ring_out_valid`` must be low from the edge after the reset asserts to the
end of the first cycle after it. A read of ``WATERMARK`` sent in that cycle
must be answered with the register's value, and nothing else may leave the
node after the release.

Each phase prints one line. Two lines of seed 3 on the RTL of commit
786a4e1 read:

.. code-block:: text

   core_reset phase 5: pin fell and rose 293 ps after an edge, held 5 edges, with 2 returns owed,
     9 fetches outstanding, an open eviction and a drain burst in flight; cache_evict_ready fell at
     edge 3, so reset began at edge 2 and ended at edge 2; ports checked from edge 3 to rise edge 3
     and high at 0 of them, all low from fall edge 3; eviction taken at rise edge 5, fetch at 4
   ring_reset phase 5: pin fell and rose 3125 ps after an edge, held 5 edges, 8 edges after a read
     of ID was sent, with frames passing; ring_out_valid 1 1 0 0 at fall edges 1 to 4, checked from
     edge 3 to rise edge 3, high at 0 of them; read of WATERMARK taken at rise edge 3, answered from
     edge 11 with 00000a28; core took 18 evictions during the reset

2. Cause of the draft observation
=================================

The draft's check counted edges from the bench's own reset, which reaches
the pin 0.1 ns later through the bench's input delay. A reset driven less
than 0.1 ns before an edge was counted from that edge, so the "fourth edge"
of the draft was the third edge after the pin fell. The check now counts
from the pin. A copy of the bench with the old count, run on the sweep,
reproduces the draft's message at the 58 ps phase, which is driven 42 ps
before an edge. The table below sets the two counts side by side for seed
11.

=======================  ===============================  ===============================
58 ps phase, seed 11     Count from the bench's reset     Count from the pin
=======================  ===============================  ===============================
Edge at 3251.577 ns      "core reset held 4 edges"        fall edge 3, in reset from
                                                          edge 2
Outputs high there       return_ready, fill_valid,        the same
                         write_valid
=======================  ===============================  ===============================

The old count fired once in each of seeds 3, 1, 7 and 11, always at that
phase.

The third edge is nevertheless one at which the core is in reset.
``cache_evict_ready`` fell for the open line at edge 3 in all 112 core
resets of the runs of section 3, including the phase on an edge, so the
reset asserted at edge 2 every time. On the RTL of run 014 one or more of
four outputs were still high at that edge, so the draft saw an RTL fault
through a miscount. Over the 64 core resets of seeds 3, 1, 7 and 11 in the
simulator, fall edge 3 showed the counts below. Every reset had at least one
output high, and every output was low from fall edge 4 on.

=====================  ============================
Output                 Resets high at fall edge 3
=====================  ============================
``cache_fill_valid``   64 of 64
``mc_write_valid``     63 of 64
``mc_return_ready``    30 of 64
``mc_read_valid``      21 of 64
``cache_evict_ready``  0
``cache_fetch_ready``  0
=====================  ============================

The ring sweep saw the same fault on ``ring_out_valid``, high at fall edge
3 in each of the 15 phases clear of an edge (for example ``ring_reset phase
1: fall edge 3 at 1497.500 ns, node in reset from edge 2: ring_out_valid 1
data 4000005a``). The bench's channel models reset at the pin, so no
transfer took place at these edges. The fault was in the ``ready`` and
``valid`` that the lane showed, which section 8 requires low.

A waveform of seed 3, phase 5 shows the cause. Before the pin fell at
4103.574 ns the four outputs were high, ``mc_read_valid`` again from edge 1:

.. code-block:: text

   4104.219 ns  edge 1   u_core_reset.u_sync.stage1 -> 1
   4105.157 ns  edge 2   u_core_reset.u_sync.stage2 (core_reset) -> 1, cache_evict_ready -> 0
   4106.095 ns  edge 3   cache_fill_valid, mc_write_valid, mc_read_valid, mc_return_ready -> 0,
                         u_evict_input.evict_ready -> 0

On that RTL only ``cache_evict_ready`` and ``cache_fetch_ready`` were
masked with the synchronized reset (``lce_evict_input``, ``lce_fetch``),
with the comment that the mask "keeps the port closed in the first cycle of
reset, before the register has been cleared". ``mc_return_ready``
(``lce_return_input``), ``cache_fill_valid`` (``lce_fill_buffer``),
``mc_write_valid`` (``lce_drain``), ``mc_read_valid`` (the memory request
register of ``lce_fetch``) and ``ring_out_valid`` (``lce_ring_node``) were
plain registers with a synchronous reset. They kept the previous cycle's
value for one edge after the reset asserted. Commit 786a4e1 masks each of
the five with its domain's synchronized reset in the same way, and states
the masks in the specification and the interface.

3. Results
==========

The table below gives the two reset runs on the RTL of run 014 and on the
RTL of commit 786a4e1, with the bench of this run. The other ten runs passed
at seed 3 in the simulator on both.

==========================  ===============================  ======================
Runs                        RTL of run 014                   RTL of 786a4e1
==========================  ===============================  ======================
core_reset, seeds 3, 1, 7,  BENCH FAIL, a port high at fall  BENCH PASS, none
11 (simulator)              edge 3 in 16 of 16 phases
core_reset, seeds 3, 1, 7   BENCH FAIL, 16 of 16             BENCH PASS, none
(Verilator)
ring_reset, seeds 3, 1, 7,  BENCH FAIL, ring_out_valid high  BENCH PASS, none
11 (simulator)              at fall edge 3 in the 15 phases
                            clear of an edge
ring_reset, seeds 3, 1, 7   BENCH FAIL, 15 of 16             BENCH PASS, none
(Verilator)
==========================  ===============================  ======================

Everything else held in all 112 core resets and 112 ring resets on either
RTL. The pin changed at the planned offset, every port was low at edge 3 of
the release, the fetch was taken at rise edge 4 and the eviction at rise
edge 5, and every ring read sent after the release was answered alone with
``00000a28``, from rise edge 11 (edge 12 at the phase on an edge). The
eviction comes one edge after the fetch because the directory's free-slot
flag is reset low. On the RTL of 786a4e1 every port was low from fall edge
3. In Verilator ``core_reset`` took 0.23 to 0.32 s and ``ring_reset`` 0.49
to 0.53 s.

On the RTL of 786a4e1 ``signoff run signoff/meknes_lce.toml --only
lock,design,bench,coverage,mutants -j 4`` ended SIGNOFF PARTIAL with every
check it ran passed. Its bench simulation took 7.4 s for the twelve runs
against the 40 s allowed. The lines of the run were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 815 s
           note: survivor 17 (all): rtl/lce_decompressor.v:54: u_store_ctrl.store_line_format[0] stuck
             at 0 in 'store_line_format != 2'd1', in the logic of u_decompressor.select_store_upper
   SIGNOFF PARTIAL meknes_lce (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Coverage reached 99.9% of lines and 99.4% of branches, and 29 of 30
mutants were caught, with 20 of 20 in control logic. On the RTL of run 014
the same command failed bench on the two reset runs, and coverage and
mutants ended in error, because sign-off measures them only when every run
passes with no mutant on.

4. Self-check
=============

Each new check was seen to fail on a bad copy of the RTL of 786a4e1 in the
build folder, none of them committed, and the RTL of run 014 fails as
section 2 gives. The table below lists the copies, each run at seed 3.

=======================================  ===========  ==============================================
Copy                                     Run          Result
=======================================  ===========  ==============================================
synchronizer of one flop                 core_reset   fails in 16 of 16 phases: ``cache_evict_ready
                                                      fell for beat 1 at edge 2, before the
                                                      synchronizer allows``
``mc_return_ready`` unmasked             core_reset   fails at fall edge 3 in the 9 phases where it
                                                      was high
``fetch_ready`` reset to 1               core_reset   fails at rise edge 3 with ``fetch_ready 1``
                                                      and ``fetch_valid 1``
node input register loaded in reset      ring_reset   fails in the 15 phases clear of an edge:
                                                      ``3 words after the release``, a word sent in
                                                      reset forwarded after it
=======================================  ===========  ==============================================

5. Not checked
==============

The ring node's reset edges are assumed from the pin's phase, not observed.
At a pin change on an edge both simulators took the new level, so the
bench's allowance of one edge more there was not exercised. The channel
models reset at the pin, so the sweep checks the lane's ``ready`` and
``valid`` but never offers a transfer to the lane during reset. The bound of
8 edges for taking the access offered after the reset is the bench's own,
since section 8 says only "from the next cycle on". The gate-level runs and
the four-state reset check were not run. The surviving mutant in the
decompressor has no test yet, since it lies outside the reset runs, and it
was not checked whether it survived before this run.
