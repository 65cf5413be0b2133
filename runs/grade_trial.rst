.. =============================================================================
.. grade_trial.rst
.. Trial of the 140 MHz grade through global route
.. =============================================================================

===========================================================
Run grade_trial: the 560 MS/s grade through global route
===========================================================

1 Cause
=======

Release 1.4 closes func_a at the slow corner with +0.046 ns at 8.0 ns. The grade runs
clk_smp_a at 7.1429 ns, and the plan expects about 0.81 ns to be missing on the
register paths and the east outputs to need an early clock (specification, section
7.2). Before any RTL or clock change, two measures located the classes that miss.

- Release 1.4's routed database (route_tenth's layout) timed at 7.1429 ns in func_a at
  the slow corner, extracted parasitics, propagated clocks, with no repair at the
  grade.
- The flow itself at the grade (commit 88b07dc, the flags in the RTL and the
  constraint variables at 7.1429 ns, 8 threads) through global route, with the path
  classes read after global placement (ideal clocks), after the tree repair
  (placement parasitics, propagated clocks) and after global route (global-route
  parasitics).

A class is a start and an end register family with indices taken out. The tables
give the worst slack of each class in ns and its number of failing endpoints.

2 Classes
=========

Release 1.4's layout at 7.1429 ns, 772 failing endpoints, is summarized below.

==========================================================  =========  =========
Class                                                       Worst      Endpoints
==========================================================  =========  =========
u_fit.stage_valid -> multiplier sum_row                     -0.811     14
u_fit.lane_* -> multiplier sum_row                          -0.768     88
u_fit.u_sums.g_current lane -> sum value                    -0.733     231
u_fit.lane_* -> multiplier carry_row                        -0.726     80
u_fit.u_sums sum value -> sum value                         -0.661     47
u_fit.u_sums second_turn -> sum value                       -0.658     87
multiplier product -> sum value                             -0.596     97
u_fit.u_sums.read_index_copy -> read_data                   -0.594     5
u_correct.ahead_current -> slope                            -0.459     14
u_correct.gain_value -> slope                               -0.341     5
u_regs.sweep_start -> u_fit.phase                           -0.239     3
u_correct.cor_data, cor_ovr, cor_valid -> ports             -0.165     16
u_correct.delay_active -> delay_sum                         -0.148     3
u_clocks.rate_active -> core switch enable_stage1           -0.032     1
==========================================================  =========  =========

The flow at the grade repairs most of the register paths. The table below gives the
same classes at its three points.

==========================================================  ==========  ==========  ==========
Class                                                       Global      Tree        Global
                                                            placement   repair      route
==========================================================  ==========  ==========  ==========
u_correct.cor_ovr -> ports                                  met         -0.929      -0.690
u_correct.cor_data -> ports                                 met         -0.435      -0.568
u_correct.cor_valid -> port                                 met         -0.276      -0.439
u_correct.gain_value -> slope                               -0.164      met         -0.577
u_correct.ahead_current -> slope                            +0.043      met         -0.383
u_regs.sweep_start -> u_fit.phase                           -0.120      met         -0.295
u_clocks.rate_active -> core switch enable_stage1           met         -0.200      -0.068
u_fit.u_sums.read_lane_copy -> read_data                    met         met         -0.047
u_fit.lane_* -> multiplier sum_row                          -0.133      met         -0.044
u_fit.u_sums.g_current lane -> sum value                    -0.150      -0.009      -0.009
==========================================================  ==========  ==========  ==========

The tree repair read -0.94 ns (TNS -58.5 ns) and global route -0.70 ns (TNS -34.0 ns),
both on cor_ovr. At global route a scan hop into u_correct.cor_data[47] read
-0.605 ns, on a chain whose output registers the trial's tree had moved late.

3 Diagnosis
===========

- The overrange flags in the register block load cor_ovr, and global placement drew
  cor_ovr[0] and cor_ovr[2] to x = 920 um, 1 mm west of their ports. The east outputs
  then carry a long wire on top of the tree's 2.8 ns of insertion, which the grade
  cannot give them.
- The flow constraints timed scan_en into cor_* (the scan_en gate after each output
  register), a path that every mode holds constant, and placement repair chased it at
  -0.73 ns.
- rate_active is launched by the core tree, about 2.8 ns late, and captured at the
  falling edge of clk_smp_a at the switch, which has almost no insertion: half a
  period less the tree. At 7.1429 ns that leaves nothing for its gate.
- The register paths that remain after repair are the derivative's slope, the
  sweep start into the phase accumulator, and a few tens of picoseconds in the fit
  engine's operand selects, sum read and accumulators.

4 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
8843a6a    After global placement, every register that drives a cor_* port, with its
           scan_en gate, is moved beside its port.
8843a6a    The output registers are clocked from a subtree of their own, clk_core_out, fed
           by a buf_16 branch from the first trunk stage and held at the early end of the
           core tree's window (specification, section 7.1, step 12).
8843a6a    The flow constraints cut scan_en to the cor_* ports, as they did to the
           register port.
8843a6a    The switch reads the rate from rate_switch, a copy of rate_active on the falling
           edge of clk_core, which gives the path to the switch's enables a full period
           less the tree's insertion.
=========  ===================================================================================

The register classes are retimed in the RTL: the fit engine by pipeline stages, the
correction path within its cycles (README, RTL freeze).

5 Not checked
=============

The trial stopped at global route: it was not detailed-routed or signed off. Its
global-route stage ran the output balance of the next commit against a tree that had
no output subtree, which moved the output registers later (2.87 to 2.95 ns); its
output figures at global route are therefore worse than its tree alone would give.
