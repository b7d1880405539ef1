#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of the patched source copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Keys whose paths lie in the patched copy. The specification and the flow's
# files are the project's own.
COPIED_LISTS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


def fail(message):
    print(f"eco design: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = Path(args.source)
design = json.loads((source / "design.json").read_text())


def moved(name):
    path = source / name
    if not path.exists():
        fail(f"{name} is not in the patched copy {source}")
    return str(path)


for keys in COPIED_LISTS:
    table = design
    for key in keys[:-1]:
        table = table[key]
    table[keys[-1]] = [moved(name) for name in table[keys[-1]]]
design["model"] = moved(design["model"])

# The bench runs from the project root, so each run is told where the
# patched copy's cases are.
cases = moved("tests/cases")
design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]

Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
