.. ===========================================================================
.. specification.rst : design, floorplan and budgets of the lane
.. ===========================================================================

=================================
Meknes-LCE lane specification
=================================

1. Design
=========

Meknes-LCE is one lane of the line compression that sits between the
system-level cache and DRAM. The chip carries two lanes, one for each 32-bit
half of the LPDDR5X-8533 interface. The lane runs at 1.066 GHz (937.5 ps),
which is the data rate over eight, so one 256-bit beat per cycle carries the
34.1 GB/s of the two x16 channels behind it.

Dirty lines evicted by the cache are compressed one line at a time, written
into a 32 KB SRAM store and drained to the memory controller in bursts
grouped by DRAM region. Grouping the writes and shortening them lets the DRAM
stay longer in its power-down states, which is the purpose of the lane
(Optimizing Memory Power in Hybrid ARM-FPGA Chips With Lossless Data
Compression, sections 4 and 6). A line that the cache fetches is served from
the store while it is still buffered there, and otherwise read from DRAM and
decompressed. Both directions carry one 64-byte line every two cycles at the
same time.

Every line is coded on its own, so that any line can be decoded without the
lines before it. The compressor compares each word with every earlier word of
the same line in parallel, as the parallel dictionary of the reference design
does (Optimizing Memory Power in Hybrid ARM-FPGA Chips With Lossless Data
Compression, section 3), but it keeps no dictionary from one line to the
next and makes no partial matches.

The design is one flat level, ``meknes_lce``, with 16 ``fakeram_256x64``
macros and about 76,500 synthesized cells. The units, their files and the signals
between them are given in Meknes-LCE unit boundaries. What is seen at the
ports and registers is specified in Meknes-LCE interface.

The names and operating points below are fixed by the limits of the block.

======================  ==================================================
Item                    Value
======================  ==================================================
Top level               ``meknes_lce``
Core clock              ``core_clk``, 937.5 ps (``func``), 10 ns (``shift``)
Ring clock              ``ring_clk``, 10 ns, asynchronous to ``core_clk``
Resets                  ``core_rst_n``, ``ring_rst_n``, active low
Modes                   ``func``, ``shift`` (scan shift at 100 MHz)
Corners                 SS (0.63 V, 100 C), TT, FF of the PDK
Dictionary size         ``DICT_ENTRIES`` = 4 (4 to 16 allowed)
Line address            27 bits, 64-byte lines (8 GB per lane)
======================  ==================================================

The dictionary size was set by the cell count of the first synthesis. The
lane has 75,892 cells with 4 entries, 76,278 with 8 and 76,574 with 16, so
the setting moves the size by under 1% and the smallest, 4, is used (the runs
record of the first synthesis). Section 9 gives the planned size that follows.

The RTL and the outline are frozen. A later change to either is made as an
ECO: its RTL or test change is a patch that the build applies to a copy,
and the frozen design still rebuilds from this description. Release 1.1 is
the first such change, a register bit that stores every new line raw
(section 10).

2. Line format
==============

A line is sixteen 32-bit words. Each word is given a 2-bit tag, which is 0 for
a zero word, 1 for a dictionary index and 2 for a literal. Tag 3 is reserved
and is never written. The coded line starts with a 32-bit header that holds the
16 tags, the tag of word i at bits 2i+1 to 2i. The payload follows from bit 32,
packed from the least significant bit upward in word order. A zero word adds no
payload, an index adds ``INDEX_BITS`` bits and a literal adds 32 bits.
``INDEX_BITS`` is 2, 3 or 4 for up to 4, 8 or 16 dictionary entries.

The dictionary of a line is its first ``DICT_ENTRIES`` distinct non-zero
values, in order of first occurrence. A non-zero word whose value has already
occurred and is in the dictionary is coded as that entry's index. Every other
non-zero word is a literal, including the first occurrence of each dictionary
value. The first occurrence of every dictionary value comes before any literal
that is not in the dictionary, so the decoder rebuilds the dictionary as the
first ``DICT_ENTRIES`` literals of the line.

With k literals and i indices the coded size is 32 + 32k + i x ``INDEX_BITS``
bits. While ``CODING.store_raw`` is 0 the format follows from that size, as
the table below shows. While it is 1 every new line is stored as format 0,
whatever its coded size (section 10).

======  ===============  =======  ==========================================
Format  Coded size       Sectors  Stored as
======  ===============  =======  ==========================================
1       up to 256 bits   1        header and payload, unused bits zero
2       257 to 511 bits  2        header and payload, unused bits zero
0       512 bits and up  2        the 512 bits of the line unchanged (raw)
3       never written    none     an error when it arrives on a return
======  ===============  =======  ==========================================

With ``DICT_ENTRIES`` = 4 an index takes 2 bits, and the sizes work out as
follows. An all-zero line takes 32 bits. Format 1 holds at most 7 literals
(7 literals and 9 zero words take exactly 256 bits, and one index more makes
258), and a line of 4 values that each occur four times takes
32 + 128 + 24 = 184 bits. Format 2 holds up to 14 literals, and its largest
line, 14 literals and two indices, takes 484 bits. A line of 15 literals takes
at least 512 bits (15 literals and one zero word take exactly 512), and the
largest coded line, 16 literals, takes 544 bits, so a line is stored raw
exactly when it has 15 or 16 literals. A repeat of a value
outside the dictionary is a literal, so a line of only 5 distinct values can
be stored raw. The format 0 to 2 boundaries are the cases that the
testbench's formats run must reach.

