.. ===========================================================================
.. integration.rst : placing two lanes in the chip
.. ===========================================================================

=============================
Meknes-LCE integration notes
=============================

1. Block
========

The chip places two copies of ``meknes_lce``, one for each 32-bit half of the
DRAM interface. Each copy is an L-shaped hard block on ASAP7, and its notch
holds the tag pipeline of the same slice. The copies are identical, so every
figure below holds for both.

The outline is the bounding box less its north-east quadrant. The origin is
the south-west corner of the box, and all coordinates in these notes are in
um from it, with the block in orientation N. The table below gives the
outline as the routed database holds it.

==================================  ======================================
Item                                Value
==================================  ======================================
Bounding box                        266.220 x 266.220 um
Notch (north-east quadrant)         133.110 x 133.110 um, from (133.110,
                                    133.110) to (266.220, 266.220)
Area of the L                       53,155 um2
Core margin                         1.080 um on every edge of the L
Rows                                0.270 um, sites 0.054 um
Signal layers                       M1 to M7
Supply wiring                       rails on M1 and M2, strips on M5,
                                    straps on M8 and M9, pins on M9
Macros                              16 ``fakeram_256x64``
==================================  ======================================

The block has no rows, cells, wires or pins in the notch, and its own
database blocks every routing layer there. The LEF abstract covers the L
alone, so the notch is free to the chip on every layer. Nothing of the block
lies on the Pad layer above M9.

The figures hold for orientation N. A mirrored copy moves the pins, the
reserved tracks and the supply straps with it, and the chip must then work
out their positions afresh (section 3).

2. Pins
=======

The 1,282 signal pins lie on the west edge, the south edge and the two edges
of the notch. Pins on the west and the notch's vertical edge are on M4, those
on the south and the notch's horizontal edge on M5. The pins of the notch
edges stand 0.144 um back from the notch, because the block's router keeps an
end-of-line space from its blockage there. The chip's wires therefore enter
the L by that much on the pin's layer to reach them. The LEF abstract cuts a
channel out of its M4 and M5 obstructions from each of these 586 pins to the
notch edge, and a chip route to every pin of the abstract ended with no DRC
marker (run 017).

The tables of this section and the strap table of section 4 are generated
from the routed DEF by ``flow/pin_table.py`` (``make pin-table``) and are not
edited by hand. A position is the centre of a pin along its edge, y on the
west and the notch's vertical edge and x on the south and the notch's
horizontal edge. A pin's shape is given as width by height, and the set back
is its distance from the edge. The LEF abstract holds the exact shape of
every pin.

2.1 Edges
---------

The table below gives the pins of each edge and layer.

.. pin edges begin

=================  =====  ====  ==========  =========  =============  =============
Edge               Layer  Pins  First (um)  Last (um)  Shape (um)     Set back (um)
=================  =====  ====  ==========  =========  =============  =============
west               M4     106   20.364      99.612     0.192 x 0.024  0.000
south              M5     590   8.172       258.012    0.024 x 0.192  0.000
notch, vertical    M4     321   137.292     262.044    0.192 x 0.024  0.144
notch, horizontal  M5     265   137.340     261.996    0.024 x 0.192  0.144
=================  =====  ====  ==========  =========  =============  =============

.. pin edges end

2.2 Pin map
-----------

The table below gives every port by edge, in order along the edge. The bits
of a bus are spread evenly and snapped to the routing tracks, so the step
between neighbours varies by one track. Order tells whether the position
rises or falls from bit 0 to the last bit.

.. pin map begin

