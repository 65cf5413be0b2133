.. =============================================================================
.. tree_trials.rst
.. Clock tree cost of release 1.5 and trials to cut it
.. =============================================================================

===============================================
Run tree_trials: a cheaper tree with its window
===============================================

1 Runs
======

Every trial starts from the placed database of run grade_seventh (release 1.5) with
its stamps, so that only the tree stage, the tree repair and the global-route stage
run again, with 4 threads at 7.1429 ns. The baseline is the unchanged flow at 4
threads. Its databases give the same figures as the release's 8-thread build: the
arrival of every clock sink and the estimated power of every clock cell are equal.

A trial is judged after the global-route stage, because the subtree and leaf balance
run again there. The figures come from the sources below.

- The stage logs: the balance lines of both stages, worst setup, hold and TNS at the
  end of the tree repair and of the global route (flow constraints), and the
  global-route overflow.
- Clock arrivals on global-route parasitics at the slow corner in the flow
  constraints, with the worst setup slack of the clock gate enables and the worst
  clock pin slew. The stage balances on these arrivals.
- scripts/clock_report.tcl on the global-route database, in func_a and shift at the
  slow corner. Before detailed routing it has only placement estimates, which put
  even the release's database over its limits (core insertion 3.184 ns, skew
  0.686 ns, outputs 2.416 ns underated), so its figures are compared between trials
  and not with the limits.
- scripts/power_breakdown.tcl in estimate mode on the global-route database, with
  the func_a workload activity of grade_seventh's sign-off run, summed by the class
  of each clock cell. The estimate gives 54.56 mW for the release (sign-off 54.01 mW)
  and 14.93 mW in clock cells.

2 Where the tree grew
=====================

The classes below come from the global-route databases of route_tenth (release 1.3
and 1.4) and grade_seventh, with the power estimate above on both. Tree buffers are
the tree builder's own (clkbuf and its fanout copies), leaf buffers its sink
clusters.

===========================  ==================  ==================  ======================
Class                        route_tenth         grade_seventh       grade_seventh cells
                                                                     by stage (tree, grt)
===========================  ==================  ==================  ======================
tree buffers                 861, 3.71 mW        1,275, 5.90 mW      1,275, 0
  of them buf_16             832                 1,208
leaf buffers                 674, 5.65 mW        420, 5.40 mW        420, 0
  of them buf_8              657                 366
subtree delay buffers        177, 1.41 mW        297, 1.79 mW        112, 185
leaf balance buffers         292, 1.00 mW        1,008, 1.08 mW      447, 561
SRAM clock delay buffers     42, 0.14 mW         37, 0.12 mW         37, 0
output branch, root, delay   none                12, 0.23 mW         12, 0
clock gates and enables      62, 0.14 mW         104, 0.25 mW        104, 0
all clock cells              12.23 mW            14.93 mW
===========================  ==================  ==================  ======================

The step is made by a few subtrees. Their cells and estimated power are listed below
(grade_seventh against route_tenth).

=================================  =========================  ===================================
Subtree                            route_tenth                grade_seventh
=================================  =========================  ===================================
ungated registers and gate feeds   709 cells, 10.23 mW        691 cells, 10.06 mW
sum bank gates and their copies    797 cells, 0.86 mW         1,282 cells, 1.06 mW
sum adder operand gates            none                       289 cells, 1.89 mW
output subtree                     none                       30 cells, 0.66 mW
fit stage gates (g_four)           56 cells, 0.16 mW          116 cells, 0.28 mW
=================================  =========================  ===================================

2.1 Tree buffers
----------------

