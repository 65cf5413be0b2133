.. =============================================================================
.. route_seventh.rst
.. Seventh routed layout: SRAM clock pins in the skew window
.. =============================================================================

=============================================
Run route_seventh: SRAMs in the skew window
=============================================

1 Cause
=======

The skew of release 1.0 was taken over the registers only, and an SRAM clock pin could
raise only its late end. The requirement holds skew per domain, and the ten SRAMs are
sinks of the core domain. Counted in full, the core tree of run route_sixth spans 1.441
to 2.777 ns of late arrival at the slow corner in func_a, a skew of 1.336 ns, because the
tree builder hangs the SRAMs beside the clock gates, on the level above the gated trees.

.. code-block:: text

   clock: func_a slow core insertion_max_ns=2.777 insertion_min_ns=1.300 skew_ns=1.336
          flop_max_ns=2.777 flop_min_ns=2.177 sram_max_ns=1.562 sram_min_ns=1.300
   clock: FAIL core skew 1.336 ns over 0.6 ns from u_capture.u_record_2_1.u_sram/A_CLK
          to u_fit.g_multiplier[0].u_multiplier.product[27]$_DFF_PN0_/CLK

The duty trims that runs/switch_phase_attempts.rst found best were also not in the
flow, so release 1.0 carried the baseline tree.

2 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
7014e68    Clock-tree stage: each SRAM clock pin gets buf_2 in front of it, one a round,
           until it lies within 0.35 ns of the latest register, and the leaf balance holds
           it within 0.40 ns. Balance cells are buf_2, the first core trunk stage and the
           register tree root buf_4. The last incremental global route falls back to a
           full global route when it ends with congestion. The clock report counts every
           sink at both ends of the skew (fault case: an SRAM pin moved to the first tree
           level). Content stamps use a temporary file per shell.
7014e68    Capture read-path assertions guarded by cycle_count and by scan shift; the
           bench's work-around before the joint-reset trials is dropped; the bench
           releases its resets for 201 ns at power-up, so that every reset synchronizer
           releases before the power-up reset, and holds assertions off until then.
7014e68    stream_b becomes stream_sweep_b, which after the stream checks sweeps all four
           records at rate B; func_b power is taken from its sweep.
370c31e    The shift run's reset trials read a record without overrange words, so the
           lost reset of u_fit.u_sums.bank_add shows.
8e3e797    The switch simulation opens every clock gate, in two shards a run.
=========  ===================================================================================

3 Trial of the SRAM delay
=========================

The first version delayed the SRAM clock pins to within 0.20 ns of the latest register
(same clone, same 6 threads, from the placed database). The SRAMs reached 2.812 ns
against 3.007 ns of the latest register on placement estimates in 11 rounds of 10
buf_2 each, the leaf balance closed in 8 rounds, and the tree repair reported 1,635
hold buffers (792 in run route_sixth). Global routing then stopped in its last
incremental round with GRT-0116 (congestion), after setup repair had reached
+0.051 ns. A full global route of the same design, run from a copy of that stage,
ended with no overflow, setup -0.12 ns and hold +0.06 ns on global-route parasitics.

Two changes followed. The SRAMs sit at the early end of the window (0.35 ns gap,
0.40 ns window), since every step later costs hold delay on their inputs, whose hold
times are 0.85 ns (address) and 0.91 ns (data) at the slow corner. The last
incremental route falls back to a full one. The run below took neither branch of the
fallback: its last incremental route passed.

4 Flow
======

A fresh clone of 7014e68 ran ``make signoff THREADS=6`` from an empty build folder
(build r), starting at 11:00. The clone was pulled to 8e3e797 during detailed routing
(no flow input changed), so the sign-off run and the own checks ran with the bench and
the switch simulation of that commit. Synthesis gave the same netlist as run route_sixth, and
the placed database is the same byte for byte as the trial's, since the clock-tree
stage is the first to differ. The stages took the times below.

=====================  =========  ===========================================================
Stage                  Minutes    Result
=====================  =========  ===========================================================
synthesis to placed    7          the netlist of route_sixth
clock tree             8          SRAMs delayed in 11 rounds to 2.665 ns, leaves in 8 rounds
tree repair            4          setup +0.02 ns, hold +0.10 ns (placement estimates)
global route           14         no overflow, setup +0.04 ns, hold +0.10 ns, TNS 0
detailed route         45         0 violations
routed repair          31         setup -0.148 to +0.049 ns, hold -0.105 to +0.067 ns (fast),
                                  one load miss mended, 26 hold cells, 69 nets rerouted
