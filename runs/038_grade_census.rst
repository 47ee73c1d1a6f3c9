.. ===========================================================================
.. 038_grade_census.rst : starting figures of the 833.3 ps grade
.. ===========================================================================

===================================================================
Record 038: failing endpoints and power of the 833.3 ps grade
===================================================================

Record 038 is not a layout run. The second speed grade closes the lane at
a core period of 833.3 ps on release 1.2's outline, pins, macros and power
grid. This record gives the figures that the grade starts from, taken from
release 1.2's sign-off of run 033 at 937.5 ps: the setup endpoints at SS
whose slack is below 104.2 ps (937.5 - 833.3), which fail at the grade's
period, and the power and static IR drop of the grade estimated in
sign-off's groups. No file of the layout was changed.

The inputs are a copy of run 033's sign-off folder (``SIGNOFF`` below,
with its timing, parasitics, power, layout and report) and run 033's
routed database (``build/eco2/flow/6_final.odb``, sha256 c5f8398e... of
``6_final.v`` and 886cdb46... of ``6_final.def``). Sign-off's report
lists that DEF as its input, and sign-off's own ``layout/final.odb`` is
its load of it.

1. Timing session
=================

``make census`` times a database at SS once a mode (``func`` and
``capture``), both sessions side by side, and then lists the endpoints
below the margin. The census was made on commit 3914227 by:

::

   make census CENSUS_SIGNOFF=SIGNOFF THREADS=4

The session (``flow/census.tcl``) reads sign-off's library set (the kit's
RVT and LVT groups and sign-off's copies of the register libraries, whose
clock gate arcs are always enabled), sign-off's ``layout/final.odb``,
sign-off's ``parasitics/SS.spef``, and the mode's constraints with
propagated clocks and on-chip variation. The parasitics are read before
the constraints, whose port budgets count from the mean clock arrival, and
again after them, as sign-off reads them. Every setup endpoint gets its
worst path. The margin is the constraints' core period less the grade's,
104.2 ps. Every path launched or captured by ``core_clk`` loses that much
at the grade, because the port budgets are fixed times (375 and 470 ps
outside) and the crossings' one-period bound becomes 833.3 ps as well.
Paths within ``ring_clk`` keep their 10 ns, and none of them is below the
margin. Each session took about 6 minutes and 2.3 GB. The six drivers without
parasitics are unconnected outputs of full adders (``FAx1``), and the
session stops on any such driver that has a load.

``flow/census.py`` compares every endpoint's slack with sign-off's own
table of the same mode and corner (``timing/func/SS/sta.tsv``). All
43,935 endpoints of ``func`` and 43,929 of ``capture`` are in both, and
the largest difference is 0.001 ps, the rounding of sign-off's table. The
script exits 1 if any endpoint is missing on either side or differs by
more than 0.01 ps.

The router's own timer was tried first, on the router's database of the
same layout (``CENSUS_TIMER='$(PNR)' CENSUS_DB=build/eco2/flow/6_final.odb``,
15 s a session). It did not reproduce sign-off's reading, and the
comparison stopped the target with exit status 2. The table below sets the
two readings side by side.

===================================  ================  ================
Figure, ``func`` at SS               Sign-off's timer  Router's timer
===================================  ================  ================
Endpoints below 104.2 ps             857               860
Worst setup slack                    +55.2 ps          +53.9 ps
Endpoints more than 0.01 ps apart    0                 34,845
Largest difference                   0.001 ps          -39.5 ps
Endpoints on the other side          0                 9
===================================  ================  ================

The largest differences lie on the fill buffer's data inputs, where the
router's timer reads several multi-input gates slower (an ``OA332x1``
stage 49.3 ps in sign-off's timer, 67.0 ps in the router's). The census
therefore runs in sign-off's timer (OpenROAD), on sign-off's load of the
database, which the make include takes by default.

The script's failures were seen on bad inputs. A missing database
(``CENSUS_DB=SIGNOFF/layout/missing.odb``) stopped the session with
``census: cannot read ...`` and make with exit status 2. A copy of the
endpoint table cut after 20,000 lines stopped ``flow/census.py`` with
``no end mark, the table is cut short`` and exit status 1, and a sign-off
folder without timing stopped it with ``cannot read sign-off's table``.

2. Endpoints below the margin
=============================

