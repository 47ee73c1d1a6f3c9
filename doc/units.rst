.. ===========================================================================
.. units.rst : unit boundaries and internal interfaces
.. ===========================================================================

=====================================
Meknes-LCE unit boundaries
=====================================

1. Conventions
==============

Every unit of the core domain takes ``clk`` (``core_clk``), ``reset`` (the
synchronized core reset, active high, synchronous) and ``scan_en`` (the test
enable of its clock gates). Every register of the core domain is reset through
``reset`` or is a data register whose contents are qualified by a reset valid
bit. Wide data registers are clocked through ``lce_clock_gate`` with the
stage's load condition as enable.

An edge is a rising edge of ``core_clk``, and cycle n is the cycle that
starts at edge n. A register that loads at edge n drives its output during
cycle n. A port transfer happens at the edge at which valid and ready are
both high, and the port register that captures it drives the transfer during
"the cycle after the transfer".

Line addresses are 27 bits (``addr[26:0]``). The region of a line is
``addr[26:3]`` and its index in the region is ``addr[2:0]``. The bank pair of
a line is the XOR of ``addr[2:0]`` and the flip bit of its slot, which the
directory sets so that the line that opens the slot goes to the pair
opposite to the line allocated before it. The row of a line in its pair is
``{slot[5:0], addr[2:1]}``.

``DICT_ENTRIES`` (default 4, set by the first synthesis) is a parameter of the top and of every unit that
needs it. ``INDEX_BITS`` is 2 for up to 4 entries, 3 for up to 8 and 4 for up
to 16, written as a conditional expression (no system functions in RTL).

2. Units and files
==================

The table below gives the file of every unit and of the wrapper modules.

==========================  =============================================
File                        Contents
==========================  =============================================
``meknes_lce.v``            top, wiring only, scan ports tied low
``lce_evict_input.v``       eviction port registers, line assembly, alloc
``lce_match_array.v``       zero flags and 120 equality bits (1 stage)
``lce_classifier.v``        tags, dictionary ranks, index values (1 stage)
``lce_length_scan.v``       code lengths, prefix sum, size, format (1 stage)
``lce_packer.v``            four-level merge tree (2 stages)
``lce_compressor.v``        chains the four units above, carries sideband
``lce_directory.v``         region directory, watermarks, slot states
``lce_store_ctrl.v``        bank arbiter and write buffer
``lce_drain.v``             drain engine and its buffer, ``mc_write`` port
``lce_store.v``             4 banks of 4 SRAM wrappers
``lce_sram.v``              wrapper of one ``fakeram_256x64``
``lce_fetch.v``             fetch port, lookup, ``mc_read`` port, tracker
``lce_return_input.v``      ``mc_return`` port, framing, return checks
``lce_decompressor.v``      chains the decode units, fill credits
``lce_header_decode.v``     tags, lengths, prefix sum of the header
``lce_unpacker.v``          four-level split tree
``lce_dict_resolve.v``      dictionary selection, zero and raw words
``lce_fill_buffer.v``       fill line buffer and ``cache_fill`` port
``lce_ring_node.v``         ring frames on ``ring_clk``, handshake
``lce_regfile.v``           control, status, counters, sticky errors
``lce_clock_gate.v``        wrapper of ``ICGx1_ASAP7_75t_L``
``lce_sync.v``              two-flop synchronizer
``lce_reset_sync.v``        reset synchronizer with scan bypass
==========================  =============================================

3. Eviction to store
====================

3.1 Eviction input
------------------

A line is two beats. Beat 0 carries the address and words 0 to 7, beat 1
words 8 to 15 with ``last`` high. The unit counts beats itself; a ``last``
that disagrees with its count sets the sticky error ``evict_framing`` and is
otherwise ignored.

``cache_evict_ready`` is a register. It is high for beat 0 only when the unit
holds an eviction credit and the directory reports ``alloc_ok``, and it is
always high for beat 1 of a line whose beat 0 was taken. It is low during
reset and in the cycle after reset ends.