The tree builder clusters the sinks of a net only above a size that lies between 96
and 164 sinks on this design. Below it, each net gets an H-tree whose last level is
a buf_16 that drives three to seven register clock pins, with an average sink wire
of 120 to 880 um (the tree builder's CTS-0101 lines). In route_tenth the sum banks
were 16 gates of 246, 164 and 82 registers, and the eight large ones were clustered
(400 buf_16 and 254 buf_8 for the 2,296 registers). In grade_seventh the position
copies cut every bank into parts of 82, so 28 nets of 82 took 616 buf_16 and no
cluster. The seven operand gates of the sum adders (59 to 62 registers each, open 36 %
of the cycles) came new with 163 buf_16, 1.62 mW, the largest single step. The
output subtree added 18 buf_16, and the fit stage gates 17. Of the 1,208 buf_16,
about 700 drive only register clock pins.

2.2 Subtree delay and leaf balance
----------------------------------

The tree stage added fewer delay buffers than in route_tenth (112 against 147), but
the global-route stage added 185 against 30, and 561 balance buffers against 244.
Those went into the unclustered subtrees: 174 balance and 55 delay buffers on the
sum bank gates, 88 and 61 on the copies, 114 and 4 on the operand gates and 42 and 0
on the fit stage gates. Their leaf wires are long, and global-route parasitics
likely make them faster than the placement estimates did. That cause was not traced
further.

The latest sink differs between the stages. At the tree stage it is a sum bank part
(2.971 ns, route_tenth 3.011 ns). At global route it is the 49 registers behind
u_regs.u_held on the configuration tree, at 2.824 ns against 2.768 ns for the core
tree's latest, so it set the floor of every core leaf 56 ps higher. The
configuration tree's delay sits in cells at its root (11 buf_2), which global-route
parasitics leave almost as they were, while the core tree's delay sits in wire. Its
latest sink moved 0.10 ns earlier from the tree stage to global route, the core
tree's 0.20 ns. route_tenth had the same pattern (2.840 ns against 2.777 ns).

2.3 Gate copies, output branch and SRAMs
----------------------------------------

The 12 position copies of the sum bank gates, with their 20 enable buffers, took the
latest sink of the tree stage 0.05 ns earlier (run grade_third). With the same
banks, route_tenth built 654 buffers for the sum banks, grade_seventh 616 with the
copies. The copies' subtrees draw 0.48 mW with their gates and the enable buffers
0.03 mW, little because the banks are open 4.5 % of the cycles.

The output branch (six buf_16 over 2,085 um and the buf_16 root) brings the output
registers to 1.92 ns at the tree stage. Five buf_2 then delay them to 2.46 ns, to
the output gap. The branch and root draw 0.21 mW, the delays 0.02 mW.

The SRAM clock pins are never the latest sink (at most 2.843 ns at the tree stage
and 2.608 ns at global route). Their 37 delay buf_2 draw 0.12 mW.

3 Trials
========

Trial A is kept. Its change is in flow/cts.tcl, and section 7.1 of the specification
states the step. Trial A is made on the baseline and B on A. C, C2, C3 and D are
each made on B, and C4 on A. The figures are those of the global-route stage unless
the tree stage is named, and power is the estimate of section 1.

=====  ===========================================  ===============  =========================================
Trial  Change                                       Class            Verdict
=====  ===========================================  ===============  =========================================
A      tree buf_16 that drive only register clock   tree buffers     kept
       pins, at most eight within 200 um, take
       buf_8 (flow/cts.tcl)
B      the global-route stage downsizes tree and    tree, subtree    not kept: the same step cost routed
       delay buffers with a single near load, as    delay buffers    skew and clk_core phase in run
       the tree stage does (flow/route_global.tcl)                   route_eighth, not seen before the
                                                                     detailed route
C      the configuration tree's root delay aims at  latest sink      replaced by C2: the leaf drivers raised
       its latest sink, one subtree step under the                   the core's latest after the delay, and
       core's, instead of its mean                                   the subtree balance delayed the root
                                                                     once more
C2     C, with the delay after the leaf drivers     latest sink      not kept: u_held stayed the latest
                                                                     sink at global route (2.715 ns)
C3     the single-load step leaves a buffer that    latest sink      not kept: 0.16 mW more than B in the
       drives a buf_16 (flow/tical_repair.tcl)                       clock cells, gate enable at -0.016 ns
C4     C3's step with trial A alone, without B      latest sink      not kept: the same power as A, gate
                                                                     enable at +0.007 ns against +0.108 ns
D      no gate copies                               gate copies      copies kept: without them the tree
                                                                     stage's latest sink rose by 0.525 ns
=====  ===========================================  ===============  =========================================

The figures of every trial are listed below. Arrivals are at the slow corner in the
flow constraints, on global-route parasitics unless the tree stage is named. The
clock report rows are those of scripts/clock_report.tcl on placement estimates,
derated, and serve only for comparison.

=======================================  =========  =========  =========  =========  =========  =========  =========
Figure                                   baseline   A          B          C          C2         C3         C4
=======================================  =========  =========  =========  =========  =========  =========  =========
latest sink, tree stage (ns)             2.966      2.916      2.916      2.916      2.916      2.917      2.917
latest sink, global route (ns)           2.824      2.695      2.695      2.710      2.715      2.631      2.631
  held by                                u_held     u_held     u_held     u_held     u_held     u_held     u_held
earliest leaf sink, global route (ns)    2.492      2.359      2.343      2.350      2.350      2.263      2.263
output registers, global route (ns)      2.350 to   2.201 to   2.201 to   2.201 to   2.201 to   2.202 to   2.202 to
                                         2.360      2.210      2.210      2.210      2.210      2.210      2.210
early leaf nets, global route            339        208        208        230        268        202        202
delay buffers added at global route      185        66         66         61         68         25         25
subtree delay buffers                    297        174        174        164        169        133        133
leaf balance buffers                     1,008      563        563        595        627        616        616
tree buffers                             1,275      1,275      1,275      1,275      1,275      1,275      1,275
  of them buf_16                         1,208      592        559        562        561        577        593
tree repair setup, TNS, hold (ns)        -0.15,     -0.02,     -0.02,     -0.02,     -0.02,     -0.02,     -0.02,
                                         -0.38,     -0.02,     -0.02,     -0.02,     -0.02,     -0.02,     -0.02,
                                         +0.09      +0.10      +0.10      +0.10      +0.10      +0.10      +0.10
global route setup, hold (ns)            +0.05,     +0.04,     +0.04,     +0.08,     +0.07,     -0.02,     +0.01,
                                         +0.10      +0.10      +0.09      +0.08      +0.08      +0.09      +0.10
gate enable setup slack (ns)             +0.053     +0.108     +0.094     +0.086     +0.124     -0.016     +0.007
worst clock pin slew (ns)                0.187      0.187      0.187      0.187      0.188      0.187      0.187
clock report core skew (ns)              0.686      0.649      0.652      0.709      0.709      0.694      0.705
clock report outputs, underated (ns)     2.416      2.261      2.261      2.261      2.261      2.261      2.261
clock cells (mW)                         14.93      13.57      13.16      13.17      13.02      13.32      13.59
all cells (mW)                           54.56      52.84      52.42      52.44      52.27      52.58      52.85
global-route overflow                    0          0          0          0          0          0          0
=======================================  =========  =========  =========  =========  =========  =========  =========

The power of the clock classes in trials A and B is listed below (cells and mW). A
balance buffer that takes all the registers of a leaf also takes the power of their
clock net from the leaf buffer, so the classes shift against each other, and the sum
is the figure that judges a trial.

========================  ==============  ==============  ==============
Class                     baseline        A               B
========================  ==============  ==============  ==============
tree buffers              1,275, 5.898    1,275, 5.027    1,275, 4.716
leaf buffers              420, 5.398      420, 5.830      420, 5.748
subtree delay buffers     297, 1.786      174, 1.401      174, 1.377
leaf balance buffers      1,008, 1.083    563, 0.556      563, 0.556
SRAM clock delay          37, 0.124       35, 0.117       35, 0.117
output branch and delay   12, 0.226       11, 0.223       11, 0.223
clock gates and enables   104, 0.252      104, 0.257      104, 0.255
trunks and other roots    13, 0.164       13, 0.163       13, 0.163
all clock cells           14.933          13.573          13.156
hold delay cells          1,948, 0.691    1,785, 0.331    1,785, 0.331
========================  ==============  ==============  ==============

Trial D, the gate copies left out, was stopped in its tree stage: its latest sink
came to 3.440 ns against 2.915 ns in the same stage of trial A (208 subtree delay
buffers against 108), which the tree cannot keep within its 3.0 ns insertion.

4 Causes and fixes
==================

Trial A (leaf drivers). The tree stage now swaps every tree buf_16 that drives only
register clock pins, at most eight, with the driver and its loads inside 200 um, for
a buf_8, right after the fanout split and before any balance. The reach is that of
the tree builder's own buf_8 clusters on this layout, none of which spans 200 um. On
grade_seventh's placement 656 buffers were swapped. The latest sink of the tree
stage fell from 2.966 to 2.916 ns, as a buf_8 puts less load on the buffer above it.
At global route the latest sink fell from 2.824 to 2.695 ns, the stage added 66
delay buffers instead of 185, and the subtree delay and balance buffers together
came down from 1,305 to 737. The output registers came 0.15 ns earlier (2.201 to
2.210 ns), within the output gap. The tree repair ended at -0.02 ns (TNS -0.02 ns)
against -0.15 ns (TNS -0.38 ns), and the hold repairs put in 163 fewer hold cells.
The estimate fell by 1.36 mW in the clock cells and 1.73 mW in all. The worst clock
pin slew stays on the configuration switch's own registers (0.187 ns at the slow
corner, limit 0.200 ns in the flow). Clock pins above 0.12 ns fell from 566 to 229,
while four register clock pins of u_capture.odd_sample lie between 0.180 and
0.182 ns (none in the baseline).

