# Metal-only change tools

A functional change of the block can be made in metal alone on the spare cell groups that the flow places in the base layers. The tools here take the change as an RTL patch, synthesize the patched RTL with the base recipe, compute a layout patch that rewires spare cells and register D pins of the base, prove the patched base equal to the patched synthesis in function mode, and lay the patch on the routed base with the change stage (`flow/change.tcl`).

## 1. Operation

A change has a folder of its own, `eco/<name>/`, which holds its RTL patch `rtl.patch` (applied with `patch -p1` to a copy of `rtl/`). The layout patch is made and checked on the routed base with

    make change-patch change-check CHANGE_DIR=eco/<name>

and the results are written under `build/eco/<name>/`. The layout patch to be laid is copied to `eco/<name>/layout.patch` and committed with the header that the script writes. The change stage then builds the changed layout from it:

    make change-views CHANGE_DIR=eco/<name>

The variables below select the change and its base. None of them names a change by default, and the patch targets stop when `CHANGE_DIR` is not set.

| Variable           | Default                          | Meaning                                                  |
|--------------------|----------------------------------|----------------------------------------------------------|
| `CHANGE_DIR`       | none                             | Folder of the change in the repository                   |
| `CHANGE_RTL_PATCH` | `$(CHANGE_DIR)/rtl.patch`        | RTL patch of the change                                  |
| `CHANGE_PATCH`     | `$(CHANGE_DIR)/layout.patch`     | Layout patch laid by the change stage                    |
| `CHANGE_BLOCKED`   | `$(CHANGE_DIR)/blocked_spares.txt` | Spares left out of the patch, used when the file exists |
| `CHANGE_OUT`       | `build/eco/<name>`               | Build folder of the change                               |
| `CHANGE_BASE`      | `build/flow/final/tical.odb`     | Base database                                            |
| `CHANGE_BASE_RTL`  | `rtl`                            | RTL of the base, to which the RTL patch applies          |
| `CHANGE_RELEASE`   | none                             | File of base nets that the stage may route again         |
| `CHANGE_THREADS`   | 4                                | Threads of the synthesis and the stage                   |

An RTL patch that applies only with fuzz is refused.

## 2. Targets

The targets below write under `CHANGE_OUT`.

| Target          | Result                                                                          |
|-----------------|---------------------------------------------------------------------------------|
| `change-rtl`    | `rtl/`, the base RTL with the RTL patch applied                                 |
| `change-synth`  | `synth/tical.v`, the patched RTL synthesized with the base recipe              |
| `change-spares` | `base/tical.v`, `base/cells.tsv` and `base/spares.tsv`, the netlist, cell positions and spare table of the base |
| `change-patch`  | `layout.patch` and `report.txt`                                                 |
| `change-check`  | `check.txt`, the patched base against the patched synthesis                    |
| `change-eco`    | `change-patch` and `change-check`                                               |
| `change`        | `final/tical.odb`, the changed layout, with its netlist and GDS                 |
| `change-views`  | `change` with the parasitics of every corner and the slow and fast SDF         |

## 3. Layout patch

The patch is a difference on the base netlist. The base net at the D pin of every changed register is kept, and only the new term is built on spares.

1. Both netlists are read with their Liberty functions. Registers, ports and SRAM outputs are cut points, matched by name without the Yosys cell suffix (`$_DFF_PN0_`). Function mode holds `scan_en` and `test_mode` low.
2. Registers only in the patched netlist are new. Points whose fan-in holds a new register are candidates for change, and every other next-state, reset, clock-gate and SRAM input must keep its signature.
3. Bit-parallel simulation runs 1024 random patterns plus guided ones. ABC finds one pattern for every cofactor combination of each candidate, and its single-bit neighbours are added, so that rare decodes are exercised.
4. For a changed register the cofactors in each new register give the interval that the new term must fall in. For a new register the same is done in its own state, which gives a set function and a hold function. A base net or its complement that fits the interval is searched by signature, then up to three base nets joined by AND and OR. Every choice is proven by ABC, and a counterexample is added as a pattern before the search runs again.
5. The construction of each register is proven equal to the patched synthesis, then mapped onto the spare kinds by a small dynamic program. A kind costs one cell plus its distance to the nearest free spare over 250 um.
6. A hold literal at least six logic levels deeper than the others is late. The register is then built as `set | q & late | q & rest`, and the mapper charges each gate on the late path for its delay, so that the late net passes two gates (`nand2` into `nand2`, or `a21oi` into `inv`).
7. New registers are placed first. Each takes the spare register near the driver of its late literal, or near its readers, where its own logic maps cheapest, and its logic goes in or next to that group. The logic of the changed registers then takes the spares left next to each of them.
8. A base net with a new load over 150 um from its driver is tapped by a spare buffer next to the driver, so that the base path sees one buffer input and its small driver no long wire. A new net over 900 um gets one repeater near its middle, in one round only, because a second round chased its own repeaters across the core.

A spare register must share the clock root, the reset function and a scan enable that is low in function mode with the register it takes. Spares already in use, with an input off the low tie or a loaded output, are skipped.

The patch is a text file with one operation a line. Lines that begin with `#` are comments, and the header names the script and its inputs. A `# register NAME SPARE` line records which spare register takes each new register, and the check reads it. New nets are named `eco_<register>_<n>`.

| Operation               | Meaning                                      |
|-------------------------|----------------------------------------------|
| `net NAME`              | Creates a net                                |
| `connect INST PIN NET`  | Moves INST/PIN to NET, disconnecting it first |
| `disconnect INST PIN`   | Leaves INST/PIN open                         |

