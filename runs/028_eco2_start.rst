.. ===========================================================================
.. 028_eco2_start.rst : power, repair cells and hold spread of release 1.1
.. ===========================================================================

==============================================
Run 028: starting figures of release 1.1
==============================================

Release 1.2 will remove hold buffers that the margins do not need, as an
ECO on the routed database of release 1.1. This record gives the figures
that the change starts from: power by cell group and by unit, the cells
that each repair step of release 1.0 left in the database, and the spread
of hold slack over the endpoints at each corner in both modes. It also
traces why sign-off reads hold at the SRAM data inputs lower than the
flow's repair stage does, and gives the first timing of the new capture
mode. No file of the layout was changed.

The database is release 1.1's (``build/eco1/flow/6_final.odb``, built
again at eight threads from the committed scripts, with run 027's netlist,
sha256 5b399823... of ``6_final.v``).
Power comes from run 027, whose sign-off folder holds the per-instance
power table of the release workload at TT.

1. Power
========

Sign-off's power table lists internal, switching and leakage power of
every instance for the ``workload`` entry of the patched bench (6,567.5 ns,
``store_raw`` 0 and 1) at TT on its own extraction. The tables below are
that table broken down by ``checks/power_breakdown.py``:

::

   python3 checks/power_breakdown.py --macro-mw 3 --expect-mw 130.99 \
       --instances SIGNOFF/power/instances.tsv --netlist SIGNOFF/layout/final.v \
       --repairs build/flow/4_cts_repairs.tsv build/flow/5_1_repairs.tsv build/flow/6_eco_repairs.tsv

where ``SIGNOFF`` is run 027's sign-off folder. The clock network is found
from the netlist, by tracing ``core_clk`` and ``ring_clk`` through
buffers, inverters and clock gates (1,459 cells, 104 of them clock gates).
No clock net reaches any other kind of pin than a register, gate or SRAM
clock. The table sums to 82.99 mW. Sign-off adds the specification's 3 mW
for each SRAM outside the table, which gives its 130.99 mW.

The table below gives power by group.

====================  =======  ========  =========  =======  =========  =====
Group                 Cells    Internal  Switching  Leakage  Total      Share
====================  =======  ========  =========  =======  =========  =====
Clock network         1,459    2.170     3.591      0.006    5.766      6.9%
Registers             21,014   12.608    1.379      0.059    14.047     16.9%
Combinational logic   96,131   5.260     7.563      0.088    12.911     15.6%
SRAM macros           16       46.036    2.171      2.062    50.269     60.6%
Fill, decap and tap   193,741  0.000     0.000      0.000    0.000      0.0%
Table total           312,361  66.074    14.704     2.215    82.993     100%
SRAMs, 3 mW each      16                                     48.000
Sign-off's figure                                            130.993
====================  =======  ========  =========  =======  =========  =====

All figures are in mW. The clock, register and logic totals equal
sign-off's own ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` of run 027 to 0.001 mW. Leakage is 2.2 mW, 93%
of it in the SRAMs' views.

Synthesis flattened the units, so most logic cells and every repair buffer
carry no unit prefix. The script gives such a cell the unit that most of
its loads belong to, traced through its fan-out up to the named registers
and SRAMs. The clock network, the port buffers and the fill stay at the
top. The table below gives power by unit, with the number of cells placed
by their fan-out.