In ``func``, 857 of the 43,935 endpoints are below 104.2 ps. The worst is
+55.2 ps, which is -49.0 ps at the grade, and the negative slack at the
grade sums to -10,938.8 ps. No endpoint is captured or launched by an SRAM,
and no output port is among them. ``capture`` has 855 endpoints below the
margin, every one of them also in ``func``, so capture adds none. The two
endpoints that only ``func`` has are the clock gate enables fed by the
core reset synchronizer (``u_store_ctrl.u_fetch_gate`` and
``u_decompressor.u_header_decode.u_gate_header``). Capture holds both
reset ports at 1 and bypasses the synchronizers, so these paths are not
timed there.

The path classes are decided in this order. A path from an input port is
an input port path, one to an output port an output port path, and one
from or to an SRAM pin an SRAM path. The other paths go by their capturing
register: the match array and classifier (``u_compressor.u_match`` and
``u_class``), the length scan and packer (``u_scan`` and ``u_pack``), and
the decompressor. The directory compares are the paths launched or
captured in ``u_directory``, with the fetch registers that load the
directory's lookup result (``read_*``, ``memory_request`` and the
``u_gate_read`` and ``u_gate_memory`` enables). The table below counts
the endpoints by the unit that captures them, with the worst slack in ps.

==================  =========  ======  ==========  =========  ======  =====  ============  =====
Unit                Endpoints  Worst   Input port  Directory  Scan    Match  Decompressor  Other
                                                              packer
==================  =========  ======  ==========  =========  ======  =====  ============  =====
``u_directory``     506        +59.3   451         55         0       0      0             0
``u_drain``         321        +59.5   318         2          0       0      0             1
``u_fetch``         8          +55.2   0           8          0       0      0             0
``u_compressor``    7          +94.2   0           0          6       1      0             0
``u_regfile``       7          +68.7   1           0          0       0      0             6
``u_decompressor``  4          +78.2   3           0          0       0      1             0
``u_store_ctrl``    3          +80.9   0           2          0       0      0             1
``u_return_input``  1          +90.9   1           0          0       0      0             0
All                 857        +55.2   774         67         6       1      1             8
==================  =========  ======  ==========  =========  ======  =====  ============  =====

The table below gives each class with its worst slack and its slack at
the grade, in ps.

==============================  =========  ======  ========  ============
Class                           Endpoints  Worst   At grade  Sum at grade
==============================  =========  ======  ========  ============
SRAM to register                0          n/a     n/a       n/a
Register to SRAM                0          n/a     n/a       n/a
Input ports                     774        +59.5   -44.7     -10,102.7
Output ports                    0          n/a     n/a       n/a
Match array and classifier      1          +97.7   -6.5      -6.5
Length scan and packer          6          +94.2   -10.0     -31.2
Directory compares              67         +55.2   -49.0     -664.8
Decompressor                    1          +93.8   -10.4     -10.4
Other                           8          +68.7   -35.5     -123.1
==============================  =========  ======  ========  ============

Three input ports reach endpoints below the margin, all of them inputs of
the memory controller and cache channels. The table below names them.

====================  =========  ======  ========  ===============================================
Port                  Endpoints  Worst   At grade  Units reached
====================  =========  ======  ========  ===============================================
``mc_write_ready``    770        +59.5   -44.7     ``u_directory`` 451, ``u_drain`` 318, ``u_regfile`` 1
``cache_fill_ready``  3          +78.2   -26.0     ``u_decompressor`` 3
``mc_return_valid``   1          +90.9   -13.3     ``u_return_input`` 1
====================  =========  ======  ========  ===============================================

Of the 770 endpoints of ``mc_write_ready``, 451 are the directory's
``valid`` bits, 256 the drain's ``mc_write_data`` register and 29 more
its address, format and last bits. The other 34 are the drain's buffer
address and format, its three clock gate enables, ``write_valid`` and the
register file's drained counter gate. Within the directory, the slot
search closes 18 paths from ``state`` into ``close_order``, 16 from
``rotate`` into ``state``, 10 from ``state`` into ``state`` and 6 from
``rotate`` into ``close_order``. The eight other endpoints are the
register file's event counters (``evictions``, ``drained``, ``hits``,
``fetches``, ``misses``), the reset synchronizer into the store
controller's fetch gate, and the store controller's ``wb_head`` into the
drain's ``flight_addr1``.

3. Worst paths
==============

