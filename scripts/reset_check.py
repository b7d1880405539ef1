#!/usr/bin/env python3
# ============================================================================
# reset_check.py
# Four-state reset simulation of the RTL
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

OUTPUTS = ["car_in_ready", "car_out_valid", "car_out_hdr",
           "lnk_tx_clk", "lnk_tx_frame", "scan_out"]

SRAM_MODELS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"reset check: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Control outputs through reset, from an unknown state")
parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE and --top NAME")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description, paths from the project root")
parser.add_argument("--out", default=str(ROOT / "build/checks/reset"))
parser.add_argument("--timeout", type=int, default=600, help="seconds")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design = json.loads(Path(args.design).read_text())
sources = [ROOT / name for name in design["files"]]
rtl = sources[0].parent

sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [ROOT / "tb/kit_cells.sv"] + [sram / name for name in SRAM_MODELS]
bench = ROOT / "tb/reset_check_tb.sv"

missing = [str(path) for path in sources + models + [bench] if not path.is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")
print(f"reset check: {len(sources)} RTL files from {rtl}, {len(models)} cell and macro models")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
file_list = out / "files.f"
file_list.write_text("".join(f"{path}\n" for path in sources + models + [bench]))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
command = args.sim.split() + ["-f", str(file_list), "--top", "reset_check_tb"]
log = out / "sim.log"
print(f"reset check: {' '.join(command)}")
try:
    run = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"no end after {args.timeout} s")
except OSError as error:
    fail(f"cannot start the simulator: {error}")
log.write_text(run.stdout)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
found = {}
for line in run.stdout.splitlines():
    match = re.match(r"output (\w+) first known at cycle (-?\d+), unknown in (\d+) judged cycles", line)
    if match:
        found[match[1]] = (int(match[2]), int(match[3]))
        print(line)
    elif line.startswith(("reset check:", "ready or valid high")):
        print(line)

problems = []
for name in OUTPUTS:
    if name not in found:
        problems.append(f"{name} not reported")
    elif found[name][0] < 0 or found[name][1] > 0:
        problems.append(f"{name} unknown after reset has acted")
if "RESET CHECK PASS" not in run.stdout.splitlines():
    problems.append("no pass line from the bench")
if run.returncode != 0:
    problems.append(f"simulator exit code {run.returncode}")

if problems:
    print(f"reset check: log in {log}")
    fail(", ".join(problems))
print(f"reset check: PASS, {len(OUTPUTS)} control outputs known after reset")
