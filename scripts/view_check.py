#!/usr/bin/env python3
# =============================================================================
# view_check.py
# Timing models against the flat block, port by port
# =============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="slack difference allowed, ns")
parser.add_argument("--database", required=True, help="routed database both sides were timed from")
parser.add_argument("--output", required=True)
parser.add_argument("views", nargs="+", help="triples of view name, flat port slacks, model port slacks")
args = parser.parse_args()


def stop(message):
    sys.exit(f"view_check: {message}")


if len(args.views) % 3:
    stop("views must come as triples of name, flat file and model file")

# -----------------------------------------------------------------------------
# Port slack files
# -----------------------------------------------------------------------------

COLUMNS = 7


def slack(text, path, number):
    if text in ("untimed", "constant"):
        return None
    try:
        return float(text)
    except ValueError:
        stop(f"{path}: line {number}: slack {text!r} is not a number")


def read_slacks(path, side, view):
    table = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# view_check "):
                header = line.split()[2:]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != COLUMNS or fields[2] not in ("setup", "hold") or fields[1] not in ("input", "output"):
                stop(f"{path}: line {number}: cannot parse: {line[:120]}")
            port, direction, check, bound, timed, edge, arcs = fields
            key = (port, direction, check)
            if key in table:
                stop(f"{path}: line {number}: {port} {check} given twice")
            row = {"slack": slack(timed, path, number), "constant": timed == "constant",
                   "bound": None, "edge": None, "arcs": arcs}
            if bound != "-":
                try:
                    row["bound"] = float(bound)
                except ValueError:
                    stop(f"{path}: line {number}: bound {bound!r} is not a number")
                row["edge"] = slack(edge, path, number)
                if side == "model" and arcs == "-":
                    stop(f"{path}: line {number}: no arc list for bounded port {port}")
            elif edge != "-" or arcs != "-":
                stop(f"{path}: line {number}: clock-edge figures on an unbounded port")
            table[key] = row
    mode, corner = view.rsplit("_", 1)
    if header != [side, mode, corner]:
        stop(f"{path}: header {header}, expected {side} {mode} {corner}")
    if not table:
        stop(f"{path}: no port slacks")
    return table


def figure(value):
    return "untimed" if value is None else f"{value:.4f}"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(view, port, check, timed, reference, state):
    if reference is None and timed is None:
        return False
    if reference is None or timed is None:
        side = "the model" if reference is None else "the flat block"
        state["failures"].append(f"FAIL {view} {port} {check} timed only by {side}, "
                                 f"model {figure(timed)} flat {figure(reference)}")
        return True
    difference = timed - reference
    if abs(difference) > abs(state["worst"][0]):
        state["worst"] = (difference, f"{port}/{check.replace(' ', '_')}")
    if abs(difference) > args.tolerance:
        state["failures"].append(f"FAIL {view} {port} {check} model {timed:.4f} flat {reference:.4f} "
                                 f"difference {difference:+.4f} ns")
    return True


failures = []
bounded_lines = []
summary = []
for index in range(0, len(args.views), 3):
    view, flat_path, model_path = args.views[index:index + 3]
    flat = read_slacks(flat_path, "flat", view)
    model = read_slacks(model_path, "model", view)
    if set(flat) != set(model):
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        stop(f"{view}: port checks differ, {len(only_flat)} only in the flat block "
             f"{only_flat[:3]}, {len(only_model)} only in the model {only_model[:3]}")

    state = {"worst": (0.0, "none"), "failures": []}
    view_failures = state["failures"]
    compared = untimed = bounded = constant = 0

    for key in sorted(flat):
        port, direction, check = key
        reference, timed = flat[key], model[key]
        if reference["bound"] != timed["bound"]:
            stop(f"{view}: {port} bound {reference['bound']} in the flat run, {timed['bound']} in the model run")

        if reference["constant"] or timed["constant"]:
            if reference["constant"] != timed["constant"] or reference["bound"] is not None:
                stop(f"{view}: {port} is held by case analysis on one side only or also bounded")
            constant += 1
            continue

        if reference["bound"] is None:
            if compare(view, port, check, timed["slack"], reference["slack"], state):
                compared += 1
            else:
                untimed += 1
            continue

        # Crossing bound, listed and checked from the clock edge
        bounded += 1
        if check == "hold":
            if reference["slack"] is not None or timed["slack"] is not None:
                view_failures.append(f"FAIL {view} {port} hold timed on a port cut for hold, "
                                     f"model {figure(timed['slack'])} flat {figure(reference['slack'])}")
            if timed["arcs"] != "none":
                view_failures.append(f"FAIL {view} {port} hold model arc {timed['arcs']} on a port cut for hold")
            continue
        bounded_lines.append(
            f"{view} {port}: not modelled: crossing bound {reference['bound']:g} ns, "
            f"flat slack {figure(reference['slack'])} ns, model {figure(timed['slack'])} ns as constrained, "
            f"model arcs {timed['arcs']}")
        compare(view, port, f"{check} from clock edge", timed["edge"], reference["edge"], state)

    verdict = "FAIL" if view_failures else "PASS"
    failures.extend(view_failures)
    summary.append((view, compared, untimed, constant, bounded, state["worst"], len(view_failures), verdict))

failed = bool(failures)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

with open(args.output, "w") as out:
    out.write("# Written by scripts/view_check.py\n")
    out.write(f"database: {args.database}\n")
    out.write(f"tolerance_ns: {args.tolerance:.3f}\n")
    out.write("# Both sides are timed without derates, as the top derates a model's arcs\n")
    out.write("# like a cell's. Differences are model minus flat slack, so a positive one\n")
    out.write("# is optimistic. A crossing bound ignores clock latency, which a model arc\n")
    out.write("# cannot express. Such a port is listed, its figures as constrained are\n")
    out.write("# shown but not compared, and its bound is compared from the clock edge.\n")
    out.write("# Ports held by case analysis are counted as constant and not compared.\n")
    out.write("# view compared untimed constant bounded worst_difference_ns at failures verdict\n")
    for view, compared, untimed, constant, bounded, worst, count, verdict in summary:
        out.write(f"view {view} {compared} {untimed} {constant} {bounded} {worst[0]:+.4f} {worst[1]} {count} {verdict}\n")
    for line in bounded_lines:
        out.write(line + "\n")
    for line in failures:
        out.write(line + "\n")
    out.write(f"view_check: {'FAIL' if failed else 'PASS'}\n")

for view, compared, untimed, constant, bounded, worst, count, verdict in summary:
    print(f"view_check: {view} {verdict}, worst difference {worst[0]:+.4f} ns ({worst[1]}), "
          f"{count} failures in {compared} port checks and {bounded} bounded port checks, "
          f"{untimed} untimed, {constant} constant")
print(f"view_check: {'FAIL' if failed else 'PASS'}, {args.output}")
sys.exit(1 if failed else 0)
