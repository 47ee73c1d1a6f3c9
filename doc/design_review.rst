.. ===========================================================================
.. design_review.rst : findings of the plan review and their cover
.. ===========================================================================

==============================
Meknes-LCE design review
==============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show with
a failing case. Every finding was fixed in the plan, and the fixes are part of
Meknes-LCE lane specification and Meknes-LCE interface. The table below lists
each finding with the run that covers it. Testbench runs are named by the
name that selects them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fetch arrives while the evicted line is still in the compressor, so
       the directory does not know of it yet. The fetch misses and the fill
       returns the old DRAM data.
     - high
     - The store location is allocated and marked pending when beat 0 is
       accepted, and the slot travels with the line. An eviction and a fetch
       of one line at the same edge are taken eviction first.
     - testbench run ``ordering`` (a fetch at every cycle from beat 0 to the
       store write), and the pipeline model of Meknes-LCE ordering model
   * - R2
     - The drain picks an open slot with a pending line, sends stale SRAM
       contents and frees the slot. The line then lands in a free slot and is
       lost.
     - high
     - The drain waits for a pending line, and a slot is freed only after its
       last valid line has been accepted by ``mc_write``.
     - testbench run ``ordering`` (an eviction into the oldest slot in the
       cycle its drain starts, at the high watermark), and the pipeline model
   * - R3
     - A line is rewritten while its region's first slot is closed, so two
       slots hold copies of it. A fetch then reads the stale copy, or misses a
       line held only in the closed slot.
     - high
     - An eviction clears the line's valid bit in every other slot of its
       region, so each line has one live copy. A closed slot state is added.
     - testbench run ``ordering`` (a rewrite of every line of a closed region,
       then a fetch of each), and the pipeline model
   * - R4
     - With raw lines at full rate and fetch hits running, a drain of one
       sector per cycle at the lowest priority falls behind. The store fills
       and evictions slow to one line every three cycles.
     - medium
     - The drain reads a whole line per pair cycle into a one-line buffer,
       takes the next valid line on a free pair and sends bursts back to
       back.
     - testbench run ``workload`` (raw and format 2 lines with fetch hits at
       full rate, cycles per line in both directions)
   * - R5
     - With the bank pair chosen by address bit 0, a stream of even lines puts
       every write and fetch hit on one pair. The drain never gets that pair,
       the slots run out and evictions slow.
     - medium
     - The pair is the parity of the whole line address. While the drain is
       urgent it goes ahead of the write.
     - testbench run ``workload`` (stride-2 and stride-4 streams)
   * - R6
     - With 16-line regions, scattered evictions use one slot per line, so the
       store holds at most 32 lines and the drain starts after 24 evictions.
     - medium
     - Regions of 8 lines in 64 slots. Scattered traffic holds 64 lines and
       dense traffic 512. No eviction trace is available, so the choice is not
       tuned to one.
     - testbench run ``scatter`` (lines buffered when the drain starts)
   * - R7
     - A core reset arrives with half of a raw line accepted on ``mc_write``
       and two returns owed. After the reset a reused fetch id receives an old
       return, and the next burst completes the old half line.
     - high
     - The core reset covers the cache's and the memory controller's channel
       ends as well. Transfers in flight and buffered lines are abandoned, and
       a planned reset is preceded by a flush and the empty status.
     - testbench run ``core_reset`` (a reset in mid-traffic with the channel
       models reset alike, and an access in the first cycle after it, at 16
       phases of the core clock)
   * - R8
     - Every stage is clock gated and reset is synchronous, so no gate opens
       during reset. Valid bits keep their power-up values, and the first
       cycle after reset can send a random fill or DRAM write.
     - high
     - The clock gate wrapper ORs the synchronized reset into its enable.
     - the four-state reset simulation (no control output unknown after
       reset), and testbench run ``core_reset`` on the netlist
   * - R9
     - A one-beat format 1 return arrives marked format 3. Taken as raw, it
       uses the next return's beat 0 as its beat 1, and every later fill is
       wrong.
     - medium
     - Returns are framed by ``last`` alone and checked against the tracker's
       id and beat count. A malformed return is delivered under the tracker's
       id with undecodable words zero, sets a sticky error, and framing
       restarts after ``last``.
     - testbench run ``returns`` (format 3, short and long bursts, tag 3 in a
       header, each followed by good traffic)
   * - R10
     - Eight macros in a row need 134 um in an arm that is narrower. As two
       rows of mirrored pairs they fit, but the south-east arm is then too
       full for the decompressor.
     - high
     - The store read register, header decode and unpacker move to the
       south-west corner beside the notch corner. The south-east macros are
       centred on the east edge with free strips along the notch and south
       edges.
     - the record of the first floorplan and placement in runs/ (macro fit,
       channel tracks and region densities)
   * - R11
     - The outline was sized from the synthesized netlist, so scan flip-flops,
       the padding rule and hold buffers raise the first placement to about
       55% instead of 50%.
     - medium
     - The outline is sized from the scan-inserted cells, their padding, a
       hold-buffer allowance and the macros at 50%, a box of about 238 um.
     - the utilization script on the first placement
   * - R12
     - The 80 ps skew limit lets the 35 fetch port registers arrive 78 ps from
       the mean of the port registers, well outside the window of about 5%
       of the period that sign-off checks.
     - medium
     - The port registers are balanced as one group within 25 ps of their
       mean at every corner.
     - the skew script on the routed database, at every corner

