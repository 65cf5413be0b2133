.. =============================================================================
.. route_fifth.rst
.. Fifth routed layout: held sum read, clustered balance, routed repair
.. =============================================================================

=====================================
Run route_fifth: closure layout
=====================================

1 Runs
======

Three builds led to the layout of this run. Each started from a fresh clone with an
empty build folder, and each ran ``make`` with a fixed thread count.

=====  ========  =======  ==================================================  ==========================
Build  Commit    Threads  Reached                                             Outcome
=====  ========  =======  ==================================================  ==========================
a      7c93879   8        routed repair stage                                 stage refused its result
b      959fb3f   6        routed repair stage, own checks up to reset-sim     superseded by c
c      ecc9355   6        routed repair stage, own checks, whole sign-off     the layout of this run
=====  ========  =======  ==================================================  ==========================

Build a had the held sum read and the cor outputs gated in shift (commit 8d994fa),
the clustered leaf balance and the clock driver upsizing. Synthesis to global route
took 26 minutes and detailed routing 37 minutes, without violations. Its global-route
setup was -0.09 ns (flow constraints, both corners loaded). A session with the slow
corner alone read -0.205 ns, from u_fit.u_sums.read_held[21] through a 20-stage ripple
increment and an o21ai_1 on a 112 fF wire into u_regs.u_core_rdata.q[7]. The held sum
now takes its carry before the register (commit 4c331c0). Its routed repair stage
lifted setup from -0.755 to +0.057 ns, but the full reroute moved fast-corner hold
from +0.042 to -0.007 ns, and the stage refused the result:

.. code-block:: text

   Error: eco.tcl, 567 eco: timing worse after the ECO: fast hold_wns
   0.04235145687355192 -> -0.006510014933610327

The stage now repairs hold to 0.08 ns before the reroute (commit 9527e45).

Build b ran the RTL of commit 4c331c0. Its global-route setup was -0.33 ns (flow
constraints), the worst paths from u_fit.u_sums.add_now[2] into sums 12 and 13, the
operand select of a shared adder (-0.235 ns with the slow corner alone). Detailed
routing ended without violations. The routed repair stage (eco.tcl of commit 9527e45)
passed: setup -0.446 to -0.040 ns, fast hold +0.034 to +0.073 ns, but one load miss
stayed, u_correct.raw_data[44]$_DFF_PN0_/Q at 320 fF against 300 fF. The mend had
found the pin but looked it up without the escaped brackets of the database name:

.. code-block:: text

   eco: u_correct.raw_data[44]$_DFF_PN0_/Q left, not a connected cell pin

Build c is a clone of commit ecc9355, which differs from build b only in
flow/eco.tcl. The databases and stamps up to the detailed route were copied from
build b, and the stamps of every stage before the routed repair were seen unchanged
by make. make signoff then ran the routed repair stage, the finish, SDF, the own checks
up to scan-sim and the start of switch-sim. The switch simulation ran as one shard per
corner, whose SDF runs would have taken hours, so it was stopped and run again with
five shards (section 4). The sign-off run was started by hand on the same files with
``--record``, which wrote runs/signoff.csv.

2 Results
=========

The routed repair stage of build c:

.. code-block:: text

   Corner Check            Before        After
   slow   setup_wns        -0.446       -0.039
   slow   setup_tns        -5.503       -0.111
   slow   cap                   2            0
   fast   hold_wns          0.034        0.072
   Cells added                  80
   Cells resized                20
   DRC violations                0
   Antenna violations            0

The sign-off run:

.. code-block:: text

   SIGNOFF FAIL tical (not signed off): 24 passed; failed: clocks, electrical; open:
   gatesim, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

