.. ===========================================================================
.. 042_grade_checks.rst : sign-off's timing and the project's checks on run 040
.. ===========================================================================

===========================================================
Run 042: sign-off's timing and own checks of the 9600 grade
===========================================================

Run 042 judged run 040's databases with the grade's sign-off configuration
(``signoff/meknes_lce_9600.toml``, commit bfce805) and ran the project's
own checks and both equivalence proofs on the routed database. No whole
sign-off was run. Each sign-off run held the project's sign-off lock and
wrote a folder of its own:

::

   signoff run signoff/meknes_lce_9600.toml --early build/9600/flow/3_place.def \
       --out build/9600/signoff_early
   signoff run signoff/meknes_lce_9600.toml --only timing -j 4 --out build/9600/signoff_timing

1. Early run
============

The early run on the placed DEF ended ``SIGNOFF PARTIAL`` with lock,
placement (taps), exceptions (3 of 3), constrained (26 of 26) and sdc
(30 of 30) passed, in 8 minutes. The constraints as read set ``core_clk``
to 0.8333 ns in ``func`` and ``capture`` and 10 ns in ``shift``, and the
longest bound is the shift mode's reset bound with the handshake's
(``max_delays_ns`` 10.8333). A first early run failed its three SDC checks
with ``each [[mode]] needs a name of its own and its sdc files``, because
the configuration then named ``func`` and ``shift`` a second time beside
``signoff/lane.toml``; the released modes have since moved to
``signoff/modes.toml``.

2. Timing
=========

The timing group started at four threads. After 28 minutes it had passed
parasitics (3 of 3), electrical (19 of 19), slack (54 of 54: setup, hold
and the other checks of three modes at SS, TT and FF) and corners (14 of
14). Its audit of the constraints, from which clocks, sdc, constrained and
exceptions are judged, ran one session a mode of 40 minutes and more, and
had not ended after two hours, when this record was written; the capture
mode's audit was then still running. Those four checks are therefore not
judged on the routed database, only by the early run above on the
placement.

The table below gives sign-off's worst setup and hold of each mode and
corner, from its own extraction (``timing/MODE/CORNER/sta.tsv`` of the
run), beside the flow's reading of run 040.

=======  ======  ==============  ==============
Mode     Corner  Setup (ps)      Hold (ps)
                 sign-off, flow  sign-off, flow
=======  ======  ==============  ==============
func     SS      +16.5, +22.2    +16.8, +14.8
func     TT      +105.5, +110.6  +10.5, +10.2
func     FF      +154.3, +160.4  +4.5, +6.0
capture  SS      +16.5, +22.3    +16.8, +14.8
capture  TT      +105.5, +110.6  +10.5, +10.2
capture  FF      +154.3, +160.5  +4.5, +6.0
shift    SS      +290.7, +273.1  +16.8, +14.8
shift    TT      +451.9, +439.5  +10.5, +10.2
shift    FF      +542.6, +533.0  +4.5, +6.0
=======  ======  ==============  ==============

The worst setup path is again ``mc_write_ready`` into the enable of the
drain's buffer clock gate, +16.5 ps at SS against the flow's +22.2 ps; the
next are ``mc_write_ready`` into the directory's valid bits, +24.3 ps. The
worst hold is +4.5 ps at FF, from ``scan_in[10]`` into the first flip-flop
of its chain (``u_directory.update[60].format_bits[2]``, SI), then +5.0 ps
on a chain link inside the eviction input. Sign-off passes slack that is
not negative, so both pass; against the specification's 5 ps, which is set
on the flow's extraction, the flow reads +6.0 ps. The worst SRAM input
hold is +22.5 ps at FF (``wd_in[50]`` of ``u_pair0_bank0_word0``), where the
flow reads +26.6 ps against its 25 ps.

3. Own checks and equivalence
=============================

On ``build/9600/flow/6_final.{def,v,spef}``, with the checks' outputs in
``build/9600/checks_build``:

=======================  ======  ==============================================
Check                    Result  Detail
=======================  ======  ==============================================
Product rules            3 of 3  reserved tracks clear, padding, clock trunks
Floorplan                7 of 7  51.3% of the L, 1,282 pins on their edges,
                                 21,014 flip-flops on 17 chains
Clock skew               6 of 6  core 16.5, 17.9 and 18.3 ps at SS, TT and FF;
                                 port registers 7.9, 5.9 and 5.8 ps from their
                                 mean
Vt mix                   1 of 1  SLVT 4.9% (4,779 of 97,917)
Scan shift               18 of   every chain returns its pattern (1,306 to 122
                         18      flip-flops)
Equivalence, layout      proved  against the grade's synthesis, register by
                                 register, ``scan_en`` at 0
Equivalence, RTL         proved  against release 1.1's patched RTL from reset
=======================  ======  ==============================================

The equivalence run named the SLVT libraries beside the LVT ones
(``SYNTH_VTS="LVT SLVT"``), since the routed netlist holds SLVT cells, and
release 1.1's sources (``RTL``). The four-state reset check reads the
RTL, not a netlist: on release 1.1's patched RTL, which the grade shares,
it passed 9 of 9 outputs, so it says nothing of the grade's layout.

4. Not run
==========

Function (bench, coverage, mutants, gate simulation), logic (size, rtl,
structure, crossings, frozen), layout (placement, macros, grid, routing,
power, IR drop), the decks and the project group were not run, so the
frozen table against release 1.2's DEF, power on release 1.1's workload
and the IR drop have not been judged for the grade.
