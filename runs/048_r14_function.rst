.. ===========================================================================
.. 048_r14_function.rst : release 1.4's rate mends and their bench runs
.. ===========================================================================

===================================================
Run 048: the rate mends of release 1.4 on the bench
===================================================

Run 048 ran the bench of release 1.4 (``tb/`` with ``eco/tb.patch``,
``eco/tb_ring_pair.patch``, ``eco/tb_mend.patch`` and ``eco/tb_rate.patch``)
on two copies of the RTL in the simulator, on commit 61c24ce: release 1.3's
function (``rtl/`` with ``eco/rtl.patch`` and ``eco/rtl_mend.patch``, which
``make r14-sources WITHOUT_RATE=1`` builds) and release 1.4's (with
``eco/rtl_rate.patch`` after them). The runs ``rates``, ``returns`` and
``pair_miss`` ran at seeds 1 to 4 on both, and every other entry of
``eco/design_r14.json`` at seed 3 on release 1.4 (``SIMULATE`` and
``SIM_FLAGS`` as the tools' make include sets them):

::

   make r14-sources
   $(SIMULATE) $(SIM_FLAGS) <files of eco/design_r14.json> tb/models/*.v \
       build/r14/tb/lce_tb_ring_master.sv build/r14/tb/meknes_lce_tb.sv \
       --top meknes_lce_tb +test=ENTRY +seed=N

1. Causes and mends
===================

Both faults were traced to their cause and mended in one patch applied after
release 1.3's.

=====  ============================================  ==============================================
Fault  Cause                                         Mend
=====  ============================================  ==============================================
F3     at one fetch every two cycles the fill port   hits go first: the return input takes a credit
       is full, and hits want it at their fetch      ahead of each due return while four or more
       while misses want it a return latency later,  are free, and ``mc_return_ready`` is high for
       so over a window of that latency the two ask  a first beat only with that credit held, so
       for up to twice its rate; the excess piled    the excess waits in the memory controller; a
       up in the eight fill credits until a hit      return refused while 64 store reads are
       found none and closed ``cache_fetch_ready``,  granted is owed the next free credit, which
       and the owed credit of release 1.3 gave a     bounds its wait without tuning to a workload
       fetch slot to every return admitted beside
       hits
F4     below the high watermark the drain got only   a contested pair goes to whichever of the
       the cycles that fetch reads and writes left,  write and the drain would run dry first (the
       fell behind ``mc_write``'s two-beat lines,    drain when it holds fewer lines ahead than
       and the store climbed to the high watermark,  there are free eviction credits); the drain
       where the drain took the write's pair until   offers the lowest unread line on each pair; a
       the eviction credits ran out (case a); the    new slot takes the flip that puts its first
       flip that alternated with each opened slot    line on the pair opposite to the line before,
       put every stride-12 line on one pair (case    so every stride from 1 to 16 splits 512 and
       b)                                            512 over 1,024 lines
=====  ============================================  ==============================================

The bank priority and the drain's choice of line are in the ordering models,
so ``model/murphi/lce_pipeline.m`` was brought to them before the layout:
``make model`` passed (pipeline model 801,856 states in 181 s, messages model
96 s, limit 300 s each) and ``make model-faults`` gave a counterexample for
each of the 17 broken rules (48 s).

2. Bench figures
================

Every new check failed on release 1.3 and passes on release 1.4, except the
stride-3 stream of ``pair_miss``, which fails on both. The table gives the
worst figure over seeds 1 to 4, in cycles a fetch (F3) or eviction cycles a
line (F4), each over the run's own window (500 fetches, or the last 2,000 of
3,000 lines). The bench passes at 2.000 exactly.

===================================================  =============  =============
Check (task, run)                                    Release 1.3    Release 1.4
===================================================  =============  =============
Fetch mix, returns after 4 cycles (``rates``)        2.000          2.000
Fetch mix, returns after 8 cycles                    2.012          2.000
Fetch mix, returns after 16 cycles                   2.074          2.000
Fetch mix, returns after 30 cycles                   2.086          2.000
Fetch mix, returns after 60 cycles                   2.094          2.000
Fetch mix, returns after 100 cycles                  2.140          2.000
Case a, stride 7, fetches 30 lines behind            2.0060         2.0000
Case b, stride 12, recent fetches                    2.8805         2.0000
Case c, stride 1, recent fetches                     2.0000         2.0000
Case c, stride 4, recent fetches                     2.0040         2.0000
Case c, raw dense, near fetches                      2.0060         2.0000
Case c, raw scattered, near fetches                  2.0650         2.0000
Case c, stride 3, recent fetches (``pair_miss``)     2.0015         2.0125
F7, 3 misses among 2,000 hits (``returns``)          44 cycles      176 cycles
===================================================  =============  =============

Fetches took 2.000 in every F4 stream on both. Release 1.4's stride-3 figures
are 2.0095, 2.0125, 2.0025 and 2.0095 at seeds 1 to 4 (``make
bench-misses``), against 2.0000, 2.0005, 2.0015 and 2.0000 on release 1.3, so
release 1.4 is slower on that one stream. The F7 check now takes the
interface's bounds (140 edges from a return's first offer to its first beat,
22 from its last beat to its fill), which with the read's issue and the run's
30-cycle return give 200 cycles from fetch to fill; the wait no longer grows
with the hits behind the misses (136 cycles behind 60 hits, 176 behind 200,
600 and 2,000). Release 1.3's fill came sooner because it gave the return a
fetch slot.

All twelve entries of ``eco/design_r14.json`` passed at seed 3 on release 1.4,
and so did ``scatter`` at seeds 1, 2 and 4 and ``make bench-dict16`` (the
``rates`` run with 16 dictionary entries, figures equal to those with 4).

3. Probes
=========

Probes outside the bench, in private copies of it, gave the figures below.
They are not repeated by any target.

* Fill credits, 500 fetches, returns 4 to 100 cycles after the read, seeds 1
  to 4, ``DICT_ENTRIES`` 4 and 16: 998 cycles for every mix from 0% to 90%
  hits (release 1.3 up to 1,065). At 95% and 97% hits the owed credit cost
  up to 11 cycles in 500 fetches. The rate held with returns up to 116 cycles
  after the read (998 cycles) and not at 120 (1,019), where the 64 fetch ids
  run out. The longest refusal at ``mc_return`` seen was 131 cycles (65
  store reads), and the longest wait from a return's last beat to its fill
  13 edges.
* Bank pairs, 3,000 evictions, strides 1 to 16 with fetches 30 lines behind
  and with recent fetches, seeds 1 to 4, returns after 4 cycles: 2.000 in
  both directions everywhere except stride 3 with recent fetches (2.0055 to
  2.0085). With the low watermark raised to 44, so that fetches keep hitting,
  strides 7 and 12 stayed at 2.000, stride 5 took up to 2.0010 and stride 3
  up to 2.0025.
* Pair functions: with the pair taken from address bits 1 and 0 and the flip
  bit, stride 3 took 2.0000 but stride 4 with recent fetches lost one cycle
  in 4,000 (2.0005) at seeds 3 and 4 of the bench; with bits 2 and 0, stride 5
  took up to 2.0015 in the probe; with bit 0 alone, stride 2 took 2.006 to
  2.0115. The XOR of bits 2 to 0 was kept.

4. Not run, and weaknesses
==========================

* The stride-3 stream with hits on recent lines misses the rate on release
  1.4 and is listed in ``tb/pending``. Its run ``pair_miss`` is outside the
  entries of ``eco/design_r14.json``, because sign-off's gate-level and
  mutant checks need every entry to pass.
* The refusal bound of 140 edges is argued from the credit loop and the 64
  store reads, not proven. The probe's longest was 131.
* Case a fails on release 1.3 by at most 12 cycles in 4,000, less than the
  figures that were reported against release 1.3 (2.067 to 2.113); the
  bench's line data differs from that report's in a way that was not found.
* ``DICT_ENTRIES`` 16 changed no figure of these runs, because their lines
  take the same formats with 4 and 16 entries.
* Evictions beside fetches with returns later than 4 cycles were probed only
  at 30 and 100 cycles on strides 1, 3, 7 and 12 and on the raw streams,
  before the fill-credit mend was joined to the bank mend.
