.. =============================================================================
.. route_second.rst
.. Second routed layout and its sign-off run
.. =============================================================================

==============================================
Run route_second: sign-off layout
==============================================

1 Run
=====

The flow of commit 24b844e (the fixes of run route_first) ran from the floorplan to
the finished database with 8 threads (``make finish``), then the whole sign-off run
with ``--record`` (runs/signoff.csv) and the project's own scripts. Its constraints
still held two functional-mode scan exceptions, which commit 276c330 removed: the
timing group was run again on the same layout with the committed constraints
(section 3).

2 Results
=========

The sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL tical (not signed off): 21 passed; failed: gatesim, crossings, drc,
   lvs, slack, electrical, constrained, exceptions

Grid, parasitics, power (56.2 mW), IR drop (0.08% with the chip's straps every
150 um), clocks, routing and antennas passed, where run route_first had failed the
first four. The figures below compare the two runs.

=============================  ==================  ==================
Figure                         route_first         route_second
=============================  ==================  ==================
setup, func_a slow             -6.54 ns (scan_in)  -1.635 ns
setup endpoints missed         730                 671
hold, worst corner             -1.968 ns           +0.011 ns
insertion delay, slow          2.601 ns            2.601 ns
core skew, slow                0.697 ns            0.682 ns
DRC (Metal1 spacing)           153,457             153,457
LVS macro edge faults          225,257             225,257
gate-level bench runs failed   12 of 12            1 of 12 (shift)
cell area                      859,210 um2         877,048 um2
=============================  ==================  ==================

3 Causes of the remaining misses
================================

The causes found are listed below.

- DRC and LVS: the rows ran under the SRAMs, and the follow-pin rails with them,
  because the floorplan never cut them. The 5 um halo of the SRAM grid that run
  route_first called for does not stop follow-pins. The floorplan now cuts the rows
  under the SRAMs (``cut_rows``), and drops row pieces shorter than 1.1 stripe
  pitches, which would reach no TopMetal1 stripe of one net (a first try stopped
  pdngen with PDN-0179 in the 20 um gaps of the lanes). That run had not finished
  when these records were written.
- Setup at func_a slow: the accumulate paths of the fit sums and the readback of
  u_regs into u_core_rdata, launched late on the register tree and captured early
  behind the clock gates of the sum banks. The routed repair would have taken them,
  but it does not run (run route_first).
- Core skew 0.682 ns: the balance window of 0.30 ns on placement estimates widened
  to 0.68 ns after routing, again from the trees behind the clock gates.
- gatesim test=shift: while scan_en shifts, reg_rdata shows the configuration chain,
  and the bench holds it to zero without reg_ack. The RTL has no chains.
- Electrical: three A_DIN slews of the sine table (0.675 ns against 0.595 ns) and
  eight SRAM output loads (86.9 fF against 64 fF) that repair estimated under the
  limits, and 99 ports with no buffer of their own; placement now buffers every port.
- Crossings: an entry for scan_out, which the gating left without crossings, matched
  nothing; it is gone.

4 Own scripts
=============

The project's scripts ran on this layout as listed below.

=====================  ==============================================================
Script                 Result
=====================  ==============================================================
clock-report           FAIL: insertion 2.601 ns at most (limit 3.0), core skew 0.682
                       ns at the slow corner in every mode (limit 0.6); fast corner
                       0.239 ns, configuration tree 0.195 ns
reset-sim              PASS, zero delay on the routed netlist
scan-sim               PASS, eight chains at their stitched lengths
switch-sim             zero delay PASS: 100 switches each way, 40 core resets at
                       random phase points, shortest phase 4.000 ns, output correct
                       15 cycles after each switch end. SDF FAIL: low phase 3.897
                       ns at the switch output and 3.808 ns at the registers
                       (slow), 3.952 and 3.909 ns (fast); each SDF run stops after
                       3 switches each way on its failure limit
=====================  ==============================================================
