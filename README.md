# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/rate_switch_routed.png)

Release 1.6 is the latest release, a new base-layer revision: one layout (run
rate_switch, runs/rate_switch.rst) that signs off at 125 MHz as level tical and at
140 MHz, the converter's 560 MS/s grade, as level tical_g560. It carries the guards of
the rate switch (commit e535bc6) and the clock network's power work since release 1.5
(runs/power_runs.rst). A fresh clone of e535bc6 built it at 8 threads, and both
sign-off runs gave SIGNOFF PASS: func_a slow setup +1.083 ns at 8.0 ns and +0.226 ns
at 7.1429 ns, hold +0.046 ns, 52.63 mW on the workload at 125 MHz and 58.94 mW at
140 MHz. The release runs of both levels are in section Release. Release 1.5 (commit
c314acd) and release 1.4 (commit 5bb3a33) build from their own commits.

The project's own items that stay open are listed in signoff/pending and below: the
clock-switch phase and release 1.6's power limits. The targets of the specification
and the measured figures are listed below, each with the run that gave it
(runs/README.rst has the run table and runs/closure_burndown.rst the classes closed
since run route_third). Figures are those of level tical at 125 MHz unless the grade
is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | rate_switch (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,590 x 4 / 6 = 16,393, at rate A and at rate B | rate_switch (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at the freeze; 43,979 logic cells and 91,233 with ABC buffers in the synthesis of release 1.6 | place_split_sums, rate_switch (size) |
| utilization at start | 52% at the freeze | 54.58% in the held outline (53.61% in release 1.3) | rate_switch (check-floorplan) |
| outline | 1.5:1, long side west to east, die at most 2,583,300 um2 | die 1,968.48 x 1,312.32 um (2,583,276 um2), core 1,949.28 x 1,288.98 um | rate_switch |
| setup, func_a slow corner | 0 ns, and not under release 1.1's +0.027 ns | +1.083 ns at 125 MHz; +0.226 ns at 140 MHz (tical_g560) | rate_switch |
| setup, func_b and shift, every corner | 0 ns | +1.776 ns at worst at 125 MHz, +0.919 ns at 140 MHz (shift slow, recovery of rst_core_n); +2.160 ns in func_b | rate_switch (exit tables) |
| hold, every mode and corner | 0 ns | +0.046 ns (shift, fast); +0.081 ns in func_a | rate_switch |
| insertion delay | at most 3.0 ns | 2.636 ns core tree, 2.561 ns configuration tree (slow) | rate_switch (clock-report) |
| skew per tree, and across both in shift, over every sink | at most 0.6 ns | 0.437 ns core tree, 0.437 ns across in shift, SRAM clock pins and spare registers included (slow), 0.115 ns configuration tree | rate_switch (clock-report) |
| east output registers at the grade | at most 2.24 ns insertion before derate (slow) | 2.106 ns (2.211 ns late, derated), the other core sinks 2.045 to 2.636 ns | rate_switch (clock-report) |
| clock pin slew | at most 150 ps (typical) | met, 103.5 ps | rate_switch (clocks) |
| slew and load, SRAM pins included | the cells' and macros' limits | met | rate_switch (electrical) |
| static IR drop | at most 3% per rail | 0.128% VSS (1.54 mV) at 125 MHz, 0.144% at 140 MHz, fed only where the chip's straps cross every 150 um | rate_switch (ir) |
| power | func_a workload at most 55.85 mW, 10% under release 1.1's 62.06 mW; func_b not above release 1.1's | 52.63 mW in func_a on the workload at 125 MHz (54.01 mW in release 1.5), 58.94 mW at 140 MHz, 51.91 mW in func_b on the rate B sweep at 100 MHz (58.18 mW in release 1.1); release 1.6's own limits are missed (open items) | rate_switch (power, make power-func-b) |
| global-route overflow | 0 before detailed routing | 0 | rate_switch |
| DRC, LVS | clean | clean | rate_switch |
| routing, antennas | clean | clean | rate_switch |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns, 100 switches each way; slow SDF 3.968 ns at the switch output, 3.922 ns at the registers, 3.946 ns at the SRAMs (fast 3.987, 3.965, 3.971 ns); static 3.984 and 3.918 ns (slow) | rate_switch (switch-sim, clock-phase-125) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 32 after the write | rate_switch (switch-sim, zero delay) |
| scan shift, every chain | all chains shift | 7 core chains of 937 or 938 registers and one configuration chain of 121, the spare registers among them, order checked | rate_switch (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | rate_switch (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass, the CONTROL pair in an entry of its own | rate_switch |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 at level tical, 27 of 30 and 17 of 20 at tical_g560 (without the extra bench); survivors listed below | rate_switch (mutants) |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | rate_switch (coverage) |

## RTL freeze

The RTL was frozen at commit bdfa339. Its first synthesis with four fit multipliers
gave 39,664 logic cells (608,120 um2 without the SRAMs), and the 52% start utilization
gave a die of 1,968.48 x 1,312.32 um and a core of 1,949.28 x 1,288.98 um (run
place_split_sums). The outline is held at that size since. The RTL changed after the
freeze only for the reasons below.

| Commit | Change | Reason |
|---|---|---|
| 43ed015 | fit-sum add decode registered a cycle ahead, host read through its own mux, register read data loaded two cycles after the command | worst func_a slow paths of run route_third (-1.417 ns) started at u_fit.overrange_5 and u_regs.u_cmd |
| 43ed015 | reg_ack, reg_rdata and reg_irq held low while scan_en is high | the netlist bench's shift run failed on reg_rdata showing the chain |
| acf723b | carry-select sum adders, carry-save derivative taps | the fit-sum adders and the derivative taps were the worst paths at global route after the change above |
| 8d994fa | selected sum registered beside the banks, a sum read waits out the SWEEP_DONE cycle | the sum banks to the register read data missed func_a slow setup by 0.347 ns (run route_fourth) |
| 4c331c0 | the held sum takes its pending carry before the register | the held sum through the carry increment to the read data missed by 0.205 ns at global route (flow constraints, run of 7c93879) |
| 8d994fa | cor_data, cor_ovr and cor_valid held low while scan_en is high | the netlist bench's shift run failed on cor_data showing the chain (run route_fourth) |
| 5073f4b | lane and turn selects of the sum adders registered in copies per 8-bit slice, the sum read's lane and index registered first (a sum read waits one more access cycle) | the five func_a slow misses of run route_fifth (-0.039 ns) came through a six-level buffer tree from one lane register, and the sum read through a ten-level tree from the command register |
| eco/ovr_flags/rtl.patch | CORE_STATUS bits 11:8 OVERRANGE 3 to 0, sticky, write 1 to clear, as a patch applied to a copy (release 1.4) | a specification change; the base RTL stays as frozen, and the change is made in metal on release 1.3's spares |
| 88b07dc | the release 1.4 change (eco/ovr_flags/rtl.patch of that release) applied to rtl/, with the bench that its change level ran | release 1.5 is a new base-layer revision, so the change moves from metal into the base |
| 8843a6a | the core switch reads the rate from rate_switch, a copy of rate_active on the falling edge of clk_core, left out of the chains as clock control | func_a slow at 7.1429 ns, tree repair of run grade_trial: u_clocks.rate_active to the core switch's enable_stage1, -0.200 ns (half a period less the tree's insertion) |
| f279777 | the derivative reads its seven samples a cycle ahead and reduces its rows in a carry-save tree | func_a slow at 7.1429 ns on release 1.4's layout (run grade_trial): u_correct.ahead_current to slope -0.459 ns, gain_value to slope -0.341 ns, gain_value to trailing_sum -0.141 ns |
| a71f3e6 | the delay bank holds Booth digits, recoded as it loads | the same report: u_correct.delay_active to delay_sum -0.148 ns, to delay_carry -0.125 ns |
| 41569b1 | the slope's adder split across the two derivative cycles | global placement of f279777: slope_carry to slope +0.413 ns, a 19-bit ripple |
| b3fb461 | both correction multipliers reduce their rows in a tree of five levels | the delay_active class above, launched from a gated bank about 1 ns into the tree |
| 82b26e3 | the sum stage's add split at bit 10, its rounding constant moved into the delay multiplier's addend, saturation from the top bits | global placement of b3fb461: gain_at_delay to sum_value +0.419 ns |
| 51943ed, d832857, 7143323 | the gain and delay multiply cycles add the product bits under the rounding point, so the rounding adders are 18 and 19 bits wide with a carry in | global placement of 82b26e3: gain_sum to gain_rounded +0.101 ns |
| 7aae47b | the fit multiplier's final 36-bit add split into three kept carry-select parts | func_a slow at 7.1429 ns on release 1.4's layout (run grade_trial): multiplier carry_row to product -0.526 ns |
| cc21093 | factor registers ahead of the four fit multipliers, products three cycles after their slot, the adds moved with them (fit engine stage) | the same report: u_fit.stage_valid to multiplier sum_row -0.811 ns, lane selects to sum_row -0.768 ns and to carry_row -0.726 ns |
| e76ace3 | SWEEP loads the lane mask, and the NCO starts one cycle later (fit engine stage) | the same report: u_regs.sweep_start to u_fit.phase -0.239 ns |
| 3da6a03 | the sum adds take operand and addend from registers beside each adder, and the banks write a cycle later (fit engine stage) | the same report: sum lane selects to the sums -0.733 ns, sum to sum -0.661 ns, second_turn to sums -0.658 ns, products to sums -0.596 ns |
| 7403056 | the sum read resolves its pending carry in a kept 10/10 carry select, with the read latency unchanged | the same report: read_index_copy to read_data -0.594 ns |
| 24f1f0f, ca4b1e1 | the fold's negation merged into the double-angle adds, and the NCO step split into kept halves | global placement of cc21093: quadrant to square_cos_5 +0.116 ns, phase to phase +0.261 ns |
| ae4d17f | clock gates on the fit multipliers' stages and factor registers, the sum adders' lane and turn copies and the sum read registers, each enable registered a cycle ahead beside its gate | make power-breakdown of release 1.5's layout (run grade_seventh), class register clock pins: these groups loaded in every cycle and drew 3.56 mW of clock pin power on func_a, closed 50 to 98% of the cycles (runs/power_grade_seventh.rst, section on ungated groups) |
| 604ee92 | the register port's handshake, the command strobes and the fit engine's sample valids cleared at the first capture edge after a shift, found by two flops in u_clocks that stay out of the chains | gatesim of the tical sign-off run on run power_first, final netlist, test=shift from every start: the shift left u_regs.port_state with DONE and TABLE both set and a request pending, and the THETA0 write got no acknowledge in 16,000 cycles (runs/power_runs.rst, section 2) |
| 6ab31f3 | the gates of ae4d17f on the fit multipliers' rows and products, the factor registers, the sum turn copies and the held sum taken out again, with their enable registers; the sum lane and read copy gates stay | make power-breakdown of run power_third, class clock tree buffers, func_b +1.83 mW against grade_seventh: the 20 gates stood open in every func_b cycle (the turn copies' gates in two of three), and the 319 buffers of their subtrees drew 2.49 mW on func_b and 1.69 mW on func_a against 1.22 and 1.83 mW taken off the clock pins (runs/power_runs.rst, section 4) |
| e535bc6 | the rate register held until the switch to the loaded rate is seen finished, every core access waits while clock_ready is low, capture_start holds the rate register, a rising CORRECT_ENABLE is taken a cycle after its synchronizer | a rate change reversed within the switch's latency started the correction on the other clock, a CAPTURE at the rate register's load recorded across two clocks, and the two CONTROL bits crossing apart could give one valid word at the old rate (runs/rate_switch.rst) |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the tical_clocks testbench and the rate switch
fault check, the testbench with coverage and mutants through
`signoff` (and the bench of level tical_g560), the flow through global placement held
to every mode's constraints, the placement and the floorplan and scan target check,
the change tools' fault checks, and `signoff run --early` of both levels on the placed
database. The mutant and coverage checks of level tical count the extra bench of
tests/bench as well, which a release run leaves out. CI does not route. The other targets are listed below.

| Target | What it does |
|---|---|
| `make bench`, `make bench-g560` | the lock, design and bench checks of level tical or tical_g560 (the same bench at 8.0 ns) |
| `make place`, `cts`, `route`, `finish` | the flow up to that stage, each stage saving a database in build/flow |
| `make finish ECO=0` | leaves out the routed repair stage (flow/eco.tcl), which the flow runs by default (runs/eco_routed.rst) |
| `make views` | Liberty per mode and corner (slow, typical, fast) with its early view (the min library), SDF per corner and the abstract LEF of the routed block |
| `make handoff` | every hand-off view with its manifest in build/handoff, and the check of the Liberty views against flat timing |
| `make signoff` | the project's own checks beside the sign-off runs of both levels, tical and tical_g560, on the routed block (own checks logged in build/own_checks.log) |
| `make clock-phase` | each clk_core phase from the rise and fall arrivals, every functional mode and corner |
| `make exit-table` | the exit criterion table from the sign-off reports |
| `make clock-report` | insertion delay, skew and stage budget in every mode and corner |
| `make clock-report-125`, `port-registers-125`, `clock-phase-125` | the same clock checks with clk_smp_a at 8.0 ns; the plain targets run at the grade's 7.1429 ns |
| `make port-registers` | mean clock arrival at the data port registers of each clock pin, and the largest departure from it |
| `make switch-sim` | 100 rate switches each way on the routed netlist, zero delay and SDF, with every clock gate opened by register writes, a capture and sweeps |
| `make read-hold-fault` | the capture read-path assertions on a planted read register that loads without a read |
| `make reset-sim` | four-state reset simulation with clk_test idle |
| `make scan-sim` | shift through every scan chain on the routed netlist |
| `make timing-report` | placed timing in every mode and corner |
| `make power-sources` | the supply feed points for the drop analysis (signoff/tical.sources.toml) |
| `make power-breakdown` | workload power of the routed block by class, with the clock gates' and SRAM enables' activity (OpenSTA with the func_a activity of the sign-off run; `POWER_BEFORE=runs/power_route_seventh.tsv` compares with an earlier run) |
| `make power-table` | the breakdown's tables again from its last outputs, with the ungated register groups and the share of cycles their load condition is low on func_a and func_b (map scripts/power_groups.tsv; `make power-groups-fault` plants an entry that matches nothing) |
| `make clocks-bench` | tests/bench/tical_clocks_tb.sv on tical_clocks alone at 8.0 and 7.142857 ns, with the two CONTROL bits reaching their synchronizers 1 to 5 ns apart on either side of a clk_core edge (CI runs it) |
| `make rate-switch-fault` | the extra bench's rate switch runs and the tical_clocks bench on a copy of the RTL without the rate switch guards (tests/cases/rate_switch_unguarded.patch), each of which must fail with its own message (CI runs it) |
| `make extra-bench-fault` | the extra bench's test=shift_edge (tests/bench/tical_extra_tb.sv, an extra bench of level tical) on a copy of the RTL whose sum add decode has no reset, which must fail |
| `make area-report` | standard-cell area by the step that added each cell |
| `make spares-fault` | the spare stage's clock check on a spare register moved behind a clock gate, which must stop it |
| `make spare-map` | map and list of the spare groups of the final layout |
| `make reserve-report` | slack near the register block and the east outputs in every mode and corner, the reserve for a metal-only change |
| `make change-patch CHANGE_DIR=eco/NAME` | the layout patch of a metal-only change on the base's spare cells, from its RTL patch |
| `make change-check CHANGE_DIR=eco/NAME` | the patched base proved equal to the patched synthesis in function mode |
| `make change-views CHANGE_DIR=eco/NAME` | the metal-only change on the routed base (flow/change.tcl) with its GDS, netlist, parasitics and SDF in build/eco/NAME/final |
| `make change-ci` | the change tools' fault checks with the test change (tests/cases/change_busy_seen.patch) on the placed database (CI runs it) |
| `make change-fault`, `make change-test-stage` | the change stage on a routed base with planted faults, which must fail, and with the test change, which must pass |

Each of the project's own checks has a target ending in `-fault` that plants a bad
input and passes only when the check fails on it.

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs the block off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout,
Python 3 with numpy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Open items

The release runs of release 1.6 (levels tical and tical_g560), 1.5, 1.4 and 1.3 pass.
The items below are open in the project's own checks or unmet in the records.

- Power misses release 1.6's limits (specification, section 11): release 1.6 draws
  52.63 mW on the func_a workload at 125 MHz against 50.82 mW, 58.94 mW at 140 MHz
  against 56.9 mW, and 51.91 mW in func_b against 48.74 mW (run rate_switch).
  The best figures of the attempts in runs/power_runs.rst are power_third's 52.11 mW
  and 58.18 mW and power_fifth's 51.59 mW in func_b. Gates on the fit engine's
  multiplier and factor registers save clock pin power on func_a but stand open
  through the func_b window, and the subtrees that the tree builder hangs below each
  gate cost more than they save there (runs/power_runs.rst, sections 3 and 4).
- Figures of release 1.6 worse than release 1.5, each within its limit: hold
  +0.046 ns (+0.065 ns; shift, fast, u_regs.rate_pending_core to its status
  synchronizer) and the static IR drop 0.128% on VSS (0.103% on VDD). Its cell area is
  930,359 um2 (955,273 um2), wire length 2.908 m (2.954 m) and the clock pin slew
  103.5 ps (145.0 ps).
- The shortest clk_core phase is under 4.0 ns: static 3.984 ns
  at the switch output and 3.918 ns at the registers at 8.0 ns (func_a slow, make
  clock-phase-125), and at the grade 3.556 and 3.490 ns against half its period,
  3.571 ns (make clock-phase; run rate_switch). The cause is the duty distortion of
  the switch and the tree, and the specification's 4.0 ns cannot hold for a 50% input
  with any duty distortion. No switch into or out of 140 MHz is simulated, because
  the switch bench fixes the half period of clk_smp_a at 4.0 ns.
- The switch simulation with SDF misses the 4.0 ns phase: 3.968 ns at the switch
  output, 3.922 ns at the registers and 3.946 ns at the SRAMs with slow SDF, and 3.987,
  3.965 and 3.971 ns with fast SDF (run rate_switch). The shortest phases are the same
  in steady rate A as across switches, so the switch adds none shorter. The worst
  cycle counts to correct output equal the zero-delay run's (15 after the switch end,
  32 after the write, 22 after a core reset).
- The switch simulation clocks every register clock pin, but the 847 register clock pins behind
  the host-access and command gates see phases only between switches (run
  rate_switch); for the switch itself only the static figure covers them.
- The rate switch runs of the extra bench (runs/rate_switch.rst, section 2) check the
  whole record only for the first accepted CAPTURE at each rate, and the first eight
  samples of every later one, which a core reset ends. Every fault that they were
  written for shows at the start of a record, but a switch in the middle of a record
  is seen only in the whole records. The phase between clk_smp_a and clk_smp_b is
  fixed in each run and not swept. The grade runs use 7.142857 ns (200/28 ns), not
  7.1429 ns, since the latter drifts 2.4 ns against clk_smp_b over a run.
- The output registers' budget of 2.24 ns (specification, section 7.2) holds the
  insertion before the 5% late derate: 2.106 ns on release 1.6's layout (2.211 ns
  derated). make clock-report-fault plants two buf_1 ahead of the latest output
  register, which the report fails at 2.875 ns (grade_sixth).
