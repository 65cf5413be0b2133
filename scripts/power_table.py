#!/usr/bin/env python3
# =============================================================================
# power_table.py
# Workload power of the routed block by class, from scripts/power_breakdown.tcl
# =============================================================================
"""Sort the per-instance power of scripts/power_breakdown.tcl into classes
and write them as reStructuredText tables (and a TSV of the class totals,
which a later run's table compares against).

Classes: the clock network (switches, trunks, tree, leaf and balance
buffers, clock gates, the clock pins of the registers and of the idle
SRAMs), the data side of the registers by unit, combinational logic by unit,
buffers and inverters by origin, hold buffers, SRAMs by instance and the
physical cells. A combinational cell, buffer or inverter belongs to the
units of the registers, SRAM inputs and output ports that it reaches
forward through logic in the routed netlist (several units: 'shared').

Any instance that no rule places, any table row that does not parse, or a
missing input ends the run with an error."""

import argparse
import collections
import csv
import re
import sys

CLOCK_NAMES = [
    ("clock switches", lambda n, c: n.startswith(("u_clocks.u_core_switch.", "u_clocks.u_conf_switch."))),
    ("clock trunks", lambda n, c: n.startswith(("clk_core_trunk", "clk_conf_trunk", "clk_conf_delay"))),
    ("clock leaf buffers", lambda n, c: n.startswith("clkbuf_leaf")),
    ("clock tree buffers", lambda n, c: n.startswith(("clkbuf_", "clk_clone_"))),
    ("clock tree dummy loads", lambda n, c: n.startswith("clkload")),
    ("clock subtree delay buffers", lambda n, c: n.startswith("clk_delay")),
    ("clock leaf balance buffers", lambda n, c: n.startswith("clk_balance")),
    ("SRAM clock delay buffers", lambda n, c: n.startswith("clk_sram_delay")),
    ("clock gates", lambda n, c: "lgcp" in c),
]
REPAIR_PREFIXES = ("place", "rebuffer", "fanout", "wire", "split", "input", "output",
                   "sram_in", "sram_out", "max_length", "load_slew", "clone", "gate_clone",
                   "eco", "repair")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")
