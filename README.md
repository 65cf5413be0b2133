# Snowfall-TICAL

Snowfall-TICAL is the offset, gain and skew calibration engine of a four-way
interleaved 12-bit 500 MS/s oscilloscope ADC. It corrects the four lanes in a
pipeline of 11 cycles at 125 MHz (or 100 MHz at the alternate rate), records the
injected reference tone and accumulates the normal-equation sums of a four-parameter
sine fit for each lane, which the host solves. It is one flat block, `tical`, in IHP
SG13G2 with ten SRAMs from the PDK, built from SystemVerilog through ORFS synthesis and
the project's own OpenROAD stages.

The design is not signed off yet. The state of every target is given below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| correction latency | 14 cycles, equal in both modes | open | |
| sweep of four records | 16,500 cycles | open | |
| cells | about 32,000 | open | |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the testbench and mutants through `signoff`,
the flow through global placement, the early sign-off on the placed database and the
floorplan target check. `make place` builds the placed database, and `make signoff`
the whole sign-off run.

## Tools

The project needs the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, OpenSTA, KLayout, Python 3 with numpy, and the IHP SG13G2
PDK in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and budgets
- doc/interface.rst: ports, registers, resets and request collisions
- doc/design_review.rst: review findings and their cover
- runs/: the run table and run records