- The configuration tree's trunk takes 1.528 ns against its 0.75 ns stage budget
  (the tree's total, 2.561 ns, is within 3.0 ns; run rate_switch).
- Two mutants of all and three of the control set survive at both levels: a reset
  left out of u_regs.g_status_sync[0].u_sync.sync_stage2, u_regs.table_access and
  u_fit.host_pending, and both stuck values of one term of u_regs.access_wait. The
  reasons why no port-level test sees them are given in runs/route_sixth.rst. A third
  of all, a reset left out of u_fit.u_sums.bank_add, survives at level tical_g560 and
  at a release. At level tical it is caught only by the extra bench's test=shift_edge
  (tests/bench/tical_extra_tb.sv), which needs a clk_core edge with scan_en high after
  a core reset released in test mode and which counts outside a release only. With scan_en held low the mutant changed no
  output within a 13-step bounded proof; an unbounded proof did not decide in
  30 minutes (runs/mutants_seeds.rst). At a release it stays a survivor.
- The sign-off mutant draw with its own seed does not land on the overrange flags'
  lines. With seeds 1 to 11 two draws landed there (seeds 4 and 7, each on the flags'
  clear term), and the bench caught both (runs/mutants_seeds.rst). No draw reached the
  flags' reset or their join into the read data. The seven hand mutants of release
  1.4's change were not carried over.
- Seven sample sites in the strip between the table SRAMs lie up to 190 um from a
  spare group, over the plan's 150 um, because no group fits in the 20 um strip.
- The RTL bench keeps assertions off for the first 351 ns of every run, until the
  power-up reset has acted, and releases its resets for 201 ns first so that every
  reset synchronizer leaves its start state. The 201 ns come from 200 random starts,
  not from a proof.
- func_b power is counted over 220 to 420 us of test=stream_sweep_b. The window is set
  in signoff/tical_power_func_b.toml and checked by the bench, which fails when its
  sweep no longer spans it.
- The power breakdown reads the activity that the sign-off run writes for its power
  check; it is not a sign-off figure, and its estimate mode (placement parasitics and
  propagated activity) served only to judge trials.
- The cell count is well over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.
- Results depend on the thread count: the flow's figures are those of 8 threads in
  release 1.3 (6 in release 1.2), release 1.5 and release 1.6. At a fixed count they repeat: two
  builds of commit 89aec37 side by side gave equal databases through global route.
  Before that commit the flow placed the output registers and the cells to their ports
  in the order of their database handles, whose text holds a memory address, so a
  fresh build placed 79 of those cells apart from run grade_sixth's.


## Release

### Release 1.6

Release 1.6 is commit e535bc6 and the records after it, with the layout of run
rate_switch (runs/rate_switch.rst): one layout signed off at 125 MHz as level tical
and at 140 MHz as level tical_g560. It was built at 8 threads:

- A fresh clone of e535bc6 beside the locked files, with an empty build folder, ran
  `make finish sdf THREADS=8`: global-route overflow 0, the latest sink at 2.693 ns
  and the output registers at 2.323 to 2.335 ns on the final routes, detailed route
  0 violations, and two rounds of routed repair (slow setup at the grade from -0.458
  to +0.059 ns, then +0.226 ns; fast hold +0.081 ns, flow constraints).
- Pulled to cee5dd0 (the tests, the documents and the CONTROL crossing entry; no flow
  input changed, so no stage ran again), the same folder ran
  `signoff run signoff/tical.toml -j 6 --record` and, beside it, the same for
  signoff/tical_g560.toml. Both gave SIGNOFF PASS, 29 passed (lock among them), not
  applicable: frozen, rebuilt, levels, faults, record, and wrote their rows into
  runs/signoff.csv (commit 18452c0). The crossing check took the two CONTROL bits
  under their own entry (2 crossings).
- Own checks in the same folder: check-floorplan, clock-report, clock-report-125,
  port-registers and port-registers-125 passed, clock-phase failed at both periods as
  listed. The first scan-sim and reset-sim, beside both
  sign-off runs and the switch simulation at a load of 16 on 15 cores, were killed by
  their own 900 s time-out, and again when started beside the release runs, so they
  count as failed. Run a third time with NETLIST_SIM_TIMEOUT=3000, both passed:
  all eight chains shifted with the lengths of the order file (seven core chains of
  937 or 938, the configuration chain of 121) and all 6,686 registers held the bits
  of their places; no output was unknown after the resets with clk_test idle. The
  switch simulation passed at zero delay (both seeds, 50 + 50 switches and 20 core
  resets each, correct output 15 cycles after the switch end and 32 after the write,
  22 after a core reset, shortest phase 4.000 ns). At 67fd0de, on the same build
  folder with no stage run again, make switch-sim (SWITCH_JOBS=6, 67 min) ran all
  three runs to the end: zero delay passed again with the same figures, and slow and
  fast SDF failed on the phase alone (3.968, 3.922 and 3.946 ns slow; 3.987, 3.965
  and 3.971 ns fast, at the switch output, registers and SRAMs), with the same cycle
  counts. make -k handoff-views (-j 2, beside it) wrote every view but the switch
  report, which waited for it; make handoff (-j 4) then wrote the 36 files with
  their manifest, and the view check passed at every mode and corner, the worst port
  within 8.0 ps (reg_wdata[30] hold, shift slow).
- At 18452c0, the records commit, with no flow input changed and no stage run again,
  `signoff run signoff/tical.toml --release -j 5` and, beside it,
  `signoff run signoff/tical_g560.toml --release -j 5` each gave SIGNOFF PASS, 30
  passed (lock and record among them), not applicable: frozen, rebuilt, levels,
  faults, in 33 min (17:30 to 18:04), beside the switch simulation and the scan and
  reset simulations.
- At bb564f1, the switch simulation's records commit, the same two release runs in
  the same folder each gave SIGNOFF PASS, 30 passed, in 29 min (-j 5 each, side by
  side, beside a CI run).

### Release notes, 1.6

- The rate switch is guarded. The rate register holds from its load until the
  switch to the loaded rate is seen finished, so one switch ends before the next
  starts and the correction resumes only on the selected clock. Every core-domain
  access waits while clock_ready is low, and the rate register holds from the cycle
  in which a CAPTURE is accepted, so an accepted CAPTURE records 2,048 words of one
  clock. A rising CORRECT_ENABLE is taken a clk_core cycle after its synchronizer, so
  it is never seen ahead of a rate change written with it (interface, sections 2, 5
  and 6).
- The clock network's power: clock gates on the sum adders' lane copies and the sum
  read copies, the east output subtree 0.45 ns below the latest sink, and subtree
  delays placed ahead of their root buffer (runs/power_runs.rst). func_a draws
  52.63 mW at 125 MHz (54.01 mW in release 1.5) and 58.94 mW at 140 MHz (60.47 mW),
  func_b 51.91 mW (53.29 mW), each above release 1.6's own power limits
  (open items).
- Figures against release 1.5 at 125 MHz: func_a slow setup +1.083 ns (+0.871 ns),
  at 140 MHz +0.226 ns (+0.014 ns), hold +0.046 ns (+0.065 ns), insertion 2.636 ns
  (2.745 ns), core skew 0.437 ns (0.498 ns), clock pin slew 103.5 ps (145.0 ps), cell
  area 930,359 um2 (955,273 um2), wire length 2.908 m (2.954 m), static IR drop 0.128%
  (0.103%), shortest clk_core phase with slow SDF 3.968 ns at the switch output and
  3.922 ns at the registers (3.970 and 3.920 ns). The scan chains are seven of 937
  or 938 registers and one of 121 (integration notes, section 7).
- Function, cycle counts, ports and the outline are those of release 1.5, except the
  cycle that a rising CORRECT_ENABLE adds. The metal-only change tools in eco/ stay
  for a later change; no change is laid on this layout.

### Release 1.5

Release 1.5 is commit c314acd and the records after it, with the layout of run
grade_seventh (runs/grade_runs.rst, section 4): one layout signed off at 125 MHz as
level tical and at 140 MHz, the 560 MS/s grade, as level tical_g560. It was built at
8 threads:

- A fresh clone of c203d4b in a folder of its own, with an empty build folder, ran
  `make finish sdf THREADS=8`. Its global placement put 79 of the cells beside the
  cor_* ports apart from those of run grade_sixth, the development layout, because
  the flow placed them in the order of their database handles; the run was stopped
  in the routed repair. Commit 89aec37 places them in name order. Pulled to it, the
  same folder ran the flow again from global placement (synthesis to the spare cells
  have the same inputs in both commits, so their stamps held), in 1 h 42 min to the
  SDF: global-route overflow 0, detailed route 0 violations, two rounds of routed
  repair. A second build of 89aec37 gave equal databases through global route.
- A second clone of c314acd beside the locked files, on the same build folder, ran
  `make signoff THREADS=8` with --record given to both sign-off runs, in 56 min with
  no stage run again. Both levels gave SIGNOFF PASS, 29 passed (lock among them), not
  applicable: frozen, rebuilt, levels, faults, record, and wrote their rows into
  runs/signoff.csv (commit 7d85dac). Of the own checks, check-floorplan, clock-report,
  reset-sim and scan-sim passed, clock-phase at both periods and switch-sim failed as
  listed (signoff/pending), and clock-report-125, port-registers and
  port-registers-125 failed on faults of the checks (a race on the typical
  parasitics, and an antenna diode read as a register); after commit 989799e the
  three passed on the same layout. make signoff exited with status 1 for these.
- In the same folder: make power-func-b (53.29 mW), make exit-table at both levels
  (runs/exit_criteria_grade_seventh.rst and _g560.rst) and make flow-image-routed
  (runs/grade_seventh_routed.png).
- At 7d85dac, the records commit, with no flow input changed and no stage run again,
  `signoff run signoff/tical_g560.toml --release -j 6` and, beside it,
  `signoff run signoff/tical.toml --release -j 6` each gave SIGNOFF PASS, 30 passed
  (lock and record among them), not applicable: frozen, rebuilt, levels, faults, in
  19 min (17:18 to 17:38).
- In the same folder, make handoff (-j 4) stopped first on two faults of its own
  checks, which release 1.5 was the first to meet: the scan description read the
  scan_out gate's chain input on one pin only (setup repair had swapped them, commit
  2c6b647), and the view check could not read port bounds written as $max_delay
  (commit c8cf4ad). At c8cf4ad, with no stage run again, it wrote the 36 views (the
  constraint files once for each grade, sdc/125 and sdc/140) in 2 min 18 s, with a
  manifest that names c8cf4ad with no changed or new file, and the view check passed
  at every mode and corner, the worst port within 6.9 ps (reg_wdata[30] hold, shift
  slow).

