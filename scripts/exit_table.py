#!/usr/bin/env python3
# =============================================================================
# exit_table.py
# Exit criterion 1 table from the sign-off and clock reports
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

MODES = ("func_a", "func_b", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
CLOCK_CORNERS = ("slow", "typical", "fast")
RAILS = ("VDD", "VSS")
POWER_MODES = ("func_a", "func_b")

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/tical", help="sign-off output folder")
parser.add_argument("--clock-report", default="build/clock_report/summary.txt")
parser.add_argument("--power", action="append", default=[],
                    help="sign-off output folder of a power run in another mode, repeatable")
parser.add_argument("--run", required=True, help="name of the run the figures come from")
args = parser.parse_args()

missing = []


def stop(message):
    sys.exit(f"exit_table: {message}")


def shown(value, digits=3):
    if value is None:
        return "missing"
    return f"{value:.{digits}f}"


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    stop(f"cannot read {report_path}: {error}")
figures = report.get("figures")
checks = report.get("checks")
if not isinstance(figures, dict) or not isinstance(checks, dict):
    stop(f"{report_path} has no figures or checks")

# -----------------------------------------------------------------------------
# Endpoint slacks
# -----------------------------------------------------------------------------

# The timing run's table holds one slack line for every endpoint: path type,
# check, output flag, slack, endpoint and startpoint.
def endpoint_slacks(mode, corner):
    path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
    ports = set()
    slacks = {"max": [], "min": []}
    try:
        handle = open(path)
    except OSError:
        missing.append(f"endpoint slacks {path}")
        return None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                stop(f"{path}: line {number}: cannot parse: {line.strip()[:120]}")
            try:
                value = float(fields[4])
            except ValueError:
                stop(f"{path}: line {number}: slack {fields[4]!r} is not a number")
            slacks[fields[1]].append((fields[2], value, fields[5], fields[6]))
    if not ports or not slacks["max"] or not slacks["min"]:
        stop(f"{path}: no ports or no slack lines")
    return ports, slacks


def summary(entries):
    values = [value for _, value, _, _ in entries]
    if not values:
        return None
    failing = [value for value in values if value < 0]
    return min(values), sum(failing), len(failing)


timing = {}
for mode in MODES:
    for label, corner in CORNERS:
        found = endpoint_slacks(mode, corner)
        if found is None:
            continue
        ports, slacks = found
        # Recovery and removal count as setup and hold, as in the report's figures
        setup = [entry for entry in slacks["max"] if entry[0] in ("setup", "recovery", "output setup")]
        hold = [entry for entry in slacks["min"] if entry[0] in ("hold", "removal", "output hold")]
        port_setup = [entry for entry in setup if entry[0] == "output setup" or entry[3] in ports]
        port_hold = [entry for entry in hold if entry[0] == "output hold" or entry[3] in ports]
        row = {"setup": summary(setup), "hold": summary(hold),
               "port_setup": summary(port_setup), "port_hold": summary(port_hold)}
        for check in ("setup", "hold"):
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            # The report's figure is the worst of every endpoint, the ports'
            # output checks included (grade_seventh, func_a typical: cor_valid)
            inner = summary(setup if check == "setup" else hold)
            if figure is None:
                missing.append(f"{check} slack figure of {mode} {corner}")
            elif inner is None or abs(inner[0] - figure) > 1e-5:
                stop(f"{mode} {corner}: {check} WNS {inner and inner[0]} in sta.tsv, {figure} in report.json")
        for key in ("setup", "hold", "port_setup", "port_hold"):
            if row[key] is None:
                missing.append(f"{key} slacks of {mode} {corner}")
        timing[(mode, label)] = row

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

trees = {}
try:
    with open(args.clock_report) as handle:
        clock_lines = handle.read().splitlines()
except OSError as error:
    clock_lines = []
    missing.append(f"clock report {args.clock_report}: {error.strerror}")
for line in clock_lines:
    if not line.startswith("clock: "):
        continue
    # In shift scan_en holds cor_* low, and the report says so in a line of its own
    if re.match(r"clock: \w+ \w+ outputs none, cor_\* held low by scan_en$", line):
        continue
    match = re.match(r"clock: (\w+) (\w+) (\w+) insertion_max_ns=([\d.]+) insertion_min_ns=([\d.]+) skew_ns=([\d.]+) ", line)
    if not match:
        stop(f"{args.clock_report}: cannot parse: {line[:120]}")
    mode, corner, tree = match.group(1, 2, 3)
    trees[(mode, corner, tree)] = tuple(float(value) for value in match.group(4, 5, 6))
for mode in MODES:
    for corner in CLOCK_CORNERS:
        for tree in ("core", "conf"):
            if (mode, corner, tree) not in trees:
                missing.append(f"clock tree {tree} in {mode} at {corner}")

# -----------------------------------------------------------------------------
# Static IR drop and power
# -----------------------------------------------------------------------------

drops = {}
for item in checks.get("ir", {}).get("items", []):
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not match:
        continue
    values = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
    if not values:
        stop(f"cannot parse IR item {item}")
    drops[match.group(1)] = (float(values.group(3)), float(values.group(1)), float(values.group(2)), item.get("status"))
for rail in RAILS:
    if rail not in drops:
        missing.append(f"static IR drop of {rail}")

power_reports = [("sign-off", checks)]
for folder in args.power:
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        stop(f"no power report {path}")
    with open(path) as handle:
        power_checks = json.load(handle).get("checks", {})
    if power_checks.get("power", {}).get("status") != "pass":
        stop(f"the power check of {path} did not pass")
    power_reports.append((path, power_checks))

power = {}
for source, report_checks in power_reports:
    for item in report_checks.get("power", {}).get("items", []):
        if item.get("name") != "total":
            continue
        match = re.match(r"([\d.]+) mW on the run (.+?), mode (\w+), corner (\w+)$", item.get("text", ""))
        if not match:
            stop(f"cannot parse power item {item} of {source}")
        if match.group(3) in power:
            stop(f"two power totals for {match.group(3)}")
        power[match.group(3)] = (float(match.group(1)), match.group(4), match.group(2))
for mode in POWER_MODES:
    if mode not in power or power[mode][0] is None or not math.isfinite(power[mode][0]):
        missing.append(f"power in {mode}")

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figures_of(entry):
    if entry is None:
        return ["missing", "missing", "missing"]
    return [shown(entry[0]), shown(entry[1]), str(entry[2])]


rows = []
for mode in MODES:
    for label, corner in CORNERS:
        row = timing.get((mode, label))
        if row is None:
            rows.append([mode, label] + ["missing"] * 9)
            continue
        port_met = "yes" if row["port_setup"] and row["port_hold"] and \
            row["port_setup"][0] >= 0 and row["port_hold"][0] >= 0 else "no"
        rows.append([mode, label] + figures_of(row["setup"]) + figures_of(row["hold"]) +
                    [shown(row["port_setup"] and row["port_setup"][0]),
                     shown(row["port_hold"] and row["port_hold"][0]), port_met])

print(f"Timing of run {args.run}, slacks in ns, from {args.signoff}/timing.\n")
print(table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup fail", "Hold WNS", "Hold TNS", "Hold fail",
             "Port setup", "Port hold", "Ports met"], rows))

