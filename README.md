# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![routed layout](runs/tical_routed.png)

The block is routed and has been through the whole sign-off run (run route_third).
It is not signed off. That run failed DRC and LVS only on their pending rows, because
the layout came out clean and the rows were then removed, and every remaining miss
stands open in signoff/pending with its figure. The targets of the specification and the measured figures are
listed below, each with the run that gave it (runs/README.rst has the run table).

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | route_third (bench and goals) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,584 x 4 / 6 = 16,389 | route_third (bench, goals) |
| cells | about 32,000 | 39,664 logic cells at synthesis, four fit multipliers | synth_first, place_split_sums |
| utilization at start | 52% | 51.82% | route_third (check-floorplan) |
| outline | 1.5:1, long side west to east | die 1,968.5 x 1,312.3 um, core 1,949.3 x 1,289.0 um | route_third |
| setup, func_a slow corner | 0 ns | -1.417 ns on 546 internal endpoints; scan_in to the first scan register -6.60 ns | route_third |
| setup, func_b and shift, every corner | 0 ns | func_b: scan_in to the first scan register only, -6.60 ns; shift met | route_third |
| hold, every mode and corner | 0 ns | +0.040 ns | route_third |
| insertion delay | at most 3.0 ns | 2.771 ns (slow) | route_third (clock-report) |
| skew per tree, and across both in shift | at most 0.6 ns | 0.619 ns core tree (slow), 0.168 ns configuration tree | route_third (clock-report) |
| static IR drop | at most 3% per rail | 0.135%, fed at the chip's straps every 150 um | route_third (ir) |
| power, workload at 125 MHz | none | 57.7 mW | route_third (power) |
| global-route overflow | 0 before detailed routing | 0 | route_third |
| DRC, LVS | clean | clean | route_third |
| routing, antennas | clean | clean | route_third |
| shortest clk_core phase across 100 switches | at least 4.0 ns | zero delay 4.000 ns; SDF 3.897 ns slow, 3.952 ns fast at the switch output, 3.808 ns at the registers | route_second (switch-sim) |
| output correct after a switch | within 64 cycles | 15 cycles after the switch end, 31 after the write | route_second (switch-sim, zero delay) |
| scan shift, every chain | all chains shift | 8 chains, 797 to 798 core and 103 configuration registers | route_third (scan-sim) |
| four-state reset, clk_test idle | no unknown output | none | route_third (reset-sim) |
| equivalence, RTL match, structure, crossings | pass | pass | route_third |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | route_third (mutants) |
| coverage | 90% of lines and branches | 99.6% and 99.6% | route_third (coverage) |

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
| `make finish ECO=1` | adds the routed repair stage, which crashes in the router today (run route_first) |
| `make views` | Liberty per mode and corner, SDF per corner and the abstract LEF of the routed block |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the switch report in build/handoff |
| `make signoff` | the whole sign-off run on the routed block |
| `make clock-report` | insertion delay, skew and stage budget in every mode and corner |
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

The sign-off run of run route_third leaves only the misses that signoff/pending lists
with their figures. DRC and LVS are clean. The open misses are these.

- Setup misses by 1.417 ns at func_a slow on 546 internal endpoints. The routed
  repair stage (flow/eco.tcl) crashes in the router's callbacks, so the flow
  finishes without it (ECO=0, run route_first).
- scan_in misses the 8 ns crossing bound in the functional modes, because shift needs
  about 4 ns of hold delay on scan_in while those modes time it at 10 ns outside.
- Core-tree skew is 0.619 ns at the slow corner against 0.6 ns.
- Three SRAM input slews and five SRAM output loads are over the macros' limits.
- With SDF the shortest clk_core phase is 3.897 ns at the switch output (slow
  corner, run route_second), because the NAND2 and NAND3 of the switch do not cancel.
  The SDF runs stop after 3 switches each way on their failure limit, and Icarus takes
  hours for 100 with wire delays. The specification's 4.0 ns cannot hold for a 50%
  input with any duty distortion, which the plan did not allow for.
- The testbench's shift run fails on the routed netlist, because reg_rdata shows the
  scan chain while scan_en shifts and the bench expects zero.
- The power grid has no Metal5 stripes over the standard cells (PDN-0179, run
  pdn_metal5_channels), unlike the specification's grid. The drop is 0.135%.
- The cell count is 24% over the requirement's estimate, mainly in the correction
  path's eight multipliers and FIR.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/integration.rst: notes for the chip integrator
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
