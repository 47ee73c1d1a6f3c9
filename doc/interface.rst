.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of the lane
.. ===========================================================================

=============================
Meknes-LCE interface
=============================

1. Transfers
============

Every channel of the core domain is a valid/ready channel on ``core_clk``. A
transfer happens at a rising edge of ``core_clk`` at which ``valid`` and
``ready`` are both high. The rules below hold on both sides of every channel.

* A sender that raises ``valid`` keeps it high, with every payload signal
  unchanged, until the transfer.
* A receiver may raise and lower ``ready`` at any time, and may make it depend
  on ``valid``.
* A channel of several beats marks its final beat with ``last``.

The lane drives every output from a register, and none of its outputs depends
on an input in the same cycle. A ``ready`` or ``valid`` output is also masked
with its domain's internal reset (section 8), which is itself a register. The lane never waits for ``ready`` before it
raises ``valid``. Outside the block the partner may use 375 ps of the cycle
on the cache channels, 470 ps on the memory controller channels and 5 ns on
the ring (Meknes-LCE lane specification, section 9).

Line addresses are 27 bits and name 64-byte lines. A line is sixteen 32-bit
words, word i at bits 32i+31 to 32i of the 512-bit line.

2. Ports
========

The table below lists every port. The edge is the side of the L outline at
which the pin is placed. The vertical notch edge faces the notch from the
north-west arm and the horizontal notch edge faces it from the south-east
arm.

=========================  =====  ===  ===============  =========  =====================================
Port                       Width  Dir  Edge             Clock      Meaning
=========================  =====  ===  ===============  =========  =====================================
``cache_evict_valid``      1      in   notch, vertical  core_clk   eviction beat offered
``cache_evict_ready``      1      out  notch, vertical  core_clk   eviction beat taken
``cache_evict_addr``       27     in   notch, vertical  core_clk   line address (beat 0)
``cache_evict_last``       1      in   notch, vertical  core_clk   beat 1 of the line
``cache_evict_data``       256    in   notch, vertical  core_clk   8 words of the line
``cache_fetch_valid``      1      in   notch, vertical  core_clk   fetch offered
``cache_fetch_ready``      1      out  notch, vertical  core_clk   fetch taken
``cache_fetch_addr``       27     in   notch, vertical  core_clk   line address
``cache_fetch_id``         6      in   notch, vertical  core_clk   fetch id, returned with the fill
``cache_fill_valid``       1      out  notch, horiz.    core_clk   fill beat offered
``cache_fill_ready``       1      in   notch, horiz.    core_clk   fill beat taken
``cache_fill_id``          6      out  notch, horiz.    core_clk   id of the fetch served
``cache_fill_last``        1      out  notch, horiz.    core_clk   beat 1 of the line
``cache_fill_data``        256    out  notch, horiz.    core_clk   8 words of the line
``mc_write_valid``         1      out  south            core_clk   write beat offered
``mc_write_ready``         1      in   south            core_clk   write beat taken
``mc_write_addr``          27     out  south            core_clk   line address, every beat
``mc_write_format``        2      out  south            core_clk   line format, every beat
``mc_write_last``          1      out  south            core_clk   final beat of the line
``mc_write_data``          256    out  south            core_clk   one sector of the stored line
``mc_read_valid``          1      out  south            core_clk   read command offered
``mc_read_ready``          1      in   south            core_clk   read command taken
``mc_read_addr``           27     out  south            core_clk   line address
``mc_read_id``             6      out  south            core_clk   fetch id of the miss
``mc_return_valid``        1      in   south            core_clk   return beat offered
``mc_return_ready``        1      out  south            core_clk   return beat taken
``mc_return_id``           6      in   south            core_clk   id of the read (first beat)
``mc_return_format``       2      in   south            core_clk   stored format (first beat)
``mc_return_last``         1      in   south            core_clk   final beat of the return
``mc_return_data``         256    in   south            core_clk   one sector of the stored line
``ring_in_valid``          1      in   west             ring_clk   ring word present
``ring_in_data``           32     in   west             ring_clk   ring word
``ring_out_valid``         1      out  west             ring_clk   ring word present
``ring_out_data``          32     out  west             ring_clk   ring word
``scan_en``                1      in   west             both       scan shift, clock gate test enable
``scan_mode``              1      in   west             both       test mode, reset synchronizer bypass
``scan_in``                17     in   west             per chain  chain inputs
``scan_out``               17     out  west             per chain  chain outputs (low in the RTL)
``core_clk``               1      in   west             none       core clock
``core_rst_n``             1      in   west             async      core reset, active low
``ring_clk``               1      in   west             none       ring clock
``ring_rst_n``             1      in   west             async      ring reset, active low
=========================  =====  ===  ===============  =========  =====================================

