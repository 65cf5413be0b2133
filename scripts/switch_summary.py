#!/usr/bin/env python3
# =============================================================================
# switch_summary.py
# Verdicts and summary of the switch simulation runs
# =============================================================================

import argparse
import os
import re
import sys

LIMIT_NS = 4.0


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError:
        return None


def judge(run_dir):
    name = os.path.basename(run_dir)
    reasons = []
    notes = []
    lines = []

    rc_lines = read_lines(os.path.join(run_dir, "rc"))
    rc = rc_lines[0].strip() if rc_lines else "missing"
    result = read_lines(os.path.join(run_dir, "result.txt"))
    log = read_lines(os.path.join(run_dir, "sim.log")) or []
    netlist = (read_lines(os.path.join(run_dir, "netlist.txt")) or ["unknown"])[0]

    if rc == "124":
        reasons.append("simulation timed out")
    elif rc == "2":
        reasons.append("netlist or SDF copy failed, see prepare.log")
    elif rc == "3":
        reasons.append("compilation failed, see compile.log")
    elif rc != "0":
        reasons.append(f"simulation ended with status {rc}")
    if result is None:
        reasons.append("no result file")
        return name, reasons, notes, [f"netlist {netlist}"], None

    values = {}
    for line in result:
        key, _, rest = line.partition(" ")
        values.setdefault(key, []).append(rest)

    def single(key):
        if key not in values:
            reasons.append(f"result file lacks '{key}'")
            return None
        return values[key][0]

    verdict = single("result")
    errors = single("errors")
    misses = single("phase_misses")
    a_to_b = single("switches_a_to_b")
    b_to_a = single("switches_b_to_a")
    resets = single("core_resets")
    cycles = single("worst_cycles_to_correct")
    request = single("worst_cycles_from_request")
    recovery = single("worst_cycles_after_reset")
    delay_a = single("root_delay_from_clk_smp_a")
    delay_b = single("root_delay_from_clk_smp_b")
    if single("stopped_early") == "1":
        reasons.append("stopped early on too many failures")
    if verdict != "PASS":
        reasons.append("testbench verdict FAIL")
    if errors not in (None, "0"):
        reasons.append(f"{errors} output or port failures")
    if misses not in (None, "0"):
        reasons.append(f"{misses} clk_core phases under {LIMIT_NS} ns or unknown")
    if single("unknown_clock_levels") not in (None, "0"):
        reasons.append("unknown levels on clk_core")
    values["_pins"] = pin_coverage(run_dir, values, reasons)

    phases = {}
    for rest in values.get("phase", []):
        fields = rest.split()
        probe, level = fields[0], fields[1]
        figures = dict(zip(fields[2::2], fields[3::2]))
        phases[(probe, level)] = figures
        if figures.get("min_ns") in (None, "none"):
            reasons.append(f"no {level} phase measured at {probe}")
        elif float(figures["min_ns"]) < LIMIT_NS:
            reasons.append(f"{probe} {level} phase {figures['min_ns']} ns")
    if not phases:
        reasons.append("no phase figures in the result file")

    spreads = {}
    for rest in values.get("spread", []):
        fields = rest.split()
        figures = dict(zip(fields[3::2], fields[4::2]))
        spreads[tuple(fields[:3])] = figures
        if figures.get("count", "0") != "0" and float(figures["min_ns"]) < LIMIT_NS:
            reasons.append(f"{fields[0]} {fields[2]} phase {figures['min_ns']} ns ({fields[1]})")
    if not any(key[0] == "registers" for key in spreads):
        reasons.append("no register clock pin figures in the result file")
    values["_spreads"] = spreads

    lines.append(f"netlist {netlist}")
    sdf_stats = read_lines(os.path.join(run_dir, "sdf_stats.txt"))
    if sdf_stats is not None:
        stats = dict(line.split() for line in sdf_stats)
        sdf_errors = [line for line in log if line.startswith("SDF ERROR")]
        vpi_errors = [line for line in log if line.startswith("VPI error")]
        missing = len([line for line in sdf_errors if "Cannot find" in line])
        annotated = int(stats["cells"]) - missing
        lines.append(f"sdf {values.get('sdf', ['unknown'])[0]}")
        lines.append(f"sdf cells {stats['cells']}, annotated {annotated}, not found {missing}, "
                     f"SDF errors {len(sdf_errors)}, VPI errors {len(vpi_errors)}")
        lines.append(f"sdf arcs {stats['iopaths']}, wires {stats['interconnects']}, "
                     f"conditional arcs dropped {stats['cond_dropped']}, timing checks dropped "
                     f"{stats['timingchecks_dropped']}, port wires dropped {stats['port_interconnects_dropped']}")
        if sdf_errors or vpi_errors:
            reasons.append(f"SDF annotation reported {len(sdf_errors)} SDF and {len(vpi_errors)} VPI errors")
        if delay_a is None or delay_a.split()[0] in ("none", "0.000"):
            reasons.append("no delay through the switch, the SDF did not apply")
        notes.append("the simulator ignores timing checks, so setup and hold are not checked in this run")

    lines.append(f"switches A to B {a_to_b}, B to A {b_to_a}, core resets {resets}")
    lines.append(f"captures started {values.get('captures_started', ['not recorded'])[0]}, "
                 f"sweeps started {values.get('sweeps_started', ['not recorded'])[0]}")
    lines.append(f"worst cycles to correct output after the switch end {cycles}")
    lines.append(f"worst cycles to correct output after the RATE_SELECT write {request}")
    lines.append(f"worst cycles to correct output after a core reset release {recovery}")
    lines.append(f"delay clk_smp_a to switch output {delay_a} ns, clk_smp_b {delay_b} ns")
    for (probe, level), figures in phases.items():
        lines.append(f"{probe:16} {level:4} shortest {figures.get('min_ns', '?'):>7} ns   "
                     f"in switches {figures.get('switch_min_ns', '?'):>7} ns   "
                     f"steady {figures.get('steady_min_ns', '?'):>7} ns")
    for rest in values.get("phase_where", []):
        lines.append(f"  {rest}")
    for rest in values.get("insertion", []):
        lines.append(f"insertion {rest}")
    shown = [line for line in log if line.startswith(("SWITCH MISS", "SWITCH FAIL"))][:10]
    lines.extend(f"  log: {line}" for line in shown)
    return name, reasons, notes, lines, values


