.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis and the dictionary size
.. ===========================================================================

=====================================
Run 001: first synthesis of the lane
=====================================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, low-Vt cells and the register policy that keeps RTL
register names. Three builds differ only in ``DICT_ENTRIES``; a fourth kept
the hierarchy to count cells by unit.

Cells by dictionary size (flat builds, ``make synth`` settings):

==============  ======  =========  ==============  ===========================
DICT_ENTRIES    Cells   Registers  Area (um2)      Estimated slack at 937.5 ps
==============  ======  =========  ==============  ===========================
4               75,892  20,437     22,768          +27 ps
8               76,278  20,469     22,818          +9 ps
16              76,574  20,501     22,862          +13 ps
==============  ======  =========  ==============  ===========================

The area includes the 16 macros (11,008 um2 in the kit's timing view). The
slack is the synthesis estimate of the layout, before placement.

Cells by unit at ``DICT_ENTRIES`` = 8 (hierarchy kept, 78,411 cells in all):

=====================  ======  =====================  ======
Unit                   Cells   Unit                   Cells
=====================  ======  =====================  ======
directory              24,476  fill buffer            5,270
store controller        9,358  drain                  3,146
packer                  8,459  dictionary resolve     2,682
unpacker                7,092  fetch unit             1,821
match array             6,695  classifier             1,635
length scan             1,596  header decode          1,460
return input            1,173  eviction input         1,138
register file           1,020  ring node                473
=====================  ======  =====================  ======

The dictionary size moves the count by under 1%, because the index fields
are narrow next to the literal paths, the directory and the line buffers.
The setting nearest the planned 50,000 cells is 4, and the lane is built
with ``DICT_ENTRIES`` = 4. The design stays about 26,000 cells over the
plan's estimate with the parameter set. Most of the excess is the directory,
at three times the plan's 8,000 cells: its per-line valid, pending and
format updates, the allocation queue that keeps pending bits exact and the
two 64-way region compares. The excess is recorded and the design is
neither padded nor cut for it.
