# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in an
11-cycle pipeline at 125 MHz (or 100 MHz at the alternate rate), records the injected
reference tone and accumulates the 14 normal-equation sums of a four-parameter sine
fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

![placed layout](runs/tical_placed.png)

The design is placed but not yet routed, and it is not signed off. The targets of the
specification and the figures measured so far are listed below. Figures come from the
run named beside them, on commit a0f938a or later as noted in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency, func_a and func_b | at most 14 cycles, equal | 11 and 11 | bench and goals checks (`make mutants`) |
| sweep of four records, scaled to six multipliers | 16,500 cycles | 24,584 x 4 / 6 = 16,389 | bench, test=workload; goals check |
| cells | about 32,000 | 39,664 logic cells with four fit multipliers (42,772 with six) | synth_first, place_split_sums |
| utilization at start | 52% | 51.82% | place_split_sums |
| outline | 1.5:1, long side west to east | die 1,968.5 x 1,312.3 um, core 1,949.3 x 1,289.0 um | place_split_sums |
| setup, func_a slow corner | 0 ns | -0.072 ns placed, ideal clocks | place_split_sums |
| setup, func_b and shift slow corner | 0 ns | +1.878 and +3.429 ns placed | place_split_sums |
| hold, fast corner | 0 ns | +0.050 ns placed | place_split_sums |
| global-route overflow | 0 before detailed routing | 591, all around the table SRAMs; 0 with both tables facing south (scratch run, not yet in the flow) | congestion_first, congestion_tables_r0 |
| insertion delay | at most 3.0 ns | not built yet | |
| skew per tree | at most 0.6 ns | not built yet | |
| static IR drop | at most 3% per rail | not run | |
| shortest clk_core phase across 100 switches | at least 4.0 ns | not run on the netlist yet | |
| DRC, LVS, antennas | clean | not run | |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | mutants (CI) |
| coverage | 90% of lines and branches | 99.6% and 99.6% | coverage (CI) |

Open items: the power grid has no Metal5 stripes over the standard cells yet, because
pdngen stalled or stopped (PDN-0179) with them, so the core rails join the TopMetal1
pins directly and Metal5 runs only over the SRAMs (run pdn_metal5_channels); this
differs from the specification's grid, and IR drop has not been analysed. The clock trees, scan stitching, routing, GDS, the full sign-off run and
the project's own netlist scripts (scan shift, four-state reset, clock-switch report,
insertion delay and skew) have not run. The cell count is 24% over the requirement's
estimate, mainly in the correction path's eight multipliers and FIR.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the testbench with coverage and mutants through
`signoff`, the flow through global placement held to every mode's constraints, the
placement and the floorplan target check, and `signoff run --early` on the placed
database. `make place` builds the placed database, `make timing-report` reports every
mode and corner, and `make signoff` the whole sign-off run.

## Tools

The project needs the tools of the machine image: `signoff` (the sign-off command,
whose SIGNOFF PASS alone signs the block off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout,
Python 3 with numpy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/integration.rst: notes for the chip integrator
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
