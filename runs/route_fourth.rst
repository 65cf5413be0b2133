.. =============================================================================
.. route_fourth.rst
.. Fourth routed layout, closure of the route_third misses
.. =============================================================================

============================================
Run route_fourth: closure layout
============================================

1 Run
=====

The flow of commit acf723b ran from synthesis to the finished database with 8
threads (``make global-route``, then ``make finish`` and ``make sdf``): the registered
fit-sum decode, the carry-select sum adders and carry-save derivative taps, the core
Metal5 stripes, the SRAM pin buffers, copied instead of split tree buffers, the leaf
balance on global-route parasitics and every global-route repair inside the
incremental router. The die is the outline of RTL freeze. The whole sign-off run
followed with ``--record`` (runs/signoff.csv), and the project's own checks ran on the
routed netlist. The routed repair stage was not part of the run (ECO=0).

Detailed routing was started at a global-route setup slack of -0.16 ns on 10
endpoints (flow constraints, func_a slow -0.16 ns), short of the +0.1 ns that closure
asks for before detailed routing. The misses were wide adders in other units (the NCO
phase, the table address, the derivative's slope and a 32-bit cycle counter) and no
fix for them could have been built and routed in the same session. Setup on extracted
wires came out better than at global route on every one of them.

2 Results
=========

The first sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL tical (not signed off): 24 passed; failed: crossings, slack, clocks;
   open: gatesim, electrical

The crossing entry for the register read data still named the register by its old
name (u_regs.reg_rdata, now u_regs.rdata), and 13 of the 22 setup misses were paths
from the command register to the lane words' clock gates. Those words load only in
the access state, two cycles after the command, which the assertion in tical_regs now
covers, so they were constrained as two-cycle paths like the read data. The run was
repeated with those constraints (same layout). The table compares the sign-off
figures with run route_third.

===============================  ==================  ==================
Figure                           route_third         route_fourth
===============================  ==================  ==================
setup, func_a slow, internal     -1.417 ns, 546      -0.347 ns, 10
scan_in to first register        -6.60 ns            met (crossing bound)
hold, worst corner               +0.040 ns           +0.033 ns
insertion delay, slow            2.771 ns            2.838 ns
core skew, slow                  0.619 ns            0.407 ns
SRAM pin slew and load misses    8                   0
clock pin slew, typical          within 150 ps       161.5 ps, 14 pins
standard-cell area               886,349 um2         930,227 um2
die                              2,583,276 um2       2,583,276 um2
power, workload                  57.7 mW             58.6 mW
DRC, LVS                         clean               clean
===============================  ==================  ==================

3 Remaining misses
==================

The worst setup path runs from a sum bank register through the host read mux and the
carry increment into the read data register (u_fit.u_sums.g_lane[0].g_sum[4].value[23]
to u_regs.u_core_rdata.q[3], -0.347 ns). It is a one-cycle path, because the last
add of a sweep and the first host read of the sums may fall in consecutive cycles.
One repair buffer drives 307.7 fF against 300 fF. Fourteen clock pins see 161.5 ps of
slew at the typical corner, behind two leaf-balance buf_4 that drive eight loads each
over long wires and one leaf net that reaches clock gates far from its buffer. The
testbench's shift run now fails on cor_data, which shows the chain while scan_en
shifts. The clock-switch phase misses as before (runs/switch_phase_attempts.rst).

4 Area
======

The standard-cell area by the step that added it is given below (flow/report_area.tcl
on the global-route database of this run, before routing).

=================  =======  ==========
Class              Cells    Area (um2)
=================  =======  ==========
logic              36,462   346,901
flops              5,717    362,898
of which scan      (5,717)  82,780
clock tree         2,026    75,198
clock balance      2,417    35,083
clock trunk        13       408
clock gates        62       1,912
repair buffers     6,815    55,483
hold buffers       2,066    33,882
SRAM pin buffers   598      8,680
port buffers       216      1,569
tie cells          1,067    7,744
antenna diodes     60       327
=================  =======  ==========

Against run route_third the repair buffers fell by 11,853 um2, as the rebuffer
chains of repair outside the incremental router are gone, and the logic grew by the
host read mux and the carry-select adders. Every class above is held by a constraint:
scan by the test requirement, the clock balance by the skew limit, the hold buffers
by the hold margin, the pin buffers by the SRAM limits. Nothing was removed. The clock
tree is built of buf_16 at every level, and smaller leaf buffers were not tried.

5 Not run
=========

The routed repair stage was tried on this database, and its record is in
runs/eco_routed.rst.