second repair round    0          no slew or load miss left, database copied
finish, GDS, SDF       1
=====================  =========  ===========================================================

The global route balanced all sinks, SRAMs included, to 2.481 to 2.789 ns at the slow
corner on its own parasitics in 5 rounds, and its last incremental route passed, so
the full-route fallback did not run. The layout holds 90 buf_2 in the SRAM clock
chains (9 per SRAM) and 5,131 buf_2 balance cells, where run route_sixth had 4,719
buf_4.

5 Clock trees
=============

make clock-report on the routed database and the extracted parasitics passed in every
mode and corner. Every sink counts at both ends of the skew. The table gives the core
tree in func_a; func_b and shift are within 5 ps of it, and shift's figure across both
trees equals the core tree's.

======================  ==================  ==================  ==================
Figure (func_a)         slow                typical             fast
======================  ==================  ==================  ==================
insertion, min to max   2.151 to 2.816 ns   1.373 to 1.806 ns   0.916 to 1.184 ns
SRAM clock pins         2.231 to 2.699 ns   1.395 to 1.680 ns   0.916 to 1.091 ns
core skew               0.433 ns            0.284 ns            0.169 ns
configuration skew      0.273 ns            0.168 ns            0.104 ns
======================  ==================  ==================  ==================

Against run route_sixth, counted the same way, the core skew falls from 1.336 ns to
0.433 ns at the slow corner. The tree and leaf stage takes 1.934 ns against its
1.90 ns budget (1.905 ns before), and the total of 2.816 ns is within 3.0 ns.

The SRAM timing that the later clock moves was read with OpenSTA on the routed
database and the slow and fast SPEF in func_a (the flow's own query, not a sign-off
check).

==================================  ===========  ============
Worst slack (func_a)                route_sixth  route_seventh
==================================  ===========  ============
SRAM input hold, slow               +1.18 ns     +0.19 ns
SRAM input hold, fast               +0.46 ns     +0.07 ns
SRAM input setup, slow              +1.36 ns     +2.62 ns
SRAM read to a register, slow       +2.69 ns     +1.61 ns
==================================  ===========  ============

6 Sign-off
==========

The sign-off run inside make signoff (6 threads) passed, its record check against
runs/signoff.csv as written by ``signoff run --record`` on the figure checks of the
same layout.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

===============================  ==================  ==================
Figure                           route_sixth         route_seventh
===============================  ==================  ==================
setup, func_a slow               +0.114 ns           +0.027 ns
setup, func_b slow               +0.632 ns           +0.376 ns
hold, worst mode and corner      +0.040 ns           +0.043 ns (shift fast)
clock pin slew, typical          85 ps               105.6 ps
power, func_a workload           66.55 mW            62.06 mW
static drop, VDD and VSS         0.096%, 0.116%      0.089%, 0.113%
placed cells                     n/a                 60,979
mutants, all and control         28 of 30, 17 of 20  28 of 30, 17 of 20
lines and branches               99.6%               99.6%
===============================  ==================  ==================

The worst func_a slow path runs from u_fit.stage_valid[11] to a sum row of the first
fit multiplier. The five surviving mutants are those of release 1.0 (runs/route_sixth.rst,
section 9). The sum-bank lost reset, which the dropped work-around had caught by its
side effect, is caught by the shift run again (section 2).

7 Own checks
============

make signoff ran the own checks beside the sign-off run, and it exited with status 2
on the two listed phase items only. The content stamps of the own checks' parallel
sub-makes no longer collide: twelve makes of one stamp side by side failed 33 times in
36 with the old rule (``mv: cannot stat``) and never with the new one.

.. code-block:: text

   signoff: make check-floorplan passed
   signoff: make clock-phase failed
   signoff: make clock-report passed
   signoff: make reset-sim passed
   signoff: make scan-sim passed
   signoff: make switch-sim failed