The memory controller keeps each line's 2-bit format with the line and returns
it with the data. A line that was never written through a lane reads back as
format 0.

3. Store organization
=====================

3.1 Capacity and banks
----------------------

The store holds 64 region slots. A region is 8 consecutive lines (512 bytes of
DRAM, address bits 26 to 3), and every line of a slot has a fixed home of two
32-byte sectors. The size of the store follows from that.

   64 slots x 8 lines x 2 sectors x 32 bytes = 32,768 bytes = 32 KB.

One ``fakeram_256x64`` holds 256 x 64 bits = 2 KB, so the store takes 16
macros exactly. Four macros side by side form a bank of 256 rows of 256 bits,
one sector per row. The two banks of a bank pair hold sector 0 and sector 1 of
a line in the same row, so both sectors are read or written in one cycle. The
store has two pairs and 1,024 sectors.

The pair of a line is the XOR of its address bits 2 to 0 and the flip bit of
its slot, and its row in the pair is {slot[5:0], addr[2:1]} (8 bits, 256
rows). A newly opened slot takes the flip bit that puts its first line on the
pair opposite to the line allocated just before it, and keeps that bit until
the slot is freed. Streams that open a slot with every line, such as
scattered evictions and strides of 8 lines or more, therefore alternate pairs
line by line whatever their stride. Two lines of a region that
differ only in address bit 0 go to different pairs, so they share a row, and
the 8 lines of a slot fill 4 rows of each pair without collision. Each region
always puts 4 of its lines in each pair, which lets the drain take the next
line from whichever pair is free.

The home of a line is fixed whatever its format, so compression does not
raise the number of lines held. It shortens the drain instead, because a
format 1 line leaves in one beat. Scattered evictions, one line per region,
take one slot each, so the store then holds at most 64 lines (4 KB) and the
drain starts when it holds 48. Dense evictions hold up to 512 lines (32 KB).

3.2 Pair-cycle budget
---------------------

Each pair gives one access per cycle, so the store has 4 pair cycles in every
2 cycles. At full traffic in both directions a line costs its pair one cycle
for its write and one for its drain read, and a fetch hit costs one on the
pair of the line fetched, which is 3 of the 4. A stream keeps the rate on a
pair only while 2f + h is at most 2, where f is the share of its lines on
that pair and h the share of its fetches that hit there. Stretches in which
one pair takes more are absorbed by the free eviction credits, 3 lines beyond
those that the rate needs (section 4.1), and by the drain's lines ahead of
``mc_write``, up to 4.

The tables below give the pair split of strided streams over their first
1,024 lines, starting at the first line of a region with no other evictions
between them. They are generated by ``make pair-split``. The surplus is the
largest excess of one pair over the other in any stretch of consecutive
lines, which the credits and the drain must absorb. The last column counts
the lines of one region that share a pair, which the drain of that slot
alone cannot spread over both pairs.

.. include:: pair_split.rst

Every stride from 1 to 16 splits evenly, and strides from 7 up alternate
pairs line by line. The second table compares the pair functions that keep
the two lines of a row on different pairs. Each leaves some short stride
with two or more lines of a region on one pair. The XOR of bits 2 to 0 is
kept because it alone splits every region of strides 4 and 7 evenly. The
XOR of bits 1 and 0 splits stride 3, but lost one cycle in 4,000 at stride 4
with recent fetches (run 048, probe). The parity of the whole line
address would put 20 of the first 22 lines of a stride-3 stream on one pair,
which is why the slot's flip bit is used instead of the upper address bits.

The fetch read goes first, because a hit that waits for its pair delays its
fill and every fill behind it on ``cache_fill``, which is busy in every cycle
at the full fetch rate. On a pair that the write and the drain both want, the
one whose queue would run dry first goes next. A drain read reaches
``mc_write`` four cycles after its grant, so a drain with L lines ahead must
be granted within 2L - 2 cycles to keep two-beat lines on the port in every
cycle. An eviction credit returns two cycles after its write is granted, so
c free credits last 2c - 2 cycles before a beat 0 is refused. The drain
therefore goes first when L is less than c while it is behind, and the write
goes first otherwise. The drain is behind only while a slot that it has
taken waits in its queue, and then while the slots that it has not taken are
above the low watermark or while it drains every slot for the flush command
or the idle timeout. With no slot in its queue the write goes first, during
a flush too. At the low watermark the drain takes each slot as it opens, so its
pace is set by the evictions and not by ``mc_write``, and a read that the
write delays costs neither direction's rate, while a beat 0 refused for want
of a credit costs the eviction rate. A drain that falls two slots behind
there is above the low watermark again and has its priority back. For
one-beat lines the drain has spare ``mc_write`` cycles, and the rule is
conservative.

The drain offers on each pair the lowest unread line of the slot that it
walks, and where that slot has no line that can be read on a pair, the
lowest unread line on that pair of the first slot of its queue (section
3.4). It takes a pair that no fetch read or write wants before one that it
wins from the write, and with both pairs free the pair of the walked slot's
lowest unread line. A region whose lines sit on one pair is therefore read
beside the next region, which the flip rule puts on the other pair.

