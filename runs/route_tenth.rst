.. =============================================================================
.. route_tenth.rst
.. Tenth routed layout: release 1.3, spare cells
.. =============================================================================

==============================================================
Run route_tenth: release 1.3, spare cells in the base layers
==============================================================

1 Cause
=======

Release 1.2 (run route_ninth) held no spare cells, so a functional change after
tape-out would have needed new base layers. Its routed repair also read func_a slow
setup 25 ps better than the sign-off run (+0.048 against +0.023 ns), so its 0.08 ns
margin did not hold in sign-off terms, and setup stayed 4 ps under release 1.1's.

2 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
99d4c22    A spare stage between the power grid and global placement fixes 47 groups on
           a 240 x 220 um grid with gap filling (specification, section 9). Spare
           registers are clocked from the switch outputs and join the chains, and the
           spare and clock-tree stages stop when one's clock passes a clock gate.
99d4c22    The routed repair and the final parasitics scale the kit's single rule set by
           sign-off's factors (capacitance 1.12 slow and 0.88 fast, resistance 1.00), each
           corner extracted in a session of its own. The repair had taken 1.11 on both,
           and a second extraction in one session scaled the fast capacitance to 0.80.
99d4c22    signoff/tical_shared.toml holds macros, modes, inserted logic and crossings,
           which signoff/tical.toml includes.
=========  ===================================================================================

The cause of the 25 ps was found by timing route_ninth's final database one factor at
a time against sign-off's view, with one corner loaded. On the worst path the
capacitance factor (1.11 against 1.12) gave -27.7 ps, the resistance factor (1.11
against 1.00) +2.2 ps, the constraint file +0.2 ps, and sign-off's clock, derate and
recovery settings nothing. With sign-off's factors the repair stage read +0.0225 ns
against sign-off's +0.0227 ns on the same database, and within 0.2 ps on each of the
ten worst endpoints.

3 Flow
======

A fresh clone of 99d4c22 beside the locked files ran ``make signoff THREADS=8`` from an
empty build folder, from 23:24 to 00:39 for the flow, without a pull.

=====================  =========  ===========================================================
Stage                  Minutes    Result
=====================  =========  ===========================================================
synthesis to pdn       1          43,427 logic cells, as in route_ninth
spares                 under 1    47 groups, 864 cells, every site within 150 um of a group
                                  but seven sample sites between the table SRAMs (190 um)
global placement       3          8 chains of 856 or 857 core registers and one of 121
                                  configuration registers, 112 spare registers among them
placement              1
clock tree             4          112 spare registers clocked through buffers alone
tree repair            1          setup +0.02 ns (placement estimates)
global route           5          no overflow; setup -0.01 ns, hold +0.10 ns
detailed route         21         0 violations
routed repair          19         setup -0.493 to -0.206 ns, hold +0.044 to +0.066 ns (fast)
second repair round    19         setup -0.206 to +0.046 ns, hold +0.066 to +0.063 ns
finish, GDS, SDF       1
=====================  =========  ===========================================================

The first round repaired to +0.083 ns on its own estimates and the whole-block reroute
after it took 0.29 ns back on the fit multipliers' paths; the second round, which runs
on the stage's margins, closed them.

4 Sign-off
==========