==================  =======  ==========  =====  =========  ======  ======  =======  =======
Unit                Cells    By fan-out  Clock  Registers  Logic   SRAMs   Leakage  Total
==================  =======  ==========  =====  =========  ======  ======  =======  =======
``u_store``         3,228    3,212       0.000  0.000      1.805   50.269  2.066    52.074
``u_decompressor``  26,571   21,552      0.012  3.052      2.707   0.000   0.034    5.771
``u_compressor``    22,146   19,132      0.009  2.351      3.139   0.000   0.022    5.498
``u_directory``     22,896   18,272      0.026  4.003      0.531   0.000   0.031    4.560
``u_store_ctrl``    19,952   14,661      0.009  2.021      1.765   0.000   0.030    3.794
``u_drain``         7,273    6,055       0.004  0.914      0.701   0.000   0.010    1.619
``u_evict_input``   2,559    2,004       0.003  0.580      0.589   0.000   0.003    1.172
``u_fetch``         6,435    5,935       0.004  0.579      0.531   0.000   0.007    1.113
``u_return_input``  2,256    1,704       0.003  0.359      0.416   0.000   0.003    0.778
``u_regfile``       1,249    1,010       0.008  0.164      0.017   0.000   0.002    0.189
``u_ring_node``     614      489         0.000  0.022      0.001   0.000   0.001    0.023
``u_core_reset``    5        3           0.000  0.003      0.000   0.000   0.000    0.003
``u_ring_reset``    6        4           0.000  0.000      0.000   0.000   0.000    0.000
Top                 197,171  0           5.689  0.000      0.707   0.000   0.007    6.397
Total                                                                               82.993
==================  =======  ==========  =====  =========  ======  ======  =======  =======

The logic of ``u_store`` is the logic and the buffers that drive the SRAM
pins. The same command sums the power of the cells in the repair lists
(section 2) that are still in the table: the 33,199 hold buffers draw
2.978 mW (0.034 mW of it leakage), 3.6% of the table, and the 1,575 cells
that the hold steps resized 0.320 mW.

