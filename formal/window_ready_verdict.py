#!/usr/bin/env python3
# ============================================================================
# window_ready_verdict.py
# Verdict of one proof task against the expected one
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Check the verdict of one sby task")
parser.add_argument("log", type=Path)
parser.add_argument("verdict", choices=["PASS", "FAIL"])
parser.add_argument("assertion", nargs="?", help="assertion that must fail, for FAIL")
args = parser.parse_args()

name = args.log.stem
text = args.log.read_text() if args.log.is_file() else ""
done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at", text)))

if not done:
    sys.exit(f"{name}: FAIL, no verdict in the log")
status, code = done[-1]
print(f"{name}: {status}, rc={code}" + (f", failed {' '.join(failed)}" if failed else ""))

# sby ends a task whose failure is expected with rc=0 as well, so the
# status and the failed assertion decide.
if status != args.verdict or code != "0":
    sys.exit(f"{name}: FAIL, {args.verdict} is expected")
if args.verdict == "FAIL" and failed != [args.assertion]:
    sys.exit(f"{name}: FAIL, only {args.assertion} is expected to fail")
