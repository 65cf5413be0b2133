# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/tical_routed.png)

The block is routed and has been through the whole sign-off run (run route_fourth).
It is not signed off. The sign-off verdict is SIGNOFF OPEN: every miss stands in
signoff/pending with its figure. The targets of the specification and the measured
figures are listed below, each with the run that gave it (runs/README.rst has the run
table and runs/closure_burndown.rst the classes closed since run route_third).

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | route_fourth (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,587 x 4 / 6 = 16,391 | route_fourth (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at the freeze, 86,267 cells with ABC buffers in the last synthesis | place_split_sums, route_fourth |
| utilization at start | 52% at the freeze | 52.93% in the held outline | route_fourth (check-floorplan) |
| outline | 1.5:1, long side west to east, die at most 2,583,300 um2 | die 1,968.48 x 1,312.32 um (2,583,276 um2), core 1,949.28 x 1,288.98 um | route_fourth |
| setup, func_a slow corner | 0 ns | -0.347 ns on 10 endpoints, sum banks to the register read data | route_fourth |
| setup, func_b and shift, every corner | 0 ns | met | route_fourth |
| hold, every mode and corner | 0 ns | +0.033 ns | route_fourth |
| insertion delay | at most 3.0 ns | 2.838 ns (slow) | route_fourth (clock-report) |
| skew per tree, and across both in shift | at most 0.6 ns | 0.407 ns core tree (slow), 0.185 ns configuration tree | route_fourth (clock-report) |
| clock pin slew | at most 150 ps (typical) | 161.5 ps on 14 pins | route_fourth (clocks) |
| slew and load at the SRAM pins | the macros' limits | met; one other buffer at 307.7 fF against 300 fF | route_fourth (electrical) |
| static IR drop | at most 3% per rail | 0.092% VDD, 0.097% VSS (1.16 mV), fed only where the chip's straps cross every 150 um | route_fourth (ir) |
| power, workload at 125 MHz | none | 58.6 mW | route_fourth (power) |
| global-route overflow | 0 before detailed routing | 0 | route_fourth |
| DRC, LVS | clean | clean | route_fourth |
| routing, antennas | clean | clean | route_fourth |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns; SDF 3.902 ns slow, 3.953 ns fast at the switch output, 3.868 and 3.932 ns at the registers, 100 switches each way | route_fourth (switch-sim) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 31 after the write | route_fourth (switch-sim, every run) |
| scan shift, every chain | all chains shift | 8 chains, 800 core and 103 configuration registers each, order checked | route_fourth (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | route_fourth (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass | route_fourth |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20, none surviving (1 proved equivalent in each, 2 set aside) | route_fourth (mutants) |
| coverage | 90% of lines and branches | 99.6% of lines and branches | route_fourth (coverage) |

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
| `make signoff` | the project's own checks and then the whole sign-off run on the routed block |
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

The sign-off run of run route_fourth leaves only the misses that signoff/pending lists
with their figures. DRC and LVS are clean. The open misses are these.

- Setup misses by 0.347 ns at func_a slow on 10 endpoints, from the sum banks through
  the host read mux to the register read data. The path is one cycle long, because a
  host read may load in the cycle after the last add of a sweep.
- The routed repair stage (flow/eco.tcl, ECO=1) does not finish, and the flow runs
  without it (ECO=0, runs/eco_routed.rst).
- Fourteen clock pins see 161.5 ps of slew at the typical corner against 150 ps,
  behind two leaf-balance buf_4 with eight loads each and one long leaf net.
- One repair buffer drives 307.7 fF against 300 fF.
- The testbench's shift run fails on the routed netlist, because cor_data shows the
  scan chain while scan_en shifts and the bench expects zero while cor_valid is low.
- With SDF the shortest clk_core phase is 3.902 ns at the switch output and 3.868 ns
  at the registers (slow corner), from the duty distortion of the switch and the
  tree. Three trims of the tree reached 3.937 ns at best. The specification's 4.0 ns
  cannot hold for a 50% input with any duty distortion, which the plan did not allow
  for.
- The view check of the hand-off (make view-check) fails on scan_in[4] and scan_in[5]
  in the functional Liberty views, which are optimistic by up to 1.752 ns against flat
  timing from the clock edge. The shift views and every other port pass within 30 ps.
- Global-route setup was -0.16 ns when detailed routing started, short of the +0.1 ns
  that closure asks for (runs/route_fourth.rst).
- The cell count is well over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/integration.rst: notes for the chip integrator
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
