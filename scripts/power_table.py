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

With a map of load conditions (scripts/power_groups.tsv), the registers
that no clock gate reaches are listed by group, with their clock pin power
and the share of cycles in which their load condition is low on each
workload, taken from the duty of the pins that carry the condition.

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


def fold(name):
    """Group of a register: its name without the synthesis suffix, with bit
    and generate indices folded (and the spare cells' numbers)."""
    base = re.sub(r"\$.*$", "", name)
    if base.startswith("spare_"):
        return re.sub(r"\d+", "*", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def compile_pattern(pattern, inner=False):
    """A map pattern as a regular expression and the index sets of its
    bracketed lists, in order."""
    regex = ""
    sets = []
    position = 0
    for match in re.finditer(r"\[([^\]]*)\]|\{([^}]*)\}|\*", pattern):
        regex += re.escape(pattern[position:match.start()])
        position = match.end()
        if match.group(0) == "*":
            regex += ".*"
        elif match.group(2) is not None:
            choices = [compile_pattern(choice, True)[0] for choice in match.group(2).split(",")]
            regex += "(?:" + "|".join(choices) + ")"
        elif inner:
            if match.group(1) != "*":
                fail(f"pattern {pattern}: an index list other than [*] inside braces")
            regex += r"\[\d+\]"
        else:
            regex += r"\[(\d+)\]"
            if match.group(1) == "*":
                sets.append(None)
                continue
            indices = set()
            for part in match.group(1).split(","):
                low, _, high = part.partition("-")
                if not low.isdigit() or (high and not high.isdigit()):
                    fail(f"pattern {pattern}: index list [{match.group(1)}] does not parse")
                indices.update(range(int(low), int(high or low) + 1))
            sets.append(indices)
    regex += re.escape(pattern[position:])
    return regex, sets


def read_groups(path):
    """Entries of the load condition map, in order."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    entries = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["key", "pattern", "mode", "pins", "condition"]:
                fail(f"{path}:{number}: header {header} is not key, pattern, mode, pins, condition")
            continue
        if len(fields) != 5:
            fail(f"{path}:{number}: {len(fields)} fields, not 5")
        key, pattern, mode, pins, condition = fields
        pins = pins.split()
        if mode not in ("every", "sum", "bound", "none"):
            fail(f"{path}:{number}: mode {mode} is not every, sum, bound or none")
        if (mode in ("every", "none")) != (not pins):
            fail(f"{path}:{number}: mode {mode} with pins {pins}")
        if any(entry["key"] == key for entry in entries):
            fail(f"{path}:{number}: key {key} given twice")
        regex, sets = compile_pattern(pattern)
        entries.append({"key": key, "pattern": pattern, "regex": re.compile(regex), "sets": sets,
                        "mode": mode, "pins": pins, "condition": condition, "line": number})
    if not entries:
        fail(f"{path}: no entries")
    return entries


def entry_of(entries, name):
    base = re.sub(r"\$.*$", "", name)
    for entry in entries:
        match = entry["regex"].fullmatch(base)
        if match and all(allowed is None or int(index) in allowed
                         for index, allowed in zip(match.groups(), entry["sets"])):
            return entry
    return None


def read_activity(path):
    """Duty of each pin in a workload's activity table, by the pin's
    instance (without the synthesis suffix) and port."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    duty = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: line does not parse: {line!r}")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        instance, _, port = key.rpartition(".")
        try:
            value = float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: duty {match.group(3)} does not parse")
        duty.setdefault((re.sub(r"\$.*$", "", instance), port), []).append(value)
    if not duty:
        fail(f"{path}: no activity lines")
    return duty