clocks and electrical failed only on their pending rows, under which nothing failed
any more:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 155 s
           fail pending/*: nothing fails under the pending row tical:electrical:*: remove the row
   FAIL  clocks       21 of 22 items passed, 279 s
           fail pending/slew/*: nothing fails under the pending row tical:clocks:slew/*: remove the row

Both rows were removed. lock was not applicable because the build folder had no
locked limits beside it; CI compares them.

===============================  ==================  ==================
Figure                           route_fourth        route_fifth
===============================  ==================  ==================
setup, func_a slow               -0.347 ns, 10       -0.039 ns, 5
setup, func_b and shift          met                 met (+0.645 ns)
hold, worst mode and corner      +0.033 ns           +0.050 ns
insertion delay, slow            2.838 ns            2.662 ns
core skew, slow                  0.407 ns            0.328 ns
clock pin slew, typical          161.5 ps, 14 pins   within 150 ps
capacitance misses               1 (307.7 fF)        none
standard-cell area               930,227 um2         955,639 um2
die                              2,583,276 um2       2,583,276 um2
power, workload                  58.6 mW             59.7 mW
static IR drop, VDD and VSS      0.092%, 0.097%      0.117%, 0.122%
DRC, LVS                         clean               clean
mutants, all and control         27/30, 17/20        90%, 85%
===============================  ==================  ==================

3 Remaining misses
==================

Five sum bank registers miss func_a slow setup by up to 0.039 ns, from
u_fit.u_sums.g_current[13].lane[0] through the bank mux and the carry-select add into
u_fit.u_sums.g_lane[3].g_sum[12].value[37]. The routed repair sizes only, and its
sizing stopped there. The register read data path of run route_fourth no longer
appears among the misses.

The gate-level shift test no longer failed on cor_data, which is now held low while
scan_en is high. It failed on scan_out instead:

.. code-block:: text

   BENCH FAIL shift at 253773.6 ns: scan_out is 08

The bench required scan_out to be zero at every clk_test edge, while the interface
document (section 7) gives scan_out as the last register of each chain while scan_en
is high. On the RTL, scan_out is tied low, so the check could fail only on a
netlist. The bench now checks scan_out only while scan_en is low; section 5 gives the
result on this layout.

The clock-switch phase misses as before: make clock-phase gives 3.910 ns at the
switch output and 3.878 ns at the registers (func_a slow).

4 Own checks
============

On the layout of build c, make check-floorplan passed (chains 805, 806, 806, 805, 806,
806, 806 and 103), make clock-report passed (insertion 2.662 ns, core skew 0.328 ns,
configuration skew 0.222 ns, both at slow), make reset-sim and make scan-sim passed,
and make clock-phase failed on func_a as listed. The zero-delay switch simulation
completed all 100 switches each way in one shard.

5 Gate-level shift test
=======================

With the scan_out check corrected, the shift run stopped on its watchdog at 310 us on
every seed. Progress marks in a copy of the bench placed the time between the ID read
on clk_test (6.97 us) and the end of the THETA0 write and read (253.7 us): the shift
had loaded random words into every register, capture on clk_test started a sweep
from them, and the THETA0 write waited for the sweep to end, as the interface gives
it (section 5). The RTL and the synthesized netlist have no chains and ended at
113 us. The run's limit is now 1 ms. Sign-off's bench and gate-level groups were run
again on the layout of build c (signoff run --only bench,gatesim):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 24 s
   FAIL  gatesim      24 of 25 items passed, 415 s
           fail pending/final/test=shift: nothing fails under the pending row
           tical:gatesim:final/test=shift: remove the row

The row was removed.

6 Release run
=============

``signoff run signoff/tical.toml --release`` then ran on the same layout with the
corrected bench, every check included (6 threads, 19 minutes):

.. code-block:: text

   FAIL  slack        59 of 60 items passed, 187 s
           fail setup/func_a/slow_1p08V_125C: -0.039117 ns (at least 0), ... 5 of 11914
           endpoints miss
   PASS  gatesim      24 of 24 items passed, 1017 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tical (not signed off): 28 passed; failed: slack; not applicable: lock,
   frozen, rebuilt, levels, faults

The setup miss is the only failure; without --release it stands under its pending
row.

7 Switch simulation with SDF
============================

make switch-sim ran again with five shards per run and nine at once (seeds 1 to 5, 20
switches each way and 8 core resets a shard). Zero delay and the slow corner completed
all five shards first. The fifth fast shard finished last; the figures below are from
the summary of all fifteen shards (make switch-sim, which fails on the phases under
4.0 ns).

===========================================  ==========  ========  ========
Quantity                                     Zero delay  SDF slow  SDF fast
===========================================  ==========  ========  ========
switches completed, each way                 100         100       100
shortest clk_core phase, switch output       4.000 ns    3.904 ns  3.954 ns
shortest clk_core phase, registers           4.000 ns    3.877 ns  3.935 ns
shortest clk_core phase, SRAM clock pins     4.000 ns    3.837 ns  3.914 ns
cycles, switch end to correct output         15          15        15
cycles, RATE_SELECT write to correct output  31          31        31
===========================================  ==========  ========  ========

The shortest phases are low phases of clk_smp_a in steady rate A, as in run
route_fourth.

8 View check
============

make view-check on this layout: the shift and fast views pass, and the func_a and
func_b slow views fail on six reg_rdata hold checks, where the model is optimistic by
0.0324 to 0.0350 ns against the 0.030 ns tolerance, at hold slacks of about 3.3 ns. scan_in[4] and scan_in[5], which failed on route_fourth,
pass. make handoff-views was not run on this layout, since it waits for the switch
report of the unfinished fast shard.