No switch into or out of 140 MHz is simulated, because the switch bench fixes the half
period of clk_smp_a at 4.0 ns; exit criterion 2 is judged at 8.0 ns. Release 1.4
builds from its own commit, 5bb3a33, whose Makefile still holds the change level
tical_ovr and its targets, which retired from release 1.5 on.

### Release notes, 1.5

- The 560 MS/s grade: level tical_g560 signs clk_smp_a off at 7.1429 ns (140 MHz) on
  the same layout as level tical at 8.0 ns. Every constraint file reads the period of
  clk_smp_a and the bound on crossings from TICAL_PERIOD_A and TICAL_MAX_DELAY; the
  hand-off holds one constraint set for each grade (sdc/125 and sdc/140) with the
  values written in. The grade's power entry runs the workload at +period_ns=7.1429;
  the bench, gate and mutant runs of both levels stay at 8.0 ns.
- The overrange flags of release 1.4 (CORE_STATUS bits 11:8) are in the base RTL, with
  the same function; the bench's overrange run takes the registers run's place.
- Every base layer changes. The outline is release 1.4's. The fit engine gained
  pipeline stages (sweep 24,590 cycles, 24,587 before; 16,393 at six multipliers), and
  the correction path, the rate copy for the switch and the sum read were retimed
  within their cycles (RTL freeze table); the correction latency stays 11 cycles.