Scattered evictions and strided streams of strides 1 to 16 keep two cycles a
line in both directions at once, with fetches back to back, whether the
fetches lag the evictions or hit recent lines. Stride 3, whose regions each
keep their lines on one pair, is among them, since its drain reads each
region beside the next.

3.3 Directory
-------------

The directory holds for each slot its region address (24 bits), its state
(free, open, closed or draining), its pair flip bit, and for each of its 8
lines a valid bit, a pending bit and a 2-bit format. That is
24 + 2 + 1 + 8 x 4 = 59 bits a slot and 64 x 59 = 3,776 bits in all.

An eviction is looked up and allocated when its beat 0 is accepted, since the
address arrives with it. The line goes into the open slot of its region, or
into a newly opened free slot. Its valid and pending bits are set, its valid
bit is cleared in every other slot of the region, and the slot number travels
with the line through the compressor. Each line therefore has exactly one live
copy. A slot closes when its 8 lines are valid or when the drain selects it.
A slot is freed only when no line of it is valid or on its way to
``mc_write`` and no fetch read of it is outstanding. The rules that follow
from this for requests that meet on one line are given in Meknes-LCE
interface, section 7, and the model-checking that supports them in
Meknes-LCE ordering model.

3.4 Drain
---------

The drain starts when the slots in use reach the high watermark (48 of 64 at
reset) and stops when they fall to the low watermark (16). It takes the oldest
closed region first. The idle timeout (1,024 cycles at reset, about 0.96 us)
and the flush command drain every slot. With ``mc_write_ready`` high, the
first beat of a drain started by the idle timeout leaves on ``mc_write``
about 8 cycles after the count expires. The drain reads both sectors of a
line in one pair cycle into its read register, passes it on to a line
buffer of three entries and sends 1 or 2 beats on ``mc_write``. On each
pair the drain offers the lowest unread valid line of the slot that it walks.
If that line is pending, or the slot has no unread line on the pair, it
offers the lowest unread valid line on that pair of the first slot of its
queue, unless that line is pending too. A fetch read or a write on one pair
therefore does not stop it, and a pending line holds back only the lines of
its own pair in its own slot. The drain reads from its queued slot only while
it walks a slot. Lines read early are recorded, and the queued slot's walk,
which starts when the current walk ends, skips them. Lines of the two regions
can therefore interleave on ``mc_write``. A read is
issued only while at most three lines are held in the read pipeline, the
read register and the buffer together, so one-beat lines leave on
consecutive cycles and ``mc_write_ready`` can fall at any cycle without a
line being lost. Bursts follow each other without a gap.

A taken slot is freed only when it is the oldest taken, its walk has ended,
it holds no valid or pending line, no fetch read is held on it, and none of
its lines is in the read pipeline, the read register, the three buffer
entries or on ``mc_write``. The last test compares the slot with the tag of
every stage, since lines of two slots can be in the drain in any order.

Scattered evictions put one line in each slot, so the drain must select,
read and free a slot every two cycles only to keep pace. The directory
therefore keeps up to 8 slots taken by the drain, oldest first, takes up to
two of them ahead of the walk and starts the next walk in the cycle after the
last one reads its last line. In the cycle that it frees a slot it tests the
next, so that slots can be freed in consecutive cycles.

A raw line costs two ``mc_write`` cycles, the same as its two eviction beats,
so with raw lines at full rate the drain only keeps pace with the evictions.
The store level falls only when lines compress or evictions pause. While
``CODING.store_raw`` is 1 no line is compressed (section 10.4). A format 1
line leaves in one cycle, so compressible traffic drains at up to twice the
eviction rate. A full store of raw lines drains in 1,024 cycles (about
0.96 us).

These rates hold for steady streams. When scattered evictions follow a dense
stream, new regions are taken only as fast as the drain empties the dense
stream's 8-line slots, and emptying them from a store at the high watermark
takes several hundred cycles.

4. Units and pipeline
=====================

The units and their stage counts are listed in Meknes-LCE unit boundaries,
section 2. Stage counts are planned figures that the first placed timing will
correct.

4.1 Eviction path
-----------------

The eviction input assembles the two beats and allocates the store location
in the cycle after beat 0. The compressor is a fixed pipeline of 5 stages
that never stalls, made of the match array (1), the classifier (1), the
length scan (1) and the packer (2). The match array holds 16 zero detectors
and the 16 x 15 / 2 = 120 equality comparators of every word against every
earlier word. The length scan decides the format and the packer's shifts
for the line, and takes ``store_raw`` from the register file (section 10.1).
The packed line enters a write buffer of ``WB_DEPTH`` (7) lines that absorbs
bank contention.

Each beat 0 spends a write-buffer credit, and the store write returns it.
From the credit's use to its return is about 8 cycles with the planned stage
counts, so 4 credits keep one line every two cycles moving and the other 3
cover 6 cycles of bank contention. This is an estimate from the planned
stages.

4.2 Fetch path and latency
--------------------------