The address of beat 0 is presented to the directory in the cycle after its
transfer (``alloc_valid``, ``alloc_addr``). The directory returns the slot as
a register (``alloc_slot``) one edge later. The completed line enters the
compressor with its address and slot in the cycle after beat 1.

Credits: the unit starts with ``WB_DEPTH`` credits (parameter, default 7),
spends one on each beat 0 and gets one back on each ``wb_release`` pulse of
the store controller.

3.2 Compressor
--------------

``lce_compressor`` is a fixed-latency pipeline that never stalls. It takes
``in_valid``, ``in_data[511:0]`` (word k at bits 32k+31 to 32k), ``in_addr``
and ``in_slot``, and after ``COMPRESS_STAGES`` (5) edges gives
``out_valid``, ``out_data[511:0]`` (the packed line, or the raw line for
format 0, with every unused bit zero), ``out_format[1:0]``, ``out_addr`` and
``out_slot``. Stages: match array (1), classifier (1), length scan (1),
packer (2). First occurrences are found in the match array's stage, so that
the classifier's rank counts start from a register.

The compressor also takes ``store_raw`` (``CODING`` bit 0) from the register
file and passes it to the length scan. There it forces the raw decision
(``raw = ~fmt2 | store_raw``), which sets format 0, word 0 as the header,
words 1 to 15 as literals and the fixed merge shifts of a raw line, so the
packer gives the line unchanged. The length scan samples ``store_raw`` when
its stage register loads the line.

3.3 Store controller and store
------------------------------

The write buffer is a FIFO of ``WB_DEPTH`` lines fed by the compressor. Seven
lines keep one eviction every two cycles when a write loses its pair to a
fetch read and to the drain in the same stretch; six lost one cycle in 900
in the sustained workload. Every cycle the arbiter of each pair grants one
access. The fetch read goes first. On a pair that the write and the drain
both want, the drain goes next when it holds fewer lines ahead of
``mc_write`` (``dr_lines``) than there are free eviction credits
(``evict_credits``) and the directory reports it behind (``dr_behind``), and
the write otherwise. The drain offers on each pair the lowest unread line of
its walked slot, or of its queued slot where the walked one has none there,
and takes a pair that no fetch read or write wants before one that it wins
from the write, and the pair of ``dr_pair`` before the other. At most one
drain read is granted in a cycle. A write clears the
line's pending bit (``wr_done``, ``wr_slot``, ``wr_addr``) and pulses
``wb_release``. The head of the write buffer only may be written, into the
pair that its address selects.

``lce_store`` has two pairs. Each pair has ``ce``, ``we``, ``row[7:0]``,
``wdata[511:0]`` and ``rdata[511:0]``; sector 0 is bank 0 of the pair
(bits 255:0) and sector 1 is bank 1 (bits 511:256). Each bank is four
``lce_sram`` wrappers side by side, 64 bits each. Read data appears on
``rdata`` in the cycle after the edge at which the macro samples its
address, and must be registered in that cycle.

4. Directory
============

Slots: 64. Each has a region (24 bits), a state (free, open, closed,
draining), a pair flip bit, and for each of its 8 lines a valid bit, a
pending bit and a format (2 bits).

Allocation (from the eviction input, in the cycle of ``alloc_valid``):

* If an open slot holds the region, the line goes there; otherwise the lowest
  numbered free slot is opened for the region, with the flip bit that puts
  the line on the pair opposite to the line allocated before it (register
  ``last_pair``, the pair of every allocated line).
* The line's valid and pending bits are set in that slot, and its valid bit
  is cleared in every other slot of the region.
* A slot whose 8 lines are all valid is closed and queued for the drain in
  close order.
* ``alloc_ok`` is a register: at least two slots are free.

Lookup (from the fetch unit, combinational in the same cycle): ``lookup_hit``
when some slot of the region has the line valid, with ``lookup_slot``,
``lookup_pending``, ``lookup_format`` and ``lookup_flip``. An allocation of the same line in
the same cycle is seen by the lookup as a pending hit (eviction first).

Write completion (``wr_done``): clears the pending bit and records the format.

