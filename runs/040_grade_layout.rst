.. ===========================================================================
.. 040_grade_layout.rst : first complete layout of the 9600 grade
.. ===========================================================================

================================================
Run 040: first complete layout of the 9600 grade
================================================

Run 040 took the 9600 grade from LVT synthesis at 833.3 ps through the
clock tree, routing and the post-route repair on release 1.2's floorplan,
at four threads on the committed flow of commit 75863d1:

::

   make GRADE=9600 THREADS=4 route gds spef modes

The netlist is trial A's of run 039 (76,579 cells, sha256 3dced0e6... of
``build/9600/synth/meknes_lce.v``). Every stage wrote its database. The
routed netlist and DEF have the sha256 fed8c773... and fd724699..., and a
second build of the same scripts wrote both again. The
grade's steps differ from the released flow in four places, all set by
``GRADE`` in ``flow/settings.tcl``:

- Setup is repaired at placement and after the clock tree with LVT cells
  first. Where the worst slack is then still below the stage's 20 ps
  margin, SLVT is opened to threshold swaps alone, and power recovery is
  asked to take SLVT back where slack allows.
- The clock tree is built from LVT buffers, and the stage stops if any
  clock tree cell is of another Vt.
- Hold repair at the clock tree and route stages aims at the
  specification's 5 ps and repairs only the endpoints that miss it. The
  post-route repair aims at 7 ps on the endpoints below 7 ps, and then
  checks 5 ps (section 3).
- Gaps beside SLVT cells take the kit's SLVT fill and decap cells.

1. Figures by stage
===================

The table below gives the figures of each stage. Setup is at SS in
``func``. Hold is the worst over SS and FF at the clock tree and route
stages and is given per corner after the post-route repair. Before the
route stage's extraction, wires are the placement estimate; the route row
is on global-route parasitics after the stage's repair; the post-route row
is on the flow's extraction of the routed database. Cells are the kit
instances with a Vt flavour (fill, tap and decap not counted), and hold
buffers are those that each stage's hold step added.

=============  ========  =======  ===================  ======  ======  ======  ========  ========  ===
Stage          WNS (ps)  TNS      Hold (ps)            Cells   SLVT    Area    Hold      Overflow  DRC
                         (ps)                                          (um2)   buffers
=============  ========  =======  ===================  ======  ======  ======  ========  ========  ===
Placement      +17.7     0        n/a                  82,970  0.0%    25,541  0         n/a       n/a
Clock tree     -4.2      -4.2     +5.0                 95,446  5.3%    26,695  10,002    n/a       n/a
Route          +9.8      0        +5.1                 n/r     n/r     n/r     452       0         0
Post-route     +22.2     0        SS +14.8, TT +10.2,  97,917  4.9%    26,924  1,968     0         0
                                  FF +6.0
=============  ========  =======  ===================  ======  ======  ======  ========  ========  ===

At placement the LVT repair alone reached +29.0 ps before legalization,
above the 20 ps margin, so no SLVT was given there. After the clock tree
the LVT repair ended at -27.3 ps with 744 endpoints below the margin; the
threshold swaps then took 5,771 cells to SLVT in their first pass and left
one endpoint at -4.2 ps. Power recovery found no slack to take back
because that endpoint still failed, and kept nothing (its changes were
taken back whole). The route stage gave no SLVT, because the bar on SLVT is
back in force after the clock tree. A trial that asked power recovery at
the route stage, after its repairs, to take SLVT back with a 10 ps margin
changed no cell: the same clock gate path stood at +9.8 ps on the global
routes, below that margin. The trial was not kept. The final share is 4.9% (4,779 of
97,917 instances), well inside the plan's 25% and the specification's 32%.
The area of the post-route row is the 15,440 um2 of standard cells that
the hold table counts, with the 11,484 um2 of macros and tap cells that
legal placement counts as fixed.

The global router left 0 overflow at the route stage (233 gcell edges
over their adjusted capacity, all with free tracks) and again in the
post-route repair. The detailed router ended with 0 violations in both.
The 3,978 faults among cells, fill and blockages that the router does not
count are the same number as in release 1.0's route.