.. code-block:: text

   baseline  subtree: 185 delay buffers
             balance: round 0, sinks from 2.386 to 2.824 ns, 339 leaf nets before 2.524 ns
   trial A   subtree: 66 delay buffers
             balance: round 0, sinks from 2.270 to 2.695 ns, 208 leaf nets before 2.395 ns

Trial B (downsize at global route). The tree stage gives a buffer that drives a
single near buffer the small cell, but the global-route stage did not, and its
subtree delays leave a tree buffer or an earlier delay buffer with a single near
load each time. The stage now calls the same step after its last repair, next to the
clock pin slew step, where a swapped cell cannot upset repair_design. It swapped 109
buffers, and the estimate fell by a further 0.42 mW in the clock cells. The swaps
came after the balance, so the earliest sink moved 16 ps earlier (2.343 ns) and hold
at the end of the stage read +0.09 ns against the repair's 0.10 ns margin. Run
route_eighth ran the same step at the same point. There it changed 78 buffers after
the last balance, the routed core skew rose to 0.579 ns, and the buf_2 on the gated
trees shortened the high phase behind them (specification, section 7.1, step 11).
Both show only after the detailed route, which no trial reached, and the clk_core
phase is already an open item, so B is not kept.

Trial C and C2 (configuration tree). The configuration tree's root delay was aimed
at its latest sink, one subtree step under the core tree's latest, instead of at its
mean arrival. In C the leaf drivers of trial A, placed after the delay, raised the
core's latest, and the subtree balance delayed the configuration root once more. In
C2, with the delay after the leaf drivers, the stage left the configuration tree at
2.729 ns against 2.915 ns, yet at global route u_held was again the latest sink
(2.715 ns). The tree stage's downsize swaps the configuration tree's first tree
buffer, a buf_16 that drives one buf_16, for a buf_2 after the delay is set, and
that stage alone takes 0.207 ns at global route, where the trunk's buf_16 stages
take 0.12 to 0.13 ns each. C2 drew 0.14 mW less in the clock cells than B, with 64
more balance buffers and a later latest sink. The aim of the change was not met, so
neither C nor C2 is kept.