=====================  ====  ======  =================  =====  ==========  =============  ======  ==============
Port                   Bits  Dir     Edge               Layer  Bit 0 (um)  Last bit (um)  Order   Step (um)
=====================  ====  ======  =================  =====  ==========  =============  ======  ==============
``ring_clk``           1     input   west               M4     20.364      20.364         n/a     n/a
``ring_rst_n``         1     input   west               M4     21.132      21.132         n/a     n/a
``ring_in_valid``      1     input   west               M4     21.900      21.900         n/a     n/a
``ring_in_data``       32    input   west               M4     22.620      46.044         rising  0.720 to 0.768
``ring_out_valid``     1     output  west               M4     46.812      46.812         n/a     n/a
``ring_out_data``      32    output  west               M4     47.532      70.956         rising  0.720 to 0.768
``scan_mode``          1     input   west               M4     71.676      71.676         n/a     n/a
``scan_en``            1     input   west               M4     72.444      72.444         n/a     n/a
``scan_in``            17    input   west               M4     73.212      85.260         rising  0.720 to 0.768
``scan_out``           17    output  west               M4     86.028      98.124         rising  0.720 to 0.768
``core_rst_n``         1     input   west               M4     98.844      98.844         n/a     n/a
``core_clk``           1     input   west               M4     99.612      99.612         n/a     n/a
``mc_write_valid``     1     output  south              M5     8.172       8.172          n/a     n/a
``mc_write_ready``     1     input   south              M5     8.556       8.556          n/a     n/a
``mc_write_last``      1     output  south              M5     8.940       8.940          n/a     n/a
``mc_write_format``    2     output  south              M5     9.324       9.708          rising  0.384
``mc_write_addr``      27    output  south              M5     10.044      19.788         rising  0.336 to 0.384
``mc_write_data``      256   output  south              M5     20.172      115.788        rising  0.336 to 0.384
``mc_read_valid``      1     output  south              M5     116.172     116.172        n/a     n/a
``mc_read_ready``      1     input   south              M5     116.556     116.556        n/a     n/a
``mc_read_id``         6     output  south              M5     116.940     118.812        rising  0.336 to 0.384
``mc_read_addr``       27    output  south              M5     119.196     128.940        rising  0.336 to 0.384
``mc_return_valid``    1     input   south              M5     137.340     137.340        n/a     n/a
``mc_return_ready``    1     output  south              M5     137.772     137.772        n/a     n/a
``mc_return_last``     1     input   south              M5     138.252     138.252        n/a     n/a
``mc_return_format``   2     input   south              M5     138.684     139.164        rising  0.480
``mc_return_id``       6     input   south              M5     139.596     141.852        rising  0.432 to 0.480
``mc_return_data``     256   input   south              M5     142.332     258.012        rising  0.432 to 0.480
``cache_evict_valid``  1     input   notch, vertical    M4     137.292     137.292        n/a     n/a
``cache_evict_ready``  1     output  notch, vertical    M4     137.676     137.676        n/a     n/a
``cache_evict_last``   1     input   notch, vertical    M4     138.108     138.108        n/a     n/a
``cache_evict_addr``   27    input   notch, vertical    M4     138.492     148.620        rising  0.384 to 0.432
``cache_evict_data``   256   input   notch, vertical    M4     149.004     248.364        rising  0.384 to 0.432
``cache_fetch_valid``  1     input   notch, vertical    M4     248.796     248.796        n/a     n/a
``cache_fetch_ready``  1     output  notch, vertical    M4     249.180     249.180        n/a     n/a
``cache_fetch_id``     6     input   notch, vertical    M4     249.564     251.484        rising  0.384
``cache_fetch_addr``   27    input   notch, vertical    M4     251.868     262.044        rising  0.384 to 0.432
``cache_fill_valid``   1     output  notch, horizontal  M5     137.340     137.340        n/a     n/a
``cache_fill_ready``   1     input   notch, horizontal  M5     137.820     137.820        n/a     n/a
``cache_fill_last``    1     output  notch, horizontal  M5     138.300     138.300        n/a     n/a
``cache_fill_id``      6     output  notch, horizontal  M5     138.780     141.132        rising  0.432 to 0.480
``cache_fill_data``    256   output  notch, horizontal  M5     141.612     261.996        rising  0.432 to 0.480
=====================  ====  ======  =================  =====  ==========  =============  ======  ==============

.. pin map end

3. Reserved tracks
==================

Every fourth track of M6 and M7 is reserved for the chip across the whole
block. The block keeps the other tracks on the layers' 0.064 um pitch and
puts nothing on a reserved track, no wire, via landing, jog or supply shape.
The product rules check measured no shape on them in runs 014 and 018. The
table below gives the reserved tracks from the block's origin.

=====  ==========  ==================  ==========  ==========  ======
Layer  Direction   First track (um)    Pitch (um)  Width (um)  Tracks
=====  ==========  ==================  ==========  ==========  ======
M6     horizontal  y = 0.208           0.256       0.032       1,040
M7     vertical    x = 0.208           0.256       0.032       1,040
=====  ==========  ==================  ==========  ==========  ======

