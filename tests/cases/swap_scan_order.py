#!/usr/bin/env python3
# =============================================================================
# swap_scan_order.py
# Fault case: a chain file with two neighbouring registers swapped
# =============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="scan_chains.txt of the flow")
parser.add_argument("output", help="faulty copy")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True, help="first of the two swapped positions")
args = parser.parse_args()

swapped = False
lines = []
with open(args.chains) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) > args.position + 3 and fields[:2] == ["order", str(args.chain)]:
            first = args.position + 2
            fields[first], fields[first + 1] = fields[first + 1], fields[first]
            line = " ".join(fields) + "\n"
            swapped = True
        lines.append(line)
if not swapped:
    sys.exit(f"swap_scan_order: chain {args.chain} has no positions {args.position} and {args.position + 1}")

with open(args.output, "w") as out:
    out.writelines(lines)
print(f"swap_scan_order: positions {args.position} and {args.position + 1} of chain {args.chain} swapped in {args.output}")
