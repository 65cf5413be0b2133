.. =============================================================================
.. power_runs.rst
.. Runs power_first to power_fifth, the clock network's power
.. =============================================================================

=========================================================
Runs power_first to power_fifth: clock-network power
=========================================================

1 Runs
======

Release 1.5 (run grade_seventh) drew 54.01 mW on the func_a workload at 125 MHz and
53.29 mW in func_b, against 50.82 mW and 48.74 mW for release 1.6 (specification,
section 11). The breakdown of grade_seventh (power_grade_seventh.rst and
power_grade_seventh_func_b.rst) lists every ungated register group with the share of
cycles that its load condition is low. It ranked the fit engine's multiplier stages,
factor registers, sum lane and turn copies and sum read registers first, 3.56 mW of
clock pin power on func_a, and found the tree buffers 2.14 mW over route_tenth
(tree_trials.rst, section 2, traces where they grew).

Each trial below names the class that it targets and the figure that judged it. A
gate is judged by the sign-off power of the routed layout, a tree change by the
breakdown's estimate mode after the global-route balance, with the activity of the
power_first layout's workload run, which names every new register and gate (the
gap_trials and gate_removal with that of power_third, on func_a and on func_b). Every
run used 8 threads but leaf_copies, which used 4, the gap_trials, which used 7 each
side by side, and gate_removal, which used 6.

============  ===============================  =======================  ==========================================
Run           Change                           Class targeted           Figure
============  ===============================  =======================  ==========================================
power_first   25 clock gates on the fit        register clock pins      sign-off power 53.42 mW at 125 MHz
              engine's groups (ae4d17f),                                (-0.59 mW): register clock pins -1.99,
              each enable registered beside                             leaf buffers -1.53, tree buffers +2.76,
              its gate; routed repair sizes                             leaf balance +0.50 mW
              weak drivers (42ccef5)
tree_trials   tree buf_16 that drive only      tree buffers             estimate 54.56 to 52.84 mW on
A             register clock pins become                                grade_seventh's placement
              buf_8 (0d61654)
power_second  power_first and tree A, from     tree buffers             estimate 53.81 to 52.49 mW at global
              power_first's placement                                   route (-1.33 mW); stopped in detailed
                                                                        routing for power_third
leaf_copies   power_second, and the gates      tree buffers behind      estimate 52.54 mW at global route
              that open in a third to half     gates                    (+0.05 mW against power_second): the
              of the cycles copied down to                              copies' own power takes what their
              groups of 16 registers                                    subtrees give back; not kept
power_third   power_second and the scan exit   (function)               see section 3
              clear (604ee92), fresh clone,
              empty build folder
gap_trials    power_third's placement, output  core skew; tree          estimate -0.36 mW on func_a and -0.15 mW
A and B       gap 0.40 ns, clustering          buffers                  on func_b (A), +0.13 and +0.13 mW (B)
              diameter 100 um (A) or 80 um                              against power_third's global route;
              (B) against 60 um                                         outputs 0.333 and 0.401 ns ahead of the
                                                                        latest sink; diameter not kept
gate_removal  6ab31f3: 20 of the 25 gates      tree buffers behind      clock cells' estimate -2.08 mW on func_b
              taken out, output gap 0.45 ns    gates; core skew         at global route; latest sink 2.620 ns
              in buf_2 steps; synthesis to                              (2.755), outputs 0.339 ns ahead
              global route at 6 threads
power_fourth  6ab31f3, fresh clone, empty      (all above)              see section 4
              build folder
power_fifth   48cef34: subtree delay ahead     core skew                see section 5
              of its root buffer; fresh
              clone, empty build folder
============  ===============================  =======================  ==========================================

2 Gates on the fit engine (power_first)
=======================================

The RTL of ae4d17f puts the fit multipliers' sum, carry and product rows, the factor
registers, the sum adders' lane and turn copies and the sum read registers behind 25
new gates, each enable registered a cycle ahead beside its gate (specification,
section 4.5). A fresh clone built it at 8 threads from an empty build folder. At the
tree repair (4_2_repair.odb, placement parasitics, 7.1429 ns) the gating checks of
the new gates read at least +5.3 ns of setup and +0.276 ns of hold, and the worst of
all 109 gates was an existing register-port gate at +0.508 ns. The flow's last figures
after the second routed repair round were +0.127 ns of setup and +0.077 ns of hold at
the grade. The routed repair sized no weak driver, since no path was left under its
0.08 ns margin.