A second review of the plan, made after the first layout, worked six more
cases through it. The table below lists them in the same way. Two of them
needed no change because the specification already settled the case, and
one changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A line is evicted twice back to back into the same slot and row. The
       first write clears the pending bit, so a waiting fetch or drain reads
       the first data although the second was accepted before it.
     - high
     - None needed. A write completion leaves the pending bit set while a
       younger write of the line is queued, and a pending hit waits for every
       allocation up to its lookup (ordering rules 5 and 7).
     - testbench run ``reuse``, first part (fetch at every offset from 2
       to 14 cycles, drains by watermark and by flush, bank contention)
   * - S2
     - The chip places two copies of the lane on one ring. With a fixed
       address both decode the same frames, so the second lane cannot be
       flushed alone.
     - high
     - None needed. A frame names its target by position (``hops``), and
       every node forwards a request with ``hops`` reduced by one, so two
       identical lanes answer to different frames.
     - two-lane bench ``bench-ring-pair``
   * - S3
     - A closed slot loses every line to a newer slot of its region, so no
       ``mc_write`` of it ever frees it. Slots leak and evictions stop.
     - high
     - None needed. The drain takes the closed slot, its walk ends at once,
       and the slot is freed when it has no valid or pending line, no line in
       the drain and no fetch read held on it.
     - testbench run ``reuse``, second part (160 regions written twice, every
       high-watermark crossing counted, rewrites while the drain is held)
   * - S4
     - A one-line drain buffer either halves the drain rate of raw lines or
       loses a line when ``mc_write_ready`` falls.
     - medium
     - None needed. The drain holds a read register and a one-line buffer
       and issues a read only while at most one line is held in them.
     - testbench run ``rates``, first part (2,400 raw lines at full rate, then
       1,500 with ``mc_write_ready`` low 30% of the time)
   * - S5
     - The parity of the whole address puts 20 of the first 22 lines of a
       stride-3 stream on one pair. With a write, a drain read and a fetch
       hit per line that pair needs more than two cycles a line.
     - high
     - The pair is the XOR of address bits 2 to 0 with a flip bit that
       alternates from one newly opened slot to the next. The same runs also
       showed scattered evictions held back by the rate at which drained
       slots are freed, so the drain now keeps 8 slots taken and frees them
       in consecutive cycles.
     - testbench run ``rates``, second part (strides 3, 5, 6, 7, 8 and 11
       with a fetch hit of every line)
   * - S6
     - The ring has no ready signal, so a response of the lane can meet a
       forwarded frame at ``ring_out`` and one of them is lost.
     - medium
     - None needed. The interface allows one request on the ring at a time,
       and the node sends its response only when no word is arriving.
     - testbench run ``ring``, last part (requests sent in the first cycle after
       each response, and a probe of frames that follow a request)

