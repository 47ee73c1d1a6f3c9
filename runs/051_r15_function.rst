.. ===========================================================================
.. 051_r15_function.rst : release 1.5's mends and their bench runs
.. ===========================================================================

====================================================
Run 051: the fill and drain mends of release 1.5
====================================================

Run 051 ran the bench of release 1.5 (``tb/`` with the bench patches of
release 1.4 and ``eco/tb_queue.patch``) on two copies of the RTL in the
simulator, on commit 2802117: release 1.4's function (the RTL patches of
release 1.4 alone, as ``make r15-sources WITHOUT_QUEUE=1`` applies them, run
from an identical copy) and release 1.5's. Every entry of
``eco/design_r15.json`` and the runs ``fetch_rate``, ``stride_rate``,
``pair_miss``, ``slot_free``, ``store_raw`` and the three ``coding_*`` runs
ran at seeds 1 to 4 on both (``SIMULATE`` and ``SIM_FLAGS`` as the tools'
make include sets them):

::

   make r15-sources
   $(SIMULATE) $(SIM_FLAGS) <files of eco/design_r15.json> tb/models/*.v \
       build/r15/tb/lce_tb_ring_master.sv build/r15/tb/meknes_lce_tb.sv \
       --top meknes_lce_tb +test=ENTRY +seed=N

1. Causes and mends
===================

Both faults were traced to their cause and mended in one patch applied after
release 1.4's.

=====  ============================================  ==============================================
Fault  Cause                                         Mend
=====  ============================================  ==============================================
F3     at one fetch every two cycles the fill port   each hit waits for its store read in a queue of
       is busy in every cycle, and a miss leaves     57 in lookup order, so ``cache_fetch_ready``
       its slot free before its return can use it,   no longer waits for fill credits; fills leave
       so every return displaces a hit; release      oldest first among those ready (each entry
       1.4 held the return in the memory controller  records the misses looked up before it), and
       and, after 64 store reads, gave it a credit   the owed credit is gone; the 64 fetch ids bound
       that the next hit then lacked, closing the    the queue's use to 56 entries
       fetch port
F4     the drain read only the slot it walked, and   the drain reads from the first slot of its
       a stride-3 region keeps its lines on one      queue on a pair where the walked slot has no
       pair, so while the drain walked such a slot   line to read; lines read early are recorded and
       the writes, the hits and the drain met on     skipped by that slot's walk; a slot is freed
       that pair and the other pair idled            only when no stage of the drain holds a line of
                                                     it (tag compare); the drain goes first on a
                                                     contested pair only while it is behind
=====  ============================================  ==============================================

The last part of the F4 mend came from a trace of the stride-3 stream beside
fetches of the 16th to 31st newest lines, which lost one cycle in 4,001 at
seed 1 with the first two parts alone. The store then sits near the low
watermark, a taken slot waits in the queue most of the time, and the drain
won two contested cycles on the writes' pair with 0 or 1 line ahead while
the walked slot and the queued one both had their lines there; the eviction
credits ran out. At the low watermark the drain takes each slot as it opens,
so a late read costs nothing, and the drain now counts as behind only while
the slots it has not taken are above the low watermark or it drains every
slot.

Two changes to the first version of the queue came from trial placements of
run 052 and change no function: a hit behind the head now enters the ring
from a stage register, which took the lookup off the 55 entries' enables
(-39.4 ps at placement), and the drain's port register selects its upper
half by the port's own state rather than by ``mc_write_ready`` (-44.5 ps). A
third trial, a pending hit that always waited a cycle, shortened the port's
ready but failed the ordering write probe (one read offset held on the other
pair) and was taken back.

2. Bench figures
================

Every new check but the strides beside lagging fetches failed on release
1.4 and passes on release 1.5. The table gives the worst figure over seeds
1 to 4, in cycles a fetch over 2,000 fetches (F3) or eviction cycles a line
over the last 2,000 of 3,000 lines (F4). The bench passes at 2.0000
exactly.

===================================================  =============  =============
Check (run)                                          Release 1.4    Release 1.5
===================================================  =============  =============
90% hits, returns after 4, 30, 100, 116 cycles       2.0075         2.0000
(``fetch_rate``, also in ``returns``)
95% hits, same latencies                             2.0255         2.0000
98% hits, same latencies                             2.0125         2.0000
50% hits, returns after 116 cycles                   2.0000         2.0000
Strides 2, 3, 4, fetches 30 lines behind             2.0000         2.0000
(``stride_rate``, also in ``rates``)
Stride 3, recent fetches (``stride_rate``)           2.0135         2.0000
Stride 3, near fetches (``stride_rate``)             2.0090         2.0000
Stride 3, recent fetches (``pair_miss``)             2.0125         2.0000
Slot freed with a line in the drain                  n/a (set-up    pass
(``slot_free``, also in ``reuse``)                   fails)
F7, 3 misses among 2,000 hits, fetch to fill         176 cycles     44 cycles
(``returns``)
===================================================  =============  =============

On release 1.4 the fetch mixes lost cycles at 6 to 8 of the 13 points at
each seed, with worst figures of 2.0170, 2.0175, 2.0255 and 2.0145 at seeds
1 to 4. The strides beside fetches 30 lines behind passed on release 1.4 at
every seed, so they show no fault; they stay as a check of the pair budget.
``ordering`` and ``backpressure`` also fail on release 1.4, because their
held-hit cases are set up by a hit that waits in the new read queue while
the fetch port stays open, which release 1.4's closed port does not allow.
``slot_free`` fails on release 1.4 at its set-up check, since that release
never reads ahead. Every other entry passed on release 1.4.

On release 1.5 all 80 runs passed. In the lines that the bench prints for
every run with misses, a return's first beat was taken at most 19 edges
after its first offer (release 1.4: 133) and a miss's first fill came at
most 14 edges after its return's last beat (both releases). At 116 cycles
and 50% hits, 45, 45, 47 and 49 fetches were outstanding at most, and no
fetch waited for a free id. ``make bench-dict16``, now the ``rates`` and
``returns`` entries with 16 dictionary entries, passed with the same
figures.

The stride-3 run with recent fetches hits fewer lines on release 1.5 (1,604
to 1,728 of 2,937) than on release 1.4 (about 2,940), because the drain now
keeps pace and the store holds about 48 lines instead of about 100, so many
of the 64 newest lines have left. The run with near fetches (the 16th to
31st newest, 2,940 to 2,950 hits) was added to keep a stream in which nearly
every fetch hits.

3. Models
=========

The read queue, the drain's reads from its queued slot and its free test
were brought into ``model/murphi/lce_pipeline.m`` on commit 242ff92. With a
queue of two hits the pipeline model took 327 s with its liveness property,
past the limit, so ``make model`` now checks the invariants with the queue
of two and the liveness property with a queue of one. It passed: pipeline
invariants 1,134,336 states in 67 s, liveness 815,104 states in 189 s,
messages model 6,208,400 states in 99 s. ``make model-faults`` gave a
counterexample for each of the 18 broken rules, the new ``HEAD_HOLD``
among them, in 46 s.

4. Probes
=========

Probes outside the bench, in private copies of it, gave the figures below.
They are not repeated by any target.

* Fill order, hits at 50, 90, 95 and 98% with returns after 4, 30, 60, 100,
  116 and a random 4 to 116 cycles: 2.0000 everywhere (release 1.4 up to
  2.0140); outstanding fetches up to 45. A case built to hold a return
  behind older queued hits took its first beat 79 edges after its offer,
  against the bound of 121.
* Stride 3 with fetches of the 16th to 31st newest lines, 24 seeds:
  release 1.5 without the behind rule lost cycles at 2 seeds and ran out of
  eviction credits in 6 runs; with it none. Regions with four lines on one
  pair (lines 0, 3, 5, 6 or 1, 2, 4, 7 of each region), 16 seeds: 10 of 48
  runs lost a cycle without the behind rule, none with it.

5. Not checked, and weaknesses
==============================

* The bounds of 121 edges for a return's first beat and 136 for a hit's
  first fill are derived, not reached by any run.
* A store write that a queued hit holds, an eviction of a line that is being
  fetched, can wait up to the hit's read, under 128 cycles, and the
  eviction port stalls once its 7 credits are spent.
* The slot hold of the queue is seen by the bench only in ``STATUS`` (case
  O3), not in fill data, because the row hold still keeps writes out.
* The queue's depth of 57 assumes ``FILL_DEPTH`` = 8, and the top does not
  derive it from that parameter.
* The drain takes open slots by a rotating index, not by age, so it can
  queue the region still being written.
* The figure of 2.0061 for strides beside fetches 30 lines behind that was
  reported on release 1.4 was not reproduced: the bench's runs of that input
  passed on release 1.4 at every seed.
* The runs were made in the simulator with the project's SRAM model.
  Sign-off's bench runs the same entries in Verilator with the kit's model
  (run 052).
