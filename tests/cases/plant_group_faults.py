#!/usr/bin/env python3
# =============================================================================
# plant_group_faults.py
# Fault cases: load condition maps with a bad entry
# =============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("groups", help="load condition map, scripts/power_groups.tsv")
parser.add_argument("out_dir", help="folder for the faulty copies")
args = parser.parse_args()

with open(args.groups) as handle:
    lines = handle.read().splitlines()
header = next((number for number, line in enumerate(lines)
               if line.startswith("key\tpattern\tmode\tpins\tcondition")), None)
if header is None:
    sys.exit(f"plant_group_faults: no header line in {args.groups}")

# An entry for a register that the netlist does not hold
no_register = "\t".join(["fault_no_register", "u_fit.u_sums.spare_total[*]", "every", "",
                         "planted: matches no register"])

# stage_valid[16] is declared but drives nothing, so synthesis removes it
# and the activity table has no pin of it. Placed first, so that it takes
# the registers of the read_held entry.
no_activity = "\t".join(["fault_no_activity", "u_fit.u_sums.read_data[*]", "sum", "u_fit.stage_valid[16]/Q",
                         "planted: a condition pin without activity"])

cases = {
    "no_register": lines + [no_register],
    "no_activity": lines[:header + 1] + [no_activity] + lines[header + 1:],
}
os.makedirs(args.out_dir, exist_ok=True)
for name, text in cases.items():
    path = os.path.join(args.out_dir, f"{name}.tsv")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"plant_group_faults: {path}")