Track k of a layer lies at 0.208 + 0.256 k um, for k from 0 to 1,039. The
block's own wires may sit on the tracks 0.064 um to either side, so a chip
wire on a reserved track keeps to the layer's minimum width of 0.032 um. The
LEF abstract leaves each reserved track open in its M6 and M7 obstructions.
M5 and M8 are obstructed over the whole L, so the chip changes layer outside
the L. A via from a reserved M6 track to a crossing reserved M7 track inside
the L was not checked against the block's wires.

4. Power
========

4.1 Pins and grid
-----------------

``VDD`` and ``VSS`` are brought out as M9 straps, which the table below
lists as the routed DEF holds them. The straps west of x = 133.11 run the
full height of the north-west arm. Those east of it stop at the notch.

.. supply straps begin

===  =====  ========  ======  ==========  ==========  =========  ==========  ==================================
Net  Layer  Runs      Straps  Width (um)  First (um)  Last (um)  Pitch (um)  Extent (um)
===  =====  ========  ======  ==========  ==========  =========  ==========  ==================================
VDD  M9     vertical  26      1.600       8.200       264.200    10.240      1.071 to 132.110; 1.071 to 265.149
VSS  M9     vertical  26      1.600       3.080       259.080    10.240      1.071 to 132.110; 1.071 to 265.149
===  =====  ========  ======  ==========  ==========  =========  ==========  ==================================

.. supply straps end

The grid inside the block is built as the table below gives. The M5 feed
strips carry the rails up to M8 without a stack that would land on a
reserved M6 track, and the macros' M4 supply bars join the feed strips that
cross them.

=====  ==========  ==========  ==========  ======================================
Layer  Direction   Width (um)  Pitch (um)  Role
=====  ==========  ==========  ==========  ======================================
M1     horizontal  0.018       0.270       rails on the row edges, nets alternate
M2     horizontal  0.018       0.270       rails on the row edges, nets alternate
M5     vertical    0.120       2.560       feed strips, pitch of each net
M8     horizontal  1.600       10.240      straps, pitch of each net
M9     vertical    1.600       10.240      straps and pins, pitch of each net
=====  ==========  ==========  ==========  ======================================

4.2 Connection
--------------

The block's drop was analysed with every M9 strap held at the supply along
its whole length, since sign-off feeds a net over its block pins on their
highest layer. The chip's grid must therefore reach each of the 52 straps,
and often enough along each one that its own drop to the straps stays within
the share of section 4.3. The Pad layer is free above the block, so a chip
grid on Pad can drop V9 vias onto the straps anywhere along them.

4.3 Drop budget
---------------

The specification limits static IR drop to 3% per rail. The block's own drop
and the chip's drop to the straps add, so the chip's grid may take what the
block leaves. The table
below holds the block's last figures and the share left to the chip at
0.70 V (TT), and it is the only place where these figures are kept.

=====  ===========  ============  ======  =============================
Rail   Limit        Block's drop  Run     Left for the chip's grid
=====  ===========  ============  ======  =============================
VDD    3% (21 mV)   1.59%         053     1.41% (9.9 mV)
VSS    3% (21 mV)   1.73%         053     1.27% (8.9 mV)
=====  ===========  ============  ======  =============================

The block's figures were taken at the workload's power at TT (132.9 mW),
with 3 mW for each SRAM as the specification gives (section 10).

5. Clocks
=========

5.1 Entry
---------

``core_clk`` (937.5 ps) and ``ring_clk`` (10 ns) enter on the west edge on M4
(section 2.2). The two clocks are asynchronous. ``core_clk`` drives one
balanced tree that reaches every register of the core domain and the clock
pins of the 16 SRAMs. ``ring_clk`` drives the 122 registers of the ring
domain.
The block's timing was closed with each clock port driven by
``BUFx4_ASAP7_75t_R``.

5.2 Insertion delay
-------------------

The table below gives the clock's arrival at the clock pins, from its edge at
the block's clock pin, on the routed database of release 1.5 with parasitics
extracted by the kit's rules. Each arrival is taken midway between its
early and late values, so the 5% derates cancel. Port registers are those
that take a cache or memory controller input or drive such an output, and for
``ring_clk`` those of the ring ports.

