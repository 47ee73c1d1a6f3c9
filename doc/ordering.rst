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
rules: a message model, in which every agent acts on one message at a time in
any order, and a pipeline model, which steps the directory, write buffer, pair
arbiters, drain and fetch unit cycle by cycle with their tables. Both describe
the RTL as built, with a fetch settled at its first lookup, hits that wait
for their store reads in a queue, and a drain that takes slots ahead of its
walk, reads from the first of them beside the walked slot and starts the
next walk before the last slot is freed. ``make model`` runs both,
and ``make model-faults`` runs each model once for every broken rule listed
in section 5.

2. Ordering rules
=================

2.1 Rules
---------

The rules below are those of the store as built. Rules 1 to 4 come from the
unit boundaries. Rules 5, 6 and 8 were added because a model found a
counterexample without them, and rules 6 and 7 were revised with the RTL as
described in section 2.2.

====  =====================================================================
Rule  Statement
====  =====================================================================
1     An allocation and a lookup of the same line in the same cycle are
      taken eviction first, and the lookup reports a pending hit.
2     A drain that finds its line pending waits until the line's write
      completes.
3     An allocation clears the line's valid bit in every other slot of its
      region, so a line has one live copy.
4     A line's valid bit is cleared only after ``mc_write`` has accepted its
      last beat. The line-done report names the line's own slot
      (``drain_line_slot``), which may differ from the slot being read.
5     A write completion clears the pending bit only when no younger write
      of the same slot and line is still queued. The directory keeps every
      allocation in a queue, in allocation order, until its write.
6     The drain takes slots ahead of its walk into a queue, and the next
      walk starts at the edge that ends the cycle in which the current one
      reads its last valid line (``drain_walk_done``). Slots taken are kept
      oldest first, and only the oldest is freed, once it is fully read and
      has no valid or pending line, no line in the drain and no fetch read
      held on it. Where the walked slot has no line to read on a pair, the
      drain reads the first queued slot's line there, and that slot's walk
      skips the lines read early. A line in the drain is found by the slot
      tag of its stage.
7     The first lookup settles a fetch. A miss stays a miss. A hit keeps
      its slot, row, pair and format in a read queue, and every entry holds
      its slot against a free and writes to its row until its read is
      granted. A pending hit waits in the lookup register until every
      allocation up to its lookup has been written, and takes its format
      from the last write to its line, before it enters the queue.
      ``rd_valid`` is raised only with a fill credit held, and the arbiter
      grants a fetch read in the cycle it is requested.
8     The directory applies an allocation to its table one cycle after
      ``alloc_valid``. A lookup of the same line in either cycle is a pending
      hit, and allocations are at least two cycles apart.
====  =====================================================================

2.2 Decisions
-------------

Rule 7 replaces a rule by which a fetch looked its line up again while it
waited, a hit for a fill credit and a miss for the ``mc_read`` register. A
second lookup can find an eviction accepted after the fetch, so a fetch could
return a line newer than its own order allowed. The row hold now keeps a newer
write of the line out of the row that the hit will read, however long it
waits. The write count makes a pending hit wait for the last write of its
line up to the lookup without a second lookup. With many hits waiting, each
entry of the read queue holds its own slot and row, so that no write or free
can reach a line that a queued hit will still read.

Rule 6 lets the drain read one slot while the slot before it still has lines
on their way to ``mc_write``, and a slot of one line can be walked in every
cycle. A slot in the queue is already draining, so no allocation reaches it,
and the drain may read it early. Lines of the walked and the queued slot then
reach the drain in any order, so the free test compares the oldest slot with
the slot tag of every stage of the drain. Rule 4 needs the slot named with
the line, since the slot being read is by then another one.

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
Fetch, then eviction allocated after the       A store hit returns the value
lookup cycle                                   at lookup. A miss returns the
                                               value at lookup, or a later
                                               value once ``mc_write`` has
                                               accepted it (order free).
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

4.1 Size and properties
-----------------------

Both models use 2 slots, 2 regions of 2 lines and 2 data values, the
smallest size at which requests collide on a line, a slot and a pair. The
messages model has one fetch id, and the pipeline model a read queue of two
hits behind its lookup register.
A line's format is modelled as the value of the write that completed, so a
read of one write's data under another write's format is detected. Idle
fields are undefined.

