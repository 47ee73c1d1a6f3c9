.. ===========================================================================
.. ordering.rst : ordering of the store, checked by its Murphi models
.. ===========================================================================

=================================
Meknes-LCE store ordering
=================================

1. Design
=========

Evictions, fetches, the drain and the memory controller meet on one line
address in the store. The store keeps one live copy of each line, lets no
reader see a line whose write is still in flight, and lets a line leave the
store only once ``mc_write`` has accepted it. Two Murphi models check these
rules before the store RTL: a message model, in which every agent acts on one
message at a time in any order, and a pipeline model, which steps the
directory, write buffer, pair arbiters, drain and fetch unit cycle by cycle
with their tables. ``make model`` runs both, and ``make model-faults`` runs
each model once for every broken rule listed in section 5.

2. Ordering rules
=================

The rules below are those of the store as built. The first four come from
the unit boundaries; the last four were added because the models found a
counterexample without them.

====  =====================================================================
Rule  Statement
====  =====================================================================
1     An allocation and a lookup of the same line in the same cycle are
      taken eviction first: the lookup reports a pending hit.
2     A fetch or a drain that finds its line pending waits until the line's
      write completes.
3     An allocation clears the line's valid bit in every other slot of its
      region, so a line has one live copy.
4     A line's valid bit is cleared only after ``mc_write`` has accepted its
      last beat.
5     A write completion clears the pending bit only when no younger write
      of the same slot and line is still queued. The directory keeps every
      allocation in a queue, in allocation order, until its write.
6     A draining slot is freed only when it has no valid line and no pending
      line, nothing in the drain and no fetch read held on it. A line that
      moved to a newer slot still has its old write in flight.
7     A hit is read from the store only in the cycle after its lookup. A
      fetch that must wait for a fill credit looks the line up again instead
      of keeping the result, and ``rd_valid`` is raised only with a credit
      held. The arbiter grants a fetch read in the cycle it is requested.
8     The directory applies an allocation to its table one cycle after
      ``alloc_valid``. A lookup of the same line in either cycle is a pending
      hit, and allocations are at least two cycles apart.
====  =====================================================================

Rule 7 binds the fetch unit. A fetch that kept its lookup across a credit
wait could be granted after a newer write of the same line had landed in the
same open slot, and would then decode new data under the old format.

3. Outcome where requests meet on one line
==========================================

The table gives the outcome of each pair of requests on one line. A fetch is
ordered at its first lookup cycle.

=============================================  ==============================
Requests                                       Outcome
=============================================  ==============================
Eviction allocated before or in the lookup     The fetch returns the newest
cycle, then fetch                              value allocated up to that
                                               cycle
Fetch, then eviction allocated after the       Order free: a store hit
lookup cycle                                   returns the value at lookup,
                                               a miss may return a later
                                               value that has been drained
Fetch while the line waits on ``mc_write``     Store hit, until the last beat
                                               is accepted
Fetch after ``mc_write`` accepted the line     Miss, and the memory
                                               controller orders the read
                                               after the write
Two evictions of one line                      Memory ends with the later
                                               value
Eviction while the line is in the drain        The older value reaches
                                               ``mc_write`` first, the newer
                                               one drains later
=============================================  ==============================

4. Models
=========

Both models use 2 slots, 2 regions of 2 lines, 2 data values and one fetch
id, the smallest size at which requests collide on a line, a slot and a pair.
A line's format is modelled as the value of the write that completed, so a
read of one write's data under another write's format is detected. Idle
fields are undefined.

The table lists the properties. Each model checks all of them.

==========  =================================================================
Property    Check
==========  =================================================================
Ownership   No line is valid in two slots, and a free slot has no valid or
            pending line.
Data        A fetch returns a value that was newest at its lookup, or one
            allocated later (section 3), and a store read returns data and
            format of one write. A drain read returns the data of the format
            that the directory holds.
Order       A line that is in no slot, write or drain stage holds its newest
            value in memory.