======  ==========  ==============  ======  ========  =========  ========
Corner  Clock       Clock pins      Pins    Min (ps)  Mean (ps)  Max (ps)
======  ==========  ==============  ======  ========  =========  ========
SS      core_clk    registers       24,582  292.7     302.6      316.5
SS      core_clk    SRAMs           16      294.2     306.5      318.2
SS      core_clk    port registers  2,234   293.8     304.1      314.1
SS      ring_clk    registers       122     64.4      64.8       65.2
SS      ring_clk    port registers  72      64.4      64.8       65.2
TT      core_clk    registers       24,582  215.6     224.0      235.8
TT      core_clk    SRAMs           16      216.3     228.2      240.5
TT      core_clk    port registers  2,234   217.3     225.2      233.4
TT      ring_clk    registers       122     46.8      47.2       47.7
TT      ring_clk    port registers  72      46.9      47.3       47.7
FF      core_clk    registers       24,582  171.9     179.9      190.7
FF      core_clk    SRAMs           16      172.4     184.0      196.5
FF      core_clk    port registers  2,234   173.7     180.8      188.0
FF      ring_clk    registers       122     37.3      37.8       38.2
FF      ring_clk    port registers  72      37.4      37.8       38.2
======  ==========  ==============  ======  ========  =========  ========

The figures come from ``make insertion`` (``flow/insertion.tcl``), which
loads one corner a session, on the layout of run 053.

5.3 Balancing
-------------

The port budgets of section 9 count from the mean arrival of ``core_clk`` at
the block's registers, not from its clock pin. That mean is 302.6 ps at SS,
224.0 ps at TT and 179.9 ps at FF after the edge at the clock pin. The chip
must therefore clock its own registers on the cache and memory controller
channels that much later than the block's clock pin. Whatever the chip's
tree differs from this at a corner is skew that comes out of the chip's
share of the cycle (375 ps or 470 ps) on setup, and out of the zero minimum
delay of section 9 on hold. The port registers lie within 12 ps of the mean
at every corner, and the specification allows 25 ps.

``ring_clk`` has 5 ns outside the block on every ring port, so its 37 to
65 ps of insertion needs no balancing beyond that budget.

6. Resets
=========

Each reset port enters a two-flop synchronizer of its own clock, and every
register behind it is reset synchronously. Each clock must therefore run
while its reset is low. The table below gives the sequencing of each reset
(Meknes-LCE lane specification, section 5.2, and Meknes-LCE interface,
section 8).

==============  ========  ==================  =================================
Reset           Clock     Hold low for        Domain in reset
==============  ========  ==================  =================================
``core_rst_n``  core_clk  at least 4 edges    from 2 or 3 edges after the port
                                              falls to 2 or 3 edges after it
                                              rises
``ring_rst_n``  ring_clk  at least 4 edges    the same, on ``ring_clk``
==============  ========  ==================  =================================

A core reset alone resets the whole core domain. Every line held in the lane
is lost, outstanding fetches get no fill and every register returns to its
reset value. Every ``valid`` and ``ready`` driven by the lane is low from
the cycle the domain enters reset until the cycle after it leaves it.
``core_rst_n`` is the reset of the cache slice, so the chip must reset the
cache's and the memory controller's ends of the channels in the same cycles.
The ring node keeps running and answers every access for the lane with
status 1 until the core is out of reset. Before a planned core reset,
software stops evictions, writes 1 to ``CONTROL.flush``, waits for
``STATUS.empty`` and for the fills of outstanding fetches, and only then
asserts the reset.

A ring reset alone resets the ring node and its half of the handshake. The
core keeps running with its traffic, store and registers unchanged. Frames in
the node are lost, ``ring_out_valid`` is low during the reset, and an access
in progress may or may not have reached the registers and gets no response.
The node pairs the words of a frame by counting from its reset, so the chip
releases ``ring_rst_n`` only while no frame is on the ring. Releasing both
lanes' ring resets with that of the ring master, on an empty ring, does
that.

``scan_mode`` bypasses both synchronizers, so it must be low in functional
operation (section 8).