The table lists the properties. Each model checks all of them.

==========  =================================================================
Property    Check
==========  =================================================================
Ownership   No line is valid in two slots, and a free slot has no valid or
            pending line.
Data        A store read returns the value that was newest at the fetch's
            lookup, with the data and format of one write. A miss returns
            that value, or one that ``mc_write`` accepted after the lookup.
            A drain read returns the data of the format that the directory
            holds.
Order       A line that is in no slot, write or drain stage holds its newest
            value in memory.
Progress    From every reachable state the store can drain to empty with the
            fetch done (a liveness property), with no deadlock. The
            pipeline model checks it with a read queue of one hit (section
            4.2).
Messages    A write completion for a line that is not pending, a line done
            for a line the drain did not send and a memory return with no read
            outstanding are errors.
==========  =================================================================

4.2 Runs
--------

The table gives the run of ``make model`` made for this revision of the
models (rumur 2025.02.02, 4 threads, limit 300 s per run).

================  ==========  ============  ========
Model             States      Rules fired   Time
================  ==========  ============  ========
lce_messages      6,208,400   21,100,096    99 s
lce_pipeline      1,134,336   9,199,616     67 s
lce_pipeline,     815,104     5,481,152     189 s
queue of one
================  ==========  ============  ========

Each reports no error. With the read queue of two hits the pipeline model
took 327 s with its liveness property, which runs on one thread, so
``make model`` checks it in two runs from the same source: every invariant
with the queue of two and the liveness property removed, and the liveness
property with the queue of one. The messages model is unchanged by release
1.5, since it has no read queue or drain lookahead.

5. Counterexamples
==================

Each broken rule below is set by a switch of the model and gives the error in
the last column in ``make model-faults`` (messages model M, pipeline model P).
That target passes only when every run stops on an error, which all 18 did
on the models of release 1.5, in 46 s.

====================  ======  ====  =========================================
Switch                Models  Rule  Error
====================  ======  ====  =========================================
``PENDING_BIT``       M, P    5     write completion for a line that is not
                                    pending
``FREE_PENDING``      P       6     a free slot holds a line
``FREE_BUSY``         P       6     a line absent from the store is not
                                    newest in memory
``DONE_SLOT``         P       4     a line absent from the store is not
                                    newest in memory
``NO_ROW_HOLD``       M, P    7     store read returned another line than
                                    the newest at its lookup (M), or data
                                    of another write than its format (P)
``RELOOKUP``          M, P    7     store read returned another line than
                                    the newest at its lookup
``MISS_RELOOKUP``     M, P    7     store read returned another line than
                                    the newest at its lookup
``DRAIN_PENDING``     M, P    2     drain read of a row never written
``KEEP_OLD_COPY``     P       3     one live copy of a line
``EARLY_CLEAR``       M, P    4     memory return delivered a stale line
``LOOKUP_FIRST``      P       1     memory return delivered a stale line
``HEAD_HOLD``         P       6, 7  store read of a row never written
====================  ======  ====  =========================================

The table says what each switch breaks.

=================  ===========================================================
Switch             Broken rule
=================  ===========================================================
``PENDING_BIT``    A write completion clears the pending bit with a younger
                   write of the line still queued.
``FREE_PENDING``   The oldest slot is freed with a pending line.
``FREE_BUSY``      The oldest slot is freed while a line of it is still in the
                   drain, and the drain has already taken the next slot.
``DONE_SLOT``      The line-done report clears the valid bit in the slot being
                   read, not in the line's slot.
``NO_ROW_HOLD``    A hit does not hold writes to its row.
``RELOOKUP``       A pending hit looks its line up again until it finds the
                   line written.
``MISS_RELOOKUP``  A miss looks its line up again while it waits for the
                   memory controller.
``DRAIN_PENDING``  The drain reads a pending line.
``KEEP_OLD_COPY``  An allocation keeps the line's valid bit in other slots.
``EARLY_CLEAR``    The valid bit is cleared at the drain read.
``LOOKUP_FIRST``   A lookup in the cycle of an allocation of its line is taken
                   before the allocation.