The change after release 1.0 that adds forced raw coding (Meknes-LCE lane
specification, section 10) was reviewed in the same way by a reviewer who had
no part in it. The reviewer had the requirements, the plan of the change and
the released design's documents and RTL, and showed three faults. Each was
fixed in the plan before the change was written, and the table below lists
them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the bit set, only the format is forced. A line of sixteen equal
       words (94 bits, format 1) is marked format 0, but the packer never
       reads the format and still emits the header, one literal and fifteen
       indices. The line drains as two beats and returns as format 0, and
       its fill gives the header as word 0, the value as word 1 and zero in
       words 2 to 15. Every compressible line comes back wrong.
     - high
     - The length scan's own raw decision is forced
       (``raw = ~fmt2 | store_raw``), which sets format 0 and the raw header,
       literal mask and merge shifts. About 102 stage flip-flops change their
       next state, so the ECO edits every one of them rather than the
       format alone.
     - testbench run ``store_raw`` (sustained workload with the bit set over
       compressible and incompressible lines, every line format 0 in two
       beats on ``mc_write``, every fetch returning the evicted data
       exactly, 2.0 cycles a line each way as FIGURE lines), testbench run
       ``coding_toggle`` (the bit toggled many times in mid-traffic, every
       line returned exactly and its format checked against the boundary
       rule), and the equivalence proof of the ECO netlist against the
       patched RTL (``make equiv-eco``)
   * - E2
     - The bit does not take the packer, the unpacker or the decoder out of
       the data path. A raw line still crosses the packer's merge tree with
       fixed shifts and the unpacker on the way back. A fault planted in the
       packer's 128-bit shift corrupted 33 fills of 200 forced-raw lines, and
       lines already stored compressed can only be read through the decoder.
     - medium
     - No bypass is added. The specification and the interface state the
       bit's scope: it removes the match array, the classifier, the
       dictionary and the data-dependent shifts from the stored data, and
       not the fixed-shift path that incompressible lines already use.
     - the statement of scope in Meknes-LCE interface, section 5, and
       testbench run ``coding_mix`` (lines stored before and after the bit is
       set, fetched from the store and from DRAM)
   * - E3
     - With ``store_raw`` in ``CONTROL``, software sets it by writing 0x6 and
       a later routine flush writes 0x3. The bit falls to 0 and new lines are
       coded again with nothing to show it.
     - medium
     - ``store_raw`` is bit 0 of a register of its own, ``CODING`` at index
       11, which no other write changes.
     - testbench run ``coding_register`` (``CODING`` set, a flush through
       ``CONTROL``, both read back and later lines still stored raw; the bit
       cleared by a core reset and kept by a ring reset; an access to
       ``CODING`` in the first cycle after each reset; the unmapped-index
       case at an index still outside the map)

The change after release 1.1 that times scan capture and takes back the hold
buffers that no mode needs (Meknes-LCE lane specification, section 12) was
reviewed in the same way, by a reviewer who had no part in it and had the
requirements, the plan of the change and the released design's constraints,
ECO stage and records. The six faults shown were fixed in the plan before the
change was made, and the table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the shift mode's 2 ns outside, ``mc_return_data[194]`` into
       ``u_return_input`` misses setup against the 937.5 ps capture clock
       by over 1 ns, and against a 10 ns tester clock by about 1.7 ns, as
       does every functional port.
     - high
     - In ``capture`` the functional ports keep their functional budgets,
       counted from the mean arrival of their clock.
     - the capture mode's port paths in the starting run on release 1.1's
       database and in sign-off of release 1.2, and the capture SDC's port
       delays read back by ``make views-check``
   * - C2
     - With ``scan_mode`` high the raw ``core_rst_n`` reaches every reset
       register and clock-gate enable of the core, and ``ring_rst_n`` the
       ring node's 122 registers, while the reset crossings are listed for
       ``func`` only.
     - high
     - The capture SDC holds both reset ports at 1 by case analysis, because
       the tester holds them inactive through capture, and the integration
       notes say so.
     - sign-off's crossing and constraint checks in ``capture`` with no
       unlisted crossing, and the capture row of the integration notes
   * - C3
     - At FF ``ring_clk`` reaches its registers at about 40 ps and
       ``core_clk`` at 175 to 193 ps, so a ring-to-core path shorter than
       about 135 ps captures the new value if both clocks pulse together.
     - high
     - A capture pulses one domain or masks the other domain's registers,
       so the crossings stay those of ``func``. The integration notes give
       the chip's test this rule.
     - the capture rule of the integration notes, and the capture mode's
       crossings in sign-off
   * - C4
     - ``hold41749/Y`` (376 ps) and ``hold41750/Y`` (362 ps) were over the
       320 ps slew limit at SS in run 020 before the slew repair sized them
       up. Sizing them back passes every hold and setup test.
     - medium
     - The slew and load repair's cells are not candidates, and every
       candidate keeps the specification's 20% slew and load margins at
       every corner.
     - the recovery stage's electrical report at every corner, and sign-off's
       electrical check
   * - C5
     - Joined nets are routed only at the end, so no sign-off reading exists
       during the edit, and the SRAM margins already hold the 8 ps by which
       sign-off reads lower there.
     - medium
     - Candidates are decided on the flow's extraction with the
       specification's margins. After routing the stage extracts again,
       times every mode at every corner and puts back the buffers of any
       endpoint below its margin.
     - the stage's margin report after the final extraction, which fails
       the stage on a miss, and sign-off's hold in all three modes
   * - C6
     - Equivalence holds ``scan_en`` at 0, so a stitch buffer removed and
       joined to the wrong pin passes, as would a removed inverter pair or a
       restructured gate.
     - medium
     - The ``[frozen]`` table keeps ``logic``; equivalence proves function
       and the scan shift check proves every chain.
     - sign-off's frozen check with ``logic``, and the scan shift run
       through every chain of release 1.2's database

