#!/usr/bin/env python3
# ============================================================================
# enable_duty.py
# Load enable and bank gate duty from bench runs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RUNS = ["+test=workload", "+test=idle"]
BANKS = ["operands", "taps", "tap_w", "fetch_a", "fetch_b", "history", "st1", "hold", "late"]
MONITOR = ROOT / "scripts/enable_duty_tb.sv"

SRAM_MODELS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"enable duty: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Duty of the load enables and bank clock gates in the bench runs")
parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE and --top NAME")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description, paths from the project root")
parser.add_argument("--netlist", help="synthesized netlist, to count the flops behind each bank gate")
parser.add_argument("--out", default=str(ROOT / "build/checks/duty"))
parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design = json.loads(Path(args.design).read_text())
sources = [ROOT / name for name in design["files"]]
bench = [ROOT / name for name in design["bench"]["files"]]
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [ROOT / "tb/kit_cells.sv"] + [sram / name for name in SRAM_MODELS]

missing = [str(path) for path in sources + models + bench + [MONITOR] if not path.is_file()]
if args.netlist and not Path(args.netlist).is_file():
    missing.append(args.netlist)
if missing:
    fail(f"missing files: {' '.join(missing)}")

bench_runs = {entry.split()[0]: entry.split() for entry in design["bench"]["plusargs"]}
for run in RUNS:
    if run not in bench_runs:
        fail(f"the bench has no run {run}")
period = design["clocks"][0]["period_ns"]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
file_list = out / "files.f"
file_list.write_text("".join(f"{path}\n" for path in sources + models + bench + [MONITOR]))

# ----------------------------------------------------------------------------
# Bench runs with the monitor
# ----------------------------------------------------------------------------
# A failed run still gives its counts, which can name the bank at fault
counts = {}
problems = []
for run in RUNS:
    name = run.split("=")[1]
    command = args.sim.split() + ["-f", str(file_list), "--top", "enable_duty_tb",
                                  *bench_runs[run], f"+period_ns={period}"]
    print(f"enable duty: {' '.join(command)}")
    log = out / f"{name}.log"
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {name} run did not end after {args.timeout} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error}")
    log.write_text(done.stdout)

    lines = done.stdout.splitlines()
    broken = [line for line in lines if "BENCH FAIL" in line or re.search(r"\berror\b", line, re.I)]
    if done.returncode != 0 or "BENCH PASS" not in lines or broken:
        problems.append(f"the {name} run did not pass, log in {log}")

    found = {}
    for line in lines:
        match = re.fullmatch(r"DUTY cycles (\d+) solver (\d+) tracker_a (\d+) tracker_b (\d+)", line.strip())
        if match:
            found["cycles"] = int(match[1])
            found["clocks"] = [int(value) for value in match.groups()[1:]]
        match = re.fullmatch(r"DUTY (\w+) gates (\d+) loads (\d+) edges (\d+)", line.strip())
        if match:
            found[match[1]] = tuple(int(value) for value in match.groups()[1:])
    absent = [bank for bank in ["cycles"] + BANKS if bank not in found]
    if absent:
        fail(f"the {name} run printed no count for {', '.join(absent)}, log in {log}")
    if found["cycles"] == 0:
        fail(f"the {name} run counted no clk_core cycle")
    counts[name] = found

# A gate that stays closed on a load would drop that load
for name, found in counts.items():
    for bank in BANKS:
        loads, edges = found[bank][1:]
        if edges < loads:
            problems.append(f"{bank} in {name}: {loads} loads but {edges} gated edges")

# ----------------------------------------------------------------------------
# Flops behind each gate of the netlist
# ----------------------------------------------------------------------------
flops = {}
if args.netlist:
    text = Path(args.netlist).read_text()
    cells = re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    gate_net = {}
    clock_count = {}
    for cell, instance, body in ((match[1], match[2].lstrip("\\"), match[3]) for match in cells):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        if cell.startswith("sg13g2_slgcp") and "u_bank_cg_" in instance:
            gate_net[instance] = pins.get("GCLK", "")
        elif re.match(r"sg13g2_s?df", cell) and "CLK" in pins:
            clock_count[pins["CLK"]] = clock_count.get(pins["CLK"], 0) + 1

    gates_found = {}
    for instance, net in gate_net.items():
        bank = re.search(r"u_bank_cg_(\w+?)(\[\d+\])?\.", instance + ".")[1]
        behind = clock_count.get(net, 0)
        if behind == 0:
            problems.append(f"no flop behind {instance}")
        gates_found[bank] = gates_found.get(bank, 0) + 1
        flops[bank] = flops.get(bank, 0) + behind

    for bank in BANKS:
        wanted = counts["workload"][bank][0]
        if gates_found.get(bank, 0) != wanted:
            problems.append(f"{bank}: {gates_found.get(bank, 0)} gates in the netlist, {wanted} in the design")
    for bank in gates_found:
        if bank not in BANKS:
            problems.append(f"gate of bank {bank} is not counted by the monitor")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def percent(found, bank, column):
    gates = found[bank][0]
    return 100.0 * found[bank][column] / (gates * found["cycles"])


for name, found in counts.items():
    solver, tracker_a, tracker_b = found["clocks"]
    print(f"enable duty: {name} run, {found['cycles']} clk_core cycles, unit clock edges: "
          f"solver {solver}, tracker A {tracker_a}, tracker B {tracker_b}")

rule = "=" * 10 + "  " + "=" * 5 + "  " + "=" * 6 + ("  " + "=" * 9) * 4
print(rule)
print(f"{'Bank':10s}  {'Gates':>5s}  {'Flops':>6s}  {'Load wkl':>9s}  {'Gate wkl':>9s}  {'Load idle':>9s}  {'Gate idle':>9s}")
print(rule)
for bank in BANKS:
    work = counts["workload"]
    idle = counts["idle"]
    behind = f"{flops[bank]:6d}" if bank in flops else f"{'-':>6s}"
    print(f"{bank:10s}  {work[bank][0]:5d}  {behind}  {percent(work, bank, 1):8.2f}%  {percent(work, bank, 2):8.2f}%  "
          f"{percent(idle, bank, 1):8.2f}%  {percent(idle, bank, 2):8.2f}%")
print(rule)
print("Duty is the share of clk_core cycles with the load enable high (load) or with an edge of the")
print("gated clock (gate), for each gate of the bank.")

if problems:
    fail("; ".join(problems))
print("enable duty: PASS")