``HEAD_HOLD``      Only the head of the read queue holds its slot against a
                   free and its row against writes.
=================  ===========================================================

Rule 6 also keeps a slot with a fetch read held on it from being freed. Only
the switch ``HEAD_HOLD`` breaks it, for the entries behind the head, which
frees the slot of a queued hit. The drain's stage-by-stage free test has no
switch: breaking it needs a third slot, for a line evicted again while both
the walked and the queued slot are taken, which the two-slot model cannot
reach. The bench's ``slot_free`` run covers it.

6. Ordering cases for the top-level testbench
=============================================

Each counterexample is a case that the top-level testbench must replay. The
expected result of every case is the newest value on every fill and in memory
after a flush. The last column names the testbench run that replays the case
(``tb/meknes_lce_tb.sv``).

====  ===============================================================  ============
Case  Scenario                                                         Replayed by
====  ===============================================================  ============
O1    A fetch of a line in the same cycle as its beat 0 is allocated,  ``ordering``
      and in every following cycle up to its store write (finding
      R1).
O2    One line evicted twice into one open slot, the first write held  ``ordering``
      back by fetch reads of its pair, then a fetch of the line.
O3    A line evicted, the slot taken by the drain (flush), the line    ``ordering``
      evicted again into a new slot while the first write is still
      held back.
O4    An eviction into the oldest open slot in the cycle that the      ``ordering``
      drain takes it at the high watermark, once with a line of a
      partly filled slot and once with the eighth line, which must
      not queue the slot as closed (finding R2).
O5    Every line of a closed region rewritten, then a fetch of each    ``ordering``
      line (finding R3).
O6    A fetch of a line held on ``mc_write`` with ready low, and       ``ordering``
      fetches in the cycles around the acceptance of its last beat.
O7    A fetch hit that waits several cycles for a fill credit while    ``ordering``
      its line is evicted again into the same open slot and written.
O8    A fetch taken while an earlier miss waits for ``mc_read``, then  ``ordering``
      an eviction of its line, once with the line in the store and
      once with it in memory.
O9    A fetch of a pending line, then a second eviction of the line    ``ordering``
      into the same open slot before the first write.
O10   A slot whose last line is held on ``mc_write`` while the drain   ``ordering``
      reads the next slot, with evictions into a new slot in that
      time.
====  ===============================================================  ============

O1, O4, O5, O6 and O8 are parts of the ``ordering`` run's traffic. O2, O3,
O7, O9 and O10 are directed cases of the same run, each in several variants
that start from a core reset. Each prints one line with the number of
variants that were set up and its result, and a variant whose timing differs
from its plan is an error.

The testbench sees only the ports, so each directed case shows from their
timing that its situation occurred. A write probe runs first. It evicts a
line into an open slot and fetches it at a sweep of offsets, each after a
fetch hit of another line of the slot, on the line's own pair or on the
other. A fetch whose first fill beat comes later than the tenth edge after it
has waited for a store write. The probe gives the first offset from beat 0
at which a fetch no longer waits, and the offset of a hit whose store read
holds the line's write back a cycle, seen as a fetch two edges after that
hit that waits only when the hit is on the line's pair. In the RTL as built
these are 8 and 6 edges (``ordering`` run at seed 3). A hit waits for a fill
credit when it follows ``FILL_DEPTH`` hits with ``cache_fill_ready`` held
low, and a fetch offered behind it that stays refused shows that it has not
been read. The table gives what each case shows and checks.

====  ==========================================================  ===========================================
Case  Set-up shown at the ports                                   Outcome checked
====  ==========================================================  ===========================================
O2    The hit of the line's pair at the probe's holding offset,   Every fetch of the line returns the second
      the second beat 0 from one edge before that hit to two      line, and memory holds it after a flush
      after it, the fetch of the line after both
O3    A hit of an older copy waits for a credit, so the line's    The hit returns the older copy, the line is
      next write is held. After a flush 1 to 3 lines of the       never written out of order, and memory and
      slot leave on ``mc_write`` before the line's next beat 0,   a fetch after the flush give the newest copy
      with the hit still unread and the line not yet written
