.. =============================================================================
.. place_four_mult.rst
.. Placement before the fit sums were split
.. =============================================================================

==========================================
Runs place_four_mult and place_split_sums
==========================================

1 Runs
======

Both runs took the four-multiplier netlist through ``make place``: floorplan, scan
replacement, power grid, global placement, repair_design, detailed placement and
repair_timing at the slow and fast corners, with the flow constraints. ``make
timing-report`` then timed the placed database in every mode, one corner a session,
with ideal clocks and placement parasitics.

2 Worst path before
===================

In place_four_mult the func_a slow corner missed by 0.404 ns. Every one of the worst
endpoints was a bit of a fit sum bank. The path started at a register that selects the
bank (the sample's lane tag, or the register port's sum address when no sample is
added), fanned out through about 2.2 ns of placement buffers to the 4:1 bank
multiplexers of every sum, and then ran through the 40-bit add of the shared adder
and the clear gate:

.. code-block:: text

   0.372  u_regs.u_cmd.q[37]$_DFF_PN0_/Q
   2.253  place18965/X                       (end of the select buffer tree)
   3.687  _104611_/Y                         (adder input)
   7.821  u_fit.u_sums.g_lane[0].g_sum[3].value[39]$_DFF_PN0_/D

3 Fix
=====

Each sum is now kept as two 20-bit halves and a carry out of the low half that the
high half has not yet taken. An add adds the term to the low half and the previous
add's carry to the high half, so the add-and-clear loop is 20 bits long. The readout
adds the pending carry. The sums are unchanged bit for bit, which the unit bench (four
and six multipliers) and the top-level bench showed.

4 Result
========

The figures before and after are listed below (func_a, flow constraints after repair,
then the mode's own report).

================  ================  ===============  ===============
Run               Repair WNS (ns)   func_a slow WNS  func_a slow TNS
================  ================  ===============  ===============
place_four_mult   -0.40             -0.404           -80.0
place_split_sums  -0.07             -0.072           -2.3
================  ================  ===============  ===============

Both runs removed the setup repair's buffer chains (run place_rebuffer_chains), whose
record shows the same step with the flow constraints (-0.40 ns before the split, -0.07
ns after it). The remaining misses are again sum bank bits and the
register port's read data, 72 ps short. They are left for the clock
tree stage, where the tree's latency and the final repair decide them. The select
fan-out from the register port's sum address is still on these paths, although it
matters only while no sample is added.

5 Not checked
=============

Clock trees, scan stitching, global routing and extraction had not run, so the
figures rest on ideal clocks and placement estimates. The SRAM timing at the fast
corner comes from the kit's -55 C Liberty, which is the nearest it ships.
