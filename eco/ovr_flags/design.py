#!/usr/bin/env python3
# ==============================================================================
# design.py
# Design description of the change from the base's
# ==============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--copy", required=True, help="folder holding the patched rtl/ and tb/")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(("rtl/", "tb/")) and path != "tb":
        sys.exit(f"design.py: {path} is neither in rtl/ nor in tb/")
    return f"{args.copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
if bench["plusargs"].count("+test=registers") != 1:
    sys.exit("design.py: the base bench has no single +test=registers run")
bench["plusargs"] = ["+test=overrange" if run == "+test=registers" else run for run in bench["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
