# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/tical_routed.png)

The block is routed and signed off: release 1.1 is the layout of run route_seventh
(runs/route_seventh.rst), built from a fresh clone at 6 threads, whose sign-off run
gives SIGNOFF PASS with 29 checks passing. The project's own items that stay open are
listed in signoff/pending and below with their figures: the clock-switch phase. The
targets of the specification and the measured figures are listed below, each with
the run that gave it (runs/README.rst has the run table and runs/closure_burndown.rst
the classes closed since run route_third).

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | route_seventh (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,587 x 4 / 6 = 16,391, at rate A and at rate B | route_seventh (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at the freeze; 43,427 logic cells and 88,813 with ABC buffers in the last synthesis | place_split_sums, route_seventh |
| utilization at start | 52% at the freeze | 53.61% in the held outline | route_seventh (check-floorplan) |
| outline | 1.5:1, long side west to east, die at most 2,583,300 um2 | die 1,968.48 x 1,312.32 um (2,583,276 um2), core 1,949.28 x 1,288.98 um | route_seventh |
| setup, func_a slow corner | 0 ns | +0.027 ns | route_seventh |
| setup, func_b and shift, every corner | 0 ns | +0.376 ns at worst | route_seventh |
| hold, every mode and corner | 0 ns | +0.043 ns (shift, fast) | route_seventh |
| insertion delay | at most 3.0 ns | 2.816 ns (slow) | route_seventh (clock-report) |
| skew per tree, and across both in shift, over every sink | at most 0.6 ns | 0.433 ns core tree and across, SRAM clock pins included (slow), 0.273 ns configuration tree | route_seventh (clock-report) |
| clock pin slew | at most 150 ps (typical) | met, 105.6 ps | route_seventh (clocks) |
| slew and load, SRAM pins included | the cells' and macros' limits | met | route_seventh (electrical) |
| static IR drop | at most 3% per rail | 0.089% VDD, 0.113% VSS (1.35 mV), fed only where the chip's straps cross every 150 um | route_seventh (ir) |
| power | none | 62.1 mW in func_a on the workload at 125 MHz, 58.2 mW in func_b on the rate B sweep at 100 MHz | route_seventh (power, make power-func-b) |
| global-route overflow | 0 before detailed routing | 0 | route_seventh |
| DRC, LVS | clean | clean | route_seventh |
| routing, antennas | clean | clean | route_seventh |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns; SDF 3.972 ns slow, 3.988 ns fast at the switch output, 3.941 and 3.977 ns at the registers, 3.946 and 3.967 ns at the SRAMs, 100 switches each way with every register clock pin clocked; static 3.988 and 3.920 ns (slow) | route_seventh (switch-sim, clock-phase) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 31 after the write | route_seventh (switch-sim, zero delay and SDF) |
| scan shift, every chain | all chains shift | 7 core chains of 843 or 844 registers and one configuration chain of 103, order checked | route_seventh (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | route_seventh (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass | route_seventh |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20; survivors listed below | route_seventh (mutants) |
| coverage | 90% of lines and branches | 99.6% of lines and branches | route_seventh (coverage) |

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

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the testbench with coverage and mutants through
`signoff`, the flow through global placement held to every mode's constraints, the
placement and the floorplan and scan target check, and `signoff run --early` on the
placed database. CI does not route. The other targets are listed below.

| Target | What it does |
|---|---|
| `make place`, `cts`, `route`, `finish` | the flow up to that stage, each stage saving a database in build/flow |
| `make finish ECO=0` | leaves out the routed repair stage (flow/eco.tcl), which the flow runs by default (runs/eco_routed.rst) |
| `make views` | Liberty per mode and corner (slow, typical, fast) with its early view (the min library), SDF per corner and the abstract LEF of the routed block |
| `make handoff` | every hand-off view with its manifest in build/handoff, and the check of the Liberty views against flat timing |
| `make signoff` | the project's own checks beside the whole sign-off run on the routed block (own checks logged in build/own_checks.log) |
| `make clock-phase` | each clk_core phase from the rise and fall arrivals, every functional mode and corner |
| `make exit-table` | the exit criterion table from the sign-off reports |
| `make clock-report` | insertion delay, skew and stage budget in every mode and corner |
| `make port-registers` | mean clock arrival at the data port registers of each clock pin, and the largest departure from it |
| `make switch-sim` | 100 rate switches each way on the routed netlist, zero delay and SDF, with every clock gate opened by register writes, a capture and sweeps |
| `make read-hold-fault` | the capture read-path assertions on a planted read register that loads without a read |
| `make reset-sim` | four-state reset simulation with clk_test idle |
| `make scan-sim` | shift through every scan chain on the routed netlist |
| `make timing-report` | placed timing in every mode and corner |
| `make power-sources` | the supply feed points for the drop analysis (signoff/tical.sources.toml) |

Each of the project's own checks has a target ending in `-fault` that plants a bad
input and passes only when the check fails on it.

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs the block off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout,
Python 3 with numpy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Open items

The sign-off run of run route_seventh passes. The items below are open in the
project's own checks or unmet in the records.

- The shortest clk_core phase is under 4.0 ns: with SDF 3.972 ns at the switch output,
  3.941 ns at the registers and 3.946 ns at the SRAMs (slow), 3.988, 3.977 and
  3.967 ns (fast), 100 switches each way; static 3.988 and 3.920 ns (func_a slow,
  route_seventh). The cause is the duty distortion of the switch and the tree. The
  duty trims (runs/switch_phase_attempts.rst) are now in the clock-tree stage and
  took the slow SDF figures up from 3.903, 3.882 and 3.833 ns. The specification's
  4.0 ns cannot hold for a 50% input with any duty distortion.
- The switch simulation clocks every register clock pin, but the 779 behind the
  host-access and command gates (u_regs coefficient, estimate, command, read data,
  OMEGA and THETA0 words, the APPLY gates, the capture timestamp and the fit host
  gate) see phases only between switches; for the switch itself only the static
  figure covers them.
- The core tree and leaf stage takes 1.934 ns against the restated 1.90 ns budget
  (func_a slow); the total insertion of 2.816 ns is within 3.0 ns.
- Setup in func_a at the slow corner is met by +0.027 ns (+0.114 ns in release 1.0),
  and SRAM input hold by +0.07 ns at the fast corner (OpenSTA on the routed database,
  not a sign-off figure), since the SRAM clock pins now arrive with the registers.
- Two mutants of all and three of the control set survive: a reset left out of
  u_regs.g_status_sync[0].u_sync.sync_stage2, u_regs.table_access and
  u_fit.host_pending, and both stuck values of one term of u_regs.access_wait. The
  reasons why no port-level test sees them are given in runs/route_sixth.rst.
- The RTL bench keeps assertions off for the first 351 ns of every run, until the
  power-up reset has acted, and releases its resets for 201 ns first so that every
  reset synchronizer leaves its start state. The 201 ns come from 200 random starts,
  not from a proof.
- func_b power is counted over 220 to 420 us of test=stream_sweep_b. The window is set
  in signoff/tical_power_func_b.toml and checked by the bench, which fails when its
  sweep no longer spans it.
- The cell count is well over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.
- Results depend on the thread count: the flow's figures are those of 6 threads.

## Release

Release 1.1 is commit 08d6a1c and the records after it, with the layout of run
route_seventh. The layout was built from commit 7014e68, and no flow input changed
after it, so every stage's content stamp is the same at 08d6a1c. A fresh clone of
7014e68 ran `make signoff
THREADS=6` from an empty build folder in 2 h 50 min (11:00 to 13:50): the flow reached
the final database in 1 h 51 min, and the sign-off run inside it gave SIGNOFF PASS with
29 checks passing. The clone was pulled to 8e3e797 during detailed routing, before
the sign-off run and the own checks started, so they ran with the switch simulation
that opens every gate and the bench of that commit. The own checks passed but
clock-phase and switch-sim, the listed phase items, so make signoff exited with status
2. The same folder was later pulled forward without any stage running again.

- At 8e3e797, make power-func-b, make exit-table, make port-registers, make
  clock-report-fault and make read-hold-fault passed.
- At 95db954, the records commit, `signoff run signoff/tical.toml --release -j 6` gave
  SIGNOFF PASS, 29 checks passed, not applicable: lock (no locked limits beside the
  clone; CI compares them), frozen, rebuilt, levels, faults, in 21 min
  (runs/route_seventh.rst, section 9).
- The view check of make handoff first failed at scan_in[4] in func_a and func_b,
  where flat timing ended a path at an antenna diode input. At 08d6a1c, which cuts
  such paths on the flat side, make handoff wrote the 33 views with a manifest that
  names 08d6a1c and no changed file, every view passed within 9.3 ps, and
  view-check-fault failed on its three plants, as it must.

Results depend on the thread count: the flow's figures are those of 6 threads.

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