The change after release 1.2, the 9600 speed grade, and the nets goal of
release 1.2 (Meknes-LCE lane specification, section 13) were reviewed in
the same way, by a reviewer who had the requirements, the whole plan and
the project's records. The four faults shown were fixed in the plan. They
are listed below as 3.S1 to 3.S4, to keep them apart from the second
review's S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.S1
     - Port budgets scaled with the period give the block time that the
       neighbours' wires and clock-to-output do not give back. The worst
       input path, ``mc_write_ready`` into the drain (+59.5 ps at 937.5
       ps), reads about -45 ps at 833.3 ps against the specification's 470
       ps outside, while a scaled budget showed +7 ps.
     - high
     - The grade keeps 375 ps, 470 ps and 5 ns outside, which leaves 430
       and 335 ps inside on the cache and memory-controller channels.
     - sign-off's port budget check on the grade in ``func`` and
       ``capture``, and a record of the ``mc_write_ready`` path before and
       after its fix
   * - 3.S2
     - Deriving the nets goal of release 1.2 again from the miss gives a
       goal near 50,000 nets, which the 41,545 of run 033 passes; the
       share of single-buffer paths behind it comes from a record written
       because of the miss, so the goal would follow the result.
     - high
     - The goal of 27,000 stands. A third attempt of a different kind
       removes whole runs of adjacent buffers first and spends the fewest
       nets for the other goals; the miss stays listed with its best
       figure and the bound of record 035, and release 1.2 goes out from
       the best database as not signed off.
     - the third recovery run with its goals table, and the release run of
       1.2 ending SIGNOFF OPEN on that item alone
   * - 3.S3
     - Registering the directory's format lookup for the fetch makes a
       fetch's hold on its slot visible a cycle later, so a drain can free
       the slot and an eviction reuse it before the fetch reads it. The
       bench is known to miss a slot freed early.
     - high
     - A patch that adds or moves a register in the eviction input,
       directory, fetch unit, store controller or drain first brings the
       pipeline model to the new timing and passes ``make model``; each
       counterexample becomes a bench case in a patch of its own.
     - ``make model`` on the changed model, and the replayed
       counterexamples in the bench
   * - 3.S4
     - The grade's power estimate scaled release 1.2's whole 129.3 mW, of
       which 31.0 mW are standard cells, 50.3 mW the SRAM views and 48 mW
       sign-off's added SRAM figure, leaving about 57 mW of unearned room
       for SLVT leakage or hold buffers.
     - medium
     - The estimate is stated in sign-off's groups, about 35 mW of
       standard cells, 56.5 mW of SRAM views and 48 mW added, and the
       grade is judged by group against it.
     - the grade's power breakdown by group beside release 1.2's