O7    The hit waits for a credit from before the new beat 0       The hit returns the old line, a later fetch
      until 0 to 60 edges past the probe's write offset           and memory the new one
O9    The fetch 0 to 6 edges after beat 0 waits for the store     The waiting fetch returns the first line, a
      write, and the second beat 0 follows it before the          later fetch and memory the second
      probe's write offset
O10   The oldest slot's only line is held on ``mc_write`` for     Every line of the case is newest in
      16 and 60 edges while the line and a new region's line of   memory, the held copy leaves before the new
      the same index are evicted. After the release the next      one, and every fill is newest
      slot's first two lines follow with no gap. The drain
      holds two lines besides the one on ``mc_write``, so the
      second was read while the held line waited there
====  ==========================================================  ===========================================

7. Limits of the models
=======================

The models are cut down to finish within five minutes. They leave out the
following:

* The compressor is one stage and the write buffer two lines, with two
  eviction credits, against seven lines in the RTL. A stall input holds the
  write buffer head for any number of cycles and stands for the longer queue.
* The eviction input's ready register is folded into the allocation, so one
  free slot is margin enough in the model, against two in the RTL.
* The macro's sampling edge, the read latency and ``wr_done`` are folded into
  the grant. Every access of a pair passes the same address register in grant
  order, so this keeps the order of reads and writes. A hit's row hold
  therefore starts in the cycle after its last write ahead, and the RTL term
  that covers the cycle between that write's grant and its ``wr_done`` has no
  counterpart.
* The drain sends a line in one transfer and holds one line at a time. Beats,
  the drain's read pipeline and its line buffer are not modelled, so the
  free test compares one buffered line's slot. The RTL reads up to four
  lines ahead and takes a pair from a write while it holds fewer lines ahead
  than there are free eviction credits and is behind. The model counts
  neither, so a write wins a contested pair, and a stall gives that pair to
  the drain in any cycle.
* The read queue holds two hits, against 57 in the RTL, and no lookup is
  made while it is full, which the RTL's queue never is while the cache
  keeps its ids. Which of a queued hit and a return is served first is a
  free choice of each cycle, so the oldest-first rule of the fill order is
  not modelled and every order of grants is covered.
* With 2 slots the pipeline model takes at most two slots for the drain:
  one walked and waiting for its free and one being read, or one being read
  and one queued. Its queue holds one slot, against two in the RTL, which
  keeps up to 8 taken. A walk that ends while the walked slot before it is
  not yet freed waits at its end in the model. The watermark test on the
  slots not taken is made from the current state, where the RTL registers
  it.
* The model starts a slot taken by an idle drain at the same edge, as the
  RTL does. The drain offers both lines of its slot, each on its own pair,
  and reads the lower one whose pair no fetch read or write takes, as the
  RTL does with the lowest unread line on each pair. On a pair where the
  walked slot has no line to read it offers the queued slot's line there. Lines that are no
  longer valid are passed over at once, as in the RTL.
* The model frees the oldest slot in the cycle in which it is found empty.
  The RTL frees it one cycle later, and tests the next oldest in the cycle of
  a free. A slot that is fully read and empty takes no allocation, lookup hit
  or drain read, so it is still empty when it is freed.
* A line's pair is its low address bit with the slot number standing for the
  slot's flip bit, so each line of the model meets both pairs. The RTL takes
  the flip bit from the pair of the line allocated before the slot opens.
* The messages model drains one slot at a time. The overlap of rule 6 and the
  slot of rule 4 are checked in the pipeline model only.
* A fill credit is an input of each cycle, and the lookup register holds one
  fetch. The second fetch behind a waiting miss (case O8) is modelled by a
  miss that waits for its return any number of cycles.
* Fetches go to one region only, because the two regions are symmetric.
* Two data values repeat after two evictions of one line, so a value stale
  by exactly two writes would not be seen.
* The messages model applies a write accepted by ``mc_write`` to memory at
  once.
* The idle timeout is not modelled apart from the flush, which sets the same
  ``drain_all``.
* Neither model has the allocation table update one cycle late (rule 8).
  That rule was added in the RTL for timing and is covered by the case O1
  only.