GROUPS = ["clock network", "registers, data side", "combinational logic", "buffers and inverters",
          "SRAMs, accesses", "physical cells", "spare cells"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def milli(value, scale=1e3, digits=3):
    """A power in W as mW (or uW with scale 1e6), without a negative zero"""
    scaled = round(value * scale, digits)
    return f"{scaled + 0.0:.{digits}f}"


def fail(message):
    sys.exit(f"power_table: {message}")


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != columns:
        fail(f"{path}: header {rows[0] if rows else None} is not {columns}")
    body = rows[1:]
    if not body:
        fail(f"{path}: no rows")
    for number, row in enumerate(body, 2):
        if len(row) != len(columns):
            fail(f"{path}:{number}: {len(row)} fields, not {len(columns)}")
    return body


def unit_of(name):
    """Unit of a named register or macro: the first level of hierarchy, and
    the second inside the fit engine for its sums and multipliers."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = parts[0]
    if unit == "u_fit" and re.match(r"(u_sums|g_multiplier|g_four)", parts[1]):
        unit = "u_fit." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return unit


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+(?:\[\d+\])?)\s*\)", body)
        cells[name] = (cell, [(pin, net.strip().lstrip("\\")) for pin, net in pins])
    if not cells:
        fail(f"{path}: no instances")
    ports = []
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    return cells, set(ports)


def units_by_cone(cells, output_ports):
    """Each combinational instance's set of units, found by walking back from
    every register input, SRAM input and output port through logic."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                loads[net].append((name, pin))
    sequential = {name for name, (cell, _) in cells.items()
                  if "df" in cell or cell.startswith("RM_") or "lgcp" in cell}
    units = collections.defaultdict(set)
    # Endpoints: the inputs of registers, SRAMs and clock gates, and output ports
    starts = []
    for name in sequential:
        unit = unit_of(name) or "top"
        for pin, net in cells[name][1]:
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin in ("CLK", "A_CLK"):
                continue
            starts.append((net, unit))
    for port in output_ports:
        starts.append((port, "output ports"))
    for unit in sorted({unit for _, unit in starts}):
        seen = set()
        todo = [net for net, owner in starts if owner == unit]
        while todo:
            net = todo.pop()
            name = driver.get(net)
            if name is None or name in sequential or name in seen:
                continue
            seen.add(name)
            units[name].add(unit)
            for pin, up in cells[name][1]:
                if pin not in OUTPUT_PINS:
                    todo.append(up)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-mw", type=float, help="the sign-off power figure of the same layout")
    parser.add_argument("--before", help="class totals of an earlier run, to compare against")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", required=True, help="class totals")
    args = parser.parse_args()

    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = read_tsv(f"{args.power_dir}/instances.tsv", columns)
    clock_pins = {row[0]: row for row in read_tsv(f"{args.power_dir}/clock_pins.tsv", columns)}
    gates = read_tsv(f"{args.power_dir}/gates.tsv",
                     ["gate", "clk_density", "gate_duty", "gclk_density", "registers", "srams"])
    srams = {row[0]: row for row in read_tsv(f"{args.power_dir}/srams.tsv",
                                             ["sram", "clk_density", "men_duty", "men_density", "wen_duty"])}
    cells, output_ports = read_netlist(args.netlist)
    cone = units_by_cone(cells, output_ports)

    classes = collections.OrderedDict()

    def add(group, label, internal, switching, leakage, count=1):
        entry = classes.setdefault((group, label), [0, 0.0, 0.0, 0.0])
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    for group, label in [("clock network", label) for label, _ in CLOCK_NAMES] + [
            ("clock network", "register clock pins"), ("clock network", "SRAM clock pins, idle")]:
        classes[(group, label)] = [0, 0.0, 0.0, 0.0]

    total = [0.0, 0.0, 0.0]
    for name, cell, *power in instances:
        try:
            internal, switching, leakage, whole = (float(value) for value in power)
        except ValueError:
            fail(f"instances.tsv: {name}: {power} does not parse")
        total[0] += internal
        total[1] += switching
        total[2] += leakage
        # Spare cells, registers with their clock pins, stay in a group of their own
        if name.startswith("spare_g"):
            if "df" in cell:
                if name not in clock_pins:
                    fail(f"{name}: no clock pin power")
                clock = float(clock_pins[name][2])
                add("spare cells", "spare register clock pins", clock, 0.0, 0.0, 0)
                add("spare cells", "spare registers, data side", internal - clock, switching, leakage)
            else:
                add("spare cells", "spare gates, buffers, diodes and ties", internal, switching, leakage)
            continue
        placed = False
        for label, rule in CLOCK_NAMES:
            if rule(name, cell):
                add("clock network", label, internal, switching, leakage)
                placed = True
                break
        if placed:
            continue
        if cell.startswith(PHYSICAL):
            add("physical cells", "fill, decap, antenna diodes, ties", internal, switching, leakage)
        elif cell.startswith("RM_"):
            if name not in clock_pins or name not in srams:
                fail(f"{name}: no idle clock power or enable activity")
            idle = float(clock_pins[name][2]) * (1.0 - float(srams[name][2]))
            add("clock network", "SRAM clock pins, idle", idle, 0.0, 0.0, 0)
            add("SRAMs, accesses", name, internal - idle, switching, leakage)
        elif "df" in cell:
            if name not in clock_pins:
                fail(f"{name}: no clock pin power")
            clock = float(clock_pins[name][2])
            add("clock network", "register clock pins", clock, 0.0, 0.0, 0)
            add("registers, data side", unit_of(name) or "top", internal - clock, switching, leakage)
        elif cell.startswith("sg13g2_dlygate") or name.startswith("hold"):
            add("buffers and inverters", "hold delay cells", internal, switching, leakage)
        elif cell.startswith(("sg13g2_buf", "sg13g2_inv")):
            origin = ("placed by repair" if name.startswith(REPAIR_PREFIXES)
                      else "from synthesis")
            add("buffers and inverters", f"{cell.rsplit('_', 1)[0][7:]}, {origin}",
                internal, switching, leakage)
        else:
            owners = cone.get(name)
            if owners is None:
                if name not in cells:
                    fail(f"{name} ({cell}) is not in the netlist")
                label = "no register or port reached"
            else:
                label = next(iter(owners)) if len(owners) == 1 else "shared by units"
            add("combinational logic", label, internal, switching, leakage)

    whole = sum(total) * 1e3
    lines = []
    title = f"Workload power of run {args.run} by class"
    lines += [".. Generated by scripts/power_table.py from scripts/power_breakdown.tcl; do not edit.", "",
              title, "=" * len(title), ""]
    lines.append(f"OpenSTA, typical corner, func_a workload activity: **{whole:.2f} mW** "
                 f"(internal {total[0] * 1e3:.2f}, switching {total[1] * 1e3:.2f}, "
                 f"leakage {total[2] * 1e3:.3f}).")
    if args.signoff_mw:
        lines.append(f"Sign-off power figure of the same layout: {args.signoff_mw:.2f} mW "
                     f"(difference {whole - args.signoff_mw:+.3f} mW, "
                     f"{100 * (whole - args.signoff_mw) / args.signoff_mw:+.2f} %).")
    lines.append("")

    before = {}
    if args.before:
        for line in open(args.before):
            if line.startswith("#") or line.startswith("group\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{args.before}: line does not parse: {line!r}")
            before[(fields[0], fields[1])] = float(fields[6])
        for key in before:
            classes.setdefault(key, [0, 0.0, 0.0, 0.0])

    header = ["Group", "Class", "Cells", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "Share"]
    if args.before:
        header += ["Before mW", "Change mW"]
    rows = []
    group_totals = collections.OrderedDict((group, [0.0, 0.0, 0.0, 0.0]) for group in GROUPS)
    order = {label: index for index, (label, _) in enumerate(CLOCK_NAMES)}

    def position(item):
        (group, label), (count, internal, switching, leakage) = item
        if group not in GROUPS:
            fail(f"class group {group} has no place in the table")
        rank = order.get(label, len(order)) if group == "clock network" else -(internal + switching + leakage)
        return (GROUPS.index(group), rank)

    for (group, label), (count, internal, switching, leakage) in sorted(classes.items(), key=position):
        value = (internal + switching + leakage) * 1e3
        row = [group, label, str(count) if count else "-", milli(internal), milli(switching),
               milli(leakage, 1e6, 2), milli(value, 1.0), f"{100 * value / whole:.1f} %"]
        old = before.get((group, label))
        if args.before:
            row += ["-", "-"] if old is None else [milli(old, 1.0), f"{round(value - old, 3) + 0.0:+.3f}"]
        rows.append(row)
        entry = group_totals[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += old or 0.0
    for group, (internal, switching, leakage, old) in group_totals.items():
        value = (internal + switching + leakage) * 1e3
        row = [group, "**all**", "", milli(internal), milli(switching), milli(leakage, 1e6, 2),
               milli(value, 1.0), f"{100 * value / whole:.1f} %"]
        if args.before:
            row += [milli(old, 1.0), f"{round(value - old, 3) + 0.0:+.3f}"]
        rows.append(row)
    if args.before:
        old = sum(before.values())
        rows.append(["all", "**all**", "", "", "", "", f"{whole:.3f}", "100.0 %", f"{old:.3f}",
                     f"{whole - old:+.3f}"])
    lines += table(header, rows)

    # Clock gates
    behind = 0
    registers = sum(1 for name, cell, *_ in instances if "df" in cell)
    gate_rows = []
    for name, clk, duty, gclk, count, sram_count in gates:
        clk, gclk = float(clk), float(gclk)
        share = gclk / clk if clk else 0.0
        behind += int(count)
        gate_rows.append([name, f"{100 * share:.2f} %", f"{100 * float(duty):.2f} %", count])
    lines += ["", "Clock gates on the workload", "---------------------------", "",
              f"{behind} of {registers} registers ({100 * behind / registers:.1f} %) sit behind "
              f"{len(gates)} clock gates; {registers - behind} have no gate (the switches' own "
              "flops and synchronizers among them). Open share: gated clock edges over "
              "clock edges.", ""]
    lines += table(["Gate", "Open", "Enable high", "Registers"], gate_rows)

    # SRAM enables
    sram_rows = []
    for name, clk, men, men_density, wen in srams.values():
        sram_rows.append([name, f"{100 * float(men):.2f} %", f"{100 * float(wen):.2f} %",
                          f"{100 * max(0.0, float(men) - float(wen)):.2f} %"])
    lines += ["", "SRAM enables on the workload", "----------------------------", "",
              "Selected: share of time with the memory enable high. The block raises it only "
              "for an access, so a selected cycle reads or writes.", ""]
    lines += table(["SRAM", "Selected", "Write enable high", "Reads (at least)"], sram_rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("# Generated by scripts/power_table.py; do not edit.\n")
        handle.write("group\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (group, label), (count, internal, switching, leakage) in classes.items():
            handle.write(f"{group}\t{label}\t{count}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t"
                         f"{leakage * 1e3:.5f}\t{(internal + switching + leakage) * 1e3:.4f}\n")
    print(f"power_table: {whole:.3f} mW in {len(classes)} classes, written to {args.out}")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