The sign-off run inside make signoff passed every check but the record, whose wire
length (+2.8 %) and excepted endpoints moved beyond its tolerance; runs/signoff.csv
was then recorded on this layout (section 8). The flow's last figure, +0.046 ns, and
sign-off's +0.0456 ns now agree.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       19 of 21 items passed
           fail excepted_endpoints: 15046, recorded as 14812 (within 0.02)
           fail wire_length_um: 2.8097e+06, recorded as 2.7321e+06 (within 5.46e+04)
   SIGNOFF FAIL tical (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=================================  ==================  ==================
Figure                             route_ninth (1.2)   route_tenth (1.3)
=================================  ==================  ==================
power, func_a workload             49.92 mW            50.82 mW
setup, func_a slow                 +0.023 ns           +0.046 ns
setup, func_b slow                 +0.270 ns           +0.461 ns
hold, worst mode and corner        +0.011 ns           +0.023 ns (shift fast)
hold, func_a and func_b fast       +0.060 ns           +0.063 ns
core skew, slow (clock-report)     0.453 ns            0.410 ns
configuration skew, slow           0.076 ns            0.273 ns
insertion, slow                    2.845 ns            2.885 ns
clock pin slew, typical            125.5 ps            102.4 ps
static drop, VDD and VSS           0.079%              0.081%
cell area                          897,687 um2         908,617 um2
utilization with the SRAMs         63.35%              63.78%
wire length                        2.732 m             2.810 m
mutants, all and control           28 of 30, 17 of 20  28 of 30, 17 of 20
lines and branches                 99.6%               99.6%
=================================  ==================  ==================

Three figures are worse, each within its limit. Insertion rose 40 ps: the trunk takes
0.768 ns (0.75 ns budget) and the tree and leaf 1.894 ns, now within their 1.90 ns.
The configuration tree's skew rose from 0.076 to 0.273 ns with its 18 spare registers
along the south edge, up to 1.3 mm from its other 103 registers, within 0.6 ns; the
shift mode's skew across both trees is 0.410 ns. The power rose 0.90 mW, 0.53 mW of it
in the spare registers (section 6).

5 Clock trees
=============

make clock-report passed in every mode and corner, with every sink counted at both ends
of the skew, the 112 spare registers among them.

======================  ==================  ==================  ==================
Figure (func_a)         slow                typical             fast
======================  ==================  ==================  ==================
insertion, min to max   2.234 to 2.885 ns   1.402 to 1.831 ns   0.943 to 1.244 ns
core skew               0.410 ns            0.277 ns            0.199 ns
configuration skew      0.273 ns            0.167 ns            0.103 ns
======================  ==================  ==================  ==================

6 Spares, power and area
========================

make power-breakdown gives 50.82 mW, the sign-off figure to within 0.001 mW; the table
by class against route_ninth is runs/power_route_tenth.rst. The spares draw 0.563 mW,
0.538 mW of it in the clock pins of the 112 spare registers and 0.20 uW of leakage.
The leaf drivers draw 0.77 mW more than in route_ninth, part of it for the spare
registers' leaves, and the subtree delay and leaf balance cells 0.84 mW less. make
power-func-b gives 48.84 mW on the rate B sweep (48.13 mW in release 1.2).

The area by class, from make area-report, is listed below for both releases.

==================  ===============  ===============
Class               route_ninth      route_tenth
==================  ===============  ===============
spare               0                15,738 um2
clock balance       6,187 um2        2,649 um2
clock delay         4,425 um2        2,916 um2
clock tree          53,363 um2       53,713 um2
hold buffer         35,729 um2       34,775 um2
repair buffer       45,727 um2       46,761 um2
flop                382,080 um2      382,102 um2
logic               324,266 um2      324,264 um2
all cells           897,687 um2      908,617 um2
==================  ===============  ===============

The spares take 1.7 % of the cell area in 864 cells; the other classes fell by
4,808 um2 in all.

7 Reserve for a metal-only change
=================================

A metal-only change can neither resize a cell nor add a hold buffer, so the slack that
release 1.3 leaves near the register block and the east outputs is stated below (make
reserve-report, on the sign-off run's parasitics; the worst of the 72 figures in each
mode).

==============================  ===============  ===============  ===============
Worst slack (ns)                func_a           func_b           shift
==============================  ===============  ===============  ===============
read data bits 11:8, setup      +2.580 (slow)    +4.530 (slow)    +31.029 (slow)
read data bits 11:8, hold       +0.398 (fast)    +0.398 (fast)    +0.398 (fast)
register block, setup           +1.229 (slow)    +3.179 (slow)    +21.143 (slow)
register block, hold            +0.127 (fast)    +0.127 (fast)    +0.072 (fast)
east output registers, setup    +0.692 (slow)    +1.778 (slow)    +36.110 (slow)
east output registers, hold     +0.154 (fast)    +0.154 (fast)    +0.154 (fast)
east outputs, setup             +0.692 (slow)    +1.778 (slow)    not timed
east outputs, hold              +1.157 (fast)    +1.149 (fast)    not timed
==============================  ===============  ===============  ===============

In shift the output ports are held low by scan_en, so no path reaches them.

8 Own checks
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
switch output, route_tenth         3.972       3.988       3.991       3.994
registers, route_tenth             3.950       3.979       3.925       3.981
SRAMs, route_tenth                 3.937       3.965       3.956       3.971
switch output, route_ninth         3.973       3.989       3.988       3.992
registers, route_ninth             3.927       3.976       3.903       3.978
SRAMs, route_ninth                 3.950       3.970       3.967       3.975
=================================  ==========  ==========  ==========  ==========

The SRAMs' phases are 11 to 13 ps shorter than in route_ninth at the slow corner; the
cause was not traced. The zero-delay run passed.

9 Hand-off and release
======================

make handoff (-j 6, 3 min 32 s) wrote the 33 views with a manifest that names 99d4c22
with no changed file; the view check passed at every mode and corner, the worst port
within 10.0 ps (reg_addr[14] hold, shift slow). ``signoff run --record -j 6`` from a
second clone of 99d4c22 on the same build folder gave SIGNOFF PASS (29 passed, record
not applicable while it is written, 30 min) and wrote runs/signoff.csv. At the records
commit c3b1a01, pulled into the clone with no stamp changed, the release run passed
(-j 8, 15 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults

10 Open and not done
====================

- The shortest clk_core phase stays under 4.0 ns (signoff/pending).
- Insertion 2.885 ns, configuration skew 0.273 ns, func_a workload power 50.82 mW and
  the SRAMs' phases are worse than release 1.2's, each within its limit.
- The trunk takes 0.768 ns against its 0.75 ns budget.
- Seven sample sites in the strip between the table SRAMs lie up to 190 um from a
  spare group, over the plan's 150 um.
- Results depend on the thread count: the flow's figures are those of 8 threads.
