.. =============================================================================
.. route_eighth.rst
.. Eighth routed layout: clock trees balanced at subtree roots (power, first form)
.. =============================================================================

==============================================================
Run route_eighth: clock trees balanced at subtree roots
==============================================================

1 Cause
=======

The workload power of release 1.1 is 62.06 mW in func_a, 35.6 mW of it in the clock
network (runs/power_recovery.rst, sections 1 to 3): 5,131 leaf balance buf_2 in series
in front of the registers, buf_16 leaf drivers and the tree builder's dummy loads.

2 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
c83cd41    Subtree balance at the roots of early subtrees (buf_8), in the clock-tree stage
           before the SRAM delay and the leaf balance and in the global-route stage before
           its leaf balance; buf_8 leaf drivers; no dummy loads; a tree or delay buffer
           driving a single buffer within 30 um becomes a buf_2, at the end of the
           clock-tree stage and after the global-route stage's last repair.
=========  ===================================================================================

The trials that led to it are in runs/power_recovery.rst, section 4.

3 Flow
======

A fresh clone of c83cd41 beside the locked files ran ``make signoff THREADS=6`` from an
empty build folder, from 16:53 to 18:38, without a pull. Synthesis and placement gave
the databases of route_seventh byte for byte, and the clock-tree and tree repair
stages those of trial t4.

=====================  =========  ===========================================================
Stage                  Minutes    Result
=====================  =========  ===========================================================
synthesis to placed    5.5        the netlist and placement of route_seventh
clock tree             5          127 subtree delays in 9 rounds, SRAMs in 11 rounds, leaves
                                  in 3 rounds (204 nets), 212 buffers to buf_2
tree repair            3          setup +0.03 ns, hold +0.10 ns (placement estimates)
global route           5.5        no overflow, 39 subtree delays, leaves 2.335 to 2.725 ns in
                                  3 rounds, 78 buffers to buf_2; setup -0.01 ns, hold +0.08 ns
detailed route         21         0 violations
routed repair          26         setup -0.390 to +0.045 ns, hold -0.045 to +0.034 ns (fast),
                                  125 cells, 689 nets rerouted, 0 DRC
second repair round    0          no slew or load miss left, database copied
finish, GDS, SDF       1.5
=====================  =========  ===========================================================

The flow took 67 minutes, against 1 h 51 min for route_seventh, most of the difference
in detailed routing (21 against 45 minutes).

4 Sign-off
==========

Every check of the sign-off run passed but the record, which compares the main figures
with runs/signoff.csv within 2 % (cell area, power and wire length moved more):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   FAIL  record       18 of 21 items passed
           fail cell_area_um2: 8.9467e+05, recorded as 9.6103e+05 (within 1.92e+04)
           fail power_mw: 49.08, recorded as 62.055 (within 1.24)
           fail wire_length_um: 2.7204e+06, recorded as 2.8147e+06 (within 5.63e+04)
   SIGNOFF FAIL tical (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=================================  ==================  ==================
Figure                             route_seventh       route_eighth
=================================  ==================  ==================
power, func_a workload             62.06 mW            49.08 mW
power, func_b rate B sweep         58.18 mW            47.42 mW
setup, func_a slow                 +0.027 ns           +0.023 ns
setup, func_b slow                 +0.376 ns           +0.562 ns
hold, worst mode and corner        +0.043 ns           +0.028 ns (func_a, func_b and shift fast)
core skew, slow (clock-report)     0.433 ns            0.579 ns
insertion, slow                    2.816 ns            2.840 ns
clock pin slew, typical            105.6 ps            94.8 ps
static drop, VDD and VSS           0.089%, 0.113%      0.076%, 0.076%
cell area                          961,030 um2         894,670 um2
wire length                        2.815 m             2.720 m
mutants, all and control           28 of 30, 17 of 20  28 of 30, 17 of 20
lines and branches                 99.6%               99.6%
=================================  ==================  ==================

The worst func_a slow path now runs from u_fit.cos_sin_5[15] to a sum bank register of
lane 3. The power table is runs/power_route_eighth.rst.

5 Own checks
============

check-floorplan, clock-report, reset-sim and scan-sim passed; clock-phase and
switch-sim failed on the listed phase items.

=================================  ==========  ==========  ==========  ==========
Shortest phase (ns)                SDF slow    SDF fast    static      static
                                                           slow        fast
=================================  ==========  ==========  ==========  ==========
switch output, route_eighth        3.973       3.989       3.988       3.992
registers, route_eighth            3.926       3.973       3.907       3.974
SRAMs, route_eighth                3.949       3.974       3.967       3.975
switch output, route_seventh       3.972       3.988       3.988       3.992
registers, route_seventh           3.941       3.977       3.920       3.979
SRAMs, route_seventh               3.946       3.967       3.962       3.973
=================================  ==========  ==========  ==========  ==========

6 What it left worse, and why
=============================

- The single-load step at the end of the global-route stage changed 78 buffers after
  that stage's last balance, so the routed core skew rose to 0.579 ns (the earliest sink
  a select copy of the sum adders behind the register tree, at 2.040 ns against 2.840 ns).
- It also made the register tree's root, a buf_4 that trims the duty cycle of the
  registers outside the clock gates, a buf_2: their shortest static low phase fell from
  3.984 to 3.959 ns (u_correct.delay_sum[14]).
- Buffers made buf_2 on the gated trees rise and fall 5 to 6 ps more evenly than the
  buf_16 they replace, which shortens the high phase behind them: 3.907 ns static at
  u_fit.phase[17] (3.920 ns in route_seventh).
- The routed repair reroutes the whole block, and setup came out at +0.045 ns on its
  own parasitics (+0.161 ns before the route), +0.023 ns at sign-off.

Run route_ninth takes these up (commit 2167e39).
