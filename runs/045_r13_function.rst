.. ===========================================================================
.. 045_r13_function.rst : release 1.3's mends and their bench runs
.. ===========================================================================

=================================================
Run 045: the mends of release 1.3 on the bench
=================================================

Run 045 ran the twelve entries of the bench of release 1.3 (``tb/`` with
``eco/tb.patch``, ``eco/tb_ring_pair.patch`` and ``eco/tb_mend.patch``) on
two copies of the RTL, at seed 3 in the simulator, on commit 2b0278d:
release 1.2's function (``rtl/`` with ``eco/rtl.patch``) and release 1.3's
(with ``eco/rtl_mend.patch`` after it). Each entry was run as sign-off runs
it, with the plusargs of ``eco/design_r13.json`` (``SIMULATE`` and
``SIM_FLAGS`` as the tools' make include sets them):

::

   make r13-sources
   $(SIMULATE) $(SIM_FLAGS) <files of eco/design.json or eco/design_r13.json> \
       tb/models/*.v build/r13/tb/lce_tb_ring_master.sv build/r13/tb/meknes_lce_tb.sv \
       --top meknes_lce_tb +test=ENTRY +seed=3

1. Causes and mends
===================

Each fault was traced to its cause in the RTL and mended there, in one
patch applied after release 1.1's.

=====  ===========================================  ==============================================
Fault  Cause                                        Mend
=====  ===========================================  ==============================================
F6     ``drain_all`` fell once no slot was in use,  ``drain_all`` holds until no slot is in use
       while a line just accepted had no slot       and no allocation is in progress (two cycles
       counted yet; the flush bit stayed set        after beat 0), so the late line drains and
       with no drain running                        the flush ends
F8     the idle count compared with ``==`` and ran  ``>=``, and the count stops there
       on to the 16-bit wrap when the timeout was
       lowered below it
F1     ``core_ready`` set again one core edge       ``core_ready`` is synchronized back into
       after a short core reset, a pulse shorter    ``core_clk`` and sets again only when that
       than a ring period that the ring side could  copy and the request are low; the core acts
       miss or see late                             only while the copy is high, so the ring
                                                    side sees every reset for two ring periods
F2/F4  the drain read only with at most one line    reads run up to four lines ahead into a
       in flight, and the directory chose a slot    three-entry buffer; the directory queues two
       only after the registered walk end; below    slots ahead and starts the next walk the
       the high watermark the urgent drain took     cycle after the last read; the drain takes
       the write's pair                             a write's pair only at the high watermark and
                                                    with at most one line ahead of ``mc_write``
F3/F7  six fill credits did not cover a return's    eight credits; once a store read has taken a
       longer loop, and the last free credit        credit while a return waited, the next free
       always went to a waiting store read          credit is owed to the return
G26    ``fmt2`` was set at a payload of at most     ``fmt2`` below 480 bits of payload, so a
       480 bits, so 512 coded bits went format 2    line of 512 coded bits or more goes raw
=====  ===========================================  ==============================================

The drain's slot selection and the arbiters' order are in the ordering
models, so ``model/murphi/lce_pipeline.m`` was brought to the queue of
slots and the new priority before the layout (section 3).

2. Bench on both copies
=======================

Every fault has a run of its own inside an existing entry, so the bench
keeps the twelve entries that sign-off takes. The table below gives each
new run, its entry, the first error that it reported on release 1.2's
function and its result on release 1.3's. Every new run failed on
release 1.2.

=====  =======================  ===================================================  ==========================
Fault  Run (entry)              First error on release 1.2                           Release 1.3
=====  =======================  ===================================================  ==========================
F6     flush_end (reuse)        case a, beat 0 1 edges after the held line's last    pass, cases a and b
                                beat: CONTROL 00000001 and STATUS 00000100 300
                                cycles after the last line, the flush never ends
F8     idle_lowered (reuse)     case 1, IDLE_TIMEOUT lowered to 100 after 1500 idle  pass, all five cases
                                cycles: no line on mc_write 100 cycles after the
                                write's response
F1     reset_write              index 11, pin low 0.0 ns before the data word's      0 of 90 writes answered
       (core_reset)             edge for 8 edges: the register reads 00000001 after  or left wrongly
                                the reset
F2     drain_burst (rates)      format 1: 64 mc_write beats took 126 cycles with 31  64 beats in 64 cycles,
                                gaps, mc_write_ready high throughout                 96 in 96, 128 in 128
F3     fetch_mix (rates)        half hits: 500 fetches offered back to back took     998 cycles (2.000) at
                                1008 cycles, one every 2 cycles gives 998            every mix
F4     scatter_rate (scatter)   alternate: 2.015 eviction and 2.000 fill cycles a    2.000 and 2.000 in every
                                line (random 2.022, two hits a miss 2.018)           pattern
F7     miss_wait (returns)      200 hits: miss of line 6800008 filled 414 cycles     44 cycles at most, with
                                after its fetch, bound 64                            60, 200 and 600 hits
G26    format_limit (formats)   line 0300049: format 2, the line's coded size gives  512-bit lines format 0,
                                0                                                    480 and 482 format 2
=====  =======================  ===================================================  ==========================

The bound of the F7 run is the interface's (section 4.2): the first fill
of a miss comes no later than the 26th edge after the last beat of its
return, which with the run's 30-cycle returns is 64 cycles from the fetch,
rounded up.

On release 1.2, nine of the twelve entries failed (formats, ordering,
scatter, core_reset, returns, ring, backpressure, reuse and rates), and
workload, latency and ring_reset passed. Besides the new runs, ordering and
backpressure failed because the bench now counts eight fill credits
("ordering held hit: 7 fetches taken with the fills held, FILL_DEPTH 8
gives 9"), and the ring entry's flush race, which used to require the
F6 hang, now reports it ("beat 0 1 edges after the last write of a flush
left the flush in progress with the line in the store"). On release 1.3
all twelve passed, with these figures:

::

   FIGURE hit_latency_cycles 8
   FIGURE evict_cycles_per_line 2.000
   FIGURE fetch_cycles_per_line 2.000

3. Models
=========

``make model`` (4 threads, 300 s limit a model) on commit 2b0278d:

::

   lce_messages: No error found. 6208400 states, 21100096 rules fired in 130s.
   lce_pipeline: No error found. 735808 states, 4834112 rules fired in 268s.

The pipeline model took 268 s of its 300 s limit on a machine that a
layout and sign-off's mutant runs shared. Every rule switch of
``make model-faults`` gave its counterexample on the same model files
(17 of 17, at most 11 steps), run beside the mend of the arbiters on
commit c04ab29; it was not run again here. The models hold one line in
the drain and a queue of one slot, and have no ``dr_low``, credits or
beats, so they check that the order stays safe under the new priority,
not the rates.

4. Not run here
===============

This run used seed 3 and ``DICT_ENTRIES`` = 4 only, since the bench sets
no parameter. Sign-off's bench, coverage and mutant checks and the bench
in Verilator are in run 046.
