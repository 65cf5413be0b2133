# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/tical_routed.png)

The block is routed and has been through the whole sign-off run (run route_fifth,
runs/route_fifth.rst). It is not signed off: the release run of that layout fails on
func_a slow setup alone (-0.039 ns on 5 endpoints), and every other check that
applies passes. The miss and the project's own open items stand in signoff/pending
with their figures. The targets of the specification and the measured
figures are listed below, each with the run that gave it (runs/README.rst has the run
table and runs/closure_burndown.rst the classes closed since run route_third).

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | route_fifth (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,587 x 4 / 6 = 16,391 | route_fifth (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at the freeze; 42,594 logic cells and 87,147 with ABC buffers in the last synthesis | place_split_sums, route_fifth |
| utilization at start | 52% at the freeze | 53.00% in the held outline | route_fifth (check-floorplan) |
| outline | 1.5:1, long side west to east, die at most 2,583,300 um2 | die 1,968.48 x 1,312.32 um (2,583,276 um2), core 1,949.28 x 1,288.98 um | route_fifth |
| setup, func_a slow corner | 0 ns | -0.039 ns on 5 endpoints, lane select of a shared adder into the sum banks | route_fifth |
| setup, func_b and shift, every corner | 0 ns | met, +0.645 ns at worst | route_fifth |
| hold, every mode and corner | 0 ns | +0.050 ns | route_fifth |
| insertion delay | at most 3.0 ns | 2.662 ns (slow) | route_fifth (clock-report) |
| skew per tree, and across both in shift | at most 0.6 ns | 0.328 ns core tree and across (slow), 0.222 ns configuration tree | route_fifth (clock-report) |
| clock pin slew | at most 150 ps (typical) | met | route_fifth (clocks) |
| slew and load, SRAM pins included | the cells' and macros' limits | met | route_fifth (electrical) |
| static IR drop | at most 3% per rail | 0.117% VDD, 0.122% VSS (1.47 mV), fed only where the chip's straps cross every 150 um | route_fifth (ir) |
| power, workload at 125 MHz | none | 59.7 mW (func_a; sign-off analyses one mode) | route_fifth (power) |
| global-route overflow | 0 before detailed routing | 0 | route_fifth |
| DRC, LVS | clean | clean | route_fifth |
| routing, antennas | clean | clean | route_fifth |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns; SDF 3.904 ns slow, 3.954 ns fast at the switch output, 100 switches each way, 3.877 and 3.935 ns at the registers | route_fifth (switch-sim) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 31 after the write | route_fifth (switch-sim, zero delay) |
| scan shift, every chain | all chains shift | 8 chains of 805 or 806 core registers and one of 103 configuration registers, order checked | route_fifth (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | route_fifth (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass | route_fifth |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20; three survivors in each set, listed below | route_fifth (mutants) |
| coverage | 90% of lines and branches | 99.6% of lines and branches | route_fifth (coverage) |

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
| `make views` | Liberty per mode and corner, SDF per corner and the abstract LEF of the routed block |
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

The sign-off run of run route_fifth leaves only the misses that signoff/pending lists
with their figures. DRC and LVS are clean. The open items are these.

- Setup misses by 0.039 ns at func_a slow on 5 endpoints (0.134 ns in all), from the
  registered lane select of a shared fit-sum adder through the bank mux and the add
  into the sum banks. The routed repair stage sizes only, and stopped there.
- Global-route setup was -0.33 ns (flow constraints) when detailed routing started,
  short of the +0.1 ns that closure asks for; the routed repair stage took it to
  -0.039 ns (runs/route_fifth.rst).
- The gate-level shift test failed on the bench's own scan_out check and then on its
  watchdog, both against the interface document; the bench was corrected and the
  release run passes it (runs/route_fifth.rst, sections 5 and 6).
- With SDF the shortest clk_core phase is 3.904 ns at the switch output, 3.877 ns at
  the registers and 3.837 ns at the SRAMs (slow), 3.954 and 3.935 ns (fast), 100
  switches each way at each corner; the static figure is 3.910 and 3.878 ns. The cause is the duty distortion of the switch
  and the tree.
  Three trims of the tree reached 3.937 ns at best. The specification's 4.0 ns cannot
  hold for a 50% input with any duty distortion, which the plan did not allow for.
- The view check (make view-check) fails in the func_a and func_b slow views on six
  reg_rdata hold checks, optimistic by up to 0.035 ns against the 0.030 ns tolerance
  at about 3.3 ns of hold slack; the other views pass. make handoff-views, with its
  manifest, was not run on route_fifth.
- Sign-off analyses power in func_a only, so the exit table has no func_b or shift
  power.
- Three mutants of each set survive (sign-off notes: a reset left out of four
  registers, and both stuck values of one term of u_regs.access_wait); no test was
  added for them.
- The cell count is well over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.

## Release

Release 1.0 is not tagged. `signoff run signoff/tical.toml --release` on the layout of
run route_fifth gave SIGNOFF FAIL, 28 checks passed, failed: slack (the func_a slow
setup miss), not applicable: lock (the build clone had no locked limits beside it),
frozen, rebuilt, levels, faults (runs/route_fifth.rst, section 6).

The layout of run route_fifth was rebuilt from fresh clones with empty build folders,
6 threads: synthesis to detailed routing from commit 959fb3f (68 minutes), then the
routed repair stage and the rest of make signoff from commit ecc9355, which changed
flow/eco.tcl only, on the databases of the first clone (runs/route_fifth.rst,
section 1). The own checks up to scan-sim ran inside make signoff; the sign-off run
was started by hand on the same files. No single make signoff ran from one fresh
clone of the last commit to the end.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/integration.rst: notes for the chip integrator
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