The script was seen to fail on damaged copies of the table: a field
replaced by ``n/a`` stopped it with ``unparsed line`` and exit status 1,
a copy without the 1,215 rows of ``u_drain`` registers stopped it with
``1215 netlist instances have no power row``, and ``--expect-mw 129.43``
(release 1.0's figure) on the true table stopped it with ``total 130.993
mW, sign-off's figure 129.430 mW``. With ``--compare LATER.tsv`` it prints
the two tables side by side with their differences, which release 1.2
will use.

2. Repair cells
===============

Each repair step of release 1.0's CTS stage (``flow/cts.tcl``), global
route stage (``flow/route.tcl``) and post-route repair stage
(``flow/eco.tcl``) lists the cells that it added or resized
(``build/flow/4_cts_repairs.tsv``, ``5_1_repairs.tsv`` and
``6_eco_repairs.tsv``). ``flow/hold_table.tcl`` looks each listed cell up
in release 1.1's database and counts those still there, at their present
size. It was run by the router at four threads (``-threads 4``) once a
mode, in the environment below, with ``FLOW_HOLD_MODE=shift`` for the
second run:

::

   FLOW_BUILD=build/eco1/flow FLOW_HOLD_MODE=func FLOW_HOLD_OUT=SCRATCH/hold_func.rpt
   FLOW_REPAIR_LISTS="cts build/flow/4_cts_repairs.tsv route build/flow/5_1_repairs.tsv
                      eco build/flow/6_eco_repairs.tsv store_raw build/eco1/flow/6_eco_repairs.tsv"

Without ``FLOW_REPAIR_LISTS`` the script takes the three lists of
``FLOW_REPAIR_DIR`` (``FLOW_BUILD`` by default), and
``FLOW_HOLD_CORNERS`` can cut the corners of one session to save memory.
A copy of a list with a line of three fields stopped it with ``unparsed
line`` and exit status 1.

The table below gives the counts and areas in um2 at the present size. A
hold buffer is a cell that a hold step (``hold`` or ``hold_again``) added.
The ECO of release 1.1 (``build/eco1/flow/6_eco_repairs.tsv``) was given
to the same run as a fourth list.

==========  ============  =======  ===============  =====  =============  ====  ===============  ====
Stage       Hold buffers  Area     Resized by hold  Area   Added by slew  Area  Resized by slew  Area
                                                           and load             and load
==========  ============  =======  ===============  =====  =============  ====  ===============  ====
CTS         18,129        1,559.4  10               1.0    0              0.0   0                0.0
Route       12,872        1,009.6  1,218            123.9  3              0.3   3                0.3
Post-route  2,198         163.4    347              35.0   1              0.1   3                0.3
ECO 1.1     0             0.0      0                0.0    3              0.4   0                0.0
Total       33,199        2,732.3  1,575            159.9  7              0.8   6                0.5
==========  ============  =======  ===============  =====  =============  ====  ===============  ====

Every listed cell is still in the database. The hold buffers take 15.9% of
the 17,136 um2 of standard cells (sign-off's figure of run 027, which the
script's own sum over the database repeats: 118,604 cells, 17,135.83
um2). The hold steps' resizes grew their cells from 116.0 to 159.9 um2, and
1,352 of the 1,575 resized cells are hold buffers of an earlier step (a
scratch comparison of the lists), so the two columns overlap. The slew
and load repair is negligible. The report's lines for the whole design read:

::

   all       hold_buffers           33199    2732.25       0.00
   all       hold_resized            1575     159.87     115.95
   all       slew_load_added            7       0.76       0.00
   all       slew_load_resized          6       0.52       0.64
   standard cells without fill and tap: 118604 cells, 17135.83 um2

3. Hold slack
=============

The same runs of ``flow/hold_table.tcl`` timed hold on release 1.1's
database with the views of SS, TT and FF in one session, as the repair
stage does, on the flow's extraction ``build/eco1/flow/6_final.spef``
(section 4), once with ``constraints/func.sdc`` and once with
``constraints/shift.sdc`` (``FLOW_HOLD_MODE=shift``). Each session took
about 20 s and 2.5 GB. The table below counts the endpoints of the
functional mode by their worst hold slack in ps.

======  =========  ======  ======  ===  ====  =====  =====  ======  ======  ======
Corner  Endpoints  Count   Worst   <5   5-10  10-15  15-20  20-30   30-50   >=50
======  =========  ======  ======  ===  ====  =====  =====  ======  ======  ======
SS      all        43,926  +39.0   0    0     0      0      0       1,117   42,809
SS      registers  42,104  +39.0   0    0     0      0      0       1,117   40,987
SS      SRAM       1,184   +91.8   0    0     0      0      0       0       1,184
SS      ports      638     +58.4   0    0     0      0      0       0       638
TT      all        43,926  +22.9   0    0     0      0      210     26,494  17,222
TT      registers  42,104  +22.9   0    0     0      0      210     26,308  15,586
TT      SRAM       1,184   +56.6   0    0     0      0      0       0       1,184
TT      ports      638     +37.0   0    0     0      0      0       186     452
FF      all        43,926  +13.2   0    0     2      579    20,267  14,819  8,259
FF      registers  42,104  +13.2   0    0     2      579    20,156  14,297  7,070
FF      SRAM       1,184   +29.0   0    0     0      0      1       197     986
FF      ports      638     +23.7   0    0     0      0      110     325     203
======  =========  ======  ======  ===  ====  =====  =====  ======  ======  ======

Registers are every endpoint that is neither a port nor an SRAM pin (the D
and SI pins of the 21,014 flip-flops and the enables of the clock gates).
The SRAM row holds the 74 input pins of each of the 16 macros. No endpoint
is below 0 ps at any corner. The shift mode gave the same counts in every
bin at every corner, and sign-off too reads the same worst hold in both
modes (+39.0, +22.9 and +13.2 ps).

At FF, 581 register endpoints are below 20 ps, the closest +13.2 ps, and
no SRAM input is below +29.0 ps, against the specification's ECO margins
of 5 ps at every endpoint and 25 ps at the SRAM inputs at FF. At SS the
closest endpoint is at +39.0 ps and the closest SRAM input at +91.8 ps
against their 5 and 36 ps.

The register and SRAM figures agree with sign-off's own reading of run 027
(worst +39.0, +22.9 and +13.2 ps, SRAM inputs +92.0, +56.6 and +29.0 ps). The
port rows do not: sign-off reads the ports' worst hold at +89.2, +60.2 and
+42.8 ps. The ports' delays are set by the constraints from the mean clock
arrival, which a session of three corners computes otherwise than
sign-off's session of one; this was not traced, so the port rows are the
flow's reading only.

4. SRAM input hold: flow against sign-off
=========================================

Run 019 found sign-off reading hold at the SRAM data inputs 5.0 to 7.5 ps
below the flow's extraction, on run 014's layout, and the repair stage has
carried an extra 8 ps at those pins since. On release 1.1 the gap is
smaller, as the table below gives for the worst SRAM input at each corner.

======  ===================================  ==========  ==========  ==========
Corner  Worst SRAM input                     Flow        Sign-off    Difference
======  ===================================  ==========  ==========  ==========
SS      ``pair1_bank1_word1/wd_in[30]``      +93.20 ps   +91.98 ps   1.22 ps
TT      ``pair0_bank1_word3/wd_in[33]``      +59.06 ps   +56.57 ps   2.49 ps
FF      ``pair0_bank1_word3/wd_in[33]``      +31.02 ps   +28.99 ps   2.03 ps
======  ===================================  ==========  ==========  ==========

The flow's column is the repair stage's setup (the router, the views of SS,
TT and FF, ``constraints/func.sdc``) on the router's own extraction, which
``flow/eco.tcl`` makes in its session and reads for every corner. It
repeats the stage's report of ``build/eco1/flow/6_eco_after.rpt`` (+31.0,
+59.1 and +93.2 ps). Sign-off's column is run 027's timing report.