- The east output registers stand at their ports on a clock subtree of their own, at
  2.147 ns before derate at the slow corner (budget 2.24 ns); cor_valid has +0.174 ns
  of output setup slack at 7.1429 ns and +1.031 ns at 8.0 ns. The largest clock gates
  are copied by position, and the fit band is 520 um.
- Figures against release 1.4 at 125 MHz: func_a slow setup +0.871 ns (+0.046 ns),
  hold +0.065 ns (+0.023 ns), insertion 2.745 ns (2.885 ns), core skew 0.498 ns
  (0.410 ns), clock pin slew 145.0 ps (102.4 ps), func_a workload power 54.01 mW
  (50.84 mW), func_b 53.29 mW (48.84 mW), cell area 955,273 um2 (908,617 um2), wire
  length 2.954 m (2.823 m). At 140 MHz: setup +0.014 ns, 60.47 mW.
- The change tools of release 1.4 that are not specific to the flags stay in eco/ for
  the next metal-only change; the change level tical_ovr retired.

### Release 1.4

Release 1.4 is commit 5bb3a33 and the records after it: the base layers of release
1.3 (run route_tenth) and the overrange flags made on them in metal (run ovr_third).
A fresh clone of 5bb3a33 beside the locked files ran `make signoff THREADS=8` from an
empty build folder, without a pull, in 2 h 54 min (03:22 to 06:17), building the base
and then the change:

- The flow reached the base's final database in 1 h 21 min. Its database is the same
  file as route_tenth's (equal SHA-256), and its GDS equal but for the date records.
  The sign-off run of level tical gave SIGNOFF PASS, 30 passed (lock and record among
  them), not applicable: frozen, rebuilt, levels, faults; every figure in its report
  equals route_tenth's.
- make ovr-patch-same made the layout patch again from this base, found it equal to
  eco/ovr_flags/layout.patch and proved it equal to the patched synthesis. The change
  stage (4 threads) touched 74 nets and passed its own comparison of every untouched
  net and cell; its database is the same file as ovr_third's.
- The sign-off run of level tical_ovr gave SIGNOFF PASS, 31 passed (lock, frozen and
  record among them), not applicable: rebuilt, levels, faults; frozen: cells added 0,
  removed 0, resized 0, moved 0, nets rerouted 74; every figure equals ovr_third's.
- The own checks passed on both layouts but clock-phase and switch-sim, the listed
  phase items, with the figures of release 1.3 on both; make signoff exited with
  status 2 for them.

In the same folder, with no stage run again, make handoff (-j 4, 6 min 6 s) and make
handoff-ovr (-j 4, 3 min 56 s) wrote the 33 views of each layout with a manifest that names 5bb3a33 with
no changed or new file, and the view check passed at every mode and corner, the worst
port within 10.0 ps (reg_addr[14] hold, shift slow) on both.