Path delay runs from the launching clock pin, or from a port's arrival
(its budget outside, counted from the mean clock arrival), to the
capturing pin. An arc within a cell is cell delay, the launching
register's clock to output included. An arc between two cells is wire
delay, the RC delay along the net, while the wire's load is part of the
driving cell's delay. Depth counts the cells after the launch, and span
sums the distance from each cell's centre to the next along the path. The table
below gives the worst 20 paths, in ps and um.

====  ======  ========  =====  =====  =====  =====  =====  ====================================================
Rank  Slack   At grade  Depth  Path   Cell   Wire   Span   Start and end
====  ======  ========  =====  =====  =====  =====  =====  ====================================================
1     +55.2   -49.0     30     788.3  778.0  10.3   86     ``u_evict_input.beat0_addr[4]`` to
                                                           ``u_fetch.read_format[0]``
2     +56.5   -47.7     21     791.9  775.9  16.0   111    ``u_evict_input.beat0_addr[25]`` to
                                                           ``u_fetch.read_pair``
3     +59.3   -44.9     20     791.8  775.9  15.9   110    ``u_evict_input.beat0_addr[25]`` to
                                                           ``u_directory.alloc_flip``
4     +59.5   -44.7     6      187.7  151.8  35.9   136    ``mc_write_ready`` to ``u_drain.u_upper_gate`` enable
5     +62.6   -41.6     5      175.9  142.9  33.0   137    ``mc_write_ready`` to ``u_drain.u_buffer_gate`` enable
6     +63.6   -40.6     10     308.3  269.5  38.7   115    ``mc_write_ready`` to ``u_drain.mc_write_data[105]``
7     +66.1   -38.1     12     305.5  261.6  43.9   150    ``mc_write_ready`` to ``u_drain.mc_write_data[128]``
8     +67.4   -36.8     12     303.7  260.0  43.7   149    ``mc_write_ready`` to ``u_drain.mc_write_data[166]``
9     +68.1   -36.1     28     785.2  781.6  3.6    39     ``u_directory.state[62][1]`` to
                                                           ``u_fetch.read_format[1]``
10    +68.7   -35.5     22     810.0  805.3  4.7    29     ``u_regfile.evictions[0]`` to
                                                           ``u_regfile.evictions[31]``
11    +70.1   -34.1     29     786.3  780.8  5.5    46     ``u_directory.state[62][0]`` to
                                                           ``u_directory.state[17][0]``
12    +73.4   -30.8     10     304.7  265.6  39.1   146    ``mc_write_ready`` to ``u_drain.mc_write_addr[23]``
13    +73.4   -30.8     5      176.1  141.4  34.7   127    ``mc_write_ready`` to ``u_drain.u_port_gate`` enable
14    +73.4   -30.8     10     289.5  252.9  36.6   135    ``mc_write_ready`` to ``u_drain.mc_write_data[99]``
15    +74.1   -30.1     10     288.8  252.3  36.5   134    ``mc_write_ready`` to ``u_drain.mc_write_data[161]``
16    +74.1   -30.1     10     296.8  260.6  36.2   108    ``mc_write_ready`` to ``u_drain.mc_write_data[125]``
17    +75.2   -29.0     10     296.6  260.4  36.2   109    ``mc_write_ready`` to ``u_drain.mc_write_data[31]``
18    +76.2   -28.0     12     288.9  246.4  42.4   162    ``mc_write_ready`` to ``u_drain.mc_write_data[178]``
19    +76.4   -27.8     12     288.6  246.3  42.2   162    ``mc_write_ready`` to ``u_drain.mc_write_data[242]``
20    +76.8   -27.4     12     288.6  246.3  42.3   161    ``mc_write_ready`` to ``u_drain.mc_write_data[184]``
====  ======  ========  =====  =====  =====  =====  =====  ====================================================

The register paths of the table are logic, not wire. They are 20 to 30
cells deep, and wire takes 0.5 to 2% of their 785 to 810 ps. The worst,
the eviction address through the directory's lookup into the fetch's
format register, spends its first eight cells on fan-out and an
``AND4``-``AND5`` reduction, and the other 22 form a chain in which 15
``OAI21`` and ``AOI21`` stages take 10 to 20 ps each. Row 10 is the
register file's 32-bit eviction counter, 22 cells from its lowest bit to
its highest. The port paths are short (5 to 12 cells, about 150 to 310 ps
inside), and 12 to 20% of them is wire. Their first arc alone takes
29.6 ps, because the pin of ``mc_write_ready`` lies on the south edge at
x = 8.6 um and its input buffer (``input589``) was placed at (65.5, 13.6)
um, 70 um away. The report's lines for the two worst paths
read:

::

     1    55.2   -49.0    30   788.3   778.0   10.3   1.3     86.1  directory compares           u_evict_input.beat0_addr[4]$_DFF_P_/QN -> u_fetch.read_format[0]$_DFFE_PP_/D
     4    59.5   -44.7     6   187.7   151.8   35.9  19.1    136.3  input ports                  mc_write_ready -> u_drain.u_upper_gate.u_icg/ENA

4. Power by group
=================

Sign-off's power table of run 033 holds every instance's internal,
switching and leakage power on release 1.1's workload at TT. ``make
power-breakdown POWER_SIGNOFF=SIGNOFF REPAIR_LISTS=`` and ``make
grade-power CENSUS_SIGNOFF=SIGNOFF``, both on commit 7dafa0d, give the
groups below, in mW. The repair lists were left out, so the hold buffers'
own share was not summed. The clock network is traced from both clock
ports through buffers, inverters and clock gates (1,459 cells).

====================  ======  ========  =========  =======  =======
Group                 Cells   Internal  Switching  Leakage  Total
====================  ======  ========  =========  =======  =======
Clock network         1,459   2.170     3.588      0.006    5.763
Registers             21,014  12.607    1.400      0.059    14.066
Combinational logic   74,926  3.900     7.210      0.067    11.176
Standard cells        97,399  18.677    12.198     0.131    31.006
SRAM views            16      46.036    2.167      2.062    50.265
SRAMs, 3 mW each      16                                    48.000
Sign-off's figure                                           129.271
====================  ======  ========  =========  =======  =======

