.. =============================================================================
.. grade_runs.rst
.. Runs toward the 140 MHz grade after the trial
.. =============================================================================

==================================================
Runs grade_second to grade_fifth: the 140 MHz grade
==================================================

1 Runs
======

Each run below started from the commit named, with 8 threads, and was judged at the
tree repair (placement parasitics, propagated clocks, func_a slow) and at the first
global route. Slack is in ns at 7.1429 ns. The output registers' arrival and the
latest other core sink are those that the tree stage's output balance printed.

=============  ========  =============================================  ==============  ===========  ===================================
Run            Commit    Change                                         Outputs and     Tree repair  Global route
                                                                        latest other
                                                                        sink (ns)
=============  ========  =============================================  ==============  ===========  ===================================
grade_second   8843a6a   output registers at their ports on their own    2.610-2.733,     -1.457       stopped: EST-0104 in repair_design
                         subtree, rate copy for the switch               3.105
grade_third    d14b9c8   the correction path retimed, gate copies,       2.337-2.359,     -0.708       overflow 3 (GRT-0116)
                         cells between output register and port moved    2.829
grade_fourth   c737199   the fit engine's stages, ABC target at the      2.656-2.675,     -0.355       not cleared after 100 rounds and
                         period less 1.1 ns, gate enable buffers         3.113                         six clock nets without their rule
density trial  (local)   density 0.58, Metal3 0.45, output gap 0.56      2.358-2.377,     +0.01        overflow 1,640 after ten rounds
                                                                         2.914
grade_fifth    5bf7e13   fit band 520 um, Metal3 0.45, output gap 0.56   2.455-2.490,     -0.177       not reached: hold repair stalled
                                                                         2.954
=============  ========  =============================================  ==============  ===========  ===================================

2 Causes and fixes
==================

- grade_second. The register behind cor_ovr[0] stood at its port, but the inverter
  that cor_ovr shares with the overrange flags stayed 1 mm west, and its wire made
  the scan_en gate's slew 1.06 ns (cor_ovr[0] -1.457 ns). Global placement now moves
  every cell between an output register and its port. The global-route stage
  stopped in repair_design with ``[ERROR EST-0104] inconsistent parasitics state``.
  Three trials on the run's tree-repair database isolated the clock slew step: with
  the output balance and no slew step, repair_design passed; with the slew step, which
  swapped the buf_8 that drives u_capture.u_record_3_0's clock pin (0.206 ns) for a
  buf_16, it stopped, also after the incremental route was closed and opened again.
  The slew step now runs after the last repair of the stage.
- grade_third. The first sum bank gate of each lane drove 246 registers three levels
  deep; split over three gates, the tree stage's latest sink fell by 0.05 ns. The
  copies' common enable driver, a nand2b_1, then reached three gates with a 2.28 ns
  slew, which the setup repair left on the gating checks (-0.708 ns); each gate now
  takes the enable through a buf_4 beside the driver. One net overflowed a gcell at
  the edge of the record row's centre gap.
- grade_fourth. With the fit engine's stages the tree repair met every register path;
  the east outputs missed by up to 0.355 ns with the output subtree at 2.66 ns, half a
  nanosecond before a latest sink of 3.11 ns. The first global route did not clear its
  overflow in 100 rounds and had taken the routing rule off six clock nets after 45
  minutes, when it was stopped.
- density trial. A ten-round global route of its tree-repair database gave the map:
  1,640 overflow, 619 on Metal2 and 969 on Metal4, all over record row M between
  y = 400 and 600 um. 329 of the fit engine's registers lay south of row M (99 in the
  trial), most of them sum bank words, the NCO phase and dither, so their wires
  crossed the row. The fit band grows to 520 um (specification, section 6.2).

- grade_fifth. With the fit band at 520 um, 67 of the fit engine's registers lay
  south of row M. The setup repair of the tree stage ended at -0.177 ns on a gating
  check of the register block. Its hold repair found 7,545 endpoints (-2.561 ns,
  TNS -1,944 ns), most of them scan enable pins, whose scan_en the flow constraints
  timed from a 0.0 ns minimum input delay against 2.9 ns of tree; it was still at its
  first round after 25 minutes and was stopped. scan_en, which every sign-off mode
  holds constant, now gets no hold repair in the flow.

3 Run grade_sixth
================

grade_sixth ran the flow of commit 3a89e60 (grade_fifth with no hold repair on
scan_en) from the floorplan, in a second clone of the repository with its own build
folder, 8 threads. Its stages are listed below.

=====================  ===================================================================
Stage                  Result
=====================  ===================================================================
placement              setup +0.15 ns, hold +0.10 ns (ideal clocks, flow constraints)
tree                   latest other sink 2.954 ns, output registers 2.455 to 2.490 ns
tree repair            setup -0.18 ns (TNS -0.89 ns), hold +0.09 ns; in func_a only
                       cor_valid -0.141 ns and cor_ovr -0.111 ns miss
