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


def judge(run_dir, required):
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
    for count, direction in ((a_to_b, "A to B"), (b_to_a, "B to A")):
        if count is not None and int(count) < required:
            reasons.append(f"{count} switches {direction}, {required} required")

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


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="summary file")
parser.add_argument("--required", type=int, default=100, help="switches required in each direction")
parser.add_argument("--fault", action="store_true",
                    help="pass only if every run completed and failed on a phase miss")
parser.add_argument("runs", nargs="+", help="run folders")
arguments = parser.parse_args()

report = [
    "The switch ends at the first rising edge of clk_core (switch output) with the new input's enable",
    "set and the old one clear. Cycles to correct output count clk_core rising edges from that edge to",
    "the edge that loads the first valid word into the output register, which must equal the input",
    "word times four in every lane (reset coefficients) and be followed by 16 correct words. The same",
    "count from the clk_core edge at which the RATE_SELECT write starts is also held to 64 cycles.",
    f"A phase is the time between two edges of clk_core at the switch output (root) or at a leaf",
    f"register clock pin. Every phase from the end of power-up on counts, and one under {LIMIT_NS} ns fails.",
    "",
]
failed = 0
fault_caught = 0
for run_dir in arguments.runs:
    name, reasons, notes, lines, values = judge(run_dir, arguments.required)
    verdict = "FAIL" if reasons else "PASS"
    failed += verdict == "FAIL"
    complete = values is not None and values.get("result") and values.get("stopped_early", ["0"])[0] in ("0", "1")
    if (arguments.fault and complete and values.get("phase_misses", ["0"])[0] not in ("0", "")
            and values.get("result", [""])[0] == "FAIL"):
        fault_caught += 1
    report.append(f"run {name}: {verdict}")
    report.extend(f"  cause: {reason}" for reason in reasons)
    report.extend(f"  note: {note}" for note in notes)
    report.extend(f"  {line}" for line in lines)
    report.append("")

if arguments.fault:
    passed = fault_caught == len(arguments.runs)
    report.append(f"fault case: {'PASS, the check failed on every planted fault' if passed else 'FAIL, the check did not fail on the planted fault'}")
else:
    passed = failed == 0
    report.append(f"switch-sim: {'PASS' if passed else 'FAIL'} ({len(arguments.runs) - failed} of {len(arguments.runs)} runs pass)")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(0 if passed else 1)