Scan chains 0 to 15 shift on ``core_clk`` and chain 16 on ``ring_clk``. The
block has 1,282 signal pins.

3. Lines and beats
==================

On the cache channels a line is two beats. Beat 0 carries words 0 to 7 and
beat 1 words 8 to 15, with word k of a beat at bits 32k+31 to 32k of
``data``. ``last`` is low on beat 0 and high on beat 1.

On the memory controller channels a line is carried as the image stored in
the lane. Beat 0 is bits 255 to 0 of the image (sector 0) and beat 1 is bits
511 to 256 (sector 1). The number of beats follows from the format, as the
table below shows.

======  =====  ===================================================
Format  Beats  Image
======  =====  ===================================================
0       2      the line unchanged, so the beats match the cache's
1       1      header at bits 31 to 0, payload above, unused bits zero
2       2      header at bits 31 to 0, payload above, unused bits zero
3       none   never written, an error on a return
======  =====  ===================================================

The header, the payload and the dictionary are defined in Meknes-LCE lane
specification, section 2.

4. Channels
===========

4.1 Eviction
------------

A line is accepted as beat 0, which carries the address, and beat 1. The lane
counts the beats itself. A ``last`` that disagrees with that count sets the
sticky error ``evict_framing`` and is otherwise ignored. The cache may leave
cycles between the two beats of a line, and ``cache_evict_ready`` is always
high for beat 1 once beat 0 has been taken.

``cache_evict_ready`` is high for beat 0 only when a write-buffer credit is
held (``WB_DEPTH`` = 7) and at least two slots are free, not counting the
line before it. That line's slot is counted a few cycles after its beat 0,
and the margin of two slots covers it, so no line is taken without a slot and
all 64 slots can be in use. ``cache_evict_ready`` is therefore low when the
store is close to full and while the write buffer is full, for example while
``mc_write_ready`` is held low.

A hit waiting in the read queue holds the store write of a later eviction
of its line until its own store read (section 7, rule 3), less than 128
cycles after its fetch. The write buffer then fills, and
``cache_evict_ready`` falls once its 7 credits are spent. ``cache_fill_ready``
must therefore not wait for an eviction to be taken.

4.2 Fetch and fill
------------------

The lane takes at most one fetch every two cycles. Fetches are looked up one
at a time in the order they are accepted, and ``cache_fetch_ready`` stays low
while the fetch being looked up waits (rule 2 of section 7, a busy
``mc_read`` register, 64 outstanding misses, or a full read queue, which rule
10 rules out). A hit is served from the store, and waits for its store read
in a queue of 57 hits in lookup order. Its first fill transfer is at the
tenth edge after the fetch transfer when no other access wants its bank
pair, no fill of another fetch is ahead of it and ``cache_fill_ready`` is
high. A miss is sent to ``mc_read`` with the fetch's address and id.

Each fill is two beats with the same ``cache_fill_id`` on both, transferred
one after the other with no beat of another fill between them. Fills of hits
keep the order of their fetches among themselves, and so do fills of misses.
Between the two, fills leave oldest first among those that are ready: a fill
of a hit goes ahead of a fill of an earlier miss only when the hit's store
read is granted before the miss's return has arrived, and a fill of a miss
can delay the fills of later hits. ``cache_fill_id`` names the fetch that a
fill answers.

While ``cache_fill_ready`` is high and the cache keeps rule 10, the first
beat of a return is taken no later than the 121st edge after it is first
offered, the first fill transfer of a miss comes no later than the 22nd edge
after the last beat of its return, and the first fill transfer of a hit comes
no later than the 136th edge after its fetch transfer. None of these depends
on the fetches that follow. A hit on a line whose eviction is not yet
written (section 7, rule 2) counts its bound from that store write instead
of its fetch. The write follows the line's last beat, which the cache may
hold back, so the lane sets no bound from the fetch for such a hit.