Names are database names, with brackets of escaped identifiers written as `\[` and `\]`. Only spare pins and the D pins of changed registers are connected. A pin that is already on the wanted net gets no line.

## 4. Checks

`apply_patch.py` applies the patch to a copy of the base netlist. It refuses a patch that touches a base pin other than a register D, creates an existing net or uses an unknown one.

`check_patch.py` pairs every register, reset, clock-gate input, SRAM input and output port of the two netlists, with the new registers renamed after the patch header. It compares clock roots behind buffers and inverters, simulates 2048 random patterns, and proves all points with ABC `cec`. Any missing point, difference or undecided proof fails the check.

The change stage reads the base database and applies the patch with the same rules, and it refuses a net left with two drivers, a net with loads and no driver and a gate input left open. The touched nets are routed in a scratch session in which every other net is held as special wiring. A touched net over its antenna ratio takes the nearest free spare diode, for up to three rounds. The new wiring is spliced into the base, and the result fails unless the router reports no DRC violation, the block no antenna violation, the new wiring keeps its spacing to every other net, and every untouched net and cell equals the base's. The figures go to `final/change.rpt`.

A spare whose pin lies under base wiring on Metal2 cannot be reached while that wiring is held, and the router names it among shorts and spacing faults. `blocked_spares.tcl` lists every spare cell that a box of the router's report touches, and the patch is made again without them:

    CHANGE_IN_ODB=<base database> CHANGE_DRC_RPT=build/eco/<name>/final/work/route_drc.rpt \
      CHANGE_BLOCKED_TXT=eco/<name>/blocked_spares.txt openroad -no_init -exit eco/blocked_spares.tcl

The script writes the list afresh, so spares of an earlier trial must be added to it again.

## 5. Test change and fault checks

The fault checks run a test change of their own, `tests/cases/change_busy_seen.patch`, which adds two sticky flags to the current RTL. The flags are read in CORE_STATUS bits 13:12 and cleared by a write of one to their bit or by the core reset. The test change adds the registers below.

| Register                       | Change  | Next state                                                                |
|--------------------------------|---------|---------------------------------------------------------------------------|
| `u_regs.busy_seen[0]`          | new     | `capture_busy \| (busy_seen[0] & !(write_go & hit_status & cmd_wdata[12]))` |
| `u_regs.busy_seen[1]`          | new     | `sweep_busy \| (busy_seen[1] & !(write_go & hit_status & cmd_wdata[13]))`   |
| `u_regs.u_core_rdata.q[12+k]`  | changed | base D \| (`hit_status & busy_seen[k]`)                                  |

The test change is made on `CHANGE_TEST_BASE` (default `build/flow/3_1_global.odb`, the placed database that CI builds) in `CHANGE_TEST_OUT` (default `build/eco/test_placed`), and on `CHANGE_TEST_ROUTED` (default `build/flow/final/tical.odb`) in `build/eco/test_routed`. `CHANGE_TEST_RTL` names the RTL of an older base, and `CHANGE_TEST_BLOCKED` a list of the spares that its wiring covers. Each check below passes only when its tool fails on the bad input.

| Target               | Bad input                                                  | Required failure                                              | Base   |
|----------------------|------------------------------------------------------------|---------------------------------------------------------------|--------|
| `change-check-fault` | Patch with the D inputs of the two new registers swapped   | ABC `cec` fails, and simulation names exactly those two registers | placed |
| `change-patch-fault` | Base netlist with a garbage line                           | `make_patch.py` stops on the unparsed line                    | placed |
|                      | Constructions limited to one base net (`--literals 1`)     | `make_patch.py` stops for want of a construction              |        |
|                      | Spare table of group 0 alone                               | `make_patch.py` stops for want of a free spare                |        |
| `change-lines-fault` | 14 bad patch lines of `tests/cases/change_bad_patches.txt` | The stage refuses each with its own message, and accepts the test change's patch | placed |
| `change-fault`       | Filler removed, an untouched wire grown and a touched net laid over it after the splice | The stage fails, and its comparison and clearance reports name all three plants | routed |

`make change-test` makes and proves the test change's patch on the placed base, and `make change-test-stage` lays it on the routed base. `make change-ci` runs the three checks on the placed base, which need neither routing nor a synthesis beyond the test change's. `change-fault` needs a routed base and stays out of CI.

## 6. Files

The Python scripts use the standard library and call `yosys-abc`.

| File                 | Content                                                      |
|----------------------|--------------------------------------------------------------|
| `patch.mk`           | Patch, check and test targets, included from the top Makefile |
| `change.mk`          | Change stage targets and its fault checks                    |
| `dump_cells.tcl`     | Netlist, cell positions and spare table of a database        |
| `make_patch.py`      | Layout patch and report                                      |
| `netlist.py`         | Liberty and Verilog reader, simulation, BLIF and ABC calls    |
| `apply_patch.py`     | Patch applied to a copy of the base netlist                  |
| `check_patch.py`     | Function-mode equivalence check                              |
| `swap_registers.py`  | Patch with two new registers swapped, for the fault check    |
| `blocked_spares.tcl` | Spare cells under the router's violations                    |

## 7. Limits

Only changes that add OR terms in the new registers to existing next states are handled, with each new register positive unate in its own state and independent of the other new registers. Other changes stop `make_patch.py`. The equivalence is proven in function mode only, and the scan chain through the spare registers is not checked. Timing is estimated by distance alone, so the changed layout needs the full timing and sign-off run of a level of its own. The clearance check of the stage covers the new wiring against other nets' wiring, not against cell pins, obstructions or the supply grid, which the router checks itself.
