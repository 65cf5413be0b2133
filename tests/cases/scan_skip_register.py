#!/usr/bin/env python3
# =============================================================================
# scan_skip_register.py
# Scan chain with one register bypassed
# =============================================================================

# The register after the middle of chain 0 takes its scan input from the
# net that feeds the middle register, so the chain is one shorter than the
# chain file says and every later register sits one place early. scan-sim
# must fail on the length of chain 0 and on the order.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist_edit import Netlist, plain_name  # noqa: E402

chains, source, target = sys.argv[1:4]
chain = 0

order = None
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) > 3 and fields[0] == "order" and fields[1] == str(chain):
            order = [plain_name(name) for name in fields[2:]]
if not order or len(order) < 3:
    sys.exit(f"scan_skip_register: no usable order line for chain {chain} in {chains}")

middle = len(order) // 2
skipped = order[middle]
following = order[middle + 1]

netlist = Netlist(source)
escape = str.maketrans({"[": "[[]", "]": "[]]", "*": "[*]", "?": "[?]"})
feed = netlist.pin(netlist.find_one(skipped.translate(escape)), "SCD")
netlist.connect(following.translate(escape), "SCD", feed)

netlist.write(target, f"Fault case from tests/cases/scan_skip_register.py: chain {chain} "
                      f"skips {skipped} at position {middle}")
print(f"scan_skip_register: SCD of {following} now {feed.strip()}, {skipped} left out of chain {chain}")