The FF path was timed in four scratch sessions that swap one ingredient
at a time. Sign-off's setup was rebuilt from the scripts in its run folder
(OpenSTA in the OpenROAD build that sign-off runs, its libraries, among
them its copy of the sequential library with the clock gates' ``when``
conditions removed, the kit's ``fakeram_256x64.lib``, on-chip variation,
recovery and removal and gated clock checks, and ``constraints/func.sdc``
with its fakeram derates). The table below gives the slack at
``u_store.u_pair0_bank1_word3.u_macro/wd_in[33]``.

=========================================  =======================  ==============
Timer, libraries and constraints           Router's extraction      Sign-off's
=========================================  =======================  ==============
Flow (router, three corners, func.sdc)     +31.017 ps               +28.996 ps
Sign-off's (single corner, its libraries)  +30.958 ps               +28.985 ps
=========================================  =======================  ==============

Swapping the extraction moves the slack by 1.97 to 2.02 ps, and swapping
timer, libraries and constraints by 0.01 to 0.06 ps. The second row with
sign-off's extraction repeats sign-off's +28.985 ps exactly, and its worst
hold over all endpoints (+13.215 ps) too. The cause is therefore the
extraction alone. Sign-off extracts with OpenRCX and the kit's rules, the
repair stage with the router's own extractor. Both set the same via
resistances (17.2, 11.8, 8.2 and 6.3 ohm from V1 to V8).

The two reports of the path show where the time goes (FF, ps):

=============================================  =========  ========  ==========
Part of the path                               Sign-off   Router's  Difference
=============================================  =========  ========  ==========
Capture clock at the SRAM ``clk`` pin          202.83     199.84    +3.00
Data arrival at ``wd_in[33]``                  283.23     282.25    +0.98
Clock reconvergence pessimism                  -6.595     -6.599    +0.004
Slack                                          +28.99     +31.02    -2.03
=============================================  =========  ========  ==========

Launch and capture part at ``clkbuf_1_0_0_core_clk``, the first level of
the tree. The launching register (``u_store_ctrl.write_data[481]``) is
clocked through the write clock gate's own subtree, the SRAM through five
more buffers of the main tree (``clkbuf_2_2__f`` to ``clkbuf_leaf_217``).
On that unshared branch sign-off's extraction gives 2.1 ps more wire delay
and 0.9 ps more buffer delay, most of it on the trunk net
``clknet_1_0_0_core_clk`` to ``clkbuf_2_2__f_core_clk/A`` (11.34 against
9.74 ps, slew 38.2 against 34.3 ps). The net's total capacitance is within
2% in the two extractions (24.8 and 24.3 fF), but sign-off's carries 25%
more coupling capacitance (6.1 against 4.8 fF) and its resistance lies
differently along the branches (30 against 66 segments). On the
registers the two extractions differ by 1.0 ps at FF in sign-off's setup
(worst hold +13.215 ps on sign-off's, +14.217 ps on the router's), which
fits launch and capture sharing most of their tree, so that clock
reconvergence pessimism takes the difference out. The SRAMs, clocked from
a branch of their own, see it in full.