The block's constraints bound each reset to 937.5 ps from its port to every
pin that it reaches in functional mode. Besides the synchronizer, each reset
reaches the gate of the ``scan_mode`` bypass beside it, where ``scan_mode``
stops it, and flat timing ends a path there with no clock. A Liberty model
holds checks against a clock only, so the timing models carry each reset as
a setup arc of its synchronizer on the reset's clock, which credits the
reset with that clock's insertion delay, and leave the path to the bypass
gate out. A chip run must therefore bound its own path from the reset source
to each reset pin of the block as the table below gives. The bound is the
flat slack of the path to the bypass gate at SS with the port driver of
section 9, which is the least of the three corners, rounded down. The
figures are those of release 1.5's layout (``make reset-bound`` on its
views, run 053). For another layout, ``make reset-bound`` times the hand-off
netlist and SPEF flat under the functional SDC of each corner and prints
both bounds.

==============  ==========================  ===================================
``core_rst_n``  775 ps                      162.2 ps (``_131851_/B``)
``ring_rst_n``  908 ps                      37.2 ps (synchronizer's first
                                            stage; the bypass gate
                                            ``_088270_/A3`` 27.3 ps)
==============  ==========================  ===================================

The bound of ``core_rst_n`` is 100 ps tighter than release 1.2's (875 ps):
in release 1.5's layout the path from the port to its bypass gate takes
162.2 ps at SS, against 141.8 ps in release 1.4 and 62.3 ps in release 1.2.

Without this bound a chip run can accept a ``core_rst_n`` path up to 242 ps
too long at SS, since the model's arc of ``core_rst_n`` has that much more
slack than the bypass gate. The arc of ``ring_rst_n`` has less slack than
its flat paths at every corner (0.5 ps less at SS), so for that reset the
bound only restates what the arc gives.

7. Register ring
================

Each lane has one node on a register ring that runs on ``ring_clk``. A frame
is two 32-bit words on consecutive cycles, the command word first, and the
ring master keeps one request on the ring at a time (Meknes-LCE interface,
section 6). A node is addressed by its position. It takes a request whose
``hops`` field is zero on arrival and answers in its place, and it passes on
any other request with ``hops`` less one. Every node delays each word by two
``ring_clk`` cycles.

The two lanes are chained in one ring, the ring master's output into the
first lane's ``ring_in`` and that lane's ``ring_out`` into the second lane's
``ring_in``. Both lanes answer ``ID`` with the same value, so software cannot
tell them apart by reading, and the order of the chain is what names them.
The table below gives the addressing with the lane of the lower half placed
first, which keeps ``hops`` equal to the half's index.

==========  ==============================  ======================
Position    Lane                            ``hops`` of a request
==========  ==============================  ======================
first       lower half (DRAM bits 31:0)     0
second      upper half (DRAM bits 63:32)    1
==========  ==============================  ======================

A request with ``hops`` of 2 or more passes both lanes and comes back to the
master as a request, not a response. A request that reaches a node still
busy with an earlier one is dropped without a response, and a ring reset
loses the access in progress, so the master needs a time-out. The ring pair
testbench chains two lanes in this way, writes each lane alone and checks
that the other keeps its values, and sends a request with ``hops`` of 2
round the ring untaken. It runs in ``make test`` and passed in the CI run
of commit 1837d44.

8. Scan
=======

Every flip-flop is on one of 17 chains. Chains 0 to 15 shift on
``core_clk`` and chain 16 on ``ring_clk``, so no chain crosses a domain.
The scan flip-flops invert from ``SI`` to ``QN``, so a chain of odd length
returns its data inverted. The table below gives the chains of the routed
netlist of release 1.5 as the scan shift check traced and shifted them in
run 053.

==================  ========  ==========  ==========
Chains              Clock     Length      Polarity
==================  ========  ==========  ==========
0 to 14             core_clk  1,537       inverted
15                  core_clk  1,527       inverted
16                  ring_clk  122         true
==================  ========  ==========  ==========

The tester shifts at 100 MHz on both clocks, so a load of the longest chain
takes 1,537 cycles (15.37 us). The test pins are held as the table below
gives in each mode.

==========  =============  ===========  =====================================
Mode        ``scan_mode``  ``scan_en``  Timing
==========  =============  ===========  =====================================
functional  0              0            ``core_clk`` 937.5 ps, ``ring_clk``
                                        10 ns
shift       1              1, timed     both clocks 10 ns, 2 ns outside on
                                        every port, ``scan_en`` included
