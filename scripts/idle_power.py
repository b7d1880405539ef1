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
GROUPS = [("Clock", "Clock tree"), ("Sequential", "Registers"), ("Combinational", "Combinational")]
MACRO = ("Macro", "SRAM macros")

# Full load is 5,000 cycles from 1 ms on, in the workload's steady stream of
# symbols, because a whole run's activity file would take about 50 GB.
WINDOW_NS = [1000000.0, 1046295.0]

# The idle window is the longest stretch of the idle run with no word on
# car_in or car_out, no edge of either link clock and rst_n high. Its first
# cycles are left out so that the clock gates have closed behind the last
# word.
IDLE_SETTLE_CYCLES = 200
IDLE_MIN_CYCLES = 2000

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LIBS = [PLATFORM_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"] + \
       [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]

# The bench runs inside this wrapper. It records the design's activity from
# +from_ns on, ends the run at +to_ns if given, and counts the port traffic
# of its window and the longest quiet stretch in it.
WRAPPER = """\
`timescale 1ns / 1ps

module activity_tb;

  @BENCH@ bench ();

  string  file;
  real    from_ns;
  real    to_ns;
  logic   in_window;
  logic   link_moved;
  longint cycles;
  longint in_words;
  longint out_words;
  longint rx_edges;
  longint tx_edges;
  real    quiet_from;
  real    best_from;
  real    best_to;

  initial begin
    in_window  = 1'b0;
    link_moved = 1'b0;
    cycles     = 0;
    in_words   = 0;
    out_words  = 0;
    rx_edges   = 0;
    tx_edges   = 0;
    quiet_from = 0.0;
    best_from  = 0.0;
    best_to    = 0.0;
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
    in_window     = 1'b1;
    quiet_from = $realtime;
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      in_window = 1'b0;
      $display("ACTIVITY WINDOW END");
      $finish;
    end
  end

  // Traffic and quiet stretches of the window
  always @(bench.lnk_rx_clk) begin
    if (in_window) begin
      rx_edges   = rx_edges + 1;
      link_moved = 1'b1;
    end
  end

  always @(bench.lnk_tx_clk) begin
    if (in_window) begin
      tx_edges   = tx_edges + 1;
      link_moved = 1'b1;
    end
  end

  always @(posedge bench.clk_core) begin
    if (in_window) begin
      cycles = cycles + 1;
      if (bench.car_in_valid === 1'b1 && bench.car_in_ready === 1'b1) begin
        in_words = in_words + 1;
      end
      if (bench.car_out_valid === 1'b1 && bench.car_out_ready === 1'b1) begin
        out_words = out_words + 1;
      end
      if (bench.car_in_valid !== 1'b0 || bench.car_out_valid !== 1'b0 || bench.rst_n !== 1'b1 || link_moved) begin
        quiet_from = $realtime;
      end else if ($realtime - quiet_from > best_to - best_from) begin
        best_from = quiet_from;
        best_to   = $realtime;
      end
      link_moved = 1'b0;
    end
  end

  final begin
    $display("ACTIVITY cycles %0d car_in %0d car_out %0d lnk_rx_clk %0d lnk_tx_clk %0d",
             cycles, in_words, out_words, rx_edges, tx_edges);
    $display("ACTIVITY quiet %0.3f %0.3f", best_from, best_to);
  end

endmodule
"""

POWER = """\
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_db @DB@
set ::clock_tree_built 1
read_sdc @SDC@
read_spef @SPEF@
read_vcd -scope activity_tb/bench/dut @WINDOW@ @VCD@
report_activity_annotation
report_power -format json -digits 5 > @JSON@

# Spare cells and their flops
set spares [get_cells -quiet {@SPARES@}]
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set flops {}
set listing [open @SPARE_LIST@ w]
foreach cell $spares {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    lappend flops $cell
    puts $listing "$name [get_property $cell ref_name] flop"
  } else {
    puts $listing "$name [get_property $cell ref_name] cell"
  }
}
close $listing
if {[llength $spares] > 0} {
  report_power -instances $spares -format json -digits 5 > @SPARE_JSON@
}

# The clock pins' share is the internal power that the spare flops keep once
# every other pin of theirs is held still. Those pins fall to the default duty
# of one half, which can move a flop's figure by a few percent.
if {[llength $flops] > 0} {
  foreach pin [get_pins -of_objects $flops] {
    if {![get_property $pin is_clock]} {
      set_power_activity -pins $pin -activity 0
    }
  }
  report_power -instances $flops -format json -digits 5 > @SPARE_CLOCK_JSON@
}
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


def shown(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return path.name


parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from bench activity")
parser.add_argument("--sim", required=True, help="netlist simulator command, without timing checks, that takes -f FILE and --top NAME")
parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl file")
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="typical-corner parasitics of the routed database")
parser.add_argument("--window", nargs=2, type=float, default=WINDOW_NS, metavar=("FROM_NS", "TO_NS"),
                    help="part of the workload run taken as full load")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description, paths from the project root")
parser.add_argument("--out", default=str(ROOT / "build/checks/power"))
parser.add_argument("--report", help="report file to write")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
parser.add_argument("--spares", default="spare_*", help="instance pattern of the spare cells")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
design = json.loads(Path(args.design).read_text())
bench = design["bench"]
db = Path(args.db).resolve()
spef = Path(args.spef).resolve()
sdc = ROOT / design["flow"]["sdc"][0]
inputs = [db, spef, sdc] + MODELS + LIBS + [ROOT / name for name in bench["files"]]
missing = [str(path) for path in inputs if not path.is_file()]
if missing:
    fail(f"missing files: {' '.join(missing)}")
# Each run keeps the plusargs that the design gives it
bench_runs = {entry.split()[0]: entry.split() for entry in bench["plusargs"]}
for plusarg in ["+test=idle", "+test=workload"]:
    if plusarg not in bench_runs:
        fail(f"the bench has no run {plusarg}")
period = design["clocks"][0]["period_ns"]
start, end = args.window
if end <= start:
    fail(f"empty window {start} to {end} ns")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Lines of a report_power -instances JSON file by instance name, the
# brackets' escapes taken off
def instance_lines(path, run):
    try:
        entries = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read the spare power of the {run} run: {error}")
    lines = {}
    for entry in entries if isinstance(entries, list) else [None]:
        try:
            name = re.sub(r"\\(.)", r"\1", entry["name"])
            values = {key: float(entry[key]) for key in ("internal", "total")}
        except (KeyError, TypeError, ValueError):
            fail(f"cannot read {path}: {entry}")
        if name in lines:
            fail(f"{path} gives {name} twice")
        lines[name] = values
    return lines


def matched(run, names, lines, path):
    missing = sorted(set(names) - set(lines))
    if missing:
        fail(f"no power line in the {run} run for {len(missing)} of the spare instances, "
             f"{', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''} ({path})")
    extra = sorted(set(lines) - set(names))
    if extra:
        fail(f"{path} reports instances outside {args.spares}: {', '.join(extra[:5])}")


# Spare cells of the pattern in one run: their count, flop count, total
# power and the flops' clock-pin power in mW, or None when there are none
def read_spares(run, listing, report, clock_report):
    if not listing.is_file():
        fail(f"no list of spare cells from the {run} run ({listing})")
    kinds = {}
    for line in listing.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[2] not in ("flop", "cell"):
            fail(f"cannot read {listing}: {line}")
        kinds[words[0]] = words[2]
    if not kinds:
        return None
    flops = [name for name, kind in kinds.items() if kind == "flop"]
    named = [name for name, kind in kinds.items() if re.fullmatch(r"spare_\w+_flop_\d+", name) and kind != "flop"]
    if named:
        fail(f"spare instances named as flops are no edge-triggered registers: {', '.join(named[:5])}")

    lines = instance_lines(report, run)
    matched(run, kinds, lines, report)
    spare = {"cells": len(kinds), "flops": len(flops),
             "total": sum(lines[name]["total"] for name in kinds) * 1e3, "clock": None}
    if flops:
        lines = instance_lines(clock_report, run)
        matched(run, flops, lines, clock_report)
        spare["clock"] = sum(lines[name]["internal"] for name in flops) * 1e3
    return spare


# ----------------------------------------------------------------------------
# Netlist of the database
# ----------------------------------------------------------------------------
netlist = out / "netlist.v"
script = out / "netlist.tcl"
script.write_text(f"read_db {db}\nwrite_verilog {netlist.resolve()}\n")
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

runs = {"idle": bench_runs["+test=idle"],
        "workload": bench_runs["+test=workload"] + [f"+from_ns={start}", f"+to_ns={end}"]}
power = {}
spare_power = {}
traffic = {}
windows = {}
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

    counts = None
    quiet = None
    for line in lines:
        found = re.fullmatch(r"ACTIVITY cycles (\d+) car_in (\d+) car_out (\d+) lnk_rx_clk (\d+) lnk_tx_clk (\d+)", line.strip())
        if found:
            counts = dict(zip(["cycles", "car_in", "car_out", "lnk_rx_clk", "lnk_tx_clk"], map(int, found.groups())))
        found = re.fullmatch(r"ACTIVITY quiet ([\d.]+) ([\d.]+)", line.strip())
        if found:
            quiet = [float(value) for value in found.groups()]
    if counts is None or quiet is None:
        fail(f"the {name} run printed no traffic counts, log in {out / f'{name}.sim.log'}")

    # ------------------------------------------------------------------------
    # Window of each run
    # ------------------------------------------------------------------------
    if name == "idle":
        first = quiet[0] + IDLE_SETTLE_CYCLES * period
        last = quiet[1]
        cycles = round((last - first) / period)
        if cycles < IDLE_MIN_CYCLES:
            fail(f"the idle run has no quiet stretch of {IDLE_MIN_CYCLES} cycles after settling "
                 f"(longest {quiet[0]:.0f} to {quiet[1]:.0f} ns)")
        header = vcd.open("rb").read(4096).decode("ascii", "replace")
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
        if not scale:
            fail(f"no timescale in {vcd}")
        steps_per_ns = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)] \
            * int(scale.group(1))
        window = f"-begin_time {round(first / steps_per_ns)} -end_time {round(last / steps_per_ns)}"
        windows[name] = (first, last)
        traffic[name] = {"cycles": cycles, "car_in": 0, "car_out": 0, "lnk_rx_clk": 0, "lnk_tx_clk": 0}
    else:
        window = ""
        windows[name] = (start, end)
        traffic[name] = counts
        if counts["car_in"] == 0 or counts["car_out"] == 0 or counts["lnk_tx_clk"] == 0 or counts["lnk_rx_clk"] == 0:
            fail(f"the workload window {start:.0f} to {end:.0f} ns is not under load: {counts}")
    print(f"idle power: {name} window {windows[name][0]:.0f} to {windows[name][1]:.0f} ns, "
          f"{traffic[name]['cycles']} cycles, {vcd.stat().st_size / 1e6:.0f} MB of activity")

    # ------------------------------------------------------------------------
    # Power at the typical corner
    # ------------------------------------------------------------------------
    report_json = out / f"{name}.power.json"
    spare_files = {kind: out / f"{name}.{kind}" for kind in ("spares.txt", "spares.json", "spare_clocks.json")}
    for path in [report_json, *spare_files.values()]:
        path.unlink(missing_ok=True)
    script = out / f"{name}.power.tcl"
    script.write_text(POWER.replace("@LIBS@", " ".join(str(lib) for lib in LIBS)).replace("@DB@", str(db))
                      .replace("@SDC@", str(sdc)).replace("@SPEF@", str(spef)).replace("@WINDOW@", window)
                      .replace("@VCD@", str(vcd.resolve())).replace("@JSON@", str(report_json.resolve()))
                      .replace("@SPARES@", args.spares)
                      .replace("@SPARE_LIST@", str(spare_files["spares.txt"].resolve()))
                      .replace("@SPARE_JSON@", str(spare_files["spares.json"].resolve()))
                      .replace("@SPARE_CLOCK_JSON@", str(spare_files["spare_clocks.json"].resolve())))
    done = run(args.pnr.split() + [script], out / f"{name}.power.log", args.timeout)
    if done.returncode != 0 or not report_json.is_file():
        fail(f"power of the {name} run failed, log in {out / f'{name}.power.log'}")

    unannotated = re.search(r"^unannotated\s+(\d+)$", done.stdout, re.M)
    if not unannotated or int(unannotated.group(1)) != 0:
        fail(f"pins without activity in the {name} run, log in {out / f'{name}.power.log'}")
    try:
        table = json.loads(report_json.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {report_json}: {error}")
    power[name] = table
    spare_power[name] = read_spares(name, *spare_files.values())
    vcd.unlink()

# ----------------------------------------------------------------------------
# Ratio and report
# ----------------------------------------------------------------------------
def milliwatts(run, group):
    try:
        return float(power[run][group]["total"]) * 1e3
    except (KeyError, TypeError, ValueError):
        fail(f"no {group} power in the {run} report")


rows = []
for group, label in GROUPS:
    rows.append((label, milliwatts("idle", group), milliwatts("workload", group)))
idle = sum(row[1] for row in rows)
full = sum(row[2] for row in rows)
if full <= 0:
    fail("no full-load power")
ratio = idle / full
rows.append(("Standard cells", idle, full))
rows.append((MACRO[1], milliwatts("idle", MACRO[0]), milliwatts("workload", MACRO[0])))
verdict = "PASS" if ratio <= RATIO_MAX else "FAIL"

lines = ["Power of the layout {} at the typical corner (1.20 V, 25 C), with the parasitics of {},".format(db.name, spef.name),
         "from the activity of the bench's runs on the layout's netlist. The windows below were taken.",
         ""]
rule = "=" * 20 + "  " + "=" * 22 + "  " + "=" * 17 + "  " + "=" * 7 + "  " + "=" * 7 + "  " + "=" * 10 + "  " + "=" * 10
lines += [rule,
          f"{'Run':20s}  {'Window (ns)':22s}  {'Cycles':17s}  {'car_in':7s}  {'car_out':7s}  {'lnk_rx_clk':10s}  {'lnk_tx_clk':10s}",
          f"{'':20s}  {'':22s}  {'':17s}  {'words':7s}  {'words':7s}  {'edges':10s}  {'edges':10s}",
          rule]
for name in ["idle", "workload"]:
    first, last = windows[name]
    counts = traffic[name]
    span = f"{round(first / period)} to {round(last / period)}"
    lines.append(f"{'+test=' + name:20s}  {f'{first:.1f} to {last:.1f}':22s}  {span:17s}  {counts['car_in']:7d}  "
                 f"{counts['car_out']:7d}  {counts['lnk_rx_clk']:10d}  {counts['lnk_tx_clk']:10d}")
lines += [rule, ""]
lines += ["The idle window is the longest stretch of the idle run without port traffic, link clock edges or",
          f"reset, less its first {IDLE_SETTLE_CYCLES} cycles. Power is given in mW, macros apart from the standard cells.",
          ""]
rule = "=" * 21 + "  " + "=" * 14 + "  " + "=" * 14 + "  " + "=" * 10
lines += [rule, f"{'Group':21s}  {'Idle':>14s}  {'Full load':>14s}  {'Idle share':>10s}", rule]
for label, idle_mw, full_mw in rows:
    share = f"{idle_mw / full_mw * 100:9.1f}%" if full_mw > 0 else "         -"
    lines.append(f"{label:21s}  {idle_mw:14.3f}  {full_mw:14.3f}  {share:>10s}")

# Spare rows, parts of the groups above
idle_spares, full_spares = spare_power["idle"], spare_power["workload"]
if (idle_spares is None) != (full_spares is None) or \
        (idle_spares and (idle_spares["cells"], idle_spares["flops"]) != (full_spares["cells"], full_spares["flops"])):
    fail("the idle and workload runs found different spare cells")
if idle_spares is None:
    for label in ("Spare cells", "Spare flop clock pins"):
        lines.append(f"{label:21s}  {'no spare cells':>14s}  {'no spare cells':>14s}  {'-':>10s}")
    spare_note = [f"The layout has no spare cells (no instance matches ``{args.spares}``)."]
else:
    spare_rows = [("Spare cells", idle_spares["total"], full_spares["total"]),
                  ("Spare flop clock pins", idle_spares["clock"], full_spares["clock"])]
    for label, idle_mw, full_mw in spare_rows:
        if idle_mw is None:
            lines.append(f"{label:21s}  {'no spare flops':>14s}  {'no spare flops':>14s}  {'-':>10s}")
            continue
        share = f"{idle_mw / full_mw * 100:9.1f}%" if full_mw > 0 else "         -"
        lines.append(f"{label:21s}  {idle_mw:14.6f}  {full_mw:14.6f}  {share:>10s}")
    cells, flops = idle_spares["cells"], idle_spares["flops"]
    spare_note = [f"The layout has {cells} spare {'cell' if cells == 1 else 'cells'} (``{args.spares}``), "
                  f"{flops or 'none'} of them {'a flop' if flops == 1 else 'flops'}. Their power is part of the groups above."]
    if flops:
        spare_note.append("The clock pins' figure is the internal power that the spare flops draw with their other "
                          "pins held still.")
lines += [rule, ""] + spare_note + ["",
          f"Verdict: {verdict}, idle standard-cell power is {ratio * 100:.1f}% of full load, "
          f"against at most {RATIO_MAX * 100:.0f}%.", ""]

lines = [line.rstrip() for line in lines]
print("\n".join(lines))
if args.report:
    report = Path(args.report)
    title = "Idle and full-load power"
    banner = [".. " + "=" * 75, f".. {report.name}", ".. Idle against full-load power, written by scripts/idle_power.py",
              ".. " + "=" * 75, "", "=" * len(title), title, "=" * len(title), ""]
    report.write_text("\n".join(banner + lines))

if verdict != "PASS":
    fail(f"idle standard-cell power is {ratio * 100:.1f}% of full load")
print("idle power: PASS")
