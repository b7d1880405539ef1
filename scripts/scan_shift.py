#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHAINS  = 16
MARGIN  = 256
PERIOD  = 40.0

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Cells that a chain may pass, with their input and output pins and polarity
PASSING = [("sg13g2_sdfrbp", "SCD", "Q", 0),
           ("sg13g2_dll", "D", "Q", 0),
           ("sg13g2_dlh", "D", "Q", 0),
           ("sg13g2_buf", "A", "X", 0),
           ("sg13g2_dlygate", "A", "X", 0),
           ("sg13g2_inv", "A", "Y", 1)]

BENCH = """\
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = @CHAINS@;
  localparam real PERIOD = @PERIOD@;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       lfsr [CHAINS];
  string             in_bits  [CHAINS];
  string             out_bits [CHAINS];
  int                cycles;

  icic dut (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .lnk_rx_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .car_in_data   (32'd0),
    .car_in_valid  (1'b0),
    .car_in_ready  (),
    .car_out_data  (),
    .car_out_rel   (),
    .car_out_hdr   (),
    .car_out_valid (),
    .car_out_ready (1'b0),
    .lnk_rx_clk    (1'b0),
    .lnk_rx_d      (8'd0),
    .lnk_rx_frame  (1'b0),
    .lnk_tx_clk    (),
    .lnk_tx_d      (),
    .lnk_tx_frame  ()
  );

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  // Inputs change a quarter period after the rising edge, away from both
  // edges, and outputs are sampled an eighth of a period before the next.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("no +cycles");
      $finish;
    end
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i]     = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
      in_bits[i]  = "";
      out_bits[i] = "";
    end
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_core);
      #(PERIOD / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i]    = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        scan_in[i] = lfsr[i][0];
        in_bits[i] = {in_bits[i], $sformatf("%b", scan_in[i])};
      end
      #(PERIOD * 5.0 / 8.0);
      for (int i = 0; i < CHAINS; i++) begin
        out_bits[i] = {out_bits[i], $sformatf("%b", scan_out[i])};
      end
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("in %0d %s", i, in_bits[i]);
      $display("out %0d %s", i, out_bits[i]);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
parser.add_argument("--sim", required=True, help="netlist simulator command, without timing checks, that takes -f FILE and --top NAME")
parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the top")
parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
netlist = Path(args.netlist)
missing = [str(path) for path in [netlist] + MODELS if not path.is_file()]
if missing:
    fail(f"missing files: {' '.join(missing)}")

text = netlist.read_text()
driver = {}
cells_by_output = {}
clock_of = {}
scan_flops = 0
instances = 0
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    instances += 1
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
    for output in ("X", "Y", "GCLK"):
        if output in pins:
            cells_by_output[pins[output]] = (cell, pins)
    if "SCD" in pins:
        scan_flops += 1
        clock_of[name] = pins.get("CLK")
    for prefix, source, sink, inverts in PASSING:
        if cell.startswith(prefix) and sink in pins:
            driver[pins[sink]] = (cell, name, pins.get(source), inverts)
print(f"scan shift: read {netlist}, {instances} instances, {scan_flops} scan flops")
if scan_flops == 0:
    fail("no scan flop in the netlist")

# ----------------------------------------------------------------------------
# Clock edge of a scan flop in shift mode
# ----------------------------------------------------------------------------
# Walks from a clock pin's net to the clk_core port through buffers,
# inverters, clock gates and the test clock muxes, which test_mode = 1
# turns to their A1 input. Returns True for a flop on the falling edge.
def traces_to(net, port, limit=100):
    for _ in range(limit):
        if net == port:
            return True
        cell, pins = cells_by_output.get(net, (None, None))
        if cell is None or not cell.startswith(("sg13g2_buf", "sg13g2_inv")):
            return False
        net = pins.get("A")
    return False


def falling_edge(net):
    inverted = False
    for _ in range(100):
        if net == "clk_core":
            return inverted
        cell, pins = cells_by_output.get(net, (None, None))
        if cell is None:
            fail(f"clock net {net} not traced to clk_core")
        if cell.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins.get("A")
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = pins.get("A")
        elif "gcp" in cell:
            net = pins.get("CLK")
        elif cell.startswith("sg13g2_mux2"):
            net = pins.get("A1") if traces_to(pins.get("S"), "test_mode") else pins.get("A0")
        else:
            fail(f"clock net {net} driven by {cell}, not traced to clk_core")
    fail(f"clock net {net} not traced to clk_core")


# ----------------------------------------------------------------------------
# Chains, traced back from each scan output
# ----------------------------------------------------------------------------
chains = []
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = latches = falling = inverted = steps = 0
    while net != f"scan_in[{chain}]":
        steps += 1
        if steps > instances:
            fail(f"chain {chain} loops")
        if net not in driver or driver[net][2] is None:
            fail(f"chain {chain} stops at net {net} after {flops} flops")
        cell, name, net, inverts = driver[net]
        if flops == 0 and cell.startswith("sg13g2_sdf") and "sync_q[0]" in name:
            fail(f"chain {chain} ends on the first stage of a synchronizer, {name}")
        flops += cell.startswith("sg13g2_sdf")
        if cell.startswith("sg13g2_sdf"):
            falling += falling_edge(clock_of[name])
        latches += cell.startswith(("sg13g2_dll", "sg13g2_dlh"))
        inverted ^= inverts
    # Falling-edge flops at the head of a chain take their bit half a cycle
    # early, so that chain is a cycle short.
    lag = flops - (1 if falling else 0)
    chains.append((flops, latches, inverted, lag))
    print(f"chain {chain:2d}: {flops:5d} flops, {falling} on the falling edge, {latches} latches, "
          f"{'inverting' if inverted else 'same polarity'}, expected lag {lag}")

on_chains = sum(flops for flops, *_ in chains)
print(f"scan shift: {on_chains} of {scan_flops} scan flops on the {CHAINS} chains")
if on_chains != scan_flops:
    fail(f"{scan_flops - on_chains} scan flops on no chain")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
bench = out / "scan_shift_tb.sv"
bench.write_text(BENCH.replace("@CHAINS@", str(CHAINS)).replace("@PERIOD@", str(PERIOD)))
file_list = out / "files.f"
file_list.write_text("".join(f"{path}\n" for path in MODELS + [netlist.resolve(), bench]))

cycles = max(lag for *_, lag in chains) + MARGIN
command = args.sim.split() + ["-f", str(file_list), "--top", "scan_shift_tb", f"+cycles={cycles}"]
print(f"scan shift: {cycles} cycles at {PERIOD} ns, scan_en = 1, test_mode = 1")
print(f"scan shift: {' '.join(command)}")
log = out / "sim.log"
try:
    run = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"no end after {args.timeout} s")
except OSError as error:
    fail(f"cannot start the simulator: {error}")
log.write_text(run.stdout)
if run.returncode != 0 or f"SHIFT DONE {cycles}" not in run.stdout:
    fail(f"simulation did not finish (exit code {run.returncode}), log in {log}")

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
streams = {}
for line in run.stdout.splitlines():
    match = re.fullmatch(r"(in|out) (\d+) ([01xz]+)", line.strip())
    if match:
        streams[(match[1], int(match[2]))] = match[3]

failed = 0
for chain, (flops, latches, inverted, lag) in enumerate(chains):
    sent, seen = streams.get(("in", chain)), streams.get(("out", chain))
    if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
        fail(f"chain {chain}: streams missing or short in {log}")
    if inverted:
        sent = sent.translate(str.maketrans("01", "10"))
    expected, received = sent[:cycles - lag], seen[lag:]
    wrong = sum(a != b for a, b in zip(expected, received))
    found = [d for d in range(cycles - MARGIN // 2) if seen[d:] == sent[:cycles - d]]
    result = "ok" if wrong == 0 else f"{wrong} bits wrong"
    print(f"chain {chain:2d}: {len(expected)} bits compared at lag {lag}, {result}, "
          f"pattern found at lag {found[0] if found else 'none'}, unknown bits out {received.count('x')}")
    failed += wrong != 0

if failed:
    fail(f"{failed} of {CHAINS} chains do not shift")
print(f"scan shift: PASS, {CHAINS} chains, {on_chains} flops")
