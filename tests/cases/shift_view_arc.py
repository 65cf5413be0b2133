#!/usr/bin/env python3
# =============================================================================
# shift_view_arc.py
# Fault case: a timing model with one pin's arcs shifted
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty timing model of the block")
parser.add_argument("output", help="faulty copy")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True, help="added to every delay and constraint value, ns")
args = parser.parse_args()

with open(args.model) as handle:
    text = handle.read()

# The pin's group runs to the first closing brace at its own indent
match = re.search(r'\n( *)pin\("%s"\) \{\n(.*?)\n\1\}\n' % re.escape(args.pin), text, re.DOTALL)
if not match:
    sys.exit(f"shift_view_arc: no pin {args.pin} in {args.model}")
body = match.group(2)

# Only delays and constraints move, never transitions. Every row of a
# table moves, as a load and slew table has one quoted row per slew.
TABLE = re.compile(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{[^{}]*?values\()([^)]*)(\))')
NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?')


def shift_values(found):
    shifted = NUMBER.sub(lambda number: f"{float(number.group(0)) + args.shift:.5f}", found.group(2))
    return found.group(1) + shifted + found.group(3)


shifted, count = TABLE.subn(shift_values, body)
if count == 0:
    sys.exit(f"shift_view_arc: pin {args.pin} has no delay or constraint table")

with open(args.output, "w") as out:
    out.write(text[:match.start(2)] + shifted + text[match.end(2):])
print(f"shift_view_arc: {count} tables of {args.pin} moved by {args.shift:+.3f} ns in {args.output}")