Drain side: ``drain_urgent`` is set when the slots in use reach the high
watermark and held until they fall to the low watermark. ``drain_all`` is set
by the flush command and by the idle timeout, and held until no slot is in
use and no allocation is in progress (the cycle of ``alloc_valid`` and the
cycle after it), so the slot of every line accepted on ``cache_evict`` is
counted before it ends. A flush that meets an eviction at its start or end
therefore drains that line and then ends. While either is set the drain takes the oldest closed slot, or, with
none closed, closes the lowest numbered open slot at or after a rotating
pointer. The drain gets ``drain_slot`` with its region, valid, pending and
format bits; it reports each line sent (``drain_line_done``, line index) once
``mc_write`` has accepted its last beat, which clears that valid bit if it is
still set. The drain takes up to two slots ahead of its walk into a queue,
and a slot taken while the drain is idle and the queue empty starts at once. A draining slot with no valid line, no line in the drain's
buffer and no fetch read held on it (``candidate_held``) is freed. A slot whose lines have all been evicted
again into a newer slot holds no valid line, but it stays in use, and counts
in ``STATUS``, until the drain takes and frees it.

5. Fetch and fill
=================

5.1 Fetch unit
--------------

``cache_fetch_ready`` is a register. A fetch is looked up in the cycle after
its transfer, and that first lookup settles it. A miss stays a miss: it
issues ``mc_read`` (registered port) when the port register is free and
pushes its id onto the return tracker, a FIFO in command order. A hit goes
into the read queue (57 entries in lookup order: the read register at its
head, a stage register and a ring of 55) with its slot, row, pair, format, id
and the count of misses looked up before it. The head requests a store read
(``rd_valid``, ``rd_pair``, ``rd_row``, ``rd_id``, ``rd_format``) when a fill
credit is free for it. Every entry holds its slot against freeing
(``candidate_held`` for the directory's ``candidate_slot``) and its pair and
row against writes (``write_head_held`` for the store controller's
``write_head_pair`` and ``write_head_row``). A pending hit waits in the fetch
register, with the port closed, until every eviction accepted up to its
lookup has been written, counting write completions, and takes its format
from the last write to its line. A later eviction of the line can therefore
never reach the fetch. The port closes for a hit only then, or when the
queue is full, which the cache's use of its ids rules out.

With no contention, the store read is issued (the macro address register
loads) at the second edge after the fetch transfer: the lookup runs in cycle
0, its result is registered at edge 1 and the arbiter grants in cycle 1.

5.2 Return input
----------------

Returns are framed by ``mc_return_last`` alone. The first beat of a return
pops the tracker's head id. A return of format 1 has one beat, any other two.
Checks: tracker empty (beats dropped, error ``return_unexpected``), id
differs from the tracker's (``return_id``), format 3 (``return_format``),
wrong beat count (``return_framing``). The line is delivered under the
tracker's id. For format 3 or a wrong beat count every word is delivered as
zero. ``mc_return_ready`` is high for a first beat only while a fill credit
is held for the return, or while the fetch unit reports no read outstanding.

5.3 Decompressor and fill
-------------------------

Entry stage: a store line (fixed latency, priority) or a return line. Stages
after entry: header decode (1), unpacker (2), dictionary resolve (1), then the
fill buffer whose head is the ``cache_fill`` output register. A word whose tag
is 3, and every word after the first such tag, is delivered as zero and sets
``return_tag``. Bits past the sectors delivered read as zero.

Hit latency: the read register loads two edges after the macro address
register, the four decode stages follow, and the fill output register loads
seven edges after the macro address register. The first fill transfer is
then at the eighth edge.

Fill credits: the fill buffer holds ``FILL_DEPTH`` lines (default 8). A store
hit holds its credit for about ten cycles, from the grant to the acceptance
of its beat 1, so five credits are the least that keep one hit every two
cycles. A store read takes a credit at its grant, and the return input takes
one ahead of each return that is due and spends it on the first beat. With
one credit free it goes to the older of the head of the read queue and the
next return, and with two free both take one. A line's credit returns when its beat 1 is
accepted on ``cache_fill``. Beat 0 carries words 0 to 7, beat 1 words 8 to 15
with ``last`` high.

6. Ring and registers
=====================

Ring frames are two words on ``ring_clk``. Word 0 is the command: type at
bits 31:30, hops at 29:24, status at 23:22 and the register index at 7:0,
with bits 21:8 reserved. Word 1 is the data. A node forwards a frame with ``hops`` decremented, or
takes it when ``hops`` is zero on arrival and forwards the response in its
place. Types: 0 idle (``ring_in_valid`` low), 1 read, 2 write, 3 response.

The ring node passes an access to the core domain by a four-phase
request and acknowledge through ``lce_sync``; address, write data and read
data are held stable while the request or acknowledge is high. The core side
keeps a ready flag that its reset clears. The flag is synchronized into
``ring_clk``, where it tells the ring side that the core can answer, and from
there back into ``core_clk``. It sets again only when that returned copy and
the request are both low, so the ring side sees every core reset, however
short, that begins at least five ``ring_clk`` periods after the previous one
ended, as the flag low for at least two ``ring_clk`` periods. Two resets
closer together can be seen as one low period of the flag, which then ends
two ``ring_clk`` edges after the flag sets after the second. The core side
carries out a request only while the returned copy is high, so an access
answered with status 1 never reaches the registers. While the flag is
low a taken frame gets an error response at once. A ring reset returns the handshake to idle on both
sides; the core side acts only on a request that it has seen low since its
own reset.

``lce_regfile`` takes ``req_valid``, ``req_write``, ``req_addr[7:0]``,
``req_wdata[31:0]`` for one cycle and answers ``req_rdata`` in the next. A
write of ``CODING`` loads ``store_raw`` at the edge that ends the
``req_valid`` cycle, which is the edge at which the core side raises its
acknowledge.

7. Clocking, reset and test
===========================

``lce_clock_gate``: ``clk``, ``enable``, ``reset``, ``test_enable``,
``gclk``; the cell's ENA is ``enable | reset``, SE is ``test_enable``.

``lce_reset_sync``: ``clk``, ``rst_n`` (port), ``scan_mode``, ``reset``
(active high). Two flip-flops; while ``scan_mode`` is high the output is the
port's reset directly.

``lce_sync``: ``clk``, ``d``, ``q``; two flip-flops, parameter ``WIDTH``.

The scan ports ``scan_en``, ``scan_mode``, ``scan_in[16:0]`` are inputs of the
top; ``scan_out[16:0]`` is tied low in the RTL.

8. Register map
===============

Registers are addressed by index (``addr[7:0]``) and are 32 bits wide. An
index not in the table (12 to 255) reads zero and answers with status 2
(unmapped).

=====  ================  ======  ========================================================
Index  Name              Access  Fields (reset value)
=====  ================  ======  ========================================================
0      ``ID``            RO      ``0x4C430001``
1      ``CONTROL``       RW      bit 0 ``flush`` (write 1 starts a flush, reads 1 until
                                 the store is empty), bit 1 ``timeout_enable`` (1)
2      ``WATERMARK``     RW      bits 6:0 ``high`` (48), bits 14:8 ``low`` (16)
3      ``IDLE_TIMEOUT``  RW      bits 15:0 idle cycles before the store drains (1024)
4      ``STATUS``        RO      bit 0 ``empty``, bits 14:8 slots in use, bit 16
                                 ``drain_urgent``, bit 17 ``drain_all``
5      ``ERRORS``        RW1C    bit 0 ``return_unexpected``, bit 1 ``return_id``, bit 2
                                 ``return_format``, bit 3 ``return_framing``, bit 4
                                 ``return_tag``, bit 5 ``evict_framing``
6      ``EVICTIONS``     RO      lines accepted on ``cache_evict``, each counted when
                                 its last beat is accepted
7      ``FETCHES``       RO      fetches accepted on ``cache_fetch``
8      ``HITS``          RO      fetches served from the store
9      ``MISSES``        RO      fetches sent to ``mc_read``
10     ``DRAINED``       RO      lines accepted on ``mc_write``, each counted when its
                                 last beat is accepted
11     ``CODING``        RW      bit 0 ``store_raw`` (0), 1 stores every new line raw as
                                 format 0
=====  ================  ======  ========================================================

Bits not listed read zero, and writing them has no effect. Every register
is reset by the core reset and kept by a ring reset. ``store_raw`` changes
only on a write of ``CODING``, so no write of ``CONTROL`` touches it.

Counters are 32 bits and wrap. ``empty`` is high when no slot is in use and
no line is in the eviction input, the compressor, the write buffer or the
drain buffer.

The idle count starts again at beat 1 of every line accepted on
``cache_evict``, and the cycles between the two beats of a line count. It
runs whatever the value of ``timeout_enable``, and stops once it reaches or
passes ``IDLE_TIMEOUT``. While ``timeout_enable`` is 1 and a slot is in
use, the store drains (``drain_all``) as soon as the count reaches or passes
``IDLE_TIMEOUT``. A value written below the count already reached therefore
drains the store at once, and a value of 0 drains it whenever it holds a
line. Clearing ``timeout_enable`` does not stop a drain that the timeout has
started.

Ring protocol: the ring master keeps one request on the ring at a time and
sends the next only after the response to the last has come back. Response
status: 0 done, 1 core in reset, 2 unmapped index. A read response carries
the register value in word 1, a write response the written value. Frames of
type 3 are forwarded unchanged. The node's forward path is two registers, so
it sees two cycles ahead and starts its own response only when both forward
registers are empty.

9. Signals between units
========================

The names below are used at the top for wiring. Widths follow section 1.
``_valid`` signals are one-cycle requests unless a ready is listed.

Eviction input to directory: ``alloc_valid``, ``alloc_addr[26:0]``; back:
``alloc_slot[5:0]`` (register, loaded at the edge that ends the
``alloc_valid`` cycle), ``alloc_ok``.

Eviction input to compressor: ``line_valid``, ``line_data[511:0]``,
``line_addr[26:0]``, ``line_slot[5:0]``.

Register file to compressor: ``store_raw`` (register), which the compressor
passes on to the length scan as an input of the same name.

Compressor to store controller: ``packed_valid``, ``packed_data[511:0]``,
``packed_format[1:0]``, ``packed_addr[26:0]``, ``packed_slot[5:0]``.

Store controller to eviction input: ``wb_release``; back:
``evict_credits[2:0]`` (the free eviction credits, register).
Directory to store controller: ``slot_flips[63:0]``, the flip bit of every
slot, from which the write takes its pair by ``packed_slot``.
Store controller to directory: ``wr_done``, ``wr_slot[5:0]``,
``wr_line[2:0]``, ``wr_format[1:0]``.

Fetch unit to directory: ``lookup_valid``, ``lookup_addr[26:0]``; back
(combinational): ``lookup_hit``, ``lookup_pending``, ``lookup_slot[5:0]``,
``lookup_format[1:0]``, ``lookup_flip``. Also ``candidate_slot[5:0]`` (the
slot that the directory tests for a free) and back ``candidate_held``
(combinational, a queued or waiting hit reads that slot). The fetch unit also
reads ``alloc_valid`` and the write completions (``wr_done``, ``wr_slot``,
``wr_line``, ``wr_format``), and from the store controller
``write_head_pair`` and ``write_head_row[7:0]`` (the write at the head of the
write buffer), to which it answers ``write_head_held`` (combinational, a hit
with its writes done holds that row).

Fetch unit to store controller: ``rd_valid``, ``rd_pair``, ``rd_row[7:0]``,
``rd_id[5:0]``, ``rd_format[1:0]``; back: ``rd_ready`` (grant, the macro
address register loads at the edge where ``rd_valid`` and ``rd_ready`` are
both high).

Store controller to decompressor: ``store_line_valid``,
``store_line_data[511:0]``, ``store_line_id[5:0]``,
``store_line_format[1:0]`` (the read register, loaded two edges after the
grant edge).

Fill credits, decompressor to fetch unit and return input:
``fill_credit_ok`` and ``fill_credit_two`` (at least one and two credits
free, registers), with ``fill_credit_take_store`` (pulse at a store grant) and
``fill_credit_take_return`` (pulse when the return input takes its credit
ahead). The fetch unit shows ``fill_credit_hit_first`` (the head of the read
queue waits and is older than the next return), and the return input shows
``fill_credit_return_wait`` (a return is due and holds no credit). With one
credit free it goes to the older, and with two both take one.

Return tracker, fetch unit to return input: ``tracker_valid`` (not empty),
``tracker_more`` (two or more entries, register), ``tracker_idle`` (empty,
and no read waiting or being looked up), ``tracker_id[5:0]`` (head), and back
``tracker_pop`` (pulse in the cycle after a return's first beat is captured).
The tracker holds 64 ids.

Return input to decompressor: ``return_line_valid``,
``return_line_data[511:0]``, ``return_line_id[5:0]``,
``return_line_format[1:0]``, ``return_line_zero`` (deliver all words as zero),
``return_line_ready`` (low in a cycle in which a store line enters).

Directory to drain: ``drain_start``, ``drain_slot[5:0]``,
``drain_region[23:0]``, ``drain_valid_bits[7:0]``,
``drain_pending_bits[7:0]``, ``drain_formats[15:0]``, ``drain_flip`` (the
live bits of the slot being walked, every cycle), the same bits of the first
queued slot (``ahead_slot[5:0]``, ``ahead_region[23:0]``,
``ahead_valid_bits[7:0]``, ``ahead_pending_bits[7:0]``,
``ahead_formats[15:0]``, ``ahead_flip``) and ``candidate_slot[5:0]``; back:
``drain_line_done``, ``drain_line_slot[5:0]``, ``drain_line_index[2:0]``,
``candidate_busy`` (a line of the candidate slot is in the read pipeline,
the read register, the buffer or on ``mc_write``, compared stage by stage)
and ``drain_walk_done`` (combinational, high in the cycle in which the walk
reads its last valid line or finds none left). The drain records the lines
that it reads early from the queued slot, and that slot's walk skips them.
The directory keeps up to 8 slots taken oldest first, at most two of them
queued, starts the next queued slot at the edge that ends the
``drain_walk_done`` cycle, and frees only the oldest, once it is fully read
and holds no valid or pending line, no fetch read and no line still in the
drain. Directory to store controller: ``drain_behind`` (register terms: a
queued slot waits, and either the slots not taken are above the low
watermark or every slot is being drained). A slot is freed in the cycle after
it is found empty, and in the cycle of a free the next oldest is tested.

Drain to store controller: ``dr_valid[1:0]`` (a line can be read on pair p,
of the walked slot or else of the queued slot), ``dr_row_0[7:0]`` and
``dr_row_1[7:0]`` (their rows), ``dr_pair`` (the pair of the walked slot's
lowest unread line, or of the queued slot's when the walked slot has none
left) and
``dr_lines[2:0]`` (lines read ahead of ``mc_write``: in flight, in the read
register and in the buffer); back: ``dr_ready[1:0]``, at most one bit high;
data: ``dr_data_valid``, ``dr_data[511:0]`` (the read register of the drain,
two edges after the grant).

Store controller to store, for pair p in 0 and 1: ``pair_ce[p]``,
``pair_we[p]``, ``pair_row_p[7:0]``, ``pair_wdata_p[511:0]``,
``pair_rdata_p[511:0]``.

Register file: ``flush_start`` (pulse), ``timeout_enable``,
``watermark_high[6:0]``, ``watermark_low[6:0]``, ``idle_timeout[15:0]``,
``store_raw`` out;
``status_empty``, ``slots_in_use[6:0]``, ``drain_urgent``, ``drain_all``,
``error_events[5:0]`` (pulses, bit order of ``ERRORS``), ``event_evict``,
``event_fetch``, ``event_hit``, ``event_miss``, ``event_drained`` in.