At 6238285, the records commit, pulled into the clone (no flow input changed, so no
stamp changed and no stage ran again), `signoff run signoff/tical.toml --release -j 6`
gave SIGNOFF PASS, 30 passed (lock and record among them), not applicable: frozen,
rebuilt, levels, faults, and `signoff run signoff/tical_ovr.toml --release -j 6` gave
SIGNOFF PASS, 31 passed (lock, frozen and record among them), not applicable: rebuilt,
levels, faults, the two side by side in 19 min (06:26 to 06:46). The rows of both
levels in runs/signoff.csv are those recorded on route_tenth and ovr_third, which this
build matched.

### Release notes, 1.4

- CORE_STATUS bits 11:8 are OVERRANGE 3 to 0: set the cycle after a corrected word
  leaves with cor_ovr high for its lane, held, cleared by writing 1, set winning over a
  same-cycle clear, cleared by the core reset (interface, section 3.3; specification,
  section 10).
- Made on 44 spare cells of release 1.3 in 12 groups, in metal and via layers only; the
  base layers, clock tree, ports, pins and outline are those of release 1.3.
- Figures that the change moves against release 1.3: func_a workload power 50.84 mW
  (50.82 mW), wire length 2.8234 m (2.8097 m), hold +0.0231 ns (+0.0234 ns), the east
  outputs' setup 15 ps less, and the read data bits 11:8 +1.772 ns (+2.580 ns) in
  func_a slow (runs/ovr_change.rst, section 3).