capture     1              0            ``core_clk`` 937.5 ps, ``ring_clk``
                                        10 ns, functional port budgets,
                                        both resets held high
==========  =============  ===========  =====================================

``scan_en`` is also the test enable of every clock gate, so every gated
register shifts. ``scan_mode`` bypasses the reset synchronizers, so the
tester controls the resets from the ports and holds both high while it
shifts. No chain ends on the first stage of a synchronizer. The SRAMs are
not on the chains.

``scan_en`` is timed from its port in the shift mode alone, against both
clocks, each at the registers that it clocks. It falls after the last shift
pulse and must reach the ``SE`` pin of every scan flip-flop (24,704 in
release 1.5) and the test enable of every clock gate before the
launch pulse, and rises again after the capture pulse before the first
shift pulse. The block gives it a port buffer and a buffer tree of its own.
The chip's test must let at least the settle time below pass from a
``scan_en`` edge at the block's port to the next clock pulse, counted, as
every port budget is (section 9), from the mean arrival of that clock at
the block's registers. The settle time is the 10 ns shift period less the
2 ns outside and less sign-off's worst setup slack of the ``scan_en``
paths in the shift mode, so it holds the tree's delay, the setup of the
flip-flops and clock gates, and the 28 ps setup uncertainty. The table
below gives it at each corner, read from the shift mode's slack table of
release 1.5's whole sign-off (run 053). Sign-off timed 24,868 ``scan_en``
endpoints there: the ``SE`` pins of the 24,704 flip-flops and the test
enables of 164 clock gates.

======  =================  ==================================  ===========
Corner  Worst setup slack  Endpoint                            Settle time
======  =================  ==================================  ===========
SS      +7,357.8 ps        ``u_decompressor.``                 642.2 ps
                           ``u_header_decode.``
                           ``u_gate_header.u_icg``
TT      +7,535.3 ps        the same clock gate                 464.7 ps
FF      +7,632.3 ps        the same clock gate                 367.7 ps
======  =================  ==================================  ===========

The chip's test must therefore allow at least 642.2 ps, the slow corner's
figure, between a ``scan_en`` edge at the port and the next clock pulse. A
clock gate binds, because its clock pin sits earlier on the tree than the
flip-flops, whose worst figure is 575.1 ps at SS. The ``scan_en`` edge must
also leave the port no earlier than the mean clock arrival of the pulse
that it follows, as the minimum delay of every port requires (section 9).
Sign-off's worst ``scan_en`` hold slack in the same run is +12.1 ps (FF).

Capture is timed at speed, launch off capture, at the functional periods
and uncertainty, so one mode covers transition and stuck-at patterns. The
functional ports keep their functional budgets in capture, counted from
the mean arrival of their clock as in the functional mode. The chip's test
must keep two rules that the capture constraints rest on:

* Both reset ports are held high (inactive) through every capture. With
  ``scan_mode`` high a reset port reaches the reset registers and clock
  gate enables directly, and no crossing scheme covers it.
* A capture pulses ``core_clk`` or ``ring_clk``, never both on one tester
  pulse, or it masks the registers of the other domain. At FF ``ring_clk``
  reaches its registers at about 38 ps and ``core_clk`` its own at 172 to
  191 ps, so a shared pulse would capture ring-to-core paths shorter than
  about 134 ps early. The crossings are therefore those of the functional
  mode.

The table below gives sign-off's worst capture slack of release 1.5 (run
053), which equals that of the functional mode at every corner.

======  ==========  ==========  =============================  ============================
Corner  Setup       Hold        Worst input port, setup        Worst output port, setup
======  ==========  ==========  =============================  ============================
SS      +52.3 ps    +12.6 ps    ``mc_write_ready`` +76.7 ps    ``scan_out[15]`` +171.2 ps
TT      +177.5 ps   +8.7 ps     ``mc_write_ready`` +177.5 ps   ``scan_out[0]`` +250.5 ps
FF      +233.6 ps   +3.8 ps     ``mc_write_ready`` +233.6 ps   ``mc_write_data[91]``
                                                               +286.4 ps
======  ==========  ==========  =============================  ============================

9. Port timing
==============