# -----------------------------------------------------------------------------
# Clock pin coverage
# -----------------------------------------------------------------------------

# The testbench names every sink that saw no phase (unmeasured) or saw phases
# only between switches (unswitched). clock_pins.txt gives the clock gate in
# front of each sink, as the netlist copy found it.
def pin_coverage(run_dir, values, reasons):
    lines = read_lines(os.path.join(run_dir, "clock_pins.txt"))
    if lines is None:
        reasons.append("no clock_pins.txt, clock pin coverage unknown")
        return None
    gates = {}
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            reasons.append(f"unparsed line in clock_pins.txt: {line}")
            return None
        gates[(fields[0], fields[1])] = fields[2]
    coverage = {"gates": gates}
    for key in ("pins_measured", "pins_switched"):
        if key not in values:
            reasons.append(f"result file lacks '{key}'")
            return None
        counts = re.fullmatch(r"registers (\d+) of (\d+) memories (\d+) of (\d+)", values[key][0])
        if not counts:
            reasons.append(f"unparsed {key} line: {values[key][0]}")
            return None
        numbers = [int(number) for number in counts.groups()]
        coverage[key] = {"registers": numbers[:2], "memories": numbers[2:]}
    for key in ("unmeasured", "unswitched"):
        found = set()
        for rest in values.get(key, []):
            fields = rest.split()
            if len(fields) != 2 or tuple(fields) not in gates:
                reasons.append(f"{key} pin {rest} is not in clock_pins.txt")
                continue
            found.add(tuple(fields))
        coverage[key] = found
    for group in ("registers", "memories"):
        measured, total = coverage["pins_measured"][group]
        switched, _ = coverage["pins_switched"][group]
        listed = len([pin for pin in gates if pin[0] == group])
        unmeasured = len([pin for pin in coverage["unmeasured"] if pin[0] == group])
        unswitched = len([pin for pin in coverage["unswitched"] if pin[0] == group])
        if listed != total or unmeasured != total - measured or unswitched != measured - switched:
            reasons.append(f"{group} pin counts disagree: {total} probed, {listed} in clock_pins.txt, "
                           f"{measured} measured with {unmeasured} listed unmeasured, {switched} in switches "
                           f"with {unswitched} listed unswitched")
    return coverage