The sign-off run of level tical gave 53.42 mW, 0.59 mW under release 1.5, and that of
tical_g560 59.58 mW at 140 MHz (60.47 mW), with +0.127 ns of setup at 7.1429 ns. The
breakdown of the layout against grade_seventh shows where the saving went. Each new
gate carries its own subtree, which the tree builder ends in buf_16 and which runs
whenever the gate is open, about half of the cycles for the multipliers.

==========================  =========  =========
Class                       mW         Change
==========================  =========  =========
register clock pins         9.991      -1.990
clock leaf buffers          3.820      -1.526
clock tree buffers          8.595      +2.762
clock leaf balance buffers  1.568      +0.501
subtree delay buffers       1.373      -0.436
clock gates                 0.340      +0.118
all                         53.420     -0.587
==========================  =========  =========

The same sign-off run failed gatesim in one item: the locked bench's shift run on the
final netlist got no acknowledge for its THETA0 write after the shift. The shift had
left u_regs.port_state with both DONE and TABLE set and a random request pending, and
the port waited for a table access that was never issued. Release 1.5's netlist
passed only because its chain order left those flops at their reset values. Commit
604ee92 clears the port's handshake, the command strobes and the fit engine's sample
valids at the first capture edge after a shift, found by two flops that stay out of
the chains. A copy of the failing netlist with these flops cleared by hand passed the
shift run from seed1 and from all ones.

3 Candidate layout (power_third)
================================

A fresh clone of 604ee92 with an empty build folder ran `make finish sdf THREADS=8`
from 21:10 to 22:41. The scan stage left 17 flops out of the chains (the 15 clock
control flops and the two that find a scan exit) and stitched 6,706 registers into
seven core chains of 940 or 941 and one configuration chain of 121. At the tree repair
the 25 new gates read at least +4.805 ns of setup and +0.344 ns of hold on their
enables (the worst gate, a register-port gate, +0.199 ns), and the stage ended at
-0.08 ns of setup. Global route left no overflow, with the latest sink at 2.755 ns
and the output registers at 2.298 to 2.307 ns. Detailed routing left 0 violations.
The first routed repair round took slow setup from -0.340 to +0.031 ns on extracted
parasitics and fast hold from +0.042 to +0.062 ns, and the second round ended at
+0.054 ns and +0.076 ns. No weak driver was left under the margin for the new sizing
step.

A second pull of the same clone to f2087ad (documents only, so no stage ran again) ran
`make signoff THREADS=8` with --record on both sign-off runs, and make power-func-b.
The figures are given below against release 1.5 (run grade_seventh).

=====================================  ================  ================
Figure                                 power_third       grade_seventh
=====================================  ================  ================
tical sign-off                         PASS, 29 passed   PASS, 29 passed
tical_g560 sign-off                    PASS, 29 passed   PASS, 29 passed
func_a slow setup at 8.0 ns            +0.911 ns         +0.871 ns
func_a slow setup at 7.1429 ns         +0.054 ns         +0.014 ns
hold, worst mode and corner            +0.034 ns         +0.065 ns
func_a workload power, 125 MHz         52.11 mW          54.01 mW
func_a workload power, 140 MHz         58.18 mW          60.47 mW
func_b power, make power-func-b        53.83 mW          53.29 mW
static IR drop, 125 MHz                0.087%            0.103%
clock pin slew (typical)               98.4 ps           145.0 ps
cell area                              945,408 um2       955,273 um2
wire length                            2.997 m           2.954 m
core skew over every sink (slow)       0.623 ns          0.498 ns
=====================================  ================  ================