The clock, register and logic totals equal sign-off's
``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` of run 033 to 0.001 mW. The table below gives
the same power by unit, in mW, each logic cell counted in the unit that
most of its loads belong to.

==================  =======  =====  =========  ======  ======  =======  ======
Unit                Cells    Clock  Registers  Logic   SRAMs   Leakage  Total
==================  =======  =====  =========  ======  ======  =======  ======
``u_store``         2,173    0.000  0.000      1.638   50.265  2.064    51.903
``u_decompressor``  20,983   0.012  3.053      2.265   0.000   0.029    5.329
``u_compressor``    19,562   0.009  2.362      2.840   0.000   0.020    5.210
``u_directory``     20,425   0.026  4.003      0.518   0.000   0.028    4.547
``u_store_ctrl``    14,253   0.009  2.025      1.456   0.000   0.024    3.490
``u_drain``         5,720    0.004  0.914      0.538   0.000   0.008    1.457
``u_fetch``         6,022    0.004  0.579      0.521   0.000   0.006    1.104
``u_evict_input``   1,731    0.003  0.580      0.389   0.000   0.003    0.973
``u_return_input``  1,526    0.003  0.360      0.293   0.000   0.002    0.655
``u_regfile``       1,097    0.008  0.164      0.015   0.000   0.001    0.187
``u_ring_node``     485      0.000  0.022      0.001   0.000   0.001    0.023
``u_core_reset``    4        0.000  0.003      0.000   0.000   0.000    0.003
``u_ring_reset``    4        0.000  0.000      0.000   0.000   0.000    0.000
Top                 196,852  5.686  0.000      0.703   0.000   0.007    6.389
Table total                                                             81.271
==================  =======  =====  =========  ======  ======  =======  ======

The top holds the clock network, the port buffers, fill and taps.

5. Power estimate of the grade
==============================

On the same workload the grade runs ``core_clk`` 937.5 / 833.3 = 1.125
times as fast. ``checks/grade_power.py`` scales each group's internal and
switching power by that factor and keeps its leakage, which the clock
does not move. The 3 mW that sign-off adds for each SRAM is the
specification's fixed figure and stays 48 mW. The table below gives the
estimate in mW beside run 033's figures.

====================  =======  =========  =======  ======
Group                 Dynamic  Leakage    Grade    1.2
====================  =======  =========  =======  ======
Clock network         6.478    0.006      6.483    5.763
Registers             15.758   0.059      15.817   14.066
Combinational logic   12.499   0.067      12.566   11.176
Standard cells        34.735   0.131      34.866   31.006
SRAM views            54.230   2.062      56.293   50.265
SRAMs, 3 mW each                          48.000   48.000
Total                                     139.159  129.271
====================  =======  =========  =======  ======

The standard cells come to 34.9 mW before SLVT leakage and the SRAM views
to 56.3 mW, 139.2 mW in all with the 48 mW. Every standard cell of release
1.2 is LVT, and their leakage at TT is only 0.131 mW. The kit's Liberty
gives each cell's leakage by input state. Taken as the mean over the
states, and weighted by each instance's leakage in sign-off's table, an
SLVT cell of the design leaks 10.14 times its LVT twin at TT. At SS
(0.63 V, 100 C) the same cells leak 9.72 times their TT figure at LVT and
6.11 times at SLVT. The table below gives the standard cells' leakage in
mW if 25% of them move from LVT to SLVT, the cells taken alike.

======  ===================  ==========================  =====
Corner  LVT, as signed off   Added by 25% at SLVT        Total
======  ===================  ==========================  =====
TT      0.131                0.300                       0.432
SS      1.277                1.834                       3.111
======  ===================  ==========================  =====

Sign-off judges power at TT, where the SLVT share adds 0.3 mW and the
grade's total becomes 139.5 mW. At SS the standard cells' leakage would
reach 3.1 mW, still small beside their 34.7 mW of dynamic power.

6. IR drop
==========

Run 033 read 1.59% static drop on VDD and 1.74% on VSS, both at
``u_store.u_pair0_bank1_word2.u_macro``. The static drop is taken to grow
with the total power that the analysis draws, the 48 mW of the SRAMs
included, which gives a factor of 139.46 / 129.27 = 1.079 with the SLVT
leakage at TT. Scaling the whole drop by the clock's 1.125 instead bounds
it. The table below gives both against the specification's 3% limit.

======  ==============  =======  =====  =====
Rail    Run 033         Grade    Bound  Limit
======  ==============  =======  =====  =====
VDD     1.59%, 11.1 mV  1.72%    1.79%  3%
VSS     1.74%, 12.2 mV  1.87%    1.95%  3%
======  ==============  =======  =====  =====

The estimate stays below 2% per rail, with more than a third of the limit
to spare.

7. Release 1.2's final database
===============================

Release 1.2 went out from run 036's recovery, whose hold buffer removals
differ from run 033's. ``make census THREADS=4`` on commit 241a508 read
run 036's sign-off in the same way. It found 852 endpoints below the
margin in ``func`` (773 from input ports, 769 of them from
``mc_write_ready``, 63 directory compares, 6 length scan and packer, 1
match array, 1 decompressor and 8 other), and 850 in ``capture``, all of
them also in ``func``. The worst path is the same format lookup, +55.1
ps, -49.1 ps at the grade, and ``mc_write_ready`` reads +57.0 ps, -47.2
ps at the grade. The conclusions above hold for the released database.

8. Not checked and open
=======================

* The census shifts each endpoint's slack of release 1.2 by 104.2 ps on
  the same layout, clock tree and parasitics. The grade's new synthesis
  and layout will differ, and no timing at 833.3 ps was run.
* Only the worst path of each endpoint was read. Further paths into a
  listed endpoint are not counted, and neither are the TT and FF corners
  or hold.
* The classes rest on the launching and capturing registers' names,
  because synthesis flattened the units. A path is not followed through
  the logic of a unit that neither end belongs to, and the fetch's lookup
  registers were assigned to the directory from the RTL by hand.
* In ``func`` the scan data ports are budgeted at 469 ps, half of today's
  period. Their worst endpoint (``scan_out[8]``, +172.6 ps) keeps
  +68.4 ps at the grade if the budget stays, and more if it becomes half
  of 833.3 ps, so they are outside the census either way. Their budget at
  the grade was not decided here.
* The router's timer reads up to 39.5 ps less than sign-off's on this
  layout (section 1). Layout stages that time with it will see more
  endpoints below the margin than sign-off does.
* The power estimate keeps release 1.2's netlist, workload and activity
  and scales its dynamic power with the clock. The grade's own synthesis,
  with faster and larger cells and its own hold buffers, is not in it.
  Sign-off leaves glitch power out, and the SRAM views' power rests on a
  typical-only model.
* The SLVT leakage takes 25% of the cells alike and the mean over their
  input states. Which cells move, and their states, will change it.
* The IR drop was not analysed at the grade. The worst point is at an
  SRAM, whose 3 mW does not grow with the clock, so scaling by the total
  power is a rough estimate and the clock's factor its bound.