def by_gate(pins, gates):
    totals = {}
    for pin, gate in gates.items():
        key = f"{pin[0]:9} {'ungated' if gate == 'none' else gate}"
        totals.setdefault(key, [0, 0])[1] += 1
        if pin in pins:
            totals[key][0] += 1
    return [(key, count, total) for key, (count, total) in sorted(totals.items()) if count]


def coverage_lines(shard_values):
    coverages = [values["_pins"] for values in shard_values if values.get("_pins")]
    if len(coverages) != len(shard_values) or not coverages:
        return ["clock pin coverage: not known for every shard"]
    gates = coverages[0]["gates"]
    if any(coverage["gates"] != gates for coverage in coverages):
        return ["clock pin coverage: the shards probed different clock pins"]

    # A pin counts as covered if any shard measured it.
    never = set.intersection(*(coverage["unmeasured"] for coverage in coverages))
    no_switch = set.intersection(*(coverage["unmeasured"] | coverage["unswitched"] for coverage in coverages))
    lines = []
    for group in ("registers", "memories"):
        total = len([pin for pin in gates if pin[0] == group])
        missing = len([pin for pin in never if pin[0] == group])
        outside = len([pin for pin in no_switch if pin[0] == group])
        lines.append(f"{group} clock pins: {total}, with phases in some shard {total - missing}, "
                     f"with phases in a switch window {total - outside}")
    if never:
        lines.append("clock pins that saw no phase in any shard, which only the static phase figure covers, "
                     "by clock gate (pins without a phase of all pins behind it):")
        lines.extend(f"  {gate:58} {count:5d} of {total:5d}" for gate, count, total in by_gate(never, gates))
    else:
        lines.append("every clock pin saw phases in at least one shard")
    only_steady = no_switch - never
    if only_steady:
        lines.append("clock pins that saw phases only between switches, whose gate was closed in every switch, "
                     "core reset and first enable, so that for the switch only the static phase figure covers "
                     "them, by clock gate:")
        lines.extend(f"  {gate:58} {count:5d} of {total:5d}" for gate, count, total in by_gate(only_steady, gates))
    return lines


GROUPS = ("root", "registers", "memories")
WINDOWS = ("steady_a", "steady_b", "switch")


def merge_spreads(shards):
    merged = {}
    for values in shards:
        for key, figures in values["_spreads"].items():
            count = int(figures.get("count", "0"))
            if count == 0:
                continue
            low, high, mean = float(figures["min_ns"]), float(figures["max_ns"]), float(figures["mean_ns"])
            total = merged.setdefault(key, [0, low, high, 0.0])
            total[0] += count
            total[1] = min(total[1], low)
            total[2] = max(total[2], high)
            total[3] += mean * count
    return merged


def run_group(name):
    # Shards of one run are named RUN_sN and share a verdict.
    match = re.match(r"(.*)_s\d+$", name)
    return match.group(1) if match else name


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="summary file")
parser.add_argument("--required", type=int, default=100, help="switches required in each direction")
parser.add_argument("--fault", action="store_true",
                    help="pass only if every run completed and failed on a phase miss")
parser.add_argument("runs", nargs="+", help="run folders, shards named RUN_sN")
arguments = parser.parse_args()

report = [
    "The switch ends at the first rising edge of clk_core (switch output) with the new input's enable",
    "set and the old one clear. Cycles to correct output count clk_core rising edges from that edge to",
    "the edge that loads the first valid word into the output register, which must equal the input",
    "word times four in every lane (reset coefficients) and be followed by 16 correct words. The same",
    "count from the clk_core edge at which the RATE_SELECT write starts is also held to 64 cycles.",
    "A phase is the time between two edges of clk_core at the switch output (root), at every register",
    "clock pin behind it (registers) or at the SRAM clock pins (memories). Every phase from the end of",
    f"power-up on is counted, and one under {LIMIT_NS} ns fails. Windows: steady_a and steady_b between",
    "switches, switch during a switch, a core reset or the first enable.",
    "Clock gates are opened by writing every gated core register once (coefficients with their reset",
    "values, then APPLY), CLEAR_SUMS, a read of each record, a CAPTURE just before the first core reset,",
    "which abandons it, and a one-lane SWEEP after every core reset, lanes in turn, which runs across",
    "the following switches until the next core reset. The SRAMs start with random words, so the sweeps",
    "read known overrange bits. Clock pin coverage is reported and is not part of the verdict.",
    "",
]