Trial C3 (no downsize in front of a buf_16). The single-load step, at both stages,
now leaves a buffer whose load is a buf_16, which a buf_2 drives in about twice the
time of a buf_16 (section 2.2 and trial C2). It was run outside make, because the
step lives in flow/tical_repair.tcl, which is part of the placement stamp. At global
route the latest sink came to 2.631 ns, 64 ps earlier than in B, and the stage added
25 delay buffers instead of 66. u_held still held the latest sink, now 2.631 ns
against the core tree's 2.571 ns. The buffers that stay buf_16 cost more than the
delay buffers saved: the clock cells drew 13.32 mW, 0.16 mW more than B, and the
stage ended with setup at -0.02 ns and a gate enable (u_regs.g_lane[3].u_delay) at
-0.016 ns. It is not kept.

Trial C4 ran C3's step on trial A alone, without the downsize at global route, also
outside make. The latest sink at global route fell from 2.695 to 2.631 ns as in C3,
and the stage added 25 delay buffers instead of 66, but 53 more balance buffers. The
clock cells drew 13.59 mW against 13.57 mW in A, and the worst gate enable came to
+0.007 ns against +0.108 ns, so it is not kept either.

Trial D (gate copies). Without the 12 copies of the sum bank gates, the tree stage's
latest sink rose by 0.525 ns to 3.440 ns, with 208 subtree delay buffers against
108, so the copies save half a nanosecond of insertion on this layout and are kept.
The trial was stopped in its tree stage. The copies' subtrees draw 0.44 mW in
trial A.

The output branch was weighed from the baseline alone. It brings the output
registers 0.47 ns ahead of the output gap, which five buf_2 then take back, and the
branch and root draw 0.21 mW. A branch of buf_8 could take part of that delay
itself, for less than 0.1 mW, and it was not tried.

5 Not checked
=============

No trial was detail-routed, extracted or signed off. The limits of the tree
(insertion 3.0 ns, skew 0.6 ns, output registers 2.24 ns before derate, clock pin
slew 150 ps at the typical corner) were therefore not judged on extracted
parasitics. The clock report ran in func_a and shift at the slow corner only, on
placement estimates, which fail the release's own database, so only its changes
between trials were read. func_b and the typical and fast corners were not run.

The clock pin slew was read at the slow corner on global-route parasitics, against
the flow's 0.200 ns, and not at the typical corner, where the release has 145.0 ps
of its 150 ps.

The power figures are estimates on global-route databases, with grade_seventh's
workload activity and the activity that the timer propagates where names differ. No
workload was run on a trial layout.

The gating check read is the worst setup slack at the clock gate enables in the flow
constraints. Their hold side is covered only by the worst hold of the stage.

The clk_core phase (make clock-phase) was not run. Trial A puts buf_8 where buf_16
stood, which delay rise and fall alike within a few picoseconds (section 7.1 of the
specification), but the phase at the registers behind them was not measured.

Trials C3 and C4 ran outside make from a copy of the flow files, on the same placed
database. Trial D was stopped in its tree stage, and the output branch of buf_8 was
not tried. No trial ran on a netlist with more clock gates in the fit engine. The
kept change finds its cells by role and by the tree builder's names (clkbuf,
clk_clone), not by instance, but its figures hold for grade_seventh's netlist alone.