The chip's side of each channel must meet the budgets below, which are the
specification's (Meknes-LCE lane specification, section 9). Each delay
outside the block counts from the mean arrival of the channel's clock at the
block's registers (section 5.3), with the port driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The minimum delay outside is
0 ps on every port in both directions. Hold at the ports therefore relies on
the chip's side of each path taking no less than 0 ps from that mean
arrival, which a chip register clocked earlier than the block's registers
can break.

=======================================  ========  ============  ============
Ports                                    Clock     Outside, max  Inside, max
=======================================  ========  ============  ============
``cache_evict_*``, ``cache_fetch_*``,    core_clk  375 ps        534.5 ps
``cache_fill_*``
``mc_write_*``, ``mc_read_*``,           core_clk  470 ps        439.5 ps
``mc_return_*``
``ring_in_*``, ``ring_out_*``            ring_clk  5 ns          4.972 ns
``scan_in`` and ``scan_out`` 0 to 15     core_clk  469 ps        440.5 ps
``scan_in[16]``, ``scan_out[16]``        ring_clk  5 ns          4.972 ns
every port, shift mode                   both      2 ns          7.972 ns
=======================================  ========  ============  ============

The inside figure is the period less the outside delay and the 28 ps setup
uncertainty. The reset ports are asynchronous and bounded to one core period
(937.5 ps) from the port to their synchronizer, with no hold check.
``scan_mode`` is static in each mode, and ``scan_en`` is held low in the
functional and capture modes. In the shift mode ``scan_en`` has the scan
data pins' 2 ns outside against each clock, and its settle time before a
clock pulse is given in section 8.

``make views`` writes the hand-off views into ``build/views`` from the
signed-off database. The table below lists them.

================================  ==============================================
View                              Contents
================================  ==============================================
``meknes_lce.gds``                the routed layout, the SRAMs as abstracts
``meknes_lce.v``                  the scan-inserted netlist
``meknes_lce.CORNER.spef``        parasitics of SS, TT and FF, extracted from
                                  the routed DEF as sign-off extracts them
``meknes_lce.CORNER.lib``         timing model of each corner
``meknes_lce.lef``                abstract of the L with the notch, the pin
                                  channels and the reserved tracks open
``meknes_lce.MODE.CORNER.sdc``    stand-alone SDC of ``func``, ``shift`` and
                                  ``capture`` at each corner, every delay a
                                  number
``meknes_lce.rules.rpt``          the product rules report
================================  ==============================================

The SDC is given for each corner because the port delays count from the
register nearest the mean clock arrival, and that register differs by
corner. A chip run must read the file of the corner it times. The models
are written from the functional constraints, one corner a session, and carry
the block's side of every port path as setup and hold arcs of each input and
clock to output arcs of each output, against ``core_clk`` or ``ring_clk``,
with the clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The port driver stays on the data inputs and
is taken off the clock ports, into whose arcs the router would count it. The
router times each input of a gate on its own, as sign-off's timer does.

A model input carries its whole port net as one lumped load, so a chip run
times the driver into that load, and the model adds the wire's own delay.
For the early side of the models (hold arcs and early clock to output arcs)
the input port nets are therefore shorted, because no driver reaches the far
end of an RC net sooner than it charges the same load lumped. The clock to
output arcs are then held to the arrivals that sign-off's timer gives at
clock slews from 0 to 40 ps: each late table is raised, and each early one
lowered, by the most that it missed them by. Sign-off's timer passes the
slews of pins held by ``scan_mode`` into gates that output paths share, which
the router does not, and the largest move on release 1.5's views was 3.68
ps, on the fall arc of ``mc_return_ready`` at SS (run 053).

``make views-check`` reads each view back with the tool that would use it.
On release 1.5's views (run 053) the SDC with the netlist and SPEF
reproduced sign-off's worst setup and hold in all three modes at every
corner to within 0.0005 ps, the LEF and each model linked as one placed
instance with all 1,282 pins and 2,558 arcs, a chip route reached all
1,282 pins and crossed the block on reserved M6 and M7 tracks with no DRC
marker, and the GDS has one top cell on the 266.22 um box with nothing in
the notch.

Each model was also timed against flat timing of the netlist and SPEF at
every port, with the same clocks, derates, drivers and loads, and with the
port budgets above counted from the clock port. The table below gives the
range of the differences on the views of release 1.5 (run 053), model slack
less flat slack, at every output and at every input but ``core_rst_n``,
against a bound of 2 ps.