The project's own ``6_final.spef`` is made by ``flow/extract.tcl`` with
OpenRCX and the kit's rules, as sign-off extracts. For release 1.1 it
differs from sign-off's ``parasitics/FF.spef`` of run 027 in its date line
only (8 bytes by ``cmp -l``), and sign-off's three corner files are the
same file. Section 3 is timed on it, so its register and SRAM figures are
sign-off's, whereas the repair stage measures its margins on the router's
extraction. The scratch extraction by the router of the same layout
repeated the stage's report to its rounding of 0.1 ps.

Run 019's 5.0 to 7.5 ps were measured on run 014's layout before the
repair stage existed, on another worst path (``write_data[225]`` into
``pair0_bank0_word3``). That layout was not rebuilt, so the larger gap
there was not traced. The 8 ps that ``flow/eco.tcl`` adds at the SRAM
clock pins covers the 2.5 ps found here.

5. Capture mode on release 1.1
==============================

The capture constraints (``constraints/capture.sdc``) were first timed on
release 1.1's database, before any edit, by sign-off's timing and crossing
checks with release 1.2's configuration pointed at run 027's build:

::

   signoff run signoff/meknes_lce_eco2.toml -D build=RUN027 -D layout=eco1 \
       --only timing,crossings -j 4 --out build/so_capture_start

It ended ``SIGNOFF PARTIAL`` with every check it ran passed: slack 54 of
54, clocks 24 of 24, constrained 26 of 26, sdc 30 of 30, exceptions,
electrical, parasitics, corners and crossings 9 of 9. The table below gives
the worst slack of each mode in ps. Capture equals the functional mode at
every corner, because the capture constraints hold the same periods,
budgets and crossings and differ only in ``scan_mode`` and the reset
cases, whose paths are held still in capture.

======  =======  =======  =======  ======  ======  =======
Corner  Setup    Setup    Setup    Hold    Hold    Hold
        func     shift    capture  func    shift   capture
======  =======  =======  =======  ======  ======  =======
SS      +55.1    +459.5   +55.1    +39.0   +39.0   +39.0
TT      +162.9   +603.4   +162.9   +22.9   +22.9   +22.9
FF      +222.7   +681.9   +222.7   +13.2   +13.2   +13.2
======  =======  =======  =======  ======  ======  =======

No capture path is below the margins of the functional mode, so none
needed a fix. The capture mode's port paths (C1) keep their functional
budgets: the worst input path is ``mc_write_ready`` at +56.8 ps (SS), the
worst output path ``scan_out[8]`` at +170.1 ps (SS), and the worst output
hold ``ring_out_data[0]`` at +42.8 ps (FF). With both reset ports held by
case analysis (C2), the crossing check found no unlisted crossing and no
register without a clock in capture, and the constraint check found every
path between the clocks bounded (C3).

6. Not checked
==============

The database timed in sections 2 and 3 has run 027's netlist, and its
figures equal a trial on run 027's own DEF
(``layout/final.def`` of its sign-off folder) in every count.

The port rows of section 3 are the flow's reading only. The
bins of the registers were not compared with sign-off's one by one. Its
own per-endpoint table of run 027, read by a scratch script that was not
kept, puts up to 700 more endpoints above 50 ps at TT and FF, with the
same 43,926 endpoints and the same worst figures. The cause (libraries or
clock gate arcs) was not traced.

The SRAM trace swapped timer, libraries and constraints against the
extraction at FF only. At SS and TT only the extraction was swapped, in
the flow's setup. The single ingredients of sign-off's setup (its
sequential library copy, on-chip variation, the recovery and gated clock
checks) were not tried one by one, because together they moved the slack
by 0.06 ps at most.

Power is sign-off's TT figure of run 027 only. The units' logic is placed
by fan-out, not by the RTL's hierarchy, which synthesis did not keep.
