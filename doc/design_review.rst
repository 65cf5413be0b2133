.. =============================================================================
.. design_review.rst
.. Findings against the block plan and their cover
.. =============================================================================

==============================
Design review findings
==============================

1 Findings
==========

The block plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. A second review of the plan followed, with
cases worked from the plan alone. Each finding below gives the failing case, its
severity, the fix (or the reason for none), the test or run that covers it and the
state of that cover. Bench runs are named by their plusarg (``test=NAME``), and runs
of the flow by their record in runs/.

1.1 First review
----------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - R1
     - Shift entered with the sample clocks stopped leaves the core enable set, because it clears only on a falling edge that never comes, and an unknown test enable leaves the tree unknown.
     - high
     - test_mode clears the sample and configuration enables directly and the test enables when it falls. The enables are reset by their domain's reset.
     - test=shift (entry with the sample clocks stopped, exit with clk_test stopped); the four-state reset simulation with clk_test idle
     - closed, bench run passes; reset-sim passes on the routed netlist of run route_first (zero delay, every output known from 13.6 ns after the resets asserted, clk_core and the configuration clock running after release)
   * - R2
     - A configuration reset alone in func_b switches the clock while valid words are still in the 11-stage pipeline.
     - medium
     - The rate register loads only when the correction path has drained and no capture runs.
     - test=reset_cfg (configuration reset in mid-traffic in func_b, every valid word checked)
     - closed, bench run passes
   * - R3
     - An AND-OR switch gives a 3.96 ns low phase at the slow corner, under the 4.0 ns limit.
     - medium
     - One three-way switch of two matched inverting stages. The shortest phase is reported from zero-delay and SDF netlist simulations.
     - clock-switch netlist simulation, 100 switches each way, zero delay and SDF at the slow and fast corners
     - open, run rate_switch: zero delay passes (100 switches each way, 40 core resets, shortest phase 4.000 ns, correct output 15 cycles after each switch end and 32 after the write). The switch runs open every clock gate, and every one of the 6,567 register clock pins saw phases; 847 pins behind host-access and command gates saw them only between switches, where only the static figure covers the switch. With SDF the shortest phase is 3.968 ns at the switch output, 3.922 ns at the registers and 3.946 ns at the SRAMs at the slow corner, and 3.987, 3.965 and 3.971 ns at the fast corner, in steady rate A as well as across switches. The static figure (make clock-phase-125, func_a slow) gives 3.984 ns at the switch output and 3.918 ns at the registers. A 50% input leaves no room for any duty distortion under the 4.0 ns limit.
   * - R4
     - The asynchronous core reset clears the switch enable mid-phase and leaves a high phase under 1 ns.
     - medium
     - The reset reaches each switch enable through a synchronizer and acts on the falling edge.
     - clock-switch simulation with rst_core_n asserted at random points of the phase
     - closed at zero delay and with SDF, runs route_fourth and route_sixth: 40 core resets at random phase points in each run, and no phase across a reset shorter than the steady phases of R3
   * - R5
     - A capture arriving during a sweep shares the single SRAM port, so the sweep reads new data with the old phase.
     - medium
     - A capture or sweep command during either is refused and sets COMMAND_ERROR.
     - test=collisions; the two-cycle read assertions in u_capture
     - closed, bench run passes
   * - R6
     - Record row M (1,906.6 um) does not fit a 1,874 um core.
     - high
     - 20 um between the SRAMs of a lane and 60 um gaps make a row 1,827 um. Rows are placed from the actual core width, and the floorplan stops when they don't fit.
     - run floorplan_narrow_core (the stop on a 62% core); the floorplan target check in CI
     - closed
   * - R7
     - Insertion delay reaches 3.3 to 3.9 ns against the 3.0 ns limit with two AND-OR switches and a stock trunk.
     - high
     - One switch of two inverting stages, a placed buf_16 trunk and a 2.6 ns budget by stage.
     - insertion-delay script after the clock tree in every mode and corner; east output paths in sign-off timing
     - closed, run route_ninth: clock-report gives 2.845 ns at most (slow corner, extracted) in every mode against 3.0 ns, and core skew 0.453 ns over every sink, SRAM clock pins included (0.6 ns); the trunk takes 0.674 ns (0.75) and the tree and leaf 1.972 ns, 72 ps over the restated 1.90 ns. The trees are balanced at subtree roots since release 1.2 (runs/power_recovery.rst); run route_eighth, whose single-load step ran after the global-route balance, gave 0.579 ns. Run route_seventh gave 2.816 ns and 0.433 ns; run route_sixth 2.777 ns and 0.367 ns with its skew taken over the registers only, and 1.336 ns counted over every sink, because its SRAM clock pins arrived 0.6 to 1.5 ns ahead of the registers. In run route_fifth: 2.662 ns and 0.328 ns. In run route_fourth: 2.838 ns and 0.407 ns. The trunk took 0.716 ns and the tree 1.871 ns with its leaf wires, against the first budget of 0.50 and 1.40 ns, and the specification restates the stage budget to the 3.0 ns total (section 7.1)
   * - R8
     - The correction path's budget ignored its eight multipliers, putting the block near 35,000 cells.
     - medium
     - u_correct budgeted at 12,500 cells. FIT_MULTIPLIERS set after the first synthesis.
     - cell count by unit at the first synthesis
     - closed, run synth_first (u_correct 18,150 cells; block 42,772 with six fit multipliers, 39,970 with four)
   * - R9
     - The fit band held u_fit at 53% start density beside about 600 SRAM pins, while the correction band was at 24%.
     - medium
     - Row M moved south, the fit band is about 480 um, and both bands start near 40%.
     - congestion map and global-route overflow of the first placed run
     - closed, run congestion_first: 591 overflow, all around the table SRAMs, the bands themselves route; both tables now face south with a 60 um gap, and the flow's global route has no overflow (run route_first)
   * - R10
     - The offset wraps at x = -2,048 with a positive offset, and a gain of 1.0 (0x8000) is read as -1.0.
     - medium
     - A 17-bit offset stage and a 17 x 17 multiply with the gain zero-extended.
     - test=stream_a (both rails, offsets of either sign, gains 1.0 and near 2.0)
     - closed, bench run passes

