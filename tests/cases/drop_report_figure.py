#!/usr/bin/env python3
# =============================================================================
# drop_report_figure.py
# Fault case: a sign-off report without one rail's drop
# =============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("output", help="faulty copy")
parser.add_argument("--rail", required=True)
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

items = report["checks"]["ir"]["items"]
kept = [item for item in items if item.get("name") != f"drop/{args.rail}"]
if len(kept) != len(items) - 1:
    sys.exit(f"drop_report_figure: no single drop/{args.rail} item in {args.report}")
report["checks"]["ir"]["items"] = kept

with open(args.output, "w") as out:
    json.dump(report, out, indent=1)
print(f"drop_report_figure: drop/{args.rail} left out of {args.output}")
