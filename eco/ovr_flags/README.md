# Overrange flags ECO

Release 1.4 adds four sticky overrange flags to CORE_STATUS bits 11:8. The change is made in metal only, on the spare cells that release 1.3 places in the base layers. The scripts here compute the layout patch from the synthesized netlist of the patched RTL and prove the patched base equal to it in function mode.

## 1. Function

Each flag is set by its lane's overrange output register and cleared by a write of one to its bit of CORE_STATUS. The core reset clears all four. A read of CORE_STATUS returns the flags in bits 11:8, ORed into the read data of the port.

The registers of the change are listed below.

| Register                         | Change   | Next state                                                      |
|----------------------------------|----------|-----------------------------------------------------------------|
| `u_regs.overrange[k]`            | new      | `cor_ovr_reg[k] \| (overrange[k] & !(write_go & hit_status & cmd_wdata[8+k]))` |
| `u_regs.u_core_rdata.q[8+k]`     | changed  | base D \| (`hit_status & overrange[k]`)                         |

The RTL change is `rtl.patch`. The read-data word is clock gated, and its load enable does not change.

## 2. Method

The patch is a difference on the base netlist. The base net at the D pin of every changed register is kept, and only the new term is built on spares.

1. Both netlists are read with their Liberty functions. Registers, ports and SRAM outputs are cut points, matched by name without the Yosys cell suffix (`$_DFF_PN0_`). Function mode holds `scan_en` and `test_mode` low.
2. Registers only in the patched netlist are new. Points whose fan-in holds a new register are candidates for change, and every other next-state, reset, clock-gate and SRAM input must keep its signature.
3. Bit-parallel simulation runs 1024 random patterns plus guided ones. ABC finds one pattern for every cofactor combination of each candidate, and its single-bit neighbours are added, so that rare decodes such as `hit_status` are exercised.
4. For a changed register the cofactors in each new register give the interval that the new term must fall in. For a new register the same is done in its own state, which gives a set function and a hold function. A base net or its complement that fits the interval is searched by signature, then up to three base nets joined by AND and OR. Every choice is proven by ABC, and a counterexample is added as a pattern before the search runs again.
5. The construction of each register is proven equal to the patched synthesis, then mapped onto the spare kinds by a small dynamic program. A kind costs one cell plus its distance to the nearest free spare over 250 um.
6. A hold literal at least six logic levels deeper than the others is late (the write decode `_079989_`). The flag is then built as `set | q & late | q & rest`, and the mapper charges each gate on the late path for its delay, so that the late net passes two gates (`nand2` into `nand2`, or `a21oi` into `inv`).
7. The flags are placed first. A flag takes the spare register near the driver of its late literal where its own logic maps cheapest, and its logic goes in or next to that group. Read-bit logic, a path of two cycles from the command register, then takes the spares left next to its read-data register.
8. A base net with a new load over 150 um from its driver is tapped by a spare buffer next to the driver, so the base path sees one buffer input and its small driver no long wire. A new net over 900 um gets one repeater near its middle, in one round only.

Spare registers must share the clock root, the reset function and a scan enable that is low in function mode with the register they take. Spares already in use, with an input off the low tie or a loaded output, are skipped.

## 3. Files

The scripts use the Python standard library and call `yosys-abc`.

| File              | Content                                                         |
|-------------------|-----------------------------------------------------------------|
| `patch.mk`        | Make targets, included from the top Makefile                    |
| `rtl.patch`       | RTL change of release 1.4                                       |
| `dump_cells.tcl`  | Cell positions and spare table of a database                    |
| `make_patch.py`   | Layout patch and report                                         |
| `netlist.py`      | Liberty and Verilog reader, simulation, BLIF and ABC calls      |
| `apply_patch.py`  | Patch applied to a copy of the base netlist                     |
| `check_patch.py`  | Function-mode equivalence check                                 |
| `swap_lanes.py`   | Patch with two flag lanes swapped, for the fault check          |
| `fake_spares.py`  | Development base with a grid of spare groups                    |

## 4. Targets

The targets below write under `build/eco/ovr_flags`. The base is given by `OVR_BASE_V` and `OVR_BASE_ODB` (default `build/flow/final/tical.v` and `tical.odb`), and the tables by `OVR_CELLS` and `OVR_SPARES`.