2. Modes and corners
====================

``make GRADE=9600 modes`` timed the routed database in each mode at SS,
TT and FF on the flow's extraction (``6_1_eco_after.spef``), one session a
mode. No endpoint fails in any mode at any corner:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +22.2       +14.8
func     TT      +110.6      +10.2
func     FF      +160.4      +6.0
shift    SS      +273.1      +14.8
shift    TT      +439.5      +10.2
shift    FF      +533.0      +6.0
capture  SS      +22.3       +14.8
capture  TT      +110.6      +10.2
capture  FF      +160.5      +6.0
=======  ======  ==========  =========

TNS and the failing endpoint count are 0 in every row. Shift's setup is
the ring handshake's one-period bound, now 833.3 ps. The SRAM inputs read
+66.3, +41.7 and +26.6 ps of hold at SS, TT and FF, against their 36, 13
and 25 ps.

The worst setup path at SS is the port path that the grade's plan named:
``mc_write_ready`` into the enable of the drain's buffer clock gate
(``u_drain.u_buffer_gate.u_icg``), at +22.2 ps. Its data leaves the port
buffer at 856.6 ps (470 ps outside, from the mean clock arrival of
350.0 ps) and passes four SLVT cells. The gate's clock arrives at
192.8 ps, 157 ps before the registers' mean, because the gate sits above
its own subtree. At the clock tree stage the same path read -4.2 ps on the
placement estimate. Every other port path meets its budget, the closest
output ``mc_read_id[4]`` at +76.2 ps.

3. Hold
=======

The clock tree stage's hold step added 10,002 buffers to mend 8,856
endpoints below 5 ps (worst -39.3 ps at FF), the route stage 452, and
the post-route repair 1,968 to mend 678 endpoints (worst -8.1 ps at FF on
the extraction). A first post-route repair aimed at 5 ps exactly, and
routing the repaired nets again then left FF at +4.2 ps and the SRAM
inputs at +22.8 ps against 25 ps. A second with ``-hold_beyond 3`` on the
endpoints that missed left +4.5 and +24.2 ps, because endpoints that had
just met the margin lost up to 0.8 ps when their neighbours' nets were
routed again. The committed repair therefore aims at 7 ps on every
endpoint below 7 ps and checks 5 ps, which ended at +6.0 and +26.6 ps.

The table below gives the spread of hold at FF in ``func`` over the
43,926 endpoints, from ``flow/hold_table.tcl`` on the routed database with
OpenROAD's extraction (``6_final.spef``), beside release 1.1's of run 028
on its own such extraction.

=============  ======  =====  ===  =====  =====  ======  ======  ======  ======
Database       Worst   <0     0-5  5-10   10-15  15-20   20-30   30-50   >=50
=============  ======  =====  ===  =====  =====  ======  ======  ======  ======
Release 1.1    +13.2   0      0    0      2      579     20,267  14,819  8,259
Run 040        +4.3    0      2    2,160  8,982  10,260  8,034   6,406   8,082
=============  ======  =====  ===  =====  =====  ======  ======  ======  ======

On this extraction two register endpoints read +4.3 ps, below the 5 ps
that the flow's own extraction holds (+6.0 ps). The specification sets the
margin on the flow's extraction, and sign-off asks only for slack that is
not negative, but release 1.2's flow read +5.0 ps at FF where sign-off read
+2.6 ps (run 033), so sign-off may read these endpoints below 5 ps too.
They stay open until sign-off has read them. The repair lists hold 12,422 hold buffers (970 um2), against
release 1.2's 11,958 and 36 put back (run 033); with the buffers that
setup repair placed between its hold checks, 12,919 instances are named as
hold buffers.

4. Not run
==========

Sign-off has not judged this database: neither ``--only slack,electrical``
nor the early run had run when this record was written, because the
sign-off lock was held by a whole run of release 1.2. The project's checks
(scan shift, reset, skew, Vt mix on the routed netlist, product rules,
floorplan) and the equivalence proof were not run. Power was not measured.