Two notes of that review are not faults. The sweep of four records was at exactly
16,500 cycles with a fill per lane, and one fill now serves the whole sweep. With the
four fit multipliers that the block uses, the sweep takes 24,590 cycles, or 16,393
scaled to six multipliers (test=workload, with the fit engine's stages for the
560 MS/s grade). The west input hold padding at the fast
corner is about 1.5 ns, and the hold repair after the tree met it (run route_second,
hold +0.011 ns at the worst corner).

1.2 Second review
-----------------

The cases of the second review are listed below. Each held for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - S1
     - A core reset alone at rate B returns the rate register to A. With the enable already seen set it never reloads B, so 100 MHz data is taken on the 125 MHz clock.
     - high
     - The correction is active only while the rate register equals the requested rate and the switch has finished, so the register reloads B after the reset.
     - test=reset_core (core reset alone at rate B with correction enabled, correct output after it)
     - closed, bench run passes
   * - S2
     - A four-lane sweep pools all lanes into one set of sums, so opposite lane offsets cancel and the host sees no mismatch.
     - high
     - One bank of 14 sums per lane, with the bank tag travelling with each sample. The dither restarts for every lane, so a lane's sums do not depend on the sweep mask.
     - test=workload (56 sums against the golden vectors); model checks calibration and lane_banks_independent
     - closed
   * - S3
     - Phase truncation with a coherent tone leaves a mean phase error that differs by lane (about 1.8 ps of false skew).
     - medium
     - A specified xorshift dither over the 22 discarded phase bits before each table read, with tables at the start of each step.
     - model check dither_lane_phase (2.30 mrad without dither, 0.12 mrad with it); test=workload (bit-exact dither in the sums)
     - closed
   * - S4
     - A configuration reset just before a core write clears the held address and data, so a partly cleared write lands.
     - medium
     - The request flag and held address and data are cleared only by both resets together, and new requests wait until the core side is idle.
     - test=reset_cfg (a configuration reset in each cycle of a core-domain write)
     - closed, bench run passes
   * - S5
     - The asynchronous core reset clears SRAM address and enable flops while clk_core still runs, which can disturb a table.
     - medium
     - The core reset stops clk_core at the switch first and clears the core flops only once every enable is clear.
     - test=reset_core (tables survive a core reset during a sweep)
     - closed at RTL; the timing of the sequence is checked again on the netlist
   * - S6
     - A rate change during a capture yields a record of two rates reported as good.
     - medium
     - The rate register loads only with no capture accepted or running and no switch in progress, and CAPTURE is refused while a rate change is pending. Every core access, a CAPTURE among them, waits from the rate register's load until the switch is seen finished, so an accepted CAPTURE records 2,048 words of one clock.
     - test=rate_switch (capture during a rate request, CAPTURE while RATE_PENDING); extra bench test=capture_rate (a CAPTURE 0 to 3 clk_cfg cycles behind a rate write, with the correction cleared or left on) and test=capture_reset (a configuration reset at rate B in 3 ns steps across a CAPTURE transfer), each at 8.0 and 7.142857 ns; make rate-switch-fault
     - closed, bench runs pass; both extra runs fail on the RTL without the access wait on clock_ready