Release 1.3 is commit 99d4c22 and the records after it, with the layout of run
route_tenth (runs/route_tenth.rst). A fresh clone of 99d4c22 beside the locked files
ran `make signoff THREADS=8` from an empty build folder, without a pull: the flow
reached the final database in 1 h 15 min (23:24 to 00:39), and the sign-off run inside
it passed every check but the record (29 passed), whose wire length and excepted
endpoints had moved beyond its tolerance from release 1.2's record. The own checks
passed but clock-phase and switch-sim, the listed phase items, so make signoff exited
with status 2. In the same folder, with no stage run again:

- `signoff run signoff/tical.toml --record -j 6`, from a second clone of 99d4c22 on the
  same build folder, wrote runs/signoff.csv on this layout; the run itself gave SIGNOFF
  PASS, 29 passed, not applicable: frozen, rebuilt, levels, faults, record, in 30 min.
- make power-func-b (48.84 mW), make power-breakdown, make area-report, make spare-map
  and make reserve-report passed.
- make handoff (-j 6, 3 min 32 s) wrote the 33 views with a manifest that names 99d4c22
  with no changed or new file, and the view check passed at every mode and corner,
  the worst port within 10.0 ps (reg_addr[14] hold, shift slow).
- At c3b1a01, the records commit, pulled into the clone (no flow input changed, so no
  stamp changed and no stage ran again), `signoff run signoff/tical.toml --release -j 8`
  gave SIGNOFF PASS, 30 passed (lock and record among them), not applicable: frozen,
  rebuilt, levels, faults, in 15 min (01:51 to 02:06).

### Release notes, 1.3

- 47 spare groups (864 cells: inverters, NAND, NOR, AOI, OAI, mux, XOR, buf_4, antenna
  diodes, ties and 112 scan registers, 94 on the core clock and 18 on the
  configuration clock) in the base layers, placed and fixed before global placement,
  the registers in the scan chains and on the clock trees outside the clock gates
  (specification, section 9; runs/spares_map.rst).
- The routed repair reads the sign-off run's parasitics: func_a slow setup +0.046 ns in
  the flow and in sign-off alike (+0.023 ns in release 1.2, +0.027 ns in release 1.1).
- Hold +0.023 ns (+0.011 ns), func_b slow setup +0.461 ns (+0.270 ns), core skew
  0.410 ns (0.453 ns), clock pin slew 102.4 ps (125.5 ps); the tree and leaf stage
  is within its 1.90 ns budget (1.894 ns).
- The slack that a metal-only change may use near the register block and the east
  outputs is stated in runs/route_tenth.rst, section 7.
- The sign-off configuration is split: signoff/tical_shared.toml holds what the block
  and its changes share.

Release 1.2 is commit 2167e39 and the records after it, with the layout of run
route_ninth. A fresh clone of 2167e39 beside the locked files ran `make signoff
THREADS=6` from an empty build folder, without a pull, in 2 h 3 min (18:44 to
20:48): the flow reached the final database in 1 h 33 min, and the sign-off run
inside it passed every check but the record (29 passed), whose cell area, power and
wire length had moved more than 2 % from release 1.1's record. The own checks passed
but clock-phase and switch-sim, the listed phase items, so make signoff exited with
status 2. In the same folder, with no stage run again:

- `signoff run signoff/tical.toml --record -j 8`, from a second clone of 2167e39 on the
  same build folder, wrote runs/signoff.csv on this layout; the run itself gave SIGNOFF
  PASS, 29 passed, not applicable: frozen, rebuilt, levels, faults, record, in 29 min.
- make power-func-b (48.13 mW), make power-breakdown, make area-report, make
  exit-table and make port-registers passed.
- make handoff (-j 6, 3 min 39 s) wrote the 33 views with a manifest that names 2167e39
  with no changed or new file, and the view check passed at every mode and corner,
  the worst port within 9.7 ps (reg_wdata[8] hold, slow).
