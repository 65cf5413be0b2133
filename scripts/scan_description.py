#!/usr/bin/env python3
# =============================================================================
# scan_description.py
# Scan chain description of the hand-off netlist
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from netlist_edit import Netlist, plain_name  # noqa: E402

SCAN_PORTS = 8
PASS_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1|dlyb\w*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="scan_chains.txt of the flow")
parser.add_argument("netlist", help="netlist the chains are traced in")
parser.add_argument("output")
args = parser.parse_args()


def stop(message):
    sys.exit(f"scan_description: {message}")


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

heads = {}
orders = {}
control = []
with open(args.chains) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            heads[int(fields[1])] = (fields[2], int(fields[3]))
        elif fields[0] == "order" and len(fields) >= 3:
            orders[int(fields[1])] = [plain_name(name) for name in fields[2:]]
        elif fields[0] == "control" and len(fields) == 2:
            control.append(plain_name(fields[1]))
        else:
            stop(f"{args.chains}: line {number}: cannot parse: {line.strip()[:120]}")

if sorted(heads) != list(range(SCAN_PORTS)) or sorted(orders) != list(range(SCAN_PORTS)):
    stop(f"{args.chains}: chains {sorted(heads)} and orders {sorted(orders)}, expected 0 to {SCAN_PORTS - 1}")
for index, (tree, length) in heads.items():
    if len(orders[index]) != length:
        stop(f"chain {index}: length {length}, order lists {len(orders[index])} registers")

# -----------------------------------------------------------------------------
# Netlist connectivity
# -----------------------------------------------------------------------------

cells = {}
pins = {}
sinks = defaultdict(list)
for match in Netlist(args.netlist).instances():
    name = plain_name(match.group("name"))
    cells[name] = match.group("cell")
    pins[name] = {}
    for pin, net in CONNECTION.findall(match.group("body")):
        net = plain_name(net)
        pins[name][pin] = net
        if pin not in ("X", "Y", "Q", "Q_N"):
            sinks[net].append((name, pin))


entered = {}


def next_stop(net, chain, position):
    """Scan data pin or scan_out gate that a net reaches through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in sinks.get(current, []):
            cell = cells[instance]
            if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                found.append(instance)
            elif instance == f"scan_out_gate_{chain}" and pin in ("A", "B"):
                # Setup repair may swap the gate's two inputs, so the chain
                # may enter on either; the other must be the enable
                entered[instance] = pin
                found.append(instance)
            elif PASS_CELLS.match(cell) and pin == "A":
                pending.append(pins[instance]["X"])
    if len(found) != 1:
        stop(f"chain {chain} position {position}: net {net} reaches {len(found)} scan inputs {found[:3]}")
    return found[0]


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

for index in range(SCAN_PORTS):
    current = next_stop(f"scan_in[{index}]", index, 0)
    for position, name in enumerate(orders[index]):
        if current != name:
            stop(f"chain {index} position {position}: netlist reaches {current}, chain file names {name}")
        current = next_stop(pins[name]["Q"], index, position + 1)
    if current != f"scan_out_gate_{index}":
        stop(f"chain {index}: last register drives {current}, not scan_out_gate_{index}")
    gate = f"scan_out_gate_{index}"
    enable = "B" if entered[gate] == "A" else "A"
    if pins[gate].get(enable) is None:
        stop(f"{gate} has no enable input")

# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------

total = sum(length for tree, length in heads.values())
longest = max(length for tree, length in heads.values())
with open(args.output, "w") as out:
    out.write("# Scan chains of tical, written by scripts/scan_description.py from\n")
    out.write(f"# {args.chains} and traced in {args.netlist}\n")
    out.write("#\n")
    out.write("# Shift with test_mode = 1, changed only while both resets are asserted, and\n")
    out.write("# scan_en = 1. Every scan register takes scan data on the rising edge of\n")
    out.write("# clk_test. scan_out[n] is the last register of chain n gated by scan_en,\n")
    out.write("# so it reads 0 while scan_en is 0. Position 0 is the register next to\n")
    out.write("# scan_in, and the last position is next to scan_out. The clock control\n")
    out.write("# registers are left out of every chain.\n")
    out.write("\n")
    out.write("scan_enable   scan_en   active_high\n")
    out.write("test_enable   test_mode active_high\n")
    out.write("scan_clock    clk_test  rising\n")
    out.write(f"chains        {SCAN_PORTS}\n")
    out.write(f"registers     {total}\n")
    out.write(f"longest       {longest}\n")
    out.write("\n")
    out.write("# chain  scan_in      scan_out      tree  length\n")
    for index in range(SCAN_PORTS):
        tree, length = heads[index]
        out.write(f"chain    {index}      scan_in[{index}]   scan_out[{index}]   {tree:4}  {length}\n")
    out.write("\n")
    out.write("# register chain position instance cell\n")
    for index in range(SCAN_PORTS):
        for position, name in enumerate(orders[index]):
            out.write(f"register {index} {position} {name} {cells[name]}\n")
    out.write("\n")
    for name in control:
        out.write(f"unscanned {name} {cells.get(name, 'missing')}\n")

print(f"scan_description: {SCAN_PORTS} chains, {total} registers, longest {longest}, "
      f"every position traced in {args.netlist}")