Progress    From every reachable state the store can drain to empty with the
            fetch done (a liveness property), with no deadlock.
Messages    A write completion for a line that is not pending, a line done
            for a line the drain did not send and a memory return with no read
            outstanding are errors.
==========  =================================================================

The table gives the last run of ``make model`` (rumur 2025.02.02, 4
threads).

==============  ==========  ============  ========
Model           States      Rules fired   Time
==============  ==========  ============  ========
lce_messages    5,201,168   18,411,008    101 s
lce_pipeline    624,320     4,382,528     210 s
==============  ==========  ============  ========

Both report no error. The pipeline model spends most of its time on the
liveness check.

5. Counterexamples
==================

Each broken rule below is set by a switch of the model and gives the error in
the last column in ``make model-faults`` (messages model M, pipeline model P).
That target passes only when every run stops on an error.

=================  ======  ====================  ============================
Switch             Models  Rule broken           Error
=================  ======  ====================  ============================
``PENDING_BIT``    M, P    5                     write completion for a line
                                                 that is not pending
``FREE_PENDING``   P       6                     a free slot holds a pending
                                                 line
``HOLD_LOOKUP``    M, P    7                     store read returned data of
                                                 another write than its format
``DRAIN_PENDING``  M, P    2 (drain)             drain read of a row never
                                                 written
``KEEP_OLD_COPY``  P       3                     one live copy of a line
``EARLY_CLEAR``    M, P    4                     memory return delivered a
                                                 stale line
``LOOKUP_FIRST``   P       1                     memory return delivered a
                                                 stale line
=================  ======  ====================  ============================

6. Ordering cases for the top-level testbench
=============================================

Each counterexample is a case that the top-level testbench must replay. The
expected result of every case is the newest value on every fill and in memory
after a flush.

===  ====================================================================
Case Scenario
===  ====================================================================
O1   A fetch of a line in the same cycle as its beat 0 is allocated, and in
     every following cycle up to its store write.
O2   One line evicted twice into one open slot, the first write held back by
     fetch reads of its pair, then a fetch of the line.
O3   A line evicted, the slot taken by the drain (flush), the line evicted
     again into a new slot while the first write is still held back.
O4   An eviction into the oldest open slot in the cycle that the drain takes
     it at the high watermark, once with a line of a partly filled slot and
     once with the eighth line, which must not queue the slot as closed.
O5   Every line of a closed region rewritten, then a fetch of each line.
O6   A fetch of a line held on ``mc_write`` with ready low, and fetches in
     the cycles around the acceptance of its last beat.
O7   A fetch hit that waits several cycles for a fill credit while its line
     is evicted again into the same open slot and written.
===  ====================================================================

O1 to O6 were replayed on the store units alone, with stand-ins for the
eviction input, fetch unit and memory controller. O7 needs the fetch unit
and was not replayed.

7. Limits of the models
=======================

The models are cut down to finish within five minutes. They leave out the
following:

* The compressor is one stage and the write buffer two lines, with two
  eviction credits. A stall input holds the write buffer head for any number
  of cycles and stands for the longer queue of the RTL.
* The eviction input's ready register is folded into the allocation, so one
  free slot is margin enough in the model, against two in the RTL.
* The macro's sampling edge and the read latency are folded into the grant.
  Every access of a pair passes the same address register in grant order, so
  this keeps the order of reads and writes.
* The drain sends a line in one transfer. Beats and the drain's line buffer
  are not modelled.
* Fetches go to one region only, because the two regions are symmetric.
* Two data values repeat after two evictions of one line, so a value stale
  by exactly two writes would not be seen.
* The messages model applies a write accepted by ``mc_write`` to memory at
  once, and reads a hit in the step of its lookup (rule 7).
* The idle timeout is not modelled apart from the flush, which sets the same
  ``drain_all``.
* Neither model has the allocation table update one cycle late (rule 8).
  That rule was added in the RTL for timing and is covered by the case O1
  only.
