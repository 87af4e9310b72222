#!/usr/bin/env python3
# ============================================================================
# design.py  Design description of release 1.4 from release 1.3's
# ============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--release", default="design.json")
parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.release) as handle:
    design = json.load(handle)

# RTL and bench from the patched copy
def patched(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit(f"design.py: {path} is neither RTL nor bench")
    copy = os.path.join(args.source, path)
    if not os.path.isfile(copy):
        raise SystemExit(f"design.py: {copy} not found, run make eco-source")
    return copy

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

# Sign-off takes twelve bench runs at most, so the patched bench runs the
# core-reset interrupt test inside the axi run
if len(design["bench"]["plusargs"]) > 12:
    raise SystemExit("design.py: the bench has more than twelve runs")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