The change of release 1.5, which serves hits from a read queue with fills
oldest first and lets the drain read from its queued slot (Meknes-LCE lane
specification, sections 3.2 and 4.2), was reviewed after it was written,
against the specification, the interface and the unit boundaries, with its
RTL patch and the record of its bench runs. Twenty-three cases were worked
through the patched RTL, with every entry of the bench at seeds 1 and 2 and
six probe runs in a copy of the bench that the project does not keep.
Twenty-one held, and two showed documents that stated more than the RTL
does. Both were fixed in the documents, and the RTL is unchanged. They are
listed below as 5.R1 and 5.R2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.R1
     - A fetch and beat 0 of its line at one edge, with the line's beat 1
       held for 120 edges, gave the first fill 137 edges after the fetch,
       against the interface's bound of 136 from the fetch. A hit whose
       lookup follows beat 0 of another line, held for 150 edges before its
       beat 1, filled 166 edges after its fetch.
     - medium
     - A hit on a pending line counts its bound from the store write that
       it waits for, which the cache can delay without limit, and the
       fetch port stays closed while it waits, beside the rate statement
       (interface, section 4.2; specification, section 4.2).
     - the probe runs of the review only; no bench run checks the hit
       bound (README, open items)
   * - 5.R2
     - During a flush with no slot in the drain's queue, the write won
       contested pairs while the drain held fewer lines than there were
       free eviction credits, where the documents gave them to the drain.
       Order, data and the ports' rates were unchanged.
     - low
     - The documents state the RTL's rule: the drain is behind only while
       a slot waits in its queue (specification, section 3.2; interface,
       section 7, rule 9; unit boundaries).
     - a probe run with a monitor of the arbiter, not kept; ``stride_rate``
       and ``pair_miss`` measure the rule as the RTL has it (run 051)

2. Status
=========

The table below gives the result of each finding's test or run as last
made. Runs are those of the table in ``runs/``. The results of S1 to S6 are
those of the testbench runs at seed 3 in the project's simulator on the RTL
of run 012, and for S5 also on the RTL of run 009.

=======  ===================================================================
Finding  Result
=======  ===================================================================
R1       ``ordering`` passes: fetches at every offset from beat 0 to the
         store write, and in the cycle of beat 0 (sign-off bench check, CI run)
R2       ``ordering`` passes: eviction into the oldest slot as its drain
         starts, at the high watermark (sign-off bench check, CI run)
R3       ``ordering`` passes: rewrite of a closed region, then a fetch of each
         line (sign-off bench check, CI run)
R4       ``workload``: 2.0 cycles per line both ways with raw and format 2
         lines and fetch hits (sign-off bench check, CI run)
R5       ``workload`` streams at strides 2 and 4 at 2.0 cycles per line
R6       ``scatter``: 52 lines buffered when the drain starts (CI run)
R7       ``core_reset`` passes at 16 phases of the reset, with the channel
         models reset alike and an access in the first cycle after the
         reset (run 015). On the RTL before commit 786a4e1 it failed:
         ``cache_fill_valid``, ``mc_write_valid``, ``mc_return_ready`` or
         ``mc_read_valid`` was still high at the first edge of the reset
R8       the four-state reset check passes (9 control outputs known from
         the fourth edge after release); the gate-level runs of sign-off
R9       ``returns`` passes: format 3, short and long bursts and tag 3, each
         followed by good traffic
R10      run 002: the macros fit as two rows of mirrored pairs in each arm,
         605 tracks cross each 10 um channel for 278 pins, and no region
         passes 38.3% cells over its free area
R11      run 002: 47.9% of the L's core at first placement, with the outline
         sized from the first synthesis at 50% (266.22 um box)
R12      the skew check: port registers within 34.8 ps of their mean on
         run 007 (a miss); a skew bound of 20 ps brought them to 24.4 ps at
         TT on a trial of the clock tree (run 008)
S1       ``reuse`` passes, before and after the change of S5
S2       ``bench-ring-pair`` passes: 37 accesses, each answered once by its
         own lane, no stray or broken frame
S3       ``reuse`` passes: the high watermark reached 5 times, counted from
         STATUS snapshots at most 20 cycles apart, at most 59 slots in use,
         2,002 lines match memory, empty after flush
S4       ``rates`` passes: 2.000 cycles a line with ``mc_write`` busy in
         every cycle, and every line written once under back-pressure
S5       ``rates`` failed on the previous RTL (2.17 to 2.39 cycles a line
         at strides 3 to 7) and gives 2.000 in both directions at every
         stride now; with 4 slots taken it fails at strides 8 and 11
S6       ``ring`` passes: 240 chained requests each answered once.
         The probe of frames that break the one-request rule saw every
         frame and the response intact in 32 of 32 cases
E1       ``store_raw`` passes inside the ``workload`` entry: 1,200 lines
         written once each as format 0 in two beats, every fetch exact,
         2.000 cycles a line both ways; ``coding_toggle`` passes inside
         ``backpressure``: 24 writes, 1,728 lines returned exactly, each
         line's format within the boundary rule (sign-off bench check, run
         026). ``make equiv-eco`` proved the ECO netlist equal to the
         patched synthesis and RTL; a copy of the edit with a wrong raw
         value was found not equivalent (run 026). A copy of the RTL patch
         that forces the format alone fails these runs
