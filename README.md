# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/tical_routed.png)

The block is routed and signed off: the release run of run route_sixth
(runs/route_sixth.rst) gives SIGNOFF PASS with 29 checks passing. The project's own
items that stay open are listed in signoff/pending and below with their figures: the
clock-switch phase. The targets of the specification and
the measured figures are listed below, each with the run that gave it (runs/README.rst
has the run table and runs/closure_burndown.rst the classes closed since run
route_third).

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | route_sixth (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,587 x 4 / 6 = 16,391 | route_sixth (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at the freeze; 43,427 logic cells and 88,813 with ABC buffers in the last synthesis | place_split_sums, route_sixth |
| utilization at start | 52% at the freeze | 53.61% in the held outline | route_sixth (check-floorplan) |
| outline | 1.5:1, long side west to east, die at most 2,583,300 um2 | die 1,968.48 x 1,312.32 um (2,583,276 um2), core 1,949.28 x 1,288.98 um | route_sixth |
| setup, func_a slow corner | 0 ns | +0.114 ns | route_sixth |
| setup, func_b and shift, every corner | 0 ns | +0.632 ns at worst | route_sixth |
| hold, every mode and corner | 0 ns | +0.040 ns (shift, fast) | route_sixth |
| insertion delay | at most 3.0 ns | 2.777 ns (slow) | route_sixth (clock-report) |
| skew per tree, and across both in shift | at most 0.6 ns | 0.367 ns core tree and across (slow), 0.205 ns configuration tree | route_sixth (clock-report) |
| clock pin slew | at most 150 ps (typical) | met, 85 ps | route_sixth (clocks) |
| slew and load, SRAM pins included | the cells' and macros' limits | met | route_sixth (electrical) |
| static IR drop | at most 3% per rail | 0.096% VDD, 0.116% VSS (1.39 mV), fed only where the chip's straps cross every 150 um | route_sixth (ir) |
| power | none | 66.6 mW in func_a on the workload at 125 MHz, 39.9 mW in func_b on the rate B stream run | route_sixth (power, make power-func-b) |
| global-route overflow | 0 before detailed routing | 0 | route_sixth |
| DRC, LVS | clean | clean | route_sixth |
| routing, antennas | clean | clean | route_sixth |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns; SDF 3.903 ns slow, 3.953 ns fast at the switch output, 3.882 and 3.933 ns at the registers, 100 switches each way; static 3.914 and 3.886 ns (slow) | route_sixth (switch-sim, clock-phase) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 31 after the write | route_sixth (switch-sim, zero delay and SDF) |
| scan shift, every chain | all chains shift | 7 core chains of 843 or 844 registers and one configuration chain of 103, order checked | route_sixth (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | route_sixth (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass | route_sixth |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20; survivors listed below | route_sixth (mutants) |
| coverage | 90% of lines and branches | 99.6% of lines and branches | route_sixth (coverage) |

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
| `make switch-sim` | 100 rate switches each way on the routed netlist, zero delay and SDF |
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

The release run of run route_sixth passes. The items below are open in the project's
own checks or unmet in the records.

- The shortest clk_core phase is under 4.0 ns: with SDF 3.903 ns at the switch output,
  3.882 ns at the registers and 3.833 ns at the SRAMs (slow), 3.953, 3.933 and
  3.917 ns (fast), 100 switches each way; static 3.914 and 3.886 ns (func_a slow,
  route_sixth). The cause is the duty distortion of the switch and the tree; three trims of the
  tree reached 3.937 ns at best (runs/switch_phase_attempts.rst). The specification's
  4.0 ns cannot hold for a 50% input with any duty distortion.
- The core tree and leaf stage takes 1.905 ns against the restated 1.90 ns budget
  (func_a slow); the total insertion of 2.777 ns is within 3.0 ns.
- func_b power comes from the rate B stream run, which corrects but does not sweep,
  since no workload run sweeps at rate B.
- Two mutants of all and three of the control set survive: a reset left out of
  u_regs.g_status_sync[0].u_sync.sync_stage2, u_regs.table_access and
  u_fit.host_pending, and both stuck values of one term of u_regs.access_wait. The
  reasons why no port-level test sees them are given in runs/route_sixth.rst.
- From an all-ones or random start, the RTL's read_hold assertion in u_capture fires
  at 4.3 us in test=shift during power-up, on a legal sequence; the bench starts from
  zeros.
- The cell count is well over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.

## Release

Release 1.0 is the layout of run route_sixth. `signoff run signoff/tical.toml
--release` on it gave SIGNOFF PASS, 29 checks passed, not applicable: lock (the build
clone had no locked limits beside it; CI compares them), frozen, rebuilt, levels,
faults (runs/route_sixth.rst, section 5).

The layout was first built from two fresh clones at 6 threads (commit cc8309c through
detailed routing, commit 6d6afdb from the routed repair on; runs/route_sixth.rst).

Clean rebuild: a fresh clone of the release commit ffa83be ran `make
signoff THREADS=6` from an empty build folder in 3 h 42 min (runs/route_sixth.rst,
section 10). It rebuilt the same layout (DEF, netlist and parasitics identical to
run route_sixth's, GDS equal apart from header dates), its sign-off run gave SIGNOFF
PASS with the same 127 figures, and its own checks gave the same results, so make
signoff exits with status 2 on the two open items, clock-phase and switch-sim. The
figures above therefore hold for the release commit. Results depend on the thread
count: the flow's figures are those of 6 threads.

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