A fetch is looked up in the cycle after its transfer. A hit reads the store
from the second edge after the transfer, and a miss is sent to ``mc_read``
and its id pushed onto the return tracker. The path of a buffered line from
the store to the fill register has a fixed latency, because the decompressor
cannot stall there. The ``cache_fill`` port is shared with the fills of
misses, however, so a hit's fill can wait behind another fill (Meknes-LCE
interface, section 4.2). The table below gives the path of a hit with no
bank contention and no other fill on ``cache_fill``. Edge n is counted from
the edge at which the macro address register loads.

====  =============================================  ===========================
Edge  Register loaded                                Placed in
====  =============================================  ===========================
0     macro address register (address at macros)     south-west corner
1     macro samples its address, data out            macro arm
2     store read register                            south-west corner
3     header decode                                  south-west corner
4, 5  unpacker (two stages of the split tree)        south-west corner
6     dictionary resolve                             south-east arm, notch edge
7     ``cache_fill`` output register                 south-east arm, notch edge
8     first fill transfer, if ``cache_fill_ready``   fill pins, notch edge
      is high
====  =============================================  ===========================

A buffered line's first fill beat therefore leaves at the eighth edge, which
meets the specification's 8-cycle latency limit with no cycle to spare. Seen
from the ports, the first fill transfer of a hit is 10 edges after the fetch
transfer. The read data bus of the north-west pair wraps the notch corner to
reach the read register, and its budget is given in section 9.

The fill buffer takes a credit for every line before it enters the
decompressor and returns it when beat 1 of its fill is accepted. For a store
hit that loop runs from the grant to beat 1 at edge 9, and the credit can be
granted again about one cycle later. At one hit every two cycles, 5 lines are
then in the loop, so the fill buffer needs at least 5 credits to sustain the
stated fetch rate on hits.

At one fetch every two cycles the ``cache_fill`` port is busy in every cycle,
and a returned line can go out only in a fill slot that a fetch without a
hit leaves, or ahead of a hit. A miss leaves its slot free about ten cycles
after its fetch, before its return can use it, so at full rate every return
must displace a hit to a later slot. A displaced hit waits as its store read,
not as its line. Each hit therefore goes into a read queue of 57 entries in
lookup order, and ``cache_fetch_ready`` does not depend on fill credits. The
head of the queue is the store read register, and a hit that finds the queue
empty loads it directly, so an undisturbed hit keeps the latency of the table
above. A hit behind the head passes through a stage register into a ring of
55 entries, which keeps the lookup off the ring's enables.

Fills leave oldest first among those that are ready. Each queued hit records
the number of misses looked up before it, and the head is compared with the
next return that the tracker expects. The return input takes a credit ahead
of that return and spends it on the return's first beat, and
``mc_return_ready`` is high for a first beat only while that credit is held.
With one credit free it goes to the older of the return and the head, and
with two free both take one. No credit stays free while an armed head or a
due return without a credit waits, so the port never idles while a line
could be sent. A fill of a hit goes ahead of a fill of an earlier miss only
when the hit's store read is granted before the miss's line has arrived.

A queued hit waits only while all 8 fill credits are held by lines of other
fetches or by the credit taken ahead for the next return. Since a fetch id is
reused only after its fill (Meknes-LCE interface, section 7, rule 10), at most
64 fetches are outstanding, so at most 64 - 8 = 56 hits wait and one more can
be entering. The 57 entries are therefore never all in use. An early reuse of
an id that fills them holds the next hit in the fetch register and closes the
port, and loses no data.

The queue holds each entry's slot against a free and its pair and row against
a store write, as the single read register of earlier releases did. A hit on
a pending line waits in the fetch register until every allocation up to its
lookup has been written, and only then enters the queue, so no entry waits
for writes. A store write held by a queued hit waits at most until that hit's
read is granted, less than 128 cycles after the fetch (below), and
``cache_evict_ready`` falls once the 7 eviction credits are spent.

The bounds below hold while ``cache_fill_ready`` is high and the cache keeps
rule 10. Each is the worst case of the rule above, and the bench checks the
first two on every return it sees.

=======================================  ==========  ==================================
Bound                                    Edges       Reason
=======================================  ==========  ==================================
Return's first beat after first offered  121         2 x 55 older hits, plus 11
Miss's first fill after last return      22          7 lines ahead of it at most
beat
Hit's first fill after its fetch, or     136         10, plus 2 for each of 63 fetches
after the store write that it waits for              ahead of it
=======================================  ==========  ==================================

A hit on a pending line counts its bound from the store write that it waits
for, since the cache may hold back the line's last beat and the write
follows it. The lane sets no bound from the fetch for such a hit.

The fetch rate of one every two cycles holds for every mix of hits and misses
whose returns start up to 116 cycles after their read. The fill port is
work-conserving, so the fetches outstanding grow only across an idle fill
slot, which happens only while every outstanding fetch is a miss whose line
has not yet returned. A fetch id is then outstanding for about 12 cycles more
than its return latency, and the 64 ids cover 128 cycles at the fetch rate.
A fetch of a pending line closes the fetch port until its store write, about
10 edges when the line's beats come back to back, and the fetches behind it
wait too.

4.3 Returns
-----------