E2       ``coding_mix`` passes inside ``formats``: 104 lines coded before
         and after the bit is set, fetched from the store and from DRAM,
         each returned exactly (sign-off bench check, run 026)
E3       ``coding_register`` passes inside ``ring``: the bit kept across a
         flush and a ring reset, cleared by a core reset, read back in the
         first access after each reset, index 12 unmapped (sign-off bench
         check, run 026). Copies of the RTL patch in which a write of
         ``CONTROL`` or a ring reset clears the bit fail it
C1       The capture mode's port paths keep their functional budgets and
         pass at every corner: worst input path ``mc_write_ready`` +56.8 ps
         on release 1.1's database (run 028), +62.7 ps on release 1.2's in
         run 030, +59.5 ps in run 033 and +57.0 ps in run 036, all at SS. The views check reads
         back the capture SDC's port delays (``make views-check``)
C2       With both reset ports held at 1, sign-off's crossing check found no
         unlisted crossing and no unclocked register in ``capture``, and its
         constraint check every path bounded (runs 028 and 030); the
         integration notes, section 8, give the rule
C3       The integration notes, section 8, give the chip's test the rule of
         one clock domain a capture; the crossing check passed in
         ``capture`` with the crossings of ``func`` (runs 028 and 030)
C4       The slew and load repair's 10 cells were not candidates; the
         recovery stage's electrical reports at SS, TT and FF list no
         violation, and sign-off's electrical check passed 19 of 19 items
         (runs 030, 033 and 036)
C5       Run 030's final check read a stale extraction and missed the 5 ps
         margin at FF (+2.2 ps on a fresh reading). Since run 033 the check
         runs in a session of its own on a new extraction: it found 30
         endpoints below the margin, put their buffers back, then one more,
         and then every margin met in all three modes at every corner
         (+5.0 ps at FF). Tightened to 6 ps in a scratch run it stopped the
         stage (run 033); the put-back rounds, tightened to 5.5 ps, put 11
         buffers back in run 030's scratch run. Sign-off's hold passed in
         all three modes, worst +2.6 ps at FF (run 033). In run 036 the
         first check found every margin met (+5.3 ps at FF) and put no
         buffer back; sign-off's worst hold was +3.6 ps at FF
C6       Sign-off's frozen check with ``logic`` passed 10 of 10 items, and
         the scan shift check shifted all 17 chains of release 1.2's netlist
         (runs 030, 033 and 036)
3.S1     The grade keeps the specification's 375 ps, 470 ps and 5 ns outside
         (its locked limits). From release 1.2's sign-off, ``mc_write_ready``
         would read -44.7 ps at 833.3 ps (record 038), and -39.9 ps worst in
         the LVT trial at placement (run 039). On the grade's first layout
         sign-off's timing checks passed in ``func`` and ``capture`` with
         the path at +16.5 ps at SS (runs 040 and 042). The grade's whole
         sign-off, with its port budget check among the rest, is not run
3.S2     The third recovery (run 036) removed whole runs first: 33,451 nets
         against 27,000, the least of the three attempts (39,634 and 41,545),
         with every margin and every other goal met. Sign-off of run 036 and
         the release run from a clean checkout (run 037) ended SIGNOFF OPEN
         on ``nets_rerouted`` alone
3.S3     Not applied: the grade met timing without an RTL change (runs 039
         and 040), so no register moved in the ordering units and no patch
         or model change was made
3.S4     The estimate is stated by sign-off's groups from release 1.2's
         power table: 34.9 mW of standard cells, 56.3 mW of SRAM views and
         48 mW added, 139.2 mW in all (record 038). Sign-off's power check
         on the grade's first layout at 833.3 ps read 34.7 mW of standard
         cells, 55.8 mW of SRAM views and 48 mW added, 138.5 mW in all,
         beside release 1.2's 129.5 mW (run 043)
5.R1     Documents corrected. The probe runs reached 137, 166 and 217 edges
         from the fetch for hits that waited for a held beat 1, and 18 with
         the beats back to back. The bench does not check the 136-edge bound
5.R2     Documents corrected. The probe's monitor saw the write granted on a
         contested pair during a flush at three edges of one run, with no
         change at the ports; every bench entry passed at seeds 1 and 2
=======  ===================================================================