rows = []
for mode in MODES:
    for corner in CLOCK_CORNERS:
        for tree in ("core", "conf", "across"):
            entry = trees.get((mode, corner, tree))
            if entry is None and tree == "across":
                continue
            rows.append([mode, corner, tree] + ([shown(entry[1]), shown(entry[0]), shown(entry[2])]
                                                if entry else ["missing"] * 3))
print(f"\nClock trees of run {args.run}, in ns, from {args.clock_report}.\n")
print(table(["Mode", "Corner", "Tree", "Insertion min", "Insertion max", "Skew"], rows))

rows = []
for rail in RAILS:
    entry = drops.get(rail)
    rows.append([rail] + ([shown(entry[0], 2), shown(entry[1], 3), shown(entry[2], 1), entry[3]]
                          if entry else ["missing"] * 4))
print(f"\nStatic IR drop of run {args.run}.\n")
print(table(["Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Status"], rows))

rows = []
for mode in POWER_MODES:
    entry = power.get(mode)
    rows.append([mode] + ([shown(entry[0], 2), entry[1], entry[2]] if entry else ["missing"] * 3))
print(f"\nPower of run {args.run}.\n")
print(table(["Mode", "Power (mW)", "Corner", "Activity"], rows))

if missing:
    print()
    for entry in missing:
        print(f"missing: {entry}", file=sys.stderr)
    sys.exit(f"exit_table: {len(missing)} figures missing")
