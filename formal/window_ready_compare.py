#!/usr/bin/env python3
# ============================================================================
# window_ready_compare.py
# Bench runs of RTL and window B variants, compared
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACE = ROOT / "formal/window_ready_trace.sv"
SRAM_MODELS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

parser = argparse.ArgumentParser(description="Compare the block's ports cycle by cycle over the bench runs")
parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE and --top NAME")
parser.add_argument("--design", default=str(ROOT / "design.json"))
parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
parser.add_argument("--window", required=True, help="source of module window_mutant")
parser.add_argument("--top", required=True, help="icic.sv whose u_window_b is a window_mutant")
parser.add_argument("--expect", choices=["same", "differ"], required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1500, help="seconds for each run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
design = json.loads(Path(args.design).read_text())
rtl = [ROOT / args.rtl / Path(name).name for name in design["files"]]
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [ROOT / "tb/kit_cells.sv"] + [sram / name for name in SRAM_MODELS]
bench = [ROOT / name for name in design["bench"]["files"]]
variant = [Path(args.top).resolve() if path.name == "icic.sv" else path for path in rtl]
variant.append(Path(args.window).resolve())

out = Path(args.out)
lists = {}
for name, files in (("rtl", rtl), ("variant", variant)):
    missing = [str(path) for path in files + models + bench + [TRACE] if not path.is_file()]
    if missing:
        sys.exit(f"window ready compare: FAIL: missing files: {' '.join(missing)}")
    (out / name).mkdir(parents=True, exist_ok=True)
    lists[name] = out / name / "files.f"
    lists[name].write_text("".join(f"{path}\n" for path in files + models + bench + [TRACE]))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
period = design["clocks"][0]["period_ns"]
runs = [entry.split() for entry in design["bench"]["plusargs"]]


def simulate(job):
    name, plusargs = job
    test = plusargs[0].split("=", 1)[1]
    folder = out / name
    command = args.sim.split() + ["-f", str(lists[name]), "--top", "window_ready_trace", *plusargs,
                                  f"+period_ns={period}", f"+trace_dir={folder}"]
    log = folder / f"{test}.log"
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
        log.write_text(done.stdout)
        passed = "BENCH PASS" in done.stdout
        found = re.search(r"window ready rules: (\d+) clock breaks, (\d+) pace breaks, (\d+) pair breaks",
                          done.stdout)
        rules = tuple(int(count) for count in found.groups()) if found else None
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        passed = False
        rules = None
    return name, test, passed, rules


jobs = [(name, plusargs) for plusargs in runs for name in ("rtl", "variant")]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(simulate, jobs))
bench_pass = {(name, test): passed for name, test, passed, _ in results}
rules = {test: counts for name, test, _, counts in results if name == "rtl"}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def lines(path):
    return path.read_text().splitlines() if path.is_file() else None


def content(trace):
    return [line.split(None, 1)[1] for line in trace]


def lead(left, right):
    return max((int(one.split()[0]) - int(other.split()[0]) for one, other in zip(left, right)), default=0)


def first_difference(left, right):
    for one, other in zip(left, right):
        if one != other:
            return one.split()[0]
    return "end" if len(left) != len(right) else None


print(f"{'Run':<16}{'Bench':<12}{'Port changes':<14}{'First port difference':<23}"
      f"{'Window B lines differing':<26}{'Lead':<6}{'Clock, pace, pair breaks'}")
port_differs = 0
window_differs = 0
content_differs = 0
most_lead = 0
pairs = 0
problems = []
for plusargs in runs:
    test = plusargs[0].split("=", 1)[1]
    bench_text = "/".join("pass" if bench_pass[(name, test)] else "FAIL" for name in ("rtl", "variant"))
    ports = [lines(out / name / f"ports_{test}.txt") for name in ("rtl", "variant")]
    window = [lines(out / name / f"window_b_{test}.txt") for name in ("rtl", "variant")]
    if None in ports or None in window:
        problems.append(f"{test}: no trace")
        print(f"{test:<16}{bench_text:<14}no trace")
        continue
    where = first_difference(*ports)
    changed = sum(1 for one, other in zip(*window) if one != other) + abs(len(window[0]) - len(window[1]))
    same_content = content(window[0]) == content(window[1])
    ahead = lead(*window) if same_content else None
    port_differs += where is not None
    window_differs += changed > 0
    content_differs += not same_content
    most_lead = max(most_lead, ahead or 0)
    counts = rules[test]
    counts_text = ", ".join(str(count) for count in counts) if counts else "none"
    lead_text = str(ahead) if same_content else "-"
    print(f"{test:<16}{bench_text:<12}{len(ports[0]):<14}{where or 'none':<23}{changed:<26}{lead_text:<6}{counts_text}")
    if not bench_pass[("rtl", test)]:
        problems.append(f"{test}: the bench fails on the RTL")
    if counts is None:
        problems.append(f"{test}: no rule counts")
    elif counts[0] or counts[1]:
        problems.append(f"{test}: the RTL breaks the clock or pace rule of the proofs")
    else:
        pairs += counts[2]

print(f"runs with a port difference: {port_differs} of {len(runs)}; "
      f"with a window B difference: {window_differs} of {len(runs)}, "
      f"in content: {content_differs}; largest lead of the variant: {most_lead} cycles")

# Pairs with a carrier not zero break the rule shortened to two, so the
# counts are seen to count.
if not pairs:
    problems.append("no run breaks the rule shortened to two carriers, so the rule counts are blind")
if problems:
    sys.exit("window ready compare: FAIL: " + "; ".join(problems))
if args.expect == "same" and port_differs:
    sys.exit("window ready compare: FAIL: the variant changes the block's ports")
if args.expect == "same" and content_differs:
    sys.exit("window ready compare: FAIL: the variant changes what window B writes or reports")
if args.expect == "same" and not window_differs:
    sys.exit("window ready compare: FAIL: the variant never changes window B, so the runs show nothing")
if args.expect == "differ" and not port_differs:
    sys.exit("window ready compare: FAIL: the variant leaves the ports as they are, so the comparison is blind")
print(f"window ready compare: PASS, ports {args.expect} as expected")
