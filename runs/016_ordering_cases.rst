.. ===========================================================================
.. 016_ordering_cases.rst : bench ordering cases, busy ring, watermark count
.. ===========================================================================

==============================================
Run 016: ordering cases and two bench gaps
==============================================

Run 016 adds to three runs of the testbench and changes no RTL, and the
bench still holds 12 runs. The ``ordering`` run gains directed cases for O2,
O3, O7, O9 and O10 (Meknes-LCE store ordering, section 6), which no run set
up before. The ``ring`` run sends a request to the lane while it is busy with
the one before, and the ``reuse`` run counts every crossing of the high
watermark instead of those that sparse STATUS reads happened to see.

The testbench may not reach inside the design, so each case shows from port
timing that its situation occurred. A write probe first finds, from the fill
timing of fetches, the offset from beat 0 at which a fetch no longer waits
for the line's store write (8 edges) and the offset of a fetch hit whose
store read on the line's pair holds that write back a cycle (6 edges). The
cases place their evictions and fetches against these offsets, check the
edges of every variant against its plan, and check every fill and, after a
flush, memory. A trace of the design's own signals, kept out of the bench,
confirmed one variant of each case: for O2 a write completion that left the
pending bit set for the younger write, for O9 the waiting fetch read between
the two writes with the second held on its row, for O7 the store write held
60 cycles by the hit's row hold, for O3 the drain's walk ending when the
line moved to a new slot, and for O10 the next slot read while the held line
waited on ``mc_write``. The ``ordering`` run at seed 3 printed:

.. code-block:: text

   ordering write probe: waits with the read on the line's pair and on the other,
     for reads 2 to 10 edges after beat 0: 4/4 3/3 2/2 1/1 1/0 0/0 0/0 0/0 0/0
   ordering O2: 30 of 30 set up, first write held back by a hit of its pair fetched
     6 edges after beat 0, second beat 0 5 to 8 edges after the first: pass
   ordering O9: 27 of 27 set up, fetch 0 to 6 edges after the first beat 0 waiting
     at least 2 edges, second beat 0 before edge 8: pass
   ordering O7: 5 of 5 set up, hit without a fill credit from before the line's new
     beat 0 until 8 to 68 edges after it: pass
   ordering O3: 3 of 3 set up, the held write's slot taken by a flush (1 to 3 of
     its lines on mc_write) before the line's next beat 0: pass
   ordering O10: 2 of 2 set up, line held on mc_write 16 and 60 edges, next slot's
     first two lines after it with no gap, 2 evictions into new slots in each hold:
     pass

Meknes-LCE interface, section 6, states the outcome for a busy lane: a
request that reaches the node while it is still busy with an earlier one is
dropped without a response. The ``ring`` run sends a second request 0 to 3
idle cycles behind a first, a write behind a read and a read behind a write.
It checks from the word log that the second request had arrived before the
first response left, that only the first response came back, and that the
dropped write left ``IDLE_TIMEOUT`` unchanged. All 8 variants passed.

The ``reuse`` run read STATUS about every 125 core cycles, so an urgent
spell shorter than that could pass unseen. At most one slot opens and one is
freed in a cycle, and a slot opens only with a beat 0, so the urgent bit
stays high for at least high - low cycles (32 at reset) and low for twice
that between crossings. The first part of the slot reuse now runs the core
at 16 ns, which brings consecutive STATUS snapshots within 20 core cycles,
and the run fails if they are 32 or more apart. Each snapshot is also checked
against the watermark rule. The count was 5 at seeds 1, 3, 7 and 11, against
at least 3 planned, and a trace of the design's urgent bit gave 5 rises at
seeds 3 and 7. The lane's cycles are the same at either core period, since
STATUS reads have no effect on it.

The held part of the slot reuse had a fault of its own. A flush still
draining from one round took the next round's lines, so that round's held
flush found nothing to offer on ``mc_write``. It showed only at another
phase of the ring clock, in a self-test copy that polls at the old core
period, and each round now waits for the previous flush to end.

The table below compares the bench before and after, from the simulator at
seed 3 and from Verilator for the times.

==================================  ==========================  ==========================
Item                                Before                      After
==================================  ==========================  ==========================
O2, O3, O7, O9, O10                 not set up                  30, 3, 5, 27 and 2
                                                                variants set up, all pass