- At bfd8c61, the records commit, pulled into the clone (no flow input changed, so no
  stamp changed and no stage ran again), `signoff run signoff/tical.toml --release -j 8`
  gave SIGNOFF PASS, 30 passed (lock and record among them), not applicable: frozen,
  rebuilt, levels, faults, in 13 min (21:14 to 21:27).

A first fresh clone, of c83cd41 (run route_eighth, runs/route_eighth.rst), gave
49.08 mW with every sign-off check but the record passing, but left the core skew at
0.579 ns and setup at +0.023 ns; 2167e39 took up its causes. The thread count was 6
for every flow stage in both.

Release 1.1 (commit 08d6a1c and the records after it) is the layout of run
route_seventh; runs/route_seventh.rst gives its builds and runs.

### Release notes, 1.2

- func_a workload power 49.92 mW (62.06 mW in release 1.1), func_b 48.13 mW on the
  rate B sweep (58.18 mW), every sign-off check passing on one layout in the held
  outline. The saving is in the clock network alone, 35.6 to 23.5 mW by the
  breakdown (runs/power_recovery.rst, runs/power_route_ninth.rst).
- The clock-tree stage delays an early subtree at its root with one buf_8 before the
  SRAM delay and the leaf balance (682 leaf balance cells where 1.1 had 5,131), drives
  its leaf clusters with buf_8 instead of buf_16, adds no dummy loads, and makes a tree
  or delay buffer with a single near load a buf_2; the global-route stage balances
  subtrees and leaves again.
- The second routed repair round also runs when slow setup or hold ends under the
  stage's margins.
- make power-breakdown gives the workload power by class, the clock gates' and SRAM
  enables' activity; make area-report the cell area by class.
- Standard-cell area 897,687 um2 (961,030 um2), 63.35 % of the core with the SRAMs.
- No RTL, bench, constraint or outline changed.

Power by class, func_a workload (mW):

| Class | release 1.1 | release 1.2 |
|---|---|---|
| clock network: leaf balance, leaf, tree and delay buffers, dummy loads | 23.71 | 11.61 |
| clock network: register and idle SRAM clock pins | 11.26 | 11.35 |
| clock network: clock gates, trunks, switches, SRAM clock delay | 0.63 | 0.53 |
| registers, data side | 9.99 | 9.99 |
| combinational logic | 9.65 | 9.62 |
| buffers and inverters, hold cells included | 4.24 | 4.25 |
| SRAM accesses | 2.57 | 2.57 |
| total | 62.06 | 49.92 |

### Release notes, 1.1

- Every SRAM clock pin is delayed by a buf_2 chain into the core tree's window, and
  the skew counts every sink at both ends: 0.433 ns (slow) where release 1.0 measured
  1.336 ns counted the same way.
- The duty trims are built into the clock-tree stage (buf_2 balance cells, buf_4 as
  the first core trunk stage and the register tree root). The shortest clk_core phase
  with SDF rose from 3.882 to 3.941 ns at the registers (slow); it stays under 4.0 ns.
- The switch simulation opens every clock gate, so every register clock pin is
  clocked; it runs in two shards a run.
- func_b power comes from test=stream_sweep_b, which sweeps all four records at rate
  B: 58.18 mW.
- The flow's content stamps are safe under parallel sub-makes.
- The capture read-path assertions hold across a reset released with clk_core
  stopped; the RTL bench passes from zeros, all ones and random starts.
- The view check cuts paths that end at antenna diode inputs on the flat side, so a
  crossing bound is compared at its registers.
- Releases are named by commit; the repository carries no tags.

Release 1.0 is the layout of run route_sixth. `signoff run signoff/tical.toml
--release` on it gave SIGNOFF PASS, 29 checks passed, not applicable: lock (the build
clone had no locked limits beside it; CI compares them), frozen, rebuilt, levels,
faults (runs/route_sixth.rst, section 5).

The layout was first built from two fresh clones at 6 threads (commit cc8309c through
detailed routing, commit 6d6afdb from the routed repair on; runs/route_sixth.rst).

Clean rebuild of release 1.0: a fresh clone of the release commit ffa83be ran `make
signoff THREADS=6` from an empty build folder in 3 h 42 min (runs/route_sixth.rst,
section 10). It rebuilt the same layout (DEF, netlist and parasitics identical to
run route_sixth's, GDS equal apart from header dates), its sign-off run gave SIGNOFF
PASS with the same 127 figures, and its own checks gave the same results, so make
signoff exits with status 2 on the two open items, clock-phase and switch-sim. The
figures of release 1.0 therefore held for its release commit.

Release 1.0.1 (commit 356242a and the records after it) keeps that layout
and adds to the hand-off views an early view beside each timing model and the typical
corner. In the same build folder, pulled to 356242a without any stage running again,
make handoff wrote 33 views with their manifest and the view check passed at every
mode and corner, the worst port within 10.2 ps; `signoff run signoff/tical.toml
--release` on that folder gave SIGNOFF PASS, 29 checks passed, with the same items not
applicable as above.

### Release notes, 1.0.1

- Each timing model comes with an early view, the min library, which carries the
  earliest clock-to-output path; the model alone read reg_rdata hold up to 31 ps
  optimistic (doc/integration.rst, section on the views).
- SPEF, SDF, timing models and early views are written at the typical corner too,
  and the clock report and port register report cover it.

### Release notes, 1.0

- Sum-bank lane and turn selects and the sum read's lane and index are registered in
  copies per 8-bit slice; a SUM read takes one more clk_core cycle in the core domain.
- Global routing repairs setup twice, the second time after the antenna repair.
- The routed repair stage repairs setup to 0.08 ns and runs a second round when a slew
  or load miss is left.
- make signoff runs the own checks beside the sign-off run; make power-func-b and
  make exit-table give the exit criterion table with power in both functional modes.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/integration.rst: notes for the chip integrator
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