def load_share(entry, duty, workload):
    """Share of cycles in which an entry's load condition is high, or None
    when no pin carries it."""
    if entry["mode"] == "every":
        return 1.0
    if entry["mode"] == "none":
        return None
    total = 0.0
    for pin in entry["pins"]:
        instance, _, port = pin.rpartition("/")
        values = duty.get((instance, port))
        if not values:
            fail(f"{workload}: condition pin {pin} of {entry['key']} has no activity")
        if len(values) != 1:
            fail(f"{workload}: condition pin {pin} of {entry['key']} names {len(values)} pins")
        total += values[0]
    # Pulses that never coincide cannot be high for more than every cycle
    if entry["mode"] == "sum" and total > 1.0 + 1e-3:
        fail(f"{workload}: the pins of {entry['key']} add to a duty of {total:.4f}, "
             "so they do coincide")
    return min(total, 1.0)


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
    parser.add_argument("--before-run", help="name of that earlier run")
    parser.add_argument("--workload", default="func_a", help="workload of the activity")
    parser.add_argument("--groups", help="load conditions of the ungated registers")
    parser.add_argument("--activity", help="activity table of the workload, for the load conditions")
    parser.add_argument("--other-activity", action="append", default=[], metavar="NAME=FILE",
                        help="activity table of another workload, for its shares")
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
    source = "scripts/power_breakdown.tcl" + (f" and {args.groups}" if args.groups else "")
    lines += [f".. Generated by scripts/power_table.py from {source}; do not edit.", "",
              title, "=" * len(title), ""]
    lines.append(f"OpenSTA, typical corner, {args.workload} workload activity: **{whole:.2f} mW** "
                 f"(internal {total[0] * 1e3:.2f}, switching {total[1] * 1e3:.2f}, "
                 f"leakage {total[2] * 1e3:.3f}).")
    if args.signoff_mw:
        lines.append(f"Sign-off power figure of the same layout: {args.signoff_mw:.2f} mW "
                     f"(difference {whole - args.signoff_mw:+.3f} mW, "
                     f"{100 * (whole - args.signoff_mw) / args.signoff_mw:+.2f} %).")
    if args.before_run:
        lines.append(f"Before: run {args.before_run} on the same workload.")
    lines.append("")

    before = {}
    if args.before:
        try:
            before_lines = open(args.before).read().splitlines()
        except OSError as error:
            fail(f"cannot read {args.before}: {error}")
        for line in before_lines:
            if line.startswith("#") or line.startswith("group\t"):
                continue
            fields = line.split("\t")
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

    if args.groups:
        lines += group_listing(args, instances, clock_pins, gates)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("# Generated by scripts/power_table.py; do not edit.\n")
        handle.write("group\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (group, label), (count, internal, switching, leakage) in classes.items():
            handle.write(f"{group}\t{label}\t{count}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t"
                         f"{leakage * 1e3:.5f}\t{(internal + switching + leakage) * 1e3:.4f}\n")
    print(f"power_table: {whole:.3f} mW in {len(classes)} classes, written to {args.out}")


def percent(value):
    return "-" if value is None else f"{100 * value:.1f} %"


def group_listing(args, instances, clock_pins, gates):
    """Ungated register groups ranked by clock pin power, with the closed
    share of their load condition on each workload."""
    if not args.activity:
        fail("--groups needs --activity")
    entries = read_groups(args.groups)
    workloads = [(args.workload, args.activity)]
    for item in args.other_activity:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--other-activity {item} is not NAME=FILE")
        workloads.append((name, path))
    duties = {name: read_activity(path) for name, path in workloads}
    shares = {name: {entry["key"]: load_share(entry, duties[name], name) for entry in entries}
              for name, _ in workloads}

    registers = read_tsv(f"{args.power_dir}/registers.tsv", ["register", "cell", "gate", "source"])
    names = {name for name, cell, *_ in instances if "df" in cell}
    if {row[0] for row in registers} != names:
        fail("registers.tsv and instances.tsv name different registers")
    behind = sum(1 for row in registers if row[2] != "-")
    listed = sum(int(row[4]) for row in gates)
    if behind != listed:
        fail(f"registers.tsv puts {behind} registers behind a gate, gates.tsv {listed}")

    groups = collections.OrderedDict()
    used = collections.Counter()
    for name, cell, gate, source in registers:
        if gate != "-":
            continue
        entry = entry_of(entries, name)
        if entry is None:
            fail(f"ungated register {name} matches no entry of {args.groups}")
        if name not in clock_pins:
            fail(f"{name}: no clock pin power")
        used[entry["key"]] += 1
        group = groups.setdefault(fold(name), {"count": 0, "power": 0.0, "keys": collections.OrderedDict(),
                                               "sources": set()})
        group["count"] += 1
        group["power"] += float(clock_pins[name][2])
        group["keys"][entry["key"]] = group["keys"].get(entry["key"], 0.0) + float(clock_pins[name][2])
        group["sources"].add(source)
    for entry in entries:
        if not used[entry["key"]]:
            fail(f"{args.groups}:{entry['line']}: entry {entry['key']} ({entry['pattern']}) "
                 "matches no ungated register")

    names = [name for name, _ in workloads]
    rows = []
    total_power = 0.0
    saving = {name: 0.0 for name in names}
    unmeasured = 0.0
    for fold_name, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        words = []
        for key in group["keys"]:
            entry = next(entry for entry in entries if entry["key"] == key)
            words.append(("every cycle by design: " if entry["mode"] == "every" else "") + entry["condition"])
        row = [fold_name, str(group["count"]), milli(group["power"], 1e3, 4), "; ".join(words),
               ", ".join(group["keys"])]
        total_power += group["power"]
        for name in names:
            closed = 0.0
            bound = False
            for key, power in group["keys"].items():
                share = shares[name][key]
                if share is None:
                    closed = None
                    break
                closed += power * (1.0 - share)
                bound = bound or next(entry for entry in entries if entry["key"] == key)["mode"] == "bound"
            if closed is None:
                row += ["-", "-"] if name == args.workload else ["-"]
                if name == args.workload:
                    unmeasured += group["power"]
                continue
            row.append(("at least " if bound else "") + percent(closed / group["power"]))
            if name == args.workload:
                saving[name] += closed
                row.append(milli(closed, 1e3, 4))
        rows.append(row)

    count = sum(group["count"] for group in groups.values())
    title = "Ungated register groups"
    lines = ["", title, "-" * len(title), "",
             f"{count} registers in {len(groups)} groups are reached through no clock gate. Their clock "
             f"pins draw {total_power * 1e3:.3f} mW on the {args.workload} workload. The load conditions "
             f"are read against the RTL and kept in {args.groups}. Closed: share of cycles in which "
             "the group's load condition is low, from the duty of the pins that carry it, weighted by "
             "the registers' clock pin power where a group holds several conditions. Saving: clock pin "
             f"power times the closed share on {args.workload}, the clock pin power that a gate "
             "opened only on the condition would remove (the gate's own power and the data side are "
             "left out). A group without a closed share has a condition that no netlist pin carries.",
             ""]
    header = ["Group", "Registers", "Clock pin mW", "Load condition", "Keys"]
    for name in names:
        header += [f"Closed {name}"] + ([f"Saving {name} mW"] if name == args.workload else [])
    lines += table(header, rows)
    lines += ["", f"Saving on {args.workload}: {saving[args.workload] * 1e3:.3f} mW of "
              f"{total_power * 1e3:.3f} mW; the groups without a closed share hold "
              f"{unmeasured * 1e3:.3f} mW.", ""]

    title = "Load conditions"
    lines += [title, "-" * len(title), "",
              "Each condition with the pins that carry it. Mode sum: pulses that never coincide, so "
              "their duties add. Mode bound: the duties add to at least the load share, so the closed "
              "share is a lower bound. Mode every: the registers load every cycle by design.", ""]
    rows = []
    for entry in entries:
        row = [entry["key"], entry["condition"], entry["mode"], " ".join(entry["pins"]) or "-"]
        for name in names:
            row.append(percent(None if shares[name][entry["key"]] is None else 1.0 - shares[name][entry["key"]]))
        rows.append(row)
    lines += table(["Key", "Condition", "Mode", "Pins"] + [f"Closed {name}" for name in names], rows)
    return lines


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