Request while the lane is busy      not sent                    8 variants, dropped
Watermark crossings, ``reuse``      5, from reads about 125     5, from snapshots at most
                                    cycles apart                20 cycles apart
``ordering`` run                    27,982 edges                50,594 edges
``ring`` run, first part            10,989 edges                17,897 edges
``reuse`` run                       31,692 edges                33,198 edges
12 runs in Verilator                5.8 s                       7.2 s
==================================  ==========================  ==========================

Every new check was seen to fail once on a bad input, using a broken copy of
the RTL or of the bench in the build folder, never committed. The table lists
them, from the simulator at seed 3.

===============================  ===========================================  ==================================
Check                            Bad input                                    Result
===============================  ===========================================  ==================================
O2 outcome                       a write completion clears the pending bit    O2 FAIL, 10 errors
                                 with a younger write queued
O9 outcome                       a pending hit reads only once its line is    O9 FAIL, 27 errors
                                 no longer pending, without the row hold
O9 set-up                        pending hits wait for no write               O9 0 of 5 set up
O7 outcome                       no row hold                                  O7 FAIL, 5 errors
O7 and O3 set-up                 one hit fewer before the held hit (bench)    0 of 5 and 0 of 3 set up
O3 outcome                       the drain reads a pending line               O3 FAIL, 11 errors
O10 outcome                      line done names the slot being read          O10 FAIL, store never empty
O10 outcome                      a slot is freed with its line on mc_write    O10 FAIL, 4 errors
O10 set-up                       the drain reads only with mc_write empty     O10 0 of 2 set up
Write probe                      both probe hits on the other pair (bench)    no holding offset found
Ring busy outcome                the node takes a request while busy          ring busy FAIL, 13 errors
Ring busy set-up                 second request up to 12 cycles late (bench)  set-up errors from gap 6 on
Snapshot spacing                 polls at the 0.9375 ns period (bench)        256 cycles apart, error
Watermark rule                   urgent set 4 slots above the high mark       20 snapshot errors
Crossing count                   6 crossings planned (bench)                  5 reached, error
===============================  ===========================================  ==================================

Sign-off was run from the branch as ``signoff run signoff/meknes_lce.toml
--only lock,design,bench,coverage,mutants -j 4``. The table gives its
checks.

==========  ======  =============================================================
Check       Result  Detail
==========  ======  =============================================================
lock        FAIL    ``signoff/meknes_lce.limits.toml`` differs from the locked copy
design      PASS    14 of 14 items, 12 runs, no place that reaches inside the design
bench       PASS    16 of 16 items in 344 s, every run ending BENCH PASS
coverage    PASS    lines 99.89% (918 of 919), branches 99.36% (468 of 471)
mutants     PASS    29 of 30 caught, control 20 of 20, one proved equivalent in each
==========  ======  =============================================================

The lock fails on a file that this run does not touch. The locked copy of
the limits is newer than the one in the commit that the branch started
from, so the check fails on that commit as well.

The following stay open or unchecked.

* The write probe's two offsets are measured once and used by every later
  variant. Each variant checks its own beat and fetch edges, but the held
  write of O2 is inferred from the probe, not measured again.
* A fetch read holds a store write back by one cycle only, since fetch reads
  are two cycles apart at least, so O2's hold is one cycle.
* A broken copy of the RTL that frees a slot with a pending line passed
  every case. A hit that holds a write back also holds its slot, and a write
  that lands in a freed slot is queued ahead of the new region's writes, so
  the bench found no case in which the fault changes a port. The fault stays
  covered by the pipeline model alone.
* A second ring request whose command word arrives in the cycle that the
  first response's data word leaves is not sent. The interface does not say
  whether the lane is still busy then, and by its text the RTL takes such a
  request rather than dropping it.
* The crossing count relies on the slower core period of that part. At the
  specification's period the snapshots would be about 125 cycles apart.
* Mutant 17 of the draw survives: bit 0 of the store line's format held at
  zero where the decompressor masks the upper sector of a format 1 line. It
  survives the bench of run 014 as well, checked with the mutant in a copy
  of the RTL on all 12 runs. A format 1 line is written with its upper
  sector zero, so a store read could show the fault only with the format of
  one write and the data of another, which the ordering rules exclude. No
  test at the ports was found for it.