Of the own checks in make signoff, check-floorplan, port-registers at both periods,
reset-sim and scan-sim passed. clock-report failed at both periods on the core skew,
0.623 ns over 0.6 ns from u_correct.cor_data[24] (1.970 ns) to u_fit.phase[31] (2.807
ns), and clock-phase failed as listed for the clock-switch phase (3.889 ns at the
registers at 8.0 ns, 3.461 ns against 3.571 ns at the grade). The global-route balance
had left the output registers 0.457 ns ahead of the latest other sink (2.307 against
2.755 ns, within its 0.56 ns gap). On the extracted wires they arrive 0.11 ns earlier,
at 2.197 ns at the latest, and the latest other sink 0.05 ns later. Their budget holds
(2.092 ns underated against 2.24 ns), so a smaller gap at global route or a delay at
the output subtree's root would bring the skew within 0.6 ns; neither was run. make
switch-sim passed at zero delay, with every register clock pin clocked (5,740 of 6,587
within a switch window), and failed as listed with SDF: 3.970 ns at the switch output,
3.911 ns at the registers and 3.952 ns at the SRAMs (slow), 3.988, 3.969 and 3.972 ns
(fast).

The func_a power fell 1.90 mW, 2.12 mW of it in the clock network: register clock
pins -1.94 mW, leaf buffers -1.41 mW, subtree delay buffers -0.42 mW, tree buffers
+1.39 mW, leaf balance buffers +0.10 mW and gates +0.12 mW (power_power_third.rst).
In func_b the layout draws 0.54 mW more than grade_seventh: the clock network +0.38 mW
(tree buffers +1.83 mW, leaf buffers -1.13 mW, register clock pins -0.49 mW), because
the fit engine samples without pause in that window and the new gates stay open
(power_power_third_func_b.rst). The layout is therefore not released. It misses the
skew limit of the project's clock report, and it draws more than release 1.5 in func_b.

4 Gates taken out again (power_fourth)
======================================

On power_third the per-instance power of make power-breakdown was summed over each
new gate's subtree (its tree, leaf and balance buffers). The 20 gates of the multiplier
rows and products, the factor registers, the sum turn copies and the held sum carry
319 subtree buffers that drew 2.49 mW on func_b and 1.69 mW on func_a, and their gate
cells 0.11 and 0.09 mW, against 1.22 and 1.83 mW that the gating took off the clock
pins of their 594 registers. In the func_b window the multiplier, factor and held sum
gates stood open in every cycle and the turn gates in two of three. The sum lane gates and the read copy gate save more than their subtrees cost
on both workloads and stay. Commit 6ab31f3 takes the 20 gates and their enable
registers out (specification, section 4.5) and closes the output gap at the balances
to 0.45 ns in buf_2 steps, after the gap_trials (section 1) had shown a delay cell
step of 0.70 ns overshooting a 0.40 ns gap by 0.13 ns. The locked bench passes on the
RTL (18 of 18 items).

The same flow from synthesis to global route at 6 threads (gate_removal) ended with
the latest sink at 2.620 ns (power_third 2.755 ns), 142 subtree delay buffers against
227, and the clock cells' estimate 2.08 mW lower on func_b; on func_a the estimate
cannot show the registers that leave their gates, whose pins keep the gated activity.

A fresh clone of 6ab31f3 with an empty build folder ran `make signoff THREADS=8` with
--record on both sign-off runs, from 00:59 to 03:46, and make power-func-b after it.
Global route left no overflow and detailed routing 0 violations. The first routed
repair round took slow setup from -0.535 to +0.117 ns at the grade, and the second
round made timing worse and was discarded.

=====================================  ================  ================
Figure                                 power_fourth      power_third
=====================================  ================  ================
tical sign-off                         PASS, 29 passed   PASS, 29 passed
tical_g560 sign-off                    PASS, 29 passed   PASS, 29 passed
func_a slow setup at 8.0 ns            +1.095 ns         +0.911 ns
func_a slow setup at 7.1429 ns         +0.238 ns         +0.054 ns
hold, worst mode and corner            +0.071 ns         +0.034 ns
func_a workload power, 125 MHz         52.54 mW          52.11 mW
func_a workload power, 140 MHz         58.83 mW          58.18 mW
func_b power, make power-func-b        51.84 mW          53.83 mW
static IR drop, 125 MHz                0.125%            0.087%
clock pin slew (typical)               107.8 ps          98.4 ps
cell area                              934,004 um2       945,408 um2
wire length                            2.877 m           2.997 m
core skew over every sink (slow)       0.719 ns          0.623 ns
=====================================  ================  ================