1.3 Closure of the routed block
-------------------------------

The classes that the sign-off run of the routed block left open are listed below with
their state. Causes, fixes and figures before and after are in the burn-down table of
runs/ (closure_burndown.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Class
     - Cover
     - State
   * - setup, func_a slow
     - sign-off timing, every mode and corner
     - closed, run route_ninth: +0.023 ns, 4 ps under run route_seventh's +0.027 ns after the clock trees' power recovery (listed in the README); +0.114 ns in run route_sixth, -0.039 ns on 5 in run route_fifth, -0.347 ns on 10 in run route_fourth, -1.417 ns on 546 before)
   * - scan_in in the functional modes
     - sign-off timing
     - closed, runs route_fourth and route_fifth
   * - clock skew and stage budget
     - make clock-report, every sink counted
     - closed, run route_ninth: 0.453 ns (route_seventh 0.433 ns, with the SRAM clock pins delayed into the window; 1.336 ns counted the same way on run route_sixth); the core tree and leaf stage is 72 ps over its restated 1.90 ns, within the 3.0 ns total (2.845 ns)
   * - SRAM pin slew and load
     - sign-off electrical
     - closed, runs route_sixth to route_ninth, with every other slew and load (route_fourth left one buffer at 307.7 fF)
   * - clock pin slew at the typical corner
     - sign-off clocks
     - closed, run route_fifth (161.5 ps on 14 pins in run route_fourth); 125.5 ps in run route_ninth
   * - netlist bench, test=shift
     - sign-off gatesim
     - closed, runs route_fifth to route_ninth: 24 of 24 in the release runs
   * - Metal5 over the standard cells
     - sign-off grid, ir, drc and lvs
     - closed, runs route_fourth to route_ninth (0.079% drop at most in route_ninth)
   * - clock-switch phase
     - make switch-sim, make clock-phase
     - open, see R3
   * - routed repair stage
     - flow/eco.tcl on the routed database
     - closed, run route_ninth: two rounds, the second on the stage's margins; setup -0.458 to +0.021 and then +0.048 ns (flow constraints), hold -0.026 to +0.070 and then +0.080 ns, loads 2 to 0, DRC and antennas clean; run route_seventh needed one round, run route_sixth two (runs/eco_routed.rst, runs/route_sixth.rst, runs/route_seventh.rst, runs/route_ninth.rst)
   * - hold, every mode and corner
     - sign-off timing
     - closed, run route_ninth (+0.011 ns, shift fast, into a status synchronizer on the configuration tree); route_seventh +0.043 ns, route_sixth +0.040 ns

1.4 Spare cells and the metal-only change
-----------------------------------------

