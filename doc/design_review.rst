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
       models reset alike, and an access in the first cycle after it)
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

2. Status
=========

The table below gives the result of each finding's test or run as last
made. Runs are those of the table in ``runs/``.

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
R7       ``core_reset`` passes, with the channel models reset alike and an
         access in the first cycle after the reset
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
=======  ===================================================================