Returns from the memory controller are framed by ``mc_return_last`` alone and
checked against the return tracker for their id and their beat count (1 for
format 1, 2 otherwise). A malformed return is delivered under the tracker's
id with the undecodable words set to zero, and a sticky error is set. The
exact rules are given in Meknes-LCE interface, section 7.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

``core_clk`` reaches every register of the core domain through one balanced
tree with a skew limit of 80 ps. Registers on port paths are balanced as one
group and arrive within 25 ps of their mean at every corner, which keeps the
window of the port registers to about 5% of the period. Pipeline registers are
clocked through ``lce_clock_gate``, a wrapper of a latch-based gate
(``ICGx1_ASAP7_75t_L``) whose test enable is ``scan_en``. The wrapper ORs the
domain's synchronized reset into the enable, so every gated register is
clocked while reset is asserted.

``ring_clk`` clocks only the ring node and its half of the handshake. The two
clocks are asynchronous. Only the handshake bits cross between them, through
two-flop synchronizers (``lce_sync``), and the address and data that go with
them are held stable while the request or the acknowledge is high. The
interfaces of the wrappers are given in Meknes-LCE unit boundaries,
section 7.

5.2 Resets
----------

Each reset port is synchronized in its own domain by ``lce_reset_sync``, two
flip-flops that assert and release the internal reset on edges of that
domain's clock. Internal resets are synchronous, because no scan flip-flop of
the ASAP7 library has an asynchronous reset. Each clock must therefore run
while its reset is asserted, and a reset port must stay low for at least 4
edges of its clock. Up to 2 edges pass before the synchronizer captures the
port, one more before the internal reset is asserted, and one more resets
every register. Every ``ready`` and ``valid`` output of a port is its
register masked with the internal reset of its domain, so that the port is
closed from the edge at which the internal reset is asserted rather than one
edge later, when the register is cleared. While ``scan_mode`` is high the
synchronizer is bypassed, so the reset is controlled from the port.

A core reset alone resets the whole core domain. ``core_rst_n`` also resets
the cache's and the memory controller's ends of the channels in the same
cycles, since it is the reset of the cache slice. Transfers in flight are
abandoned on both sides, and every line in the lane is lost. The directory
returns every slot to free, so the SRAM contents are no longer reachable, and
outstanding fetches get no fill. The registers return to their reset values,
including the counters and sticky errors, and ``CODING.store_raw`` returns to
0, so lines evicted after the reset are compressed again. Every ``valid`` and
``ready`` driven by the lane is low while the core reset is asserted, and no
core port accepts a transfer until the reset has ended. The ring node keeps
running and answers every access for the lane with status 1 until the core is
out of reset. Before a planned core reset, software stops evictions, writes
the flush command, waits for the empty status and for the fills of outstanding
fetches, and only then asserts the reset.

A ring reset alone resets the ring node and its half of the handshake. The
core keeps running, with its traffic, store and registers unchanged,
``CODING`` included. Frames held in the node are lost, ``ring_out_valid`` is
low during the reset, and no frame on ``ring_in`` is taken or forwarded until
the reset ends. The handshake returns to idle on both sides. An access that
was in progress may or may not have reached the registers, and it gets no
response.

No port accepts a transfer while the logic behind it is in reset. The state of
each port during and after each reset, and the outcome of an access in the
first cycle after it, are given in Meknes-LCE interface, section 8.

5.3 Scan
--------

Every register is on one of 17 scan chains. Chains 0 to 15 are clocked by
``core_clk`` and chain 16 by ``ring_clk``, so no chain crosses a clock
domain. With about 23,200 flip-flops, the core chains are up to 1,441
flip-flops long and a load takes about 14.4 us at 100 MHz. No chain
ends on the first stage of a synchronizer, so that no scan output is driven
straight from a flip-flop that samples an asynchronous signal. The SRAM
macros are not on the chains. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow replaces the flip-flops with scan
flip-flops and stitches the chains.

6. Floorplan
============

6.1 Outline
-----------

The outline is an L, the bounding box with its north-east quadrant removed.
The notch holds the cache's tag pipeline, and this block has no rows, no
placement and no routing in it. The core is sized so that the scan-inserted
cells, the padding sites that the product rules add beside them, an allowance
for hold buffers and the macros fill 50% of the L.

The plan's first estimate, 10,000 um2 of cells and padding and the macros'
11,236 um2 at 50%, gave an L of 42,500 um2 in a 238 um box. The first
synthesis gave 76,278 cells, so the outline was sized again from its
figures, as the table below shows. The outline is frozen with the RTL.

.. table:: Outline (frozen)

   ========================================  ================  =====================
   Item                                      Value             Source
   ========================================  ================  =====================
   Standard cells of the synthesis           11,811 um2        first synthesis
   Scan flip-flops over plain ones           1,490 um2         20,469 x 0.0729
   Padding sites beside 5-pin cells          890 um2           about 30,000 x 0.029
   Hold-buffer allowance                     1,200 um2         about 10% of cells
   Macros                                    11,236 um2        16 x 16.72 x 42.0
   Utilization of the L                      50%               target
   Area of the L                             53,300 um2        26,630 / 0.5
   Bounding box                              266.22 x 266.22   986 rows, 4,930 sites
   Notch (north-east quadrant)               133.11 x 133.11   493 rows, 2,465 sites
   Core margin                               1.08 um           four rows
   Core area of the L                        52,009 um2        inset L
   Die area as sign-off reports it           70,873 um2        the bounding box
   ========================================  ================  =====================