groups = {}
for run_dir in arguments.runs:
    groups.setdefault(run_group(os.path.basename(os.path.normpath(run_dir))), []).append(run_dir)

failed = 0
fault_caught = 0
for group, run_dirs in groups.items():
    group_reasons = []
    shard_lines = []
    shard_values = []
    complete = True
    for run_dir in run_dirs:
        name, reasons, notes, lines, values = judge(run_dir)
        group_reasons.extend(f"{name}: {reason}" for reason in reasons)
        shard_lines.append(f"shard {name}: {'FAIL' if reasons else 'PASS'}")
        shard_lines.extend(f"  cause: {reason}" for reason in reasons)
        shard_lines.extend(f"  note: {note}" for note in notes)
        shard_lines.extend(f"  {line}" for line in lines)
        if values is None or not values.get("result"):
            complete = False
            continue
        shard_values.append(values)

    def total(key):
        return sum(int(values.get(key, ["0"])[0]) for values in shard_values)

    a_to_b, b_to_a, resets = total("switches_a_to_b"), total("switches_b_to_a"), total("core_resets")
    for count, direction in ((a_to_b, "A to B"), (b_to_a, "B to A")):
        if count < arguments.required:
            group_reasons.append(f"{count} switches {direction} completed, {arguments.required} required")
    seeds = [values.get("seed", ["?"])[0] for values in shard_values]
    misses = total("phase_misses")
    verdict = "FAIL" if group_reasons else "PASS"
    failed += verdict == "FAIL"
    if (arguments.fault and complete and shard_values and misses > 0
            and all(values.get("result", [""])[0] == "FAIL" for values in shard_values)):
        fault_caught += 1

    report.append(f"run {group}: {verdict}")
    report.extend(f"  cause: {reason}" for reason in group_reasons)
    report.append(f"  {len(run_dirs)} shard(s) run side by side, seeds {' '.join(seeds) or 'none'}")
    report.append(f"  switches completed A to B {a_to_b}, B to A {b_to_a}, core resets {resets}, "
                  f"phases under {LIMIT_NS} ns {misses}")
    for values in shard_values:
        shard = values.get("run", ["?"])[0]
        if "pins_measured" in values:
            report.append(f"  clock pins with phases in {shard}: {values['pins_measured'][0]}, "
                          f"in a switch window {values.get('pins_switched', ['not counted'])[0]}")
        else:
            report.append(f"  clock pins with phases in {shard}: not counted by the testbench of this run")
    report.extend(f"  {line}" for line in coverage_lines(shard_values))
    merged = merge_spreads(shard_values)
    if merged:
        report.append(f"  {'probe':10} {'window':9} {'level':5} {'phases':>9} {'min ns':>8} {'max ns':>8} {'mean ns':>9}")
        for probe in GROUPS:
            for window in WINDOWS:
                for level in ("high", "low"):
                    figures = merged.get((probe, window, level))
                    if figures is None:
                        continue
                    count, low, high, weighted = figures
                    report.append(f"  {probe:10} {window:9} {level:5} {count:9d} {low:8.3f} {high:8.3f} "
                                  f"{weighted / count:9.4f}")
        for probe in GROUPS:
            shortest = [(figures[1], key) for key, figures in merged.items() if key[0] == probe]
            if shortest:
                low, key = min(shortest)
                report.append(f"  shortest {probe} phase {low:.3f} ns ({key[2]}, {key[1]})")
    report.extend(f"  {line}" for line in shard_lines)
    report.append("")

if arguments.fault:
    passed = fault_caught == len(groups)
    report.append(f"fault case: {'PASS, the check failed on every planted fault' if passed else 'FAIL, the check did not fail on the planted fault'}")
else:
    passed = failed == 0
    report.append(f"switch-sim: {'PASS' if passed else 'FAIL'} ({len(groups) - failed} of {len(groups)} runs pass)")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(0 if passed else 1)