The lane takes one fetch every two cycles for any mix of hits and misses
whose returns start up to 116 cycles after ``mc_read`` accepts the read.
A fetch that waits under rule 2 of section 7 keeps ``cache_fetch_ready`` low
until the store write, about 10 edges when the line's beats come back to
back, and the fetches behind it wait too.

The fill buffer holds ``FILL_DEPTH`` (8) lines. While ``cache_fill_ready`` is low
the buffer fills, then store reads stop and ``mc_return_ready`` goes low, the
read queue takes the hits that follow, and the fetch channel stalls once the
queue is full or 64 misses are outstanding. No data is lost or reordered by
backpressure on any channel.

4.3 Memory controller
---------------------

The drain sends each line as one burst of 1 or 2 beats as section 3 gives,
and bursts follow each other without a gap while ``mc_write_ready`` is high.
``mc_write_addr`` and ``mc_write_format`` are the same on every beat of a
line.

The lane relies on the memory controller for the rules below.

* It returns reads in the order of the ``mc_read`` commands.
* A read is ordered after every write to the same line that was accepted
  before the read command.
* Writes to one line take effect in the order they were accepted.
* The format is kept with the line and returned on ``mc_return_format``, and
  a line never written through a lane returns format 0.
* A return carries the id of its read and has 1 beat for format 1 and 2 beats
  otherwise.

The lane samples ``mc_return_id`` and ``mc_return_format`` on the first beat
of a return only. ``mc_return_ready`` is high for the first beat of a return
only while a fill credit is held for it, or while no read is outstanding, when
the return is unexpected and dropped.

5. Registers
============

The registers are 32 bits wide and are reached over the ring by an 8-bit
index. Their map, fields and reset values are given in Meknes-LCE unit
boundaries, section 8. The rules below hold for every access.

* A read of an index outside the map (12 to 255) returns zero with status 2,
  and a write to it changes nothing and answers with status 2.
* A write to a read-only register changes nothing and answers with status 0.
* ``ERRORS`` is cleared by writing 1 to a bit. An error event in the same
  cycle as the clear of its bit leaves the bit set.
* The counters are 32 bits, wrap, and are cleared by a core reset.
* Writing 1 to ``CONTROL.flush`` starts a flush. Writing 0 has no effect, and a
  flush cannot be cancelled. The bit reads 1 until ``STATUS.empty`` is high.
* ``WATERMARK`` must satisfy low < high <= 63. Beat 0 is refused once 63
  slots are in use, and the 64th is taken only by a line whose beat 0 comes
  before the slot of the line ahead of it is counted, as back-to-back lines
  of new regions do (section 4.1). A high watermark of 64 is therefore not
  always reached, and only the idle timeout would then drain the store.
* ``CODING`` (index 11) is read-write and holds ``store_raw`` in bit 0. Bits
  31 to 1 read zero, and writing them has no effect. ``store_raw`` is reset
  to 0 by a core reset and is changed only by a write of ``CODING``. A ring
  reset and a write of any other register leave it unchanged, so a flush
  written to ``CONTROL`` never ends forced raw coding.

While ``CODING.store_raw`` is 1 every line that the lane codes is stored as
format 0, whatever its data, and leaves on ``mc_write`` as two beats equal to
its two beats on ``cache_evict`` (section 3). Lines coded before, in the store
or in DRAM, keep their format. A fetch returns every line exactly as it was
evicted, whichever value coded it.

``store_raw`` is a register of the core domain. A write loads it at the
``core_clk`` edge at which the core side of the ring handshake raises its
acknowledge, before the first word of the write's response leaves the node.
The outcome for the lines around a write is given by the rules below.

* A line whose beat 1 is accepted on ``cache_evict`` before the write's
  command word reaches the node is coded with the old value.
* A line whose beat 0 is accepted on ``cache_evict`` at or after the edge at
  which the first word of the write's response leaves on ``ring_out`` is
  coded with the new value.
* A line between the two may be coded with either value, and the order is
  free.

``store_raw`` removes the match array, the classifier, the dictionary and
the data-dependent merge shifts from the stored data. It does not remove the
packer's and unpacker's shift networks, which still carry every line with the
fixed shifts of a raw line, and lines already stored compressed, in the store
or in DRAM, still need the decoder. No bypass of these is provided
(Meknes-LCE lane specification, section 10.2).

6. Ring
=======