After placement the cells and macros may fill at most 60% of the L's core.
The 50% start holds the hold-buffer allowance of the table, but not the clock
tree, timing repair and the post-route ECO, which add buffers after it. Ten
points of the core (5,200 um2) allow for four times the hold-buffer
allowance, and at 60% the padding sites and filler still fit between the
cells. The floorplan check holds every placed and routed database to this
ceiling.

The first placement filled 47.9% of the L's core (run 002). Sign-off reports
the die and core areas of the bounding box, since it reads the outline as
the smallest box around the L.

6.2 Regions
-----------

Regions follow the data flow from the notch edges, through the compressor and
the store, to the south edge and back to the notch. The table below places
each group.

=====================================  ===========================================
Region                                 Contents
=====================================  ===========================================
North-west arm, notch edge             eviction and fetch pins and port registers,
                                       eviction input, match array, classifier
North-west arm, north edge             bank pair 0 (8 macros)
South-west quadrant                    length scan, packer, directory, store
                                       controller, drain, store read register,
                                       header decode and unpacker beside the
                                       notch corner
South-west quadrant, south edge        ``mc_write`` and ``mc_read`` port registers
South-west quadrant, west edge         ring node, register file, scan and clock
                                       pins
South-east arm, east edge              bank pair 1 (8 macros), centred on the edge
South-east arm, notch edge             dictionary resolve, fill buffer and
                                       ``cache_fill`` port registers
South-east arm, south edge             ``mc_return`` port registers and return
                                       input
=====================================  ===========================================

6.3 Macros
----------

Each ``fakeram_256x64`` is 16.72 x 42.0 um. Its 139 signal pins (clock, chip
enable, write enable, 8 address bits, 64 data inputs and 64 data outputs) sit
on its left edge on M4, and it blocks M1 to M4 only, so M5 to M7 pass over it.
Eight macros in one row would need 8 x 16.72 = 134 um, more than the 119 um
of an arm. Each arm therefore holds two rows of two mirrored pairs. In a pair
the left macro is flipped about its vertical axis so that both pin edges face
a 10 um channel between them. A pair is 2 x 16.72 + 10 = 43.4 um wide, so two
pairs take 87 um and two rows 84 um. The block of 87 x 84 um (about
7,300 um2) fills 52% of an arm's 119 um square.

Each channel serves the four macros of one column, which share 11 control
pins and have 128 data pins each, so about 520 nets leave it. Along its length
a 10 um channel offers about 277 M3 tracks, 208 M5 tracks and, after the
reserved tracks, 117 M7 tracks. About 600 tracks for 520 nets is too full to
route, so the channels are widened where the pins need more tracks, and nets
also leave over the macros on M5 to M7.

In the north-west arm the macros line the north edge. In the south-east arm
they are centred on the east edge, which leaves strips of about 17 um along
the notch edge and the south edge for the fill and return logic. The read
data of both pairs (512 bits each) runs to the store read register beside the
notch corner, and the bus from the north-west pair wraps that corner. The
address, enables and write data of each pair (about 520 nets) come from the
store controller in the same corner and take the same path the other way.

6.4 Pins
--------

The pins are placed on the edges below. Their counts follow from the port
tables in Meknes-LCE interface, section 2.

==================================  ======  =============  ==================
Edge                                Pins    Edge length    Channels
==================================  ======  =============  ==================
Notch, vertical edge                321     133 um         eviction, fetch
Notch, horizontal edge              265     133 um         fill
South                               590     266 um         memory controller
West                                106     266 um         ring, scan, clocks
==================================  ======  =============  ==================

The cache ports leave 375 ps of the cycle outside the block, so their port
registers are placed within about 40 um of their pins.

7. Layers, power and product rules
==================================

Signals route on M1 to M7. Clock trunks, everything above the last buffer
level of the tree, route on M6 and M7 only. The power grid has rails on M1,
straps on M8 and M9 and via stacks between them, including stacks onto the
M4 power pins of the macros.

Three product rules apply on top of the PDK. They are applied by a setup
script from the installed kit, and each is measured on the routed database by
a script of the project's own with a limit of zero violations.

* Clock trunks use M6 and M7 only.
* Every cell with five or more signal pins, scan flip-flops included, has one
  site (0.054 um) on each side that holds only filler cells.
* Every fourth M6 and M7 track is reserved for the chip and carries nothing of
  this block, not even a via landing. The LEF abstract shows those tracks
  free. At a 64 nm pitch that is about 930 of the 3,720 tracks of each layer
  across the box.

The padding adds 0.029 um2 beside every padded cell, about 380 um2 for the
scan flip-flops alone. The reserved tracks take a quarter of the M6 and M7
capacity that the store read bus, the wide channels and the clock trunks
need.

8. Power
========

Static IR drop is limited to 3% per rail (21 mV at 0.70 V, 19 mV at 0.63 V).
The analysis takes 3 mW for every SRAM, 48 mW for the 16 macros, with the
logic power taken from the activity of the testbench's workload run. The
macro figure rests on a typical-only SRAM model and is an estimate.