global route           17 extra rounds, overflow 0; after the balance the latest other
                       sink is 2.824 ns and the output registers 2.359 to 2.369 ns;
                       setup +0.01 ns, hold +0.10 ns at the end of the stage
detailed route         0 violations
routed repair          slow setup -0.534 ns before and +0.119 ns after on extracted
                       parasitics, fast hold +0.004 and +0.073 ns; 54 cells added, 125
                       nets routed again, 0 DRC and antenna violations. Hold under the
                       stage's 0.08 ns margin started the second round.
=====================  ===================================================================

The routed layout is pictured in grade_sixth_routed.png. The final database, after a
second round of the routed repair (slow setup +0.049 ns
and fast hold +0.076 ns on the flow's constraints), was signed off at both levels with
6 threads each, side by side.

========================================  ======================  ======================
Figure                                    tical_g560 (7.1429 ns)  tical (8.0 ns)
========================================  ======================  ======================
verdict                                   29 passed, failed:      29 passed, failed:
                                          record                  record
setup, func_a slow                        +0.141 ns               +0.998 ns
hold, worst mode and corner               +0.040 ns (shift fast)  +0.040 ns (shift fast)
setup, func_b slow                        +2.050 ns               +2.050 ns
power, func_a workload                    60.67 mW at 140 MHz     54.17 mW at 125 MHz
static IR drop                            0.12 %                  0.10 %
mean clock arrival, func_a slow           2.449 ns                2.449 ns
largest port register departure           0.319 ns                0.319 ns
clock pin slew (typical)                  125.4 ps                125.4 ps
========================================  ======================  ======================

The record check of tical_g560 failed because runs/signoff.csv had no row of that
level yet. `signoff run signoff/tical_g560.toml --record -j 8` on the same layout then
gave SIGNOFF PASS, 29 passed, not applicable: frozen, rebuilt, levels, faults, record,
in 32 min beside the own checks, and wrote the level's rows into runs/signoff.csv.
The record check of tical failed that of tical because its figures moved from release 1.3's row beyond
their tolerance (cell area 954,910 against 908,620 um2, power 54.17 against 50.83 mW,
setup +0.998 against +0.046 ns, wire length 2.955 against 2.810 m, synthesized cells
91,036 against 88,813, timed endpoints 61,041 against 55,909). Every other check
passed at both levels: slack 60 of 60 items, gatesim 24 of 24, equiv, crossings,
electrical, power, ir, drc, lvs, antenna, routing, mutants, coverage and goals.

At 125 MHz the func_a workload draws 54.17 mW, within the 55.85 mW target but
3.35 mW over release 1.4's 50.82 mW. make power-breakdown on this layout against
route_tenth (power_grade_sixth.rst) gives the step by class: the clock network
+3.46 mW (clock tree buffers +2.05 mW with 1,277 cells against 863, register clock
pins +0.96 mW with 6,695 registers against 6,131, subtree delay buffers +0.49 mW, leaf
balance buffers +0.21 mW), the registers' data side +0.75 mW, and back 0.55 mW in the
combinational logic and 0.58 mW in the repair buffers.

Later, `signoff run signoff/tical.toml --record -j 6` on the same layout gave 29
passed and failed only the record item, whose pending row (tical:record) then held no
miss; it wrote tical's rows into runs/signoff.csv, and the row went.

The own checks on this layout gave the results below.

======================================  ======================================================
Check                                   Result
======================================  ======================================================
check-floorplan                         pass (fit band 520 um)
clock-report, clock-report-125          pass after the report stopped looking for output
                                        registers in shift; func_a slow: core insertion
                                        2.020 to 2.759 ns, skew 0.520 ns; output registers
                                        2.020 (early) to 2.252 ns (late, cor_valid), read
                                        then as 12 ps over the plan's 2.24 ns. The budget
                                        holds the insertion before the late derate, which
                                        its derivation applies: 2.144 ns, within (make
                                        clock-report-fault, clean routed run)
port-registers, port-registers-125      pass
clock-phase, clock-phase-125            fail as listed (signoff/pending, clock_phase)
reset-sim                               pass
scan-sim                                pass, 7 core chains of 937 registers and one
                                        configuration chain of 121, order checked
switch-sim                              fail as listed (signoff/pending, switch_phase):
                                        zero delay passes, 100 switches each way; with SDF
                                        the shortest phase is 3.970 ns at the switch
                                        output (low), 3.924 ns at the registers (high) and
                                        3.934 ns at the SRAMs (low) at the slow corner,
                                        3.988, 3.967 and 3.970 ns at the fast corner
======================================  ======================================================

4 Run grade_seventh, release 1.5
================================

grade_seventh is the build of release 1.5 from a fresh clone with an empty build
folder, at 8 threads. The clone of c203d4b ran synthesis to global route, and its
global placement put 79 of the cells that the flow moves beside the cor_* ports
apart from grade_sixth's, the rest of the placement being equal: the flow placed them
in the order of their database handles, whose text holds a memory address. The
run was stopped in the routed repair; commit 89aec37 orders them by name, and the
clone, pulled to it, ran again from global placement (its earlier stages' inputs are
unchanged, so their stamps held). A second build of 89aec37 beside it, in the
development clone, gave equal databases from global placement through global route.

=====================  ===================================================================
Stage                  Result
=====================  ===================================================================
tree                   latest sink 2.971 ns after the SRAM rounds; output branch of six
                       buffers, 2,085 um from the first trunk stage
tree repair            setup -0.15 ns, hold +0.09 ns at the end of the stage
global route           overflow 0; after the balance the latest other sink is 2.824 ns
                       and the output registers 2.350 to 2.360 ns
detailed route         0 violations
routed repair          first round: slow setup -0.791 ns before and +0.002 ns after on
                       extracted parasitics, fast hold +0.003 and +0.070 ns; 53 cells
                       added, 10 resized, 133 nets routed again. Second round: slow
                       setup +0.014 ns, fast hold +0.077 ns; 12 added, 5 resized,
                       40 nets. 0 DRC and antenna violations after each.
=====================  ===================================================================

The flow from global placement to the SDF took 1 h 42 min (14:37 to 16:19). The
layout is pictured in grade_seventh_routed.png. A second clone of c314acd beside the
locked files, on the same build folder, ran `make signoff THREADS=8` with --record
given to both sign-off runs (16:20 to 17:17, no stage ran again). Both levels gave
SIGNOFF PASS, 29 passed, not applicable: frozen, rebuilt, levels, faults, record, and
wrote their rows into runs/signoff.csv. The figures of every mode and corner are in
exit_criteria_grade_seventh.rst and exit_criteria_grade_seventh_g560.rst.

========================================  ======================  ======================
Figure                                    tical_g560 (7.1429 ns)  tical (8.0 ns)
========================================  ======================  ======================
setup, func_a slow                        +0.014 ns               +0.871 ns
east output setup, func_a slow            +0.174 ns (cor_valid)   +1.031 ns
hold, worst mode and corner               +0.065 ns (shift fast)  +0.065 ns (shift fast)
setup, func_b slow                        +2.081 ns               +2.081 ns
power, func_a workload                    60.47 mW at 140 MHz     54.01 mW at 125 MHz
static IR drop                            0.120 %                 0.103 %
clock pin slew                            145.0 ps                145.0 ps
mutants, all and control set              28 of 30, 17 of 20      27 of 30, 17 of 20
========================================  ======================  ======================

The worst path at the grade runs from u_fit.lane_4[0] through a buf_1 with eight
loads (0.69 ns) to u_fit.g_four.centered_7[15], a fit engine path; grade_sixth had
+0.141 ns there. make power-func-b gave 53.29 mW in func_b on the rate B sweep.

The own checks ran beside the sign-off runs. check-floorplan, clock-report,
clock-phase at both periods, reset-sim, scan-sim and switch-sim ran as the release
commit had them. Three failed for faults of the checks, not of the layout: four
checks extracted the typical parasitics at once and raced on one file
(clock-report-125 failed on the missing file; the file that the others read equals a
fresh extraction but for its date line), and port-registers read an antenna diode on
an input's net as a register. Commit 989799e makes the parasitics before the checks
and skips cells without an output; clock-report-125, port-registers and
port-registers-125 then passed on the same layout.

======================================  ======================================================
Check                                   Result
======================================  ======================================================
check-floorplan                         pass
clock-report, clock-report-125          pass; func_a slow: core insertion 2.019 to 2.735 ns,
                                        skew 0.498 ns (0.535 ns across both trees in shift),
                                        configuration tree 2.245 to 2.745 ns; output
                                        registers 2.147 ns underated (2.254 ns late), within
                                        2.24 ns, other core sinks 2.183 to 2.735 ns
port-registers, port-registers-125      pass at 989799e (see above)
clock-phase, clock-phase-125            fail as listed (signoff/pending, clock_phase)
reset-sim                               pass
scan-sim                                pass, 7 core chains of 937 registers and one
                                        configuration chain of 121, order checked
switch-sim                              fail as listed (signoff/pending, switch_phase):
                                        zero delay passes, 100 switches each way, output
                                        correct 15 cycles after the switch end; with SDF
                                        3.970, 3.920 and 3.938 ns (slow), 3.988, 3.965 and
                                        3.971 ns (fast) at the switch output, registers
                                        and SRAMs
======================================  ======================================================

5 Not checked
=============

None of the runs of section 1 was detailed-routed or signed off. The density trial's
settings (density 0.58) were not kept; its Metal3 adjustment and output gap were.