A ring frame is two 32-bit words on ``ring_clk``, sent with ``ring_in_valid``
high on consecutive cycles, command word first. The node pairs the words of
a frame by counting valid words from its reset, so a frame must never be cut
short. The command word is laid out as the table below shows, and word 1
carries the data.

=====  ==========  =========================================================
Bits   Field       Meaning
=====  ==========  =========================================================
31:30  ``type``    1 read, 2 write, 3 response (0 is not sent)
29:24  ``hops``    nodes still to pass before the target
23:22  ``status``  0 done, 1 core in reset, 2 unmapped index (responses)
21:8   reserved    zero
7:0    ``addr``    register index
=====  ==========  =========================================================

A node forwards a request whose ``hops`` is not zero with ``hops`` reduced by
one, and forwards responses unchanged. It takes a request that arrives with
``hops`` zero and sends a response in its place. A request is taken when its
data word arrives. The response keeps the request's ``addr`` and has
``hops`` zero. Word 1 of a response holds the value read, or the written
value for a write. A read answered with status 1 or 2 returns zero. The node
forwards every word two ``ring_clk`` cycles after it arrives, and sends its
own response only when no word is arriving.

The ring master keeps one request on the ring at a time and sends the next
only after the response to the last has come back. A request that reaches the
node while it is still busy with an earlier one is dropped without a
response.

7. Ordering and errors
======================

Evictions, fetches, the drain and the memory controller can meet on one line
address or one bank pair. The rules below give the outcome of every such
case, or state that the order is free. Each line has one live copy in the
store, and the eviction input claims the line's location when beat 0 is
accepted (Meknes-LCE lane specification, section 3.3). The model-checking of
these rules is reported in Meknes-LCE ordering model.

1. An eviction and a fetch of one line transferred at the same edge are taken
   eviction first. The fetch waits for the store write and returns the
   evicted data.
2. A fetch of a line whose eviction has been accepted but not yet written to
   the store (in the eviction input, the compressor or the write buffer) waits
   until the store write and returns the new data.
3. A fetch accepted before an eviction of the same line returns the data
   that preceded the eviction when it hits in the store, because its first
   lookup settles it and its row is held against writes until its read has
   started. When it misses, its ``mc_read``
   normally reaches the memory controller first and returns the old data. If
   ``mc_read_ready`` holds the read until the drain's ``mc_write`` of the new
   data has been accepted, the memory controller orders the read after that
   write and the fill carries the new data. The order is then free, and the
   cache must not depend on which of the two it receives.
4. Two evictions of one line are written in the order they were accepted. A
   fetch accepted after the second waits until the second is written and
   returns its data. The line stays pending until its last accepted eviction
   is written.
5. A drain that reaches a pending line waits for its store write and sends
   the new data. Other lines of the region, and lines of the next region that
   the drain has taken, may be sent first or between them, so the order of
   lines on ``mc_write`` is free within and across those two regions.
6. A fetch of a line under drain hits in the store until ``mc_write`` accepts
   the line's last beat, and then misses. Its read is then ordered after that
   write by the memory controller, so the fetch returns the drained data in
   both cases.
7. An eviction of a line whose slot is being drained goes to the open slot of
   its region, or opens a new one, and the copy in the draining slot becomes
   invalid. If that copy is already in the drain's buffer or on ``mc_write``
   it is still written to DRAM, always before the new copy.
8. A rewrite of a line of a closed region goes to a new open slot, and the
   copy in the closed slot becomes invalid. A fetch of the line returns the
   new copy, a fetch of any other line of the region is served from the
   closed slot, and the closed slot drains without the rewritten line.
9. Requests that meet on one bank pair in one cycle are served fetch read
   first. Between a write and a drain read, the drain goes first while it
   holds fewer lines ahead of ``mc_write`` than there are free eviction
   credits and it is behind, and the write goes first otherwise. The drain
   is behind only while a slot that it has taken waits in its queue, and
   then while the slots that it has not taken are above the low watermark
   or while it drains every slot. During a flush with no slot in its queue
   the write goes first. Requests on different pairs proceed in the same
   cycle, and the drain reads a line on a pair that no other request wants
   before one on a contested pair. A hit delayed by
   contention delays its fill by the same number of cycles.
10. A fetch id may be reused only after the last beat of its fill has been
    transferred. The lane does not check this. If the cache reuses an id
    early, each fetch still gets one fill with its own data, but the two
    fills carry the same id and their order is free, because a hit can
    overtake a miss. The bounds and the fetch rate of section 4.2 assume
    this rule.