The plan's section on spare cells and the overrange flags was reviewed in the same
way before that work began. Its findings are listed below. Release 1.3 is the layout
of run route_tenth. The change of release 1.4 was made on it in runs ovr_first to
ovr_third (runs/ovr_change.rst), and built again from a fresh clone of release 1.4's
commit with the same databases (runs/ovr_change.rst, section 4).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - E1
     - Spare registers with dont_touch stop the tree builder (ODB-0370). Hung on leaves after the tree, they overload a cluster of eight and miss the chains. A flag on a register behind a host-access gate would be clocked only on coefficient writes, and the frozen clock tree would keep that sink.
     - high
     - Spare registers are made before the chains are stitched, clocked from the switch outputs outside the clock gates, and carry no dont_touch. The spare stage and the clock-tree stage stop when a spare register's clock passes a clock gate.
     - make spares-fault (a spare register moved behind a clock gate stops the check); scan-sim through the chains with the spares; make clock-report over every sink with the spares
     - closed, run route_tenth: 112 spare registers clocked from their switches through buffers alone at both stages; make spares-fault stopped on spare_g00_reg_0 behind u_capture.read_bank[0]; scan-sim passes on 8 chains of 856 or 857 core registers and one of 121; core skew 0.410 ns over 6,006 sinks
   * - E2
     - The change's configuration includes the block's, which already sets design, files and limits. Included files cannot override each other, so the run either fails to load or judges the base's files, and the frozen check compares the base with itself.
     - high
     - signoff/tical_shared.toml holds macros, modes, inserted logic and crossings without paths or limits. signoff/tical.toml and signoff/tical_ovr.toml each include it and set their own design, files and locked limits.
     - a tical_ovr run whose report names the change's database, synthesis and patched RTL, with frozen figures that are not zero
     - closed, run ovr_third: the tical_ovr report names build/eco/ovr_flags/final/tical.odb, the patched synthesis and the patched RTL and bench copies; frozen gives 74 nets rerouted and no cell added, removed, resized or moved; SIGNOFF PASS with its record; the release 1.4 build from a fresh clone gave the same
   * - E3
     - The set nets run about 1 mm. Long new routes break antenna rules, repair_antennas inserts diodes as new cells, and the refill places fill around them, so the frozen base layers fail.
     - high
     - Two antenna diodes in every spare group, placed open. The change stage connects a spare diode or changes layers, never inserts a cell, and keeps the base's fill.
     - the tical_ovr sign-off run (antenna, frozen base_layers)
     - closed, run ovr_third: one spare diode connected by the change stage, antenna and frozen base_layers pass, fill unchanged (the stage's own comparison of every cell and untouched net)
   * - E4
     - The routed repair reroutes the whole block, which moved hold by 0.049 ns and setup by 0.060 ns, while release 1.2 holds +0.023 ns setup and +0.011 ns hold. A metal-only stage can neither resize nor add a hold cell, and a tap on cor_ovr loads east output paths.
     - high
     - The change routes only the touched nets with every other net's wiring held. Release 1.3 states its setup and hold reserve near the register block and the east outputs (make reserve-report). Each cor_ovr tap goes through a spare buffer beside its register.
     - make reserve-report on release 1.3; the tical_ovr sign-off run in every mode and corner, with the figures that move against release 1.3
     - closed, runs route_tenth and ovr_third: only the 74 touched nets routed; every mode and corner passes; east outputs -15 ps, register block -25 ps, read data bits -0.81 ns of setup on their two-cycle path, hold within 2 ps but the read bits (+55 ps) (runs/ovr_change.rst)
   * - E5
     - The changed read data bits 11:8 have the whole read selection as fan-in cone. Copied onto the spare mix they need 150 to 200 gates, while the groups near the register block hold about 55.
     - medium
     - The layout patch is a difference on the base netlist: the base net at each changed register input is kept and combined with the new term, and the script reports the spares used by type and distance.
     - the patch script's report; its function-mode check against the patched synthesis; the tical_ovr equivalence check
     - closed, run ovr_third: 44 spares in 12 groups (report of make ovr-patch); make ovr-check proves the patched base equal to the patched synthesis and fails on swapped lanes; tical_ovr equivalence passes

1.5 The 560 MS/s grade
----------------------

The plan's section on the 560 MS/s grade was reviewed by reading before that work
began. Its findings are listed below. The grade first stood at 550 MS/s (7.272 ns),
and findings G1 and G2 moved it to 200/28 ns, which the bench can run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - G1
     - Both levels name one design description, whose first clock is clk_smp_a at 8.0 ns, so the power workload runs at 8.0 ns while tical_g560 signs clk_smp_a off at the grade. The power check needs the workload at the signed-off period within 1%, so power fails and the drop check cannot run.
     - high
     - signoff/tical_g560.toml has its own power entry, the workload with +period_ns=7.1429, whose first +period_ns the bench takes ahead of the one that sign-off appends. The design description stays at 8.0 ns for both levels.
     - the power and drop checks of the tical_g560 sign-off run at 7.1429 ns
     - closed, run grade_seventh (release 1.5): the tical_g560 sign-off run's power check passes with the workload at 7.1429 ns (60.47 mW), and its drop check with 0.120% at most; run grade_sixth gave 60.67 mW and 0.12%
   * - G2
     - The bench aligns host traffic to 200 ns, and its overrange test steps 25 clk_smp_a edges each 200 ns. At 7.272 ns the overrange test fails and the workload's golden capture lines up only by chance.
     - high
     - The grade's period is 200/28 ns. The bench, gate and mutant runs of both levels stay at 8.0 ns, and the grade's timing rests on static timing. Only the grade's power workload runs at the grade.
     - bench runs at 8.0 ns in both levels (make bench, make bench-g560, which CI runs); the power workload at 7.1429 ns (G1)
     - closed, run grade_seventh: the bench passes 18 of 18 items and gatesim 24 of 24 at both levels, at 8.0 ns; the grade's power workload as in G1
   * - G3
     - The grade's limits hold clk_smp_a at 7.143 ns in every mode and every set_max_delay at 7.143 ns, while the func_b and shift constraints created clk_smp_a at 8.0 ns and every mode bounded resets, crossings and scan_in at 8.0 ns, so the sdc check of tical_g560 fails, as does its early run.
     - medium
     - Every constraint file reads the period from TICAL_PERIOD_A and every set_max_delay bound from TICAL_MAX_DELAY. Each level's configuration sets both for its modes, and the flow sets them to the grade (specification, section 5.1).
     - the sdc check of both levels, and their early runs in CI
     - closed, run grade_seventh: the sign-off runs of both levels pass sdc, constrained and exceptions, tical_g560 at 7.1429 ns and tical at 8.0 ns (as on grade_sixth); the early runs of both levels pass in CI
   * - G4
     - clock-phase took the period against 4.0 ns and fails every pin at 7.1429 ns (3.571 ns nominal). The switch bench fixes clk_smp_a's half period at 4.0 ns, so no switch into or out of 140 MHz is simulated.
     - medium
     - Exit criterion 2 and the 4.0 ns check are judged on level tical at 8.0 ns. clock-phase holds each phase to half the period of clk_smp_a and runs at both periods (make clock-phase, make clock-phase-125) under the listed phase item. The README says that the grade's switch is not simulated.
     - make clock-phase at both periods; make switch-sim at 8.0 ns
     - closed as a fix, the misses listed; run grade_seventh: make clock-phase and make clock-phase-125 run on the layout and miss as listed (signoff/pending, clock_phase: 3.474 ns against 3.571 ns, 3.903 ns against 4.0 ns); make switch-sim at 8.0 ns passes at zero delay and misses with SDF as listed (switch_phase: 3.920 ns at the registers, slow). The README says that no switch into or out of 140 MHz is simulated
   * - G5
     - The plan let any path class gain a stage. The bench also fixes the core register access at the fifth clk_core edge after the request, the APPLY switch-over word and the overrange flag's set and clear edges, so a stage on the command decode, APPLY, coefficient or flag paths fails the bench.
     - medium
     - Only the fit engine gains stages. Every other path is retimed within its cycles, and each RTL change names the report and path class that called for it in the README's freeze table.
     - the bench (overrange, collisions, workload and the other runs) on the changed RTL and on the netlists
     - closed, runs grade_sixth and grade_seventh: the retimed RTL passes the bench (18 of 18 items, sweep 24,590 cycles, latency 11 in both modes) and the model, and gatesim passes on the synthesis and the final netlist in both levels (24 of 24 items)

1.6 Clock-network power at both grades
--------------------------------------

The plan's section on the clock network's power at both grades was reviewed by reading
before that work began. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - P1
     - The breakdown's estimate mode takes every pin's activity from the release layout's workload table. A register that moves behind a new gate keeps its name and its ungated clock activity, and a held register its old data activity, so a gate or hold shows no saving. Tree buffer counts at the tree stage are not final, since the balance runs again after global route.
     - high
     - A gate or hold is judged from the breakdown's listing of ungated register groups, as the group's clock pin power times the share of cycles that it would stay closed. The estimate mode judges tree changes only, after the global-route balance.
     - the func_a and func_b breakdowns of grade_seventh with the group listing; the sign-off power of the new layout for each claimed saving
     - closed, runs power_first and power_third: the gated groups were chosen from the listing in runs/power_grade_seventh.rst (clock pin power times closed share) and judged by the sign-off power of each routed layout; on power_third the register clock pins drew 1.94 mW and the leaf buffers 1.41 mW less than on grade_seventh, and the tree buffers 1.39 mW more (runs/power_power_third.rst). Tree changes were judged by the estimate mode after the global-route balance (runs/tree_trials.rst, runs/power_runs.rst). Run power_fourth took 20 of the gates out again after their subtrees' per-instance power on power_third (2.49 mW on func_b against 1.22 mW off the clock pins) and the estimate of the clock cells at global route (-2.08 mW on func_b); its sign-off power is 52.54 mW on func_a (runs/power_runs.rst, section 4)
   * - P2
     - make power-func-b counts 220 to 420 us of the rate B sweep, where the fit engine's stages load on every sample. func_b rose 4.45 mW at 100 MHz against func_a's 3.19 mW at 125 MHz, so part of it lies outside the clock network, and a target of 48.84 mW had no derivation.
     - medium
     - The func_b target is release 1.5's 53.29 mW less the clock-network step that the func_b breakdown finds. Gate candidates are ranked on both workloads, and the func_b figure is make power-func-b's.
     - the func_b breakdown of grade_seventh against route_tenth; make power-func-b on the new layout
     - closed as a fix, the miss listed: the func_b limit is 48.74 mW (specification, section 11), from the func_b breakdown of grade_seventh against route_tenth (runs/power_grade_seventh_func_b.rst). make power-func-b on power_third gives 53.83 mW, over the limit and 0.54 mW over release 1.5, because the fit engine's new gates open in nearly every cycle of that window (runs/power_power_third_func_b.rst); with those gates taken out, run power_fourth gives 51.84 mW and run power_fifth 51.59 mW, and release 1.6 (run rate_switch) 51.91 mW, still over the limit and 1.38 mW under release 1.5 (runs/power_runs.rst, sections 4 and 5, runs/rate_switch.rst)
   * - P3
     - A select copy's natural enable is the stage's valid and not overrange, one gate after a register. The same decode on the bank gates failed by 1.417 ns (route_third), and at the grade a nand2b_1 reaching three gate copies with 2.28 ns slew left the gating checks at -0.708 ns (grade_third).
     - medium
     - Each new gate takes its enable from a register of its own beside it, loaded a cycle ahead. The stage's valid serves without the overrange term where an extra load is harmless. The gating checks are read at the tree repair of each trial.
     - the gating checks at the tree repair and in sign-off at 7.1429 ns; the locked bench on the RTL and the netlists, with an assertion on each enable
     - closed, runs power_first and power_third: at the tree repair the 25 new gates read at least +5.3 and +4.805 ns of setup and +0.276 and +0.344 ns of hold (placement parasitics, 7.1429 ns); the sign-off runs of power_third pass at both periods; the locked bench with an assertion on each enable passes on the RTL, and gatesim passes on the synthesis and the final netlist