======  ==================  ==================  ===========  =====================
Corner  Outputs             Inputs              Over 2 ps    ``core_rst_n`` setup
======  ==================  ==================  ===========  =====================
SS      -1.01 to -0.29 ps   -11.47 to -0.00 ps  20 slacks    +242.1 ps
TT      -0.75 to -0.19 ps   -11.23 to -0.08 ps  20 slacks    +174.2 ps
FF      -0.71 to -0.18 ps   -11.18 to -0.13 ps  20 slacks    +136.1 ps
======  ==================  ==================  ===========  =====================

One slack of each model is above flat timing, that of ``core_rst_n``,
whose missing path section 6 gives the chip. The inputs over the bound are
pessimistic: the hold of 19 inputs by up to 11.5 ps, most of them
``cache_evict_data`` bits, where the early side sees the port net lumped,
and the setup of ``cache_fetch_valid`` by up to 7.0 ps. The net of
``cache_fetch_valid`` runs about 80 um from its pin to its first cell and
gives the largest difference of both kinds. A
chip run applies its derates to the model as to any other cell, because the
model's delay arcs carry none and its setup and hold arcs already include
the block's. The models cover the functional mode only, and they leave out
the exceptions of the clock crossings, so a chip run may find them tight
there.

10. Estimates
=============

The SRAMs have a typical timing view only. Every corner uses it, with a 10%
derate on the SRAMs' cell delays. Paths into and out of the SRAMs are
therefore estimates, among them the store read path and hold at the SRAM
inputs, to which the post-route ECO gives extra margin for the typical view
(Meknes-LCE lane specification, section 9). Power takes 3 mW for each SRAM from
the specification, so the power of run 053 (132.9 mW at TT) and the IR drop
of section 4.3 are estimates as well.

The kit has no drawn layout of the SRAM, so the block's GDS holds it as an
abstract and the chip must merge the SRAM's layout. Sign-off's LVS traced
metal to the cells' pins, since the kit has no LVS deck, and its DRC ran the
deck on 146 of the die's 729 windows.

11. Release 1.1
===============

Release 1.1 adds one register to release 1.0 and nothing else. It was made
as an ECO on the routed database of release 1.0, so the outline, the pins
and their order, the supply straps on M8 and M9 and the place of every cell
of release 1.0 are unchanged, and the chip's floorplan, power grid and ring
wiring need no change. Sign-off's comparison with the release 1.0 database
is given in run 026.

``CODING`` at index 11 holds one read-write bit, ``store_raw`` (bit 0), and
its other bits read zero. The core reset clears it and a ring reset leaves
it, and no write of ``CONTROL`` changes it. While the bit is 1 the lane
stores every new line raw (format 0), so each line costs two ``mc_write``
beats. Throughput stays one line every two cycles in each direction while
``mc_write_ready`` is high, but the store level falls only while evictions
pause, so the chip should expect twice the DRAM write bandwidth of fully
compressible traffic and fewer power-down periods. Index 11 now answers
with status 0, and indices 12 to 255 remain outside the map.

The bit changes the coding of new lines only. A line whose beat 0 is
accepted on ``cache_evict`` at or after the edge at which the first word of
the write's response leaves on ``ring_out`` is coded with the new value, a
line whose beat 1 is accepted before the write's command word reaches the
node is coded with the old value, and a line between the two may be coded
with either. Every line is returned by a fetch
exactly as it was evicted, whichever value coded it (Meknes-LCE interface,
section 5).

The bit takes the match array, the classifier, the dictionary and the
data-dependent shifts out of the stored data. Every line still crosses the
packer's and the unpacker's shift networks with the fixed shifts of a raw
line, and lines stored compressed before the bit was set, in the store or
in DRAM, are still read through the decoder. Setting the bit therefore
contains a fault of the coder's data-dependent logic, but not one of those
shift networks or of the decoder.

The views of release 1.1 are written from the ECO'd database by the scripts
of run 024, whose models differ from those of release 1.0 as section 9
describes. The LEF abstract is the same file as in release 1.0. The
netlist, SPEF, GDS and models carry the ECO's cells, and the SDC files name
other reference registers for the port budgets, so a chip run must take
every view of release 1.1 together.

