==========================================
Run synth_first: first full synthesis
==========================================

1 Run
=====

The first synthesis of the complete RTL ran through ORFS with ``flow/config.mk``
(ABC_AREA = 1, slow-corner Liberty, 8 ns) on 2026-12-23. The RTL then had six
fit multipliers. The netlist came out at 88,130 cells, of which about 45,000
were ABC buffers (sg13g2_buf_1 to sg13g2_buf_16). The floorplan stage removes
them (``remove_buffers``), so the counts below are logic cells without ABC
buffers and tie cells.

2 Cells by unit
===============

Flat synthesis names only registers, macros and instantiated kit cells after
their unit. Every other gate was counted in the unit of the nearest named cell
that it drives (``flow/floorplan.tcl``, report ``cells_by_unit.txt``). The
table compares the count with the block plan's estimate.

========== ======== ======= ============= ===========
unit        cells    flops   area (um2)    plan
========== ======== ======= ============= ===========
u_clocks        76      33       1,974        200
u_correct   18,150   1,637     241,272     12,500
u_capture      628     319      19,235      1,500
u_fit       21,573   3,215     328,312     13,500
u_regs       2,345     679      47,663      3,500
total       42,772   5,883     646,257     31,200
========== ======== ======= ============= ===========

The ten SRAMs add 694,013 um2. At 52% the core came out at 1,976.6 x 1,307.9 um
(51.84%).

3 Diagnosis
===========

The block is 37% over the plan's 31,200 cells. u_correct (eight multipliers
of 17 bits) and u_fit carry the excess. After this run the RTL was changed to
four fit multipliers. Its synthesis gave 39,970 cells (u_fit 18,690,
u_correct 18,270) and 616,375 um2, which is still 25% over the requirement's
32,000.

4 Not checked
=============

The attribution of unnamed gates to units follows the netlist, not the RTL,
so a gate that feeds two units is counted once, in whichever unit reads it
first.