The switch simulation ran on the routed netlist in two shards a run, 100 switches each
way with 40 core resets, and opened every clock gate. Every one of the 5,902 register
clock pins saw phases, 5,123 of them inside a switch window. The 779 others sit behind
the 33 gates of host accesses and commands (u_regs coefficient, estimate, command,
read data, OMEGA and THETA0 words, the three APPLY gates, the capture timestamp and the
fit host gate), which open for one cycle and never during a switch. The SDF shards
took about 60 minutes each beside the sign-off run, of which about 45 went to SDF
annotation.

=================================  ==========  ==========  ==========  ==========
Shortest phase (ns)                SDF slow    SDF fast    static      static
                                                           slow        fast
=================================  ==========  ==========  ==========  ==========
switch output, route_seventh       3.972       3.988       3.988       3.992
registers, route_seventh           3.941       3.977       3.920       3.979
SRAMs, route_seventh               3.946       3.967       3.962       3.973
switch output, route_sixth         3.903       3.953       3.914       3.956
registers, route_sixth             3.882       3.933       3.886       3.933
SRAMs, route_sixth                 3.833       3.917       n/a         n/a
=================================  ==========  ==========  ==========  ==========

The trims moved the shortest phase at the registers from a low phase to a high phase
(u_fit.phase[21] behind the most balance cells), and the range of the distortion over
the registers is now 96 ps at the slow corner (static, 3.920 to 4.016 ns high). The
zero-delay run passed, output was correct 15 cycles after each switch end and 31 after
the RATE_SELECT write, and 21 after a core reset release.

clock-report-fault passed on this layout: with u_fit.u_table_cos.u_sram/A_CLK moved
to the net after the trunk (11 cells nearer the trunk end), the core skew on placement
estimates rose from 0.596 to 1.865 ns and the report named the planted pin as the
earliest sink. read-hold-fault passed: the read_hold assertion fired at 283.6 us with
the read register gates held open.

8 Hand-off
==========

make handoff wrote the 33 views with their manifest. The view check first passed in
shift (within 9.3 ps) and at every port of the func_a and func_b models but scan_in[4].

.. code-block:: text

   FAIL func_a_slow scan_in[4] setup from clock edge model 6.4626 flat 5.8998 difference +0.5628 ns
   FAIL func_b_slow scan_in[4] setup from clock edge model 6.4103 flat 5.8998 difference +0.5105 ns

In the functional modes scan_in carries an 8 ns crossing bound, which the check times
once more counted from the clock edge. On the flat side the worst scan_in[4] path then
ended at ANTENNA_73/A, an antenna diode input on the net after wire21840, a pin with no
check, which the bound set with -from alone makes an endpoint. Without derates, as the
check times both sides, the path to the chain's first register,
u_regs.g_lane[1].u_estimate_c.q[15], has 6.4632 ns against the model's 6.4626 ns.
scripts/view_check.tcl now cuts every path through an antenna diode input on the flat
side (set_false_path -through, since the timer refuses such a pin as an endpoint). On
the same folder every view then passed, the worst port within 9.3 ps (reg_wdata[9]
hold, shift slow), and view-check-fault failed on each of its three plants, as it
must.

9 Release run
=============

In the same folder, pulled to the records commit 95db954 (no flow input changed, so
no stage ran again and the hand-off manifest names that commit with no changed file),
``signoff run signoff/tical.toml --release -j 6`` passed in 21 minutes.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock was not applicable because the clone had no locked limits beside it; CI compares
them. CI passed on a clean clone of 95db954.

10 Open and not done
====================

- The shortest clk_core phase stays under 4.0 ns (section 7). The trims cannot bring
  the distortion to zero at every register and corner at once.
- The release run and the first view check ran at 95db954; the view check was run
  again after the change to scripts/view_check.tcl, on the same views.
- The core tree and leaf stage takes 1.934 ns against its 1.90 ns budget.
- Setup in func_a at the slow corner has +0.027 ns, less than release 1.0's
  +0.114 ns, and SRAM input hold +0.07 ns at the fast corner on the OpenSTA query.
- The full-route fallback of the global-route stage ran only in the trial, from a copy
  of that stage's script, and not in this run.
- The 779 register clock pins behind host-access and command gates see no phase during
  a switch in the simulation.
- The SDF switch shards take about an hour each, most of it in SDF annotation.