Of the own checks, check-floorplan, port-registers at both periods, reset-sim and
scan-sim passed; clock-phase and switch-sim failed as listed (SDF: 3.970 ns at the
switch output, 3.926 ns at the registers and 3.945 ns at the SRAMs slow, 3.987, 3.964
and 3.963 ns fast; zero delay passed). clock-report failed at both periods on 0.719 ns
of core skew, from u_correct.cor_data[24] (1.969 ns) to u_correct.slope[38] (2.902 ns).
The outputs came where the gap put them (2.089 ns underated, 0.1 ns earlier than at
global route), but 35 registers below one subtree root arrived 0.28 ns after the
global-route balance's latest sink (2.620 ns). Probes in the global-route stage on the
same database read u_correct.slope[38] at 2.526 ns after the balance and at 2.879 ns
once the router's incremental mode had ended and the parasitics were estimated again.
The subtree balance had delayed that subtree with a buf_8 put in place of its root
buf_16's drive: the new buffer took over the root's net, 0.37 pF of wire to six leaf
buffers, and the balance read that net before the router had it again. The layout was
not released.

Commit 48cef34 delays a net that a buffer drives ahead of that buffer, which keeps
driving its wire (a gate's net still takes the buffer behind the gate, so that the
gating checks keep their clock), and global route reports the outputs and the latest
sink again on the final routes. On power_fourth's database after the tree repair, the
global-route stage then ended with the latest sink at 2.621 ns on the final routes
(32 delay buffers against 22).

5 Subtree delay ahead of the root (power_fifth)
===============================================

A fresh clone of 48cef34 beside the locked files, with an empty build folder, ran
`make signoff THREADS=8` with --record on both sign-off runs from 03:07; the flow ended
at 05:13 (1 h 6 min of it beside power_fourth's sign-off and a CI run). The scan stage
stitched 6,685 registers into seven core chains of 937 or 938 and one configuration
chain of 121, with 17 flops out of the chains. The tree stage delayed 141 subtrees
(power_fourth 120), and the tree repair ended at -0.02 ns of setup and +0.10 ns of
hold. Global route left no overflow; its balance put 35 subtree delay buffers, the
latest sink at 2.635 ns and the outputs at 2.281 to 2.290 ns, and on the final routes
the stage read the same (2.635 ns, 0.354 ns after the earliest output). Detailed
routing left 0 violations. The first routed repair round took slow setup from -0.597
to +0.122 ns at the grade and fast hold from +0.035 to +0.056 ns, and the second round
was kept at +0.136 and +0.054 ns.

make clock-report and make clock-report-125 passed: core skew 0.476 ns over every sink
(slow, 0.476 ns across both trees in shift), insertion 2.652 ns, the output registers
at 2.092 ns underated against 2.24 ns, the configuration tree 0.226 ns of skew. A
preview of the same report on the first repair round's database and parasitics had
read 0.477 ns. check-floorplan and port-registers at both periods passed, and
clock-phase failed at both periods as listed.

The tical sign-off run gave SIGNOFF PASS, 29 passed (lock among them), at 05:50:
func_a slow setup +1.093 ns at 8.0 ns, hold +0.040 ns, 52.35 mW on the func_a workload
at 125 MHz, static IR drop 0.099%, clock pin slew 102.2 ps, cell area 932,092 um2 and
wire length 2.886 m. make power-func-b (2 threads, beside the sign-off) gave 51.59 mW.
reset-sim passed. The first scan-sim was killed by its own 900 s time-out while the
machine ran the sign-off, the clock checks, the switch simulation and make
power-func-b side by side (load about 15 on 15 cores), so it counts as failed. Started
again at 05:37 beside the sign-off only, make scan-sim passed at 05:52: all eight
chains shifted with the lengths of the order file (seven core chains of 937 or 938,
the configuration chain of 121), and all 6,685 registers held the bits of their
places. The tical_g560 sign-off run, switch-sim, make handoff and the release runs
had not ended when these records were written, so the layout is not released yet.