9. Budgets
==========

The budgets below are the starting allocation of the specification's
targets.

==========================  ===================================================
Item                        Budget
==========================  ===================================================
Core period                 937.5 ps at SS, 5% OCV
Uncertainty                 28 ps setup, 8 ps hold (hold also checked at FF)
SRAM clock to output        218 ps typical, 240 ps with a 10% derate
Cache ports                 375 ps outside the block, both directions
Memory controller ports     470 ps outside the block, both directions
Ring ports                  5 ns outside on ``ring_clk``
Skew                        80 ps in the core domain
Port registers              within 25 ps of their mean, every corner
Vt mix                      SLVT on at most 32% of instances (about 16,000)
IR drop                     3% per rail, 3 mW for each SRAM
Cells                       about 76,500 synthesized at ``DICT_ENTRIES`` = 4
==========================  ===================================================

The store read path is the longest route that has a fixed cycle. From the edge
at which the macro samples its address, 937.5 - 28 - 240 = 670 ps remain for
the route from the macro to the store read register and that register's setup,
before the 5% OCV derate. The memory controller ports leave 440 ps inside the
block (937.5 - 470 - 28), and the cache ports 535 ps.

The macro inputs have a 50 ps hold time in the typical model. With the 8 ps
hold uncertainty, each of the 74 inputs of every macro (1,184 in all) may need
hold delay after its launching register, which is why the area allows for
hold buffers. These SRAM figures rest on a typical-only model and are
estimates.

The routed database is repaired once more on its extracted wires, at the
three corners, to the margins of the table below. The hold margin at the
SRAM inputs is raised for two reasons. The SRAM has one timing view, made at
the typical corner, and a kit flip-flop's hold time at the same slews lies
up to 11.4 ps above its typical value at FF (``SDFHx1``) and up to 22.3 ps
above it at SS (``DFFHQNx1``). The SRAM is taken to move no further than
these, so 12 ps and 23 ps are added at FF and SS. In addition, sign-off's
own extraction read the hold slack at the SRAM inputs 5.0 ps (FF), 5.7 ps
(TT) and 7.5 ps (SS) below the flow's on the same layout, while at the
registers the two agreed within 1 ps (the runs record of the post-route
ECO). A further 8 ps at every corner covers that difference.

==========================  ==========  ==========  ==========
Margin after the ECO        SS          TT          FF
==========================  ==========  ==========  ==========
Setup                       10 ps       n/a         n/a
Hold, every endpoint        5 ps        5 ps        5 ps
Hold, SRAM inputs           36 ps       13 ps       25 ps
==========================  ==========  ==========  ==========

The ECO also repairs slew and load on the nets of the cells it adds, with
a margin of 20% on the kit's 320 ps slew limit and on each pin's load limit.
The wires of those cells are only estimated until they are routed. Before
the ECO repaired slew, two of its hold buffers reached 376 and 362 ps in
sign-off's reading, 18% and 13% over the limit (the runs record of the
first whole sign-off after the ECO). The error of the estimate on such
wires is not known, so the margin is set above the larger of the two.

The margins are slack beyond the functional constraints, with their 8 ps
hold uncertainty, as the flow's extraction reads it. In sign-off's reading
the SRAM inputs then keep at least 17 ps at FF and 28 ps at SS over the
typical view's hold time.

The planned size is the measured one: about 76,500 synthesized cells and
about 21,000 registers at ``DICT_ENTRIES`` = 4. The first estimate of 50,000
cells and 13,000 flip-flops was replaced after the first synthesis, which gave
75,892 cells at 4 entries, 76,278 at 8 and 76,574 at 16. Later builds of the
frozen RTL, with the register names kept for sign-off, gave 76,371 and then
76,538 cells. The table below splits the count by unit, from a build at 8
entries with the hierarchy kept (78,411 cells in all).

=====================  ========  ==============================================
Unit                   Cells     Main content
=====================  ========  ==============================================
Directory              24,476    per-line valid, pending and format state, the
                                 allocation queue, two 64-way region compares
Store controller       9,358     bank pair arbitration and macro access
Packer                 8,459     sector packing of the coded words
Unpacker               7,092     two-stage split tree
Match array            6,695     16 x 16 word equality compares
Fill buffer            5,270     fill lines and their beat counters
Drain                  3,146     slot choice, read register and line buffer
Dictionary resolve     2,682     index to value selection
Other eight units      10,316    fetch, classifier, length scan, header decode,
                                 return and eviction inputs, registers, ring
Top level              917       clock gates, reset synchronizers, port logic
=====================  ========  ==============================================

The directory is three times the first estimate of 8,000 cells, and accounts
for most of the difference. The design is neither padded nor cut to the
estimate. The limits' size setting of 100,000 holds the synthesized count to
at most 150,000 cells, and the outline of section 6.1 was sized from the
measured count.

10. Forced raw coding
=====================

Release 1.1 adds one function to the design of release 1.0. A register bit,
``store_raw``, makes the lane store every new line raw (format 0). It lets a
fault in the data-dependent logic of the coder that is found after tape-out
be switched off in the field. Such a fault then costs DRAM bandwidth and
power-down residency, but never data.

10.1 Function
-------------

