#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Idle to full-load standard-cell power ratio
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RATIO_MAX = 0.15
GROUPS = ["Sequential", "Combinational", "Clock"]

# Full load is 5,000 cycles from 1 ms on, in the workload's steady stream of
# symbols, because a whole run's activity file would take about 50 GB.
WINDOW_NS = [1000000.0, 1046295.0]

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LIBS = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"] + \
       [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]

# The bench runs inside this wrapper, which records the design's activity
# over a window of the run and ends the run there.
WRAPPER = """\
`timescale 1ns / 1ps

module activity_tb;

  @BENCH@ bench ();

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("activity=%s", file)) begin
      $error("no +activity");
      $finish;
    end
    if (!$value$plusargs("from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("to_ns=%f", to_ns)) begin
      to_ns = 0.0;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW END");
      $finish;
    end
  end

endmodule
"""

POWER = """\
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_db @DB@
read_sdc @SDC@
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
@PARASITICS@
read_vcd -scope activity_tb/bench/dut @VCD@
report_activity_annotation
report_power
"""


def fail(message):
    print(f"idle power: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    print(f"idle power: {' '.join(str(word) for word in command)}")
    try:
        done = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"no end after {timeout} s: {' '.join(str(word) for word in command[:2])}")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    log.write_text(done.stdout)
    return done


parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from bench activity")
parser.add_argument("--sim", required=True, help="netlist simulator command, without timing checks, that takes -f FILE and --top NAME")
parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl file")
parser.add_argument("--db", required=True, help="routed (or placed) database")
parser.add_argument("--spef", help="parasitics; estimated from the placement without it")
parser.add_argument("--window", nargs=2, type=float, default=WINDOW_NS, metavar=("FROM_NS", "TO_NS"),
                    help="part of the workload run taken as full load")
parser.add_argument("--out", default=str(ROOT / "build/checks/power"))
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
db = Path(args.db).resolve()
sdc = ROOT / design["flow"]["sdc"][0]
inputs = [db, sdc] + MODELS + LIBS + [ROOT / name for name in bench["files"]]
if args.spef:
    inputs.append(Path(args.spef).resolve())
missing = [str(path) for path in inputs if not path.is_file()]
if missing:
    fail(f"missing files: {' '.join(missing)}")
for plusarg in ["+test=idle", "+test=workload"]:
    if plusarg not in bench["plusargs"]:
        fail(f"the bench has no run {plusarg}")
period = design["clocks"][0]["period_ns"]
start, end = args.window
if end <= start:
    fail(f"empty window {start} to {end} ns")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Netlist of the database
# ----------------------------------------------------------------------------
netlist = out / "netlist.v"
script = out / "netlist.tcl"
script.write_text(f"read_db {db}\nwrite_verilog {netlist}\n")
done = run(args.pnr.split() + [script], out / "netlist.log", args.timeout)
if done.returncode != 0 or not netlist.is_file():
    fail(f"no netlist written from {db}, log in {out / 'netlist.log'}")

# ----------------------------------------------------------------------------
# Bench runs on the netlist
# ----------------------------------------------------------------------------
wrapper = out / "activity_tb.sv"
wrapper.write_text(WRAPPER.replace("@BENCH@", bench["top"]))
file_list = out / "files.f"
file_list.write_text("".join(f"{path}\n" for path in MODELS + [netlist]
                             + [ROOT / name for name in bench["files"]] + [wrapper]))

runs = {"idle": ["+test=idle"],
        "workload": ["+test=workload", f"+from_ns={start}", f"+to_ns={end}"]}
windows = {"idle": "the whole run", "workload": f"{start:.0f} to {end:.0f} ns ({(end - start) / period:.0f} cycles)"}
power = {}
for name, plusargs in runs.items():
    vcd = out / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    command = args.sim.split() + ["-f", file_list, "--top", "activity_tb",
                                  *plusargs, f"+period_ns={period}", f"+activity={vcd}"]
    done = run(command, out / f"{name}.sim.log", args.timeout)
    lines = done.stdout.splitlines()
    ended = "BENCH PASS" in lines if name == "idle" else "ACTIVITY WINDOW END" in lines
    broken = [line for line in lines if "BENCH FAIL" in line or re.search(r"\berror\b", line, re.I)]
    if done.returncode != 0 or not ended or broken or not vcd.is_file():
        fail(f"the {name} run did not reach its end cleanly, log in {out / f'{name}.sim.log'}")
    print(f"idle power: {name} activity over {windows[name]}, {vcd.stat().st_size / 1e6:.0f} MB")

    # ------------------------------------------------------------------------
    # Power at the typical corner
    # ------------------------------------------------------------------------
    if args.spef:
        parasitics = f"read_spef {Path(args.spef).resolve()}"
    else:
        parasitics = "estimate_parasitics -placement"
    script = out / f"{name}.power.tcl"
    script.write_text(POWER.replace("@LIBS@", " ".join(str(lib) for lib in LIBS)).replace("@DB@", str(db))
                      .replace("@SDC@", str(sdc)).replace("@PARASITICS@", parasitics).replace("@VCD@", str(vcd)))
    done = run(args.pnr.split() + [script], out / f"{name}.power.log", args.timeout)
    if done.returncode != 0:
        fail(f"power of the {name} run failed, log in {out / f'{name}.power.log'}")

    groups = {}
    for line in done.stdout.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in GROUPS + ["Macro", "Total"]:
            groups[fields[0]] = float(fields[4])
        elif re.match(r"(vcd|unannotated)\s+\d+$", line.strip()):
            print(f"idle power: {name} pins {line.strip()}")
    if set(GROUPS + ["Macro", "Total"]) - set(groups):
        fail(f"no power table in {out / f'{name}.power.log'}")
    power[name] = groups
    vcd.unlink()

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------
print(f"{'group (mW)':16s} {'idle':>10s} {'workload':>10s}")
for group in GROUPS + ["Macro", "Total"]:
    print(f"{group:16s} {power['idle'][group] * 1e3:10.3f} {power['workload'][group] * 1e3:10.3f}")
idle = sum(power["idle"][group] for group in GROUPS)
full = sum(power["workload"][group] for group in GROUPS)
print(f"{'standard cells':16s} {idle * 1e3:10.3f} {full * 1e3:10.3f}")
if full <= 0:
    fail("no full-load power")
ratio = idle / full
print(f"idle power: ratio {ratio * 100:.1f}%, limit {RATIO_MAX * 100:.0f}%")
if ratio > RATIO_MAX:
    fail(f"idle standard-cell power is {ratio * 100:.1f}% of full load")
print("idle power: PASS")