11. Returns are framed by ``mc_return_last`` alone, and the first beat of each
    return takes the oldest entry of the return tracker. A return is
    delivered as a fill under the tracker's id, and every malformed return is
    followed by normal framing after its ``last``. The checks are given in the
    table below.
12. A flush drains every slot, including the lines of evictions accepted
    during the flush, so it ends only when evictions pause long enough.
    ``STATUS.empty`` is high when no slot is in use and no line is in the
    eviction input, the compressor, the write buffer or the drain's buffer.
    Fetches and their fills are not part of the empty status.

The return checks of rule 11 are listed below. Each sets its bit in
``ERRORS``.

=======================  ============================  =========================================
Case                     Error bit                     Delivered
=======================  ============================  =========================================
tracker empty            ``return_unexpected``         nothing, beats dropped up to ``last``
id differs from tracker  ``return_id``                 the decoded line, tracker's id
format 3                 ``return_format``             every word zero, tracker's id
wrong beat count         ``return_framing``            every word zero, tracker's id
tag 3 in a header        ``return_tag``                words before the first tag 3 decoded,
                                                       that word and every later word zero
=======================  ============================  =========================================

Headers are checked for tag 3 on returns of format 1 and 2 only. A return
delivered as zero (format 3 or a wrong beat count) is not checked for tag 3.
A return whose header describes more payload than its sectors hold is
decoded with the missing bits read as zero, and sets no error.

Each error bit of the table is set within three cycles of the beat that
shows its case, except ``return_tag``, which is set when the line is decoded,
before the first beat of its fill.

8. Resets
=========

No port accepts a transfer while the logic behind it is in reset. Each reset
reaches its domain through a two-flop synchronizer, so the domain enters
reset 2 or 3 edges of its clock after the port falls and leaves it 2 or 3
edges after the port rises. A reset port must be held low for at least 4
edges of its clock, with the clock running. The table below gives the state
of each port while each reset is asserted.

=====================================  ========================  ==================
Port                                   Core reset                Ring reset
=====================================  ========================  ==================
``cache_evict_ready``                  low                       unaffected
``cache_fetch_ready``                  low                       unaffected
``mc_return_ready``                    low                       unaffected
``cache_fill_valid``                   low                       unaffected
``mc_write_valid``                     low                       unaffected
``mc_read_valid``                      low                       unaffected
``ring_out_valid``                     responses with status 1   low
``ring_in``                            frames taken or passed    ignored
=====================================  ========================  ==================

The rules below give the outcome of a reset of one domain alone in the middle
of traffic, and of an access in the first cycle after it.

1. A core reset abandons every transfer in flight, including a line whose
   beat 0 has been accepted on ``cache_evict`` or ``mc_write``. The cache's
   and the memory controller's ends are reset in the same cycles. Every line
   in the lane is lost, outstanding fetches get no fill, and the registers
   return to their reset values. ``CODING.store_raw`` returns to 0, so lines
   evicted after the reset are compressed again.
2. In the first cycle after the core reset ends every ``ready`` and every
   ``valid`` of the lane is low, so no transfer takes place at the edge that
   ends it. A ``valid`` offered in that cycle is held by its sender and is
   accepted from the next cycle on, exactly as after power-up. Returns that
   arrive with no read outstanding are dropped with ``return_unexpected``.
3. A ring access taken while the core is in reset, or whose handshake with
   the core was in progress when the core reset began, is answered with
   status 1. It has no lasting effect, since the core reset restores every
   register. The node sees every core reset, however short, that begins at
   least five ``ring_clk`` periods after the previous one ended. It sees it
   for at least two ``ring_clk`` periods, starting 1 or 2 ``ring_clk`` edges
   after the core enters reset, and an access taken in that time is answered
   with status 1 and has no effect, even when the core reset has already
   ended.
4. A ring reset leaves the core, its traffic, the store and every register
   unchanged, ``CODING`` included. Frames in the node are lost, and an access
   in progress may or may not have reached the registers and gets no
   response. A write of ``CODING`` cut off in this way may or may not have
   changed ``store_raw``, which a read then shows.
5. After a ring reset the node treats the next valid word as the command word
   of a new frame. A request taken in the first cycle after the reset ends is
   held until the handshake with the core has returned to idle, and is then
   carried out and answered as usual.