``store_raw`` is bit 0 of the register ``CODING`` at index 11, which is
reset to 0 by the core reset. Its access rules are given in Meknes-LCE
interface, section 5.

The length scan decides whether a line is raw from its payload length, and
that decision sets both the format and the packer's controls. While
``store_raw`` is 1 the decision is forced for every line:

   raw = ~fmt2 | store_raw

Here ``fmt2`` is high when the coded size is below 512 bits. A raw line
gets format 0, word 0 in place of the header, words 1 to 15 as literals and
fixed merge shifts that place each word at its own position, so the packer
passes it through unchanged, exactly as it does an incompressible line in
release 1.0. The directory records format 0, the drain sends two beats, and
the decompressor and fill path are not changed, since every stored and
returned line carries its own format.

Forcing the format code alone is not enough, because the packer never reads
the format and would store the packed image marked as format 0. A line of
sixteen equal words, for example, codes to 94 bits (format 1). Marked raw,
it would drain as two beats and return as format 0, and its fill would carry
the header (``0x55555556``) as word 0, the value as word 1 and zero in words
2 to 15. Every compressible line would come back wrong.

Lines coded before the bit changes keep their format, in the store and in
DRAM, and are decoded as before. The bit changes the format of new lines
only, never the data that a fetch returns.

10.2 Scope
----------

The bit takes the match array, the classifier, the dictionary and the
data-dependent merge shifts out of the stored data. It does not take the
packer's and unpacker's shift networks out of the data path. Every line
still crosses the packer's merge tree on its way to the store and the
unpacker on its way back, with the fixed raw shifts that incompressible
lines use in release 1.0. Lines already stored compressed, in the store or
in DRAM, still need the decoder. A fault in those shift networks or in the
decoder is therefore not masked by the bit, and no bypass is added.

10.3 Change of the bit in traffic
---------------------------------

``CODING`` is a register of the core domain and is written over the ring
through the handshake of Meknes-LCE unit boundaries, section 6. The bit
loads at the ``core_clk`` edge that raises the core side's acknowledge, so
it has its new value before the first word of the write's response leaves
the node. A line is coded with the value that the bit holds when the length
scan's stage register loads the line, at least three edges after its beat 1
and four after its beat 0.

At the ports this gives the outcome below.

* A line whose beat 0 is accepted on ``cache_evict`` at or after the edge at
  which the first word of the write's response leaves on ``ring_out`` is
  coded with the new value.
* A line accepted before that edge may be coded with either value, and the
  order is free.
* Every line, whichever value coded it, is returned by a fetch exactly as it
  was evicted, whether the fetch is served from the store or from DRAM.

10.4 Budgets
------------

A raw line is written into the store and drained in one pair cycle each, as
a format 2 line is, so the pair-cycle budget of section 3.2 is unchanged.
Every line costs two ``mc_write`` cycles, however. With ``store_raw`` at 1
the drain therefore only keeps pace with evictions at full rate (section
3.4), and the store level falls only when evictions pause. Throughput stays
one line every two cycles in each direction while ``mc_write_ready`` is
high.

The bit changes only when software writes it, but its path from the
register file into the length scan is timed as an ordinary single-cycle
path at 937.5 ps, with no timing exception.

10.5 Delivery
-------------

Release 1.0's RTL, testbench and layout scripts stay as they are, so that
the build still makes the release database from them. The RTL change is a
patch under ``eco/`` that the build applies to a copy of the frozen sources
in ``build/``, and any testbench change is made the same way. The patch adds
``CODING`` and its read path to ``lce_regfile``, takes ``store_raw`` through
the top and ``lce_compressor`` to ``lce_length_scan``, and forces the raw
decision there. The patched copy is synthesized with the release's script
and settings.

The layout change is an ECO on the routed database of release 1.0. The
forced decision alters the next state of 102 flip-flops of the length
scan's stage register, which the table below lists.

========================  ====  ===========================================
Register                  Bits  Raw value
========================  ====  ===========================================
``out_head``              32    word 0 of the line in place of the tags
``out_lit``               16    words 1 to 15 marked as literals
``out_l1`` to ``out_l4``  52    fixed merge shifts of a raw line
``out_format``            2     format 0
========================  ====  ===========================================

The patched netlist would give these registers new fan-in cones, most of the
length scan's roughly 900 gates. The ECO makes a smaller edit instead, which
equivalence with the patched RTL must prove. It places one gate in front of
the D input of each of the 102 flip-flops, which selects the raw value while
``store_raw`` is 1 (word 0 of the line for ``out_head``, a constant for the
others) and leaves the released logic unchanged while it is 0. It also adds
``CODING`` with its decode, next-state and read logic, and removes no cell.
The new flip-flop is a scan flip-flop stitched into the nearest chain of
``core_clk``, which grows by one. New cells are placed legally in free sites
near their loads with the padding rule kept, the other cells stay locked, and
only the nets of new, resized or moved cells are routed again before the
filler is restored. The ports, pins, outline and power grid are those of
release 1.0.

The ECO'd netlist is proven equivalent to the patched RTL, and the ECO'd
design is signed off with a configuration of its own that holds the same
limits as release 1.0 and a list of what the ECO may change. The result is
release 1.1. The sign-off of release 1.0 stays runnable.
