.. ===========================================================================
.. 025_eco1_estimate.rst : size of the store_raw ECO before its first run
.. ===========================================================================

=============================================
Run 025: estimate of the store_raw layout ECO
=============================================

This estimate was written from the edit script (``flow/eco_store_raw.tcl``)
and the release 1.0 netlist before the ECO was first run. It sets the goals
of ``signoff/meknes_lce_eco1.toml``.

The edit gates the D input of each of the 102 length-scan stage registers
that the change touches (``out_head``, ``out_lit``, ``out_l1`` to
``out_l4`` and ``out_format``) with ``store_raw``, instead of copying
their fan-in cones, and adds the ``CODING`` register with its decode,
next-state and read logic. Equivalence with the patched RTL is what allows
the smaller edit. The cells it adds are counted in the table below.

==============================================  =====
Cells of the edit                               Count
==============================================  =====
``CODING`` scan flip-flop                       1
Decode of index 11, write and read hit          7
``CODING`` next state (select, reset)           2
Read data bit 0 and status bit 1                2
``store_raw`` buffer and inverter at the stage  2
Head registers (AO22 with word 0)               32
Registers forced to 1 (OR2)                     32
Registers forced to 0 (AND2)                    38
Total                                           116
==============================================  =====

No cell of the release is removed by the edit. Unchanged cells are locked
while the new ones are legalized, so none moves; a cell that the timing
repair resizes is legalized again and may move a site or two.

The nets routed again are those on every new cell: the 102 old D nets and
the 102 new ones of the stage registers, the 32 nets of word 0 that the
head gates read, 3 nets of ``store_raw``, 8 decode and next-state nets, 11
input nets of the register file's access registers, one net of the active
low core reset, the clock, scan enable and scan chain nets at the new
flip-flop (3), and the 4 D nets of the two read-path registers, 266 in all.

The timing repair that follows the edit adds cells only where a margin is
missed. The gate in front of each stage register adds one gate delay to
paths that had at least 55 ps of setup slack at SS in sign-off (run 022),
and the new paths from ``CODING`` cross about 220 um of the die, so up to
30 repair buffers and 10 resized cells are allowed for.

The goals are therefore:

=================  ========  =====
Figure             Estimate  Goal
=================  ========  =====
``cells_added``    116       150
``cells_removed``  0         0
``cells_moved``    0         10
``nets_rerouted``  266       340
=================  ========  =====

The first two runs of the script stopped on its own queries before any
edit: register names carry escaped brackets in the database, and the core
reset has no single net of its own there. The edit was changed to build
the reset's scan select once more (one AO22 of the synchronizer's output,
``scan_mode`` and the buffered port), so it has 117 cells, and the reset's
one net becomes four (269 in all). The goals were kept. The first complete
run is recorded with the release 1.1 sign-off (run 026).