| Target             | Result                                                                  |
|--------------------|-------------------------------------------------------------------------|
| `ovr-rtl`          | `rtl/`, the RTL with `rtl.patch` applied                                |
| `ovr-synth`        | `synth/tical.v`, synthesized with the base recipe on 3 threads          |
| `ovr-spares`       | `cells.tsv` and `spares.tsv` from `OVR_BASE_ODB`                        |
| `ovr-patch`        | `layout.patch` and `report.txt`                                         |
| `ovr-check`        | `check.txt`, the patched base against the patched synthesis             |
| `ovr-check-fault`  | Fails the check on a patch with two flag lanes swapped                  |
| `ovr-patch-fault`  | Stops `make_patch.py` on an unread line, a missing construction and missing spares |
| `ovr-eco`          | `ovr-spares`, then patch, check and both fault checks                   |
| `ovr-dev-base`     | `dev/` base with 40 fake spare groups, from `OVR_DEV_V` and `OVR_DEV_ODB` |
| `ovr-design`       | `design.json`, `rtl/` and `tb/`, the change's design description on the patched copies |
| `ovr-bench`        | the change level's lock, design and bench checks, which CI runs         |
| `ovr-patch-same`   | fails unless the committed `layout.patch` is the one made from this base, and proves it |
| `change`, `change-views` | `final/`, the changed layout (flow/change.tcl on `CHANGE_BASE`), its GDS, netlist, parasitics and SDF |
| `signoff-ovr`      | the own checks on `final/` and the sign-off run of level tical_ovr; make signoff runs it after the base |

The layout patch is committed as `layout.patch`, made by `make ovr-patch` from the release 1.3 base, without the spares listed in `blocked_spares.txt`. The development base is run with `make ovr-dev-base`, then `ovr-patch ovr-check ovr-check-fault` with `OVR_BASE_V`, `OVR_CELLS` and `OVR_SPARES` set to the files in `dev/`.

## 5. Layout patch

The patch is a text file with one operation a line. Lines that begin with `#` are comments, and the header names the script and its inputs. A `# register NAME SPARE` line records which spare register takes each new register, and the check reads it.

| Operation               | Meaning                                                          |
|-------------------------|------------------------------------------------------------------|
| `net NAME`              | Creates a net                                                    |
| `connect INST PIN NET`  | Moves INST/PIN to NET, disconnecting it first                    |
| `disconnect INST PIN`   | Leaves INST/PIN open                                             |

Names are database names, with brackets of escaped identifiers written as `\[` and `\]`. Only spare pins and the D pins of changed registers are connected. A pin that is already on the wanted net gets no line.

## 6. Checks

`check_patch.py` pairs every register, reset, clock-gate input, SRAM input and output port of the two netlists, with the new registers renamed after the patch header. It compares clock roots behind buffers and inverters, simulates 2048 random patterns, and proves all points with ABC `cec`. Any missing point, difference or undecided proof fails the check.

`apply_patch.py` refuses a patch that touches a base pin other than a register D, creates an existing net or uses an unknown one.

## 7. Testbench change

`bench.patch` applies to a copy of tb/ with `patch -p1`. The host model predicts
CORE_STATUS bits 11:8 from the valid words on cor_*, and every CORE_STATUS read of
every run is compared with it as a whole word. The new run `+test=overrange` repeats
every check of `+test=registers` first and takes its place in the change's design
description, because a bench holds at most 12 runs. It checks the set and clear edge of
each lane at both rates, each bit alone, writes of one and of zero, a set and a clear
in the same cycle, the other CORE_STATUS bits, reg_irq, words with cor_valid low and
both resets.

`bench.mk` runs the patched bench on the patched RTL, on the RTL without the flags and
on each RTL mutant in `mutants/`, and every one but the first must fail the overrange
run (`make -f eco/ovr_flags/bench.mk eco-bench-all`).

| Mutant          | Change                                                      |
|-----------------|-------------------------------------------------------------|
| clear_all       | a write of any flag bit clears all four                     |
| clear_wins      | a clear in the cycle of a set wins                          |
| irq_source      | any flag raises reg_irq                                     |
| lanes_reversed  | the flags read back in reverse lane order                   |
| no_reset        | the core reset keeps the flags                              |
| raw_input       | the flags are set from the input register, valid or not     |
| set_late        | the flags are set one cycle late                            |

## 8. Limits

Only changes that add OR terms in the new registers to existing next states are handled, with each new register positive unate in its own state. Other changes stop `make_patch.py`. The equivalence is proven in function mode only, and the scan chain through the spare registers is not checked. Timing is estimated by distance alone, and the patched layout still needs the full timing and sign-off run.
