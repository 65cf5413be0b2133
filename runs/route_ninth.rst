.. =============================================================================
.. route_ninth.rst
.. Ninth routed layout: release 1.2, workload power 49.92 mW
.. =============================================================================

==============================================================
Run route_ninth: release 1.2, workload power 49.92 mW
==============================================================

1 Cause
=======

Run route_eighth (runs/route_eighth.rst) took the func_a workload power from 62.06 to
49.08 mW, but its single-load step ran after the global-route stage's last balance
(core skew 0.579 ns) and took the duty trim off the register tree's root, and its
routed repair left setup at +0.023 ns against release 1.1's +0.027 ns.

2 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
2167e39    The single-load step runs only at the end of the clock-tree stage, before the
           global-route balance; the register tree's root keeps its buf_4; the second
           routed repair round also runs when slow setup or either corner's hold ends
           under the stage's 0.08 ns margins (flow constraints), and the rule joins that
           round's stamp.
=========  ===================================================================================

3 Flow
======

A fresh clone of 2167e39 beside the locked files ran ``make signoff THREADS=6`` from an
empty build folder, from 18:44 to 20:48, without a pull; the flow reached the final
database at 20:17.

=====================  =========  ===========================================================
Stage                  Minutes    Result
=====================  =========  ===========================================================
synthesis to placed    5          the netlist and placement of route_seventh
clock tree             4.5        127 subtree delays, SRAMs in 11 rounds, 204 leaf nets,
                                  210 buffers to buf_2 (the register tree's root kept)
tree repair            2.5        setup +0.03 ns, hold +0.10 ns (placement estimates)
global route           5.5        no overflow, 85 subtree delays, 239 leaf nets in the first
                                  balance round; setup +0.02 ns, hold +0.10 ns
detailed route         25         0 violations
routed repair          28         setup -0.458 to +0.021 ns, hold -0.026 to +0.070 ns (fast),
                                  two load misses mended, 0 DRC
second repair round    21         run on the margins: setup +0.021 to +0.048 ns, hold
                                  +0.070 to +0.080 ns (fast), 4 cells added, 1 resized,
                                  12 nets rerouted
finish, GDS, SDF       1
=====================  =========  ===========================================================

The layout holds 682 leaf balance buf_2 (5,131 in route_seventh), 212 subtree delay
cells (79 of them buf_2), 63 SRAM clock delay buf_2 (90), 621 buf_8 and 55 buf_2 leaf
drivers (676 buf_16), 131 tree buffers made buf_2, and no dummy loads (633).

4 Sign-off
==========

The sign-off run inside make signoff passed every check but the record, whose figures
(cell area, power, wire length) moved more than 2 % from release 1.1's; runs/signoff.csv
was then recorded on this layout (section 8).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   FAIL  record       18 of 21 items passed
   SIGNOFF FAIL tical (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=================================  ==================  ==================  ==================
Figure                             route_seventh       route_eighth        route_ninth
=================================  ==================  ==================  ==================
power, func_a workload             62.06 mW            49.08 mW            49.92 mW
power, func_b rate B sweep         58.18 mW            47.42 mW            see section 6
setup, func_a slow                 +0.027 ns           +0.023 ns           +0.023 ns
setup, func_b slow                 +0.376 ns           +0.562 ns           +0.270 ns
hold, worst mode and corner        +0.043 ns           +0.028 ns           +0.011 ns (shift fast)
hold, func_a and func_b fast       n/a                 +0.028 ns           +0.060 ns
core skew, slow (clock-report)     0.433 ns            0.579 ns            0.453 ns
configuration skew, slow           0.273 ns            0.066 ns            0.076 ns
insertion, slow                    2.816 ns            2.840 ns            2.845 ns
clock pin slew, typical            105.6 ps            94.8 ps             125.5 ps
static drop, VDD and VSS           0.089%, 0.113%      0.076%, 0.076%      0.079%, 0.079%
cell area                          961,030 um2         894,670 um2         897,687 um2
wire length                        2.815 m             2.720 m             2.732 m
mutants, all and control           28 of 30, 17 of 20  28 of 30, 17 of 20  28 of 30, 17 of 20
lines and branches                 99.6%               99.6%               99.6%
=================================  ==================  ==================  ==================

The worst func_a slow path runs from u_fit.lane_4[1] to a sum row of the first fit
multiplier, the family of release 1.1's worst path; the worst hold in shift at the
fast corner from u_regs.rate_pending_core into the first stage of a status
synchronizer on the configuration tree, where both trees run from clk_test. The worst
clock pin slew is at u_fit.host_wdata[0], behind the fit host gate.

5 Clock trees
=============

make clock-report passed in every mode and corner; every sink counts at both ends of
the skew. func_b and shift are within 18 ps of func_a.

======================  ==================  ==================  ==================
Figure (func_a)         slow                typical             fast
======================  ==================  ==================  ==================
insertion, min to max   2.159 to 2.845 ns   1.354 to 1.802 ns   0.887 to 1.164 ns
core skew               0.453 ns            0.301 ns            0.181 ns
configuration skew      0.076 ns            0.047 ns            0.020 ns
======================  ==================  ==================  ==================

The trunk takes 0.674 ns (0.75 ns budget) and the tree and leaf 1.972 ns (1.90 ns,
route_seventh 1.934 ns); the total of 2.845 ns is within 3.0 ns.

6 Power and area
================

make power-breakdown on this layout gives 49.92 mW, the sign-off figure to within
0.001 mW; the table by class against route_seventh is runs/power_route_ninth.rst, the
comparison of all three runs and the area by class in runs/power_recovery.rst,
section 5. make power-func-b gives 48.13 mW on the rate B sweep (58.18 mW in
route_seventh).

The SRAM timing that the clock arrivals move, read with OpenSTA on the routed database
and the slow and fast SPEF in func_a (a query run for this record, not a sign-off
check and not in the repository):

==================================  =============  ============
Worst slack (func_a)                route_seventh  route_ninth
==================================  =============  ============
SRAM input hold, slow               +0.19 ns       +0.23 ns
SRAM input hold, fast               +0.07 ns       +0.09 ns
SRAM input setup, slow              +2.62 ns       +2.73 ns
SRAM read to a register, slow       +1.61 ns       +1.57 ns
==================================  =============  ============

7 Own checks
============

make signoff ran the own checks beside the sign-off run, and it exited with status 2
on the two listed phase items only.

.. code-block:: text

   signoff: make check-floorplan passed
   signoff: make clock-phase failed
   signoff: make clock-report passed
   signoff: make reset-sim passed
   signoff: make scan-sim passed
   signoff: make switch-sim failed

=================================  ==========  ==========  ==========  ==========
Shortest phase (ns)                SDF slow    SDF fast    static      static
                                                           slow        fast
=================================  ==========  ==========  ==========  ==========
switch output, route_ninth         3.973       3.989       3.988       3.992
registers, route_ninth             3.927       3.976       3.903       3.978
SRAMs, route_ninth                 3.950       3.970       3.967       3.975
switch output, route_seventh       3.972       3.988       3.988       3.992
registers, route_seventh           3.941       3.977       3.920       3.979
SRAMs, route_seventh               3.946       3.967       3.962       3.973
=================================  ==========  ==========  ==========  ==========

Keeping the register tree's root a buf_4 brought the static low phase of the
registers outside the gates back to 3.990 ns (3.959 ns in route_eighth, 3.984 ns in
route_seventh). The high phase behind the gates is 17 ps shorter than in
route_seventh at u_fit.phase[17], since the tree buffers made buf_2 there stretch it
less than the buf_16 they replace. The zero-delay run passed; output was correct 15
cycles after each switch end, 31 after the RATE_SELECT write and 21 after a core reset
release, as in route_seventh. make port-registers passed (largest departure from the
mean 0.047 ns for clk_smp_a at the slow corner, 0.066 ns in route_seventh).

8 Hand-off and release
======================

make handoff wrote the 33 views with a manifest that names 2167e39 with no changed
file; the view check passed at every mode and corner, the worst port within 9.7 ps.
``signoff run --record -j 8`` from a second clone of 2167e39 on the same build folder
gave SIGNOFF PASS (29 passed, record not applicable while it is written) and wrote
runs/signoff.csv. At the records commit bfd8c61, pulled into the clone with no stamp
changed, the release run passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults

9 Open and not done
===================

- func_a slow setup +0.023 ns, 4 ps under release 1.1's +0.027 ns (README, open items).
- Hold +0.011 ns in shift at the fast corner, func_b slow setup +0.270 ns, core skew
  0.453 ns, insertion 2.845 ns and clock pin slew 125.5 ps are worse than release 1.1's
  and within their limits.
- The shortest clk_core phase stays under 4.0 ns, and is 14 ps shorter at the
  registers with SDF at the slow corner than in release 1.1.
- The core tree and leaf stage takes 1.972 ns against its 1.90 ns budget.
