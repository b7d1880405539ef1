#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# SRAM macro power from Liberty access energy
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CORNER = "typ_1p20V_25C"

# Same windows as the idle power check, so that both reports describe the
# same stretches of the bench runs
WINDOW_NS = [1000000.0, 1046295.0]
IDLE_SETTLE_CYCLES = 200
IDLE_MIN_CYCLES = 2000

WRAPPER = """\
`timescale 1ns / 1ps

module macro_activity_tb;

  @BENCH@ bench ();

  string  file;
  real    from_ns;
  real    to_ns;
  logic   in_window;
  logic   link_moved;
  longint cycles;
  real    quiet_from;
  real    best_from;
  real    best_to;

  initial begin
    in_window  = 1'b0;
    link_moved = 1'b0;
    cycles     = 0;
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
@DUMPVARS@
    in_window  = 1'b1;
    quiet_from = $realtime;
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      in_window = 1'b0;
      $display("MACRO WINDOW END");
      $finish;
    end
  end

  always @(bench.lnk_rx_clk or bench.lnk_tx_clk) begin
    if (in_window) begin
      link_moved = 1'b1;
    end
  end

  // Longest stretch without port traffic, link clock edges or reset
  always @(posedge bench.clk_core) begin
    if (in_window) begin
      cycles = cycles + 1;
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
    $display("MACRO cycles %0d quiet %0.3f %0.3f", cycles, best_from, best_to);
  end

endmodule
"""


def fail(message):
    print(f"macro power: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\[ \t]*\n|[{}():;,]|\n|(?:[^\s{}():;,"\[\\]|\[[^\]\n]*\])+')


def parse_liberty(path):
    """Every group of a Liberty file. A statement that is not a group or an attribute fails."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error}")
    # Comments keep their line breaks for the line numbers of errors, and a
    # backslash joins a line to the next
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    end = 0
    for found in TOKEN.finditer(text):
        if text[end:found.start()].strip():
            fail(f"{Path(path).name} line {line}: cannot read '{text[end:found.start()].strip()}'")
        end = found.end()
        word = found.group(0)
        if word.startswith("\\"):
            line += 1
            continue
        tokens.append((word, line))
        if word == "\n":
            line += 1
    position = 0

    def error(message):
        where = tokens[position][1] if position < len(tokens) else line
        fail(f"{Path(path).name} line {where}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "\n":
            position += 1

    def take():
        nonlocal position
        skip_newlines()
        if position >= len(tokens):
            error("file ends inside a group")
        word = tokens[position][0]
        position += 1
        return word

    def parse_body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                error(f"group {group.kind}({', '.join(group.args)}) is not closed")
            word, where = tokens[position]
            if word == "}":
                position += 1
                return
            if word in "{}():;,":
                error(f"unexpected '{word}'")
            name = word
            position += 1
            skip_newlines()
            if position >= len(tokens):
                error(f"nothing after {name}")
            word = tokens[position][0]
            if word == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    if tokens[position][0] in "{():,":
                        error(f"unexpected '{tokens[position][0]}' in attribute {name}")
                    values.append(tokens[position][0].strip('"'))
                    position += 1
                if not values:
                    error(f"attribute {name} has no value")
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes.setdefault(name, " ".join(values))
            elif word == "(":
                position += 1
                args = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    if word in "{}(:;":
                        error(f"unexpected '{word}' in the arguments of {name}")
                    args.append(word.strip('"'))
                skip_newlines()
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args, where)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.complex.append((name, args))
            else:
                error(f"statement {name} is neither an attribute nor a group")

    top = Group("file", [], 0)
    while True:
        skip_newlines()
        if position >= len(tokens):
            break
        name = take()
        if take() != "(":
            error(f"{name} at the top is not a group")
        args = []
        while True:
            word = take()
            if word == ")":
                break
            if word != ",":
                args.append(word.strip('"'))
        if take() != "{":
            error(f"{name} at the top has no body")
        child = Group(name, args, 0)
        parse_body(child)
        top.groups.append(child)
    libraries = top.children("library")
    if len(libraries) != 1:
        fail(f"{Path(path).name}: {len(libraries)} library groups, not one")
    return libraries[0]


def unit_value(text, units, label, path):
    found = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not found or found.group(2).lower() not in units:
        fail(f"{Path(path).name}: cannot read {label} '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


def expand_pin(name):
    """Bit names of a pin group's name: A, A[3] or A[9:0]."""
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    high, low = int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f"{found.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def scalar(group, pin, path):
    """Value of a rise_power or fall_power table that must be scalar."""
    values = [arg for name, args in group.complex if name == "values" for arg in args]
    template = group.args[0] if group.args else ""
    numbers = [float(number) for value in values for number in value.replace(",", " ").split()]
    indexed = [name for name, _ in group.complex if name.startswith("index_")]
    if template != "scalar" or indexed or len(numbers) != 1:
        fail(f"{Path(path).name}: {group.kind} of pin {pin} is indexed ({template or 'no template'}, "
             f"{len(numbers)} values), and this estimate reads scalar tables only")
    return numbers[0]


def read_macro(path, cell_name):
    """Units, leakage, pins and internal power tables of one macro cell."""
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        fail(f"{Path(path).name}: no cell {cell_name}")
    cell = cells[0]

    cap_units = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
    load = [args for name, args in library.complex if name == "capacitive_load_unit"]
    if not load or len(load[0]) != 2 or load[0][1].lower() not in cap_units:
        fail(f"{Path(path).name}: no capacitive_load_unit")
    capacitance = float(load[0][0]) * cap_units[load[0][1].lower()]
    voltage = unit_value(library.attributes.get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, "voltage_unit", path)
    leakage_unit = unit_value(library.attributes.get("leakage_power_unit"),
                              {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, "leakage_power_unit", path)
    if "cell_leakage_power" not in cell.attributes:
        fail(f"{Path(path).name}: cell {cell_name} has no cell_leakage_power")

    widths = {}
    for kind in library.children("type"):
        if "bit_width" in kind.attributes:
            widths[kind.args[0]] = int(kind.attributes["bit_width"])

    pins = {}
    tables = []

    def add_pin_group(group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        names = [bit for arg in group.args for bit in expand_pin(arg)]
        for name in names:
            pins.setdefault(name, {"clock": attributes.get("clock", "false") == "true", "tables": []})
        for power in group.children("internal_power"):
            add_table(power, group.args[0], names)

    def add_table(power, label, names):
        rise = power.children("rise_power")
        fall = power.children("fall_power")
        both = power.children("power")
        if both and not (rise or fall):
            rise = fall = both
        if len(rise) != 1 or len(fall) != 1:
            fail(f"{Path(path).name} line {power.line}: internal_power of pin {label} "
                 f"has {len(rise)} rise and {len(fall)} fall tables, not one each")
        when = power.attributes.get("when")
        table = {"pin": label, "bits": names, "when": when, "expression": parse_when(when, path, label) if when else None,
                 "related": power.attributes.get("related_pin", ""),
                 "rise": scalar(rise[0], label, path), "fall": scalar(fall[0], label, path)}
        tables.append(table)
        for name in names:
            pins[name]["tables"].append(table)

    for group in cell.groups:
        if group.kind == "pin":
            add_pin_group(group, {})
        elif group.kind == "bus":
            width = widths.get(group.attributes.get("bus_type"))
            if width is None:
                fail(f"{Path(path).name}: bus {group.args[0]} has no known bus_type")
            bus_names = [f"{group.args[0]}[{bit}]" for bit in range(width)]
            for name in bus_names:
                pins.setdefault(name, {"clock": False, "tables": []})
            for child in group.children("pin"):
                add_pin_group(child, group.attributes)
            for power in group.children("internal_power"):
                add_table(power, group.args[0], bus_names)
    def all_groups(group):
        return sum((all_groups(child) for child in group.groups), [group])

    placed = sum(1 for group in all_groups(cell) if group.kind == "internal_power")
    if placed != len(tables):
        fail(f"{Path(path).name}: {placed - len(tables)} internal_power groups of {cell_name} "
             "lie outside its pin and bus groups")
    for table in tables:
        for name in variables(table["expression"]):
            if name not in pins:
                fail(f"{Path(path).name}: when '{table['when']}' of pin {table['pin']} names no pin of {cell_name}")
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    if not clocks:
        fail(f"{Path(path).name}: cell {cell_name} has no clock pin")
    for name in clocks:
        if not pins[name]["tables"]:
            fail(f"{Path(path).name}: clock pin {name} of {cell_name} has no internal power table")
    return {"cell": cell_name, "path": Path(path), "energy_unit": capacitance * voltage * voltage,
            "leakage": float(cell.attributes["cell_leakage_power"]) * leakage_unit,
            "pins": pins, "tables": tables, "clocks": clocks}


# ----------------------------------------------------------------------------
# When conditions
# ----------------------------------------------------------------------------
def parse_when(text, path, pin):
    """Boolean expression of a when attribute as nested tuples."""
    words = re.findall(r"\w+(?:\[\d+\])?|[!()&|*+^']|\S", text)
    position = 0

    def bad(message):
        fail(f"{Path(path).name}: when '{text}' of pin {pin}: {message}")

    def peek():
        return words[position] if position < len(words) else None

    def either():
        nonlocal position
        left = both()
        while peek() in ("|", "+"):
            position += 1
            left = ("or", left, both())
        return left

    def both():
        nonlocal position
        left = exclusive()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(") or re.fullmatch(r"\w+(\[\d+\])?", peek()))):
            if peek() in ("&", "*"):
                position += 1
            left = ("and", left, exclusive())
        return left

    def exclusive():
        nonlocal position
        left = factor()
        while peek() == "^":
            position += 1
            left = ("xor", left, factor())
        return left

    def factor():
        nonlocal position
        word = peek()
        if word is None:
            bad("ends early")
        position += 1
        if word == "!":
            node = ("not", factor())
        elif word == "(":
            node = either()
            if peek() != ")":
                bad("unbalanced parentheses")
            position += 1
        elif word in ("0", "1"):
            node = ("const", word == "1")
        elif re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", word):
            node = ("pin", word)
        else:
            bad(f"cannot read '{word}'")
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    node = either()
    if position != len(words):
        bad(f"cannot read from '{words[position]}'")
    return node


def variables(node):
    if node is None:
        return set()
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, value):
    kind = node[0]
    if kind == "pin":
        return value(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], value)
    left, right = evaluate(node[1], value), evaluate(node[2], value)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------
def count_events(vcd, instances, macros, windows):
    """Table events and access states of every macro pin, per window.

    Each pin edge is matched against the when conditions with the values
    that held before its time step, as the macro samples them.
    """
    scale = None
    stack = []
    listeners = {}
    widths = {}
    by_pin = {name: {} for name in instances}
    scopes = {}
    for name in instances:
        scopes[name.lstrip("\\")] = name

    handle = open(vcd)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + handle.readline().strip()
            found = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not found:
                fail(f"cannot read the timescale of {vcd}")
            scale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            instance = scopes.get(stack[-1]) if stack else None
            if instance is None:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            pins = macros[instances[instance]]["pins"]
            if len(words) > 6 and words[5].startswith("["):
                found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                high, low = int(found.group(1)), int(found.group(2))
                bits = [f"{name}[{index}]" for index in
                        (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
            else:
                bits = [name]
            if not any(bit in pins for bit in bits):
                continue
            widths[code] = width
            for offset, bit in enumerate(bits):
                if bit in pins:
                    by_pin[instance][bit] = (code, offset)
                    listeners.setdefault(code, []).append((instance, bit, offset))
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        fail(f"no timescale in {vcd}")
    missing = [name for name in instances if not by_pin[name]]
    if missing:
        fail(f"no pins of {', '.join(missing)} in {vcd}")
    for instance, cell in instances.items():
        for pin in macros[cell]["pins"]:
            if macros[cell]["pins"][pin]["tables"] and pin not in by_pin[instance]:
                fail(f"pin {pin} of {instance} is not in {vcd}")

    steps = {name: (round(first / scale), round(last / scale)) for name, (first, last) in windows.items()}
    current = {code: "x" * widths[code] for code in widths}
    events = {name: {} for name in windows}
    unknown = {name: [] for name in windows}
    time = 0
    old = {}

    def value_of(instance):
        def value(pin):
            code, offset = by_pin[instance][pin]
            bit = old.get(code, current[code])[offset]
            if bit not in "01":
                raise ValueError(pin)
            return bit == "1"
        return value

    def settle():
        """Events of one time step, against the values before it."""
        active = [name for name, (first, last) in steps.items() if first <= time < last]
        if not active or not old:
            return
        for code, before in old.items():
            after = current[code]
            for instance, pin, offset in listeners.get(code, []):
                if before[offset] == after[offset]:
                    continue
                cell = macros[instances[instance]]
                tables = cell["pins"][pin]["tables"]
                if not tables:
                    fail(f"pin {pin} of {instance} changes at {time * scale:.1f} ns and has no internal power table")
                if not any(table["rise"] or table["fall"] for table in tables) and not cell["pins"][pin]["clock"]:
                    continue
                edge = {"01": "rise", "10": "fall"}.get(before[offset] + after[offset])
                if edge is None:
                    for name in active:
                        unknown[name].append(f"{instance} {pin} {before[offset]} to {after[offset]} at {time * scale:.1f} ns")
                    continue
                try:
                    matched = [table for table in tables
                               if table["expression"] is not None and evaluate(table["expression"], value_of(instance))]
                    state = None
                    if cell["pins"][pin]["clock"] and edge == "rise":
                        port = pin.removesuffix("CLK")
                        state = "".join("1" if value_of(instance)(port + signal) else "0"
                                        for signal in ("MEN", "WEN", "REN"))
                except ValueError as error:
                    for name in active:
                        unknown[name].append(f"{instance} {pin} {edge} with {error} unknown at {time * scale:.1f} ns")
                    continue
                if not matched:
                    matched = [table for table in tables if table["expression"] is None]
                if len(matched) != 1:
                    fail(f"{instance} {pin} {edge} at {time * scale:.1f} ns matches {len(matched)} power tables")
                for name in active:
                    key = (instance, id(matched[0]), edge)
                    events[name][key] = events[name].get(key, 0) + 1
                    if state is not None:
                        access = {"101": "read", "110": "write", "111": "read-write"}.get(state, "none")
                        key = (instance, pin, access)
                        events[name][key] = events[name].get(key, 0) + 1

    # Values under $dumpvars only start the record and are no edges
    initial = False
    for line in handle:
        if not line.strip():
            continue
        head = line[0]
        if head == "$":
            if line.startswith("$dumpvars"):
                initial = True
            elif line.startswith("$end"):
                initial = False
            continue
        if head == "#":
            settle()
            old = {}
            time = int(line[1:])
            continue
        if head in "bBrR":
            value, code = line[1:].split()
            if head in "rR" or code not in current:
                continue
            width = widths[code]
            value = value.lower()
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
        elif head in "01xXzZ":
            value, code = head.lower(), line[1:].strip()
            if code not in current:
                continue
        else:
            continue
        if not initial and code not in old:
            old[code] = current[code]
        current[code] = value
    settle()
    handle.close()
    return events, unknown


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="SRAM macro power at full load and at idle from the Liberty access "
                                             "energy and the macro activity of the bench runs")
parser.add_argument("--sim", required=True, help="netlist simulator command, without timing checks, that takes -f FILE and --top NAME")
parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
parser.add_argument("--layout", help="name of the layout that the netlist was written from, for the report")
parser.add_argument("--liberty", nargs="+", help=f"macro Liberty files, by default the kit's at {CORNER}")
parser.add_argument("--window", nargs=2, type=float, default=WINDOW_NS, metavar=("FROM_NS", "TO_NS"),
                    help="part of the workload run taken as full load")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description, paths from the project root")
parser.add_argument("--out", default=str(ROOT / "build/checks/macro_power"))
parser.add_argument("--report", help="report file to write")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
libraries = [Path(path) for path in args.liberty] if args.liberty else \
    [KIT / f"sg13g2_sram/lib/{macro}_{CORNER}.lib" for macro in design["macros"]]
netlist = Path(args.netlist).resolve()
inputs = [netlist] + MODELS + libraries + [ROOT / name for name in bench["files"]]
missing = [str(path) for path in inputs if not path.is_file()]
if missing:
    fail(f"missing files: {' '.join(missing)}")
# Each run keeps the plusargs that the design gives it
bench_runs = {entry.split()[0]: entry.split() for entry in bench["plusargs"]}
for plusarg in ["+test=idle", "+test=workload"]:
    if plusarg not in bench_runs:
        fail(f"the bench has no run {plusarg}")
start, end = args.window
if end <= start:
    fail(f"empty window {start} to {end} ns")

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------
macros = {}
for cell in design["macros"]:
    found = [path for path in libraries if re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)", path.read_text(), re.M)]
    if len(found) != 1:
        fail(f"{len(found)} of the Liberty files hold cell {cell}, not one")
    macros[cell] = read_macro(found[0], cell)
    print(f"macro power: {cell}: {len(macros[cell]['tables'])} internal power tables, "
          f"leakage {macros[cell]['leakage'] * 1e9:.1f} nW, from {found[0].name}")

instances = {}
pattern = re.compile(r"^\s*(" + "|".join(re.escape(cell) for cell in macros) + r")\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
with open(netlist) as handle:
    for line in handle:
        found = pattern.match(line)
        if found:
            instances[found.group(2)] = found.group(1)
if not instances:
    fail(f"no macro of {', '.join(macros)} in {netlist}")
instances = dict(sorted(instances.items(), key=lambda item: item[0].lstrip("\\")))
print(f"macro power: {len(instances)} macros in {netlist.name}")

# ----------------------------------------------------------------------------
# Bench runs on the netlist
# ----------------------------------------------------------------------------
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
wrapper = out / "macro_activity_tb.sv"
dumps = "\n".join(f"    $dumpvars(1, bench.dut.{name}{' ' if name.startswith(chr(92)) else ''});" for name in instances)
wrapper.write_text(WRAPPER.replace("@BENCH@", bench["top"]).replace("@DUMPVARS@", dumps))
file_list = out / "files.f"
file_list.write_text("".join(f"{path}\n" for path in MODELS + [netlist]
                             + [ROOT / name for name in bench["files"]] + [wrapper]))

runs = {"idle": bench_runs["+test=idle"],
        "workload": bench_runs["+test=workload"] + [f"+from_ns={start}", f"+to_ns={end}"]}
windows = {}
cycles = {}
events = {}
for name, plusargs in runs.items():
    vcd = (out / f"{name}.vcd").resolve()
    vcd.unlink(missing_ok=True)
    log = out / f"{name}.sim.log"
    command = args.sim.split() + ["-f", str(file_list), "--top", "macro_activity_tb",
                                  *plusargs, f"+period_ns={period}", f"+activity={vcd}"]
    print(f"macro power: {' '.join(command)}")
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {name} run did not end within {args.timeout} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error}")
    log.write_text(done.stdout)
    lines = done.stdout.splitlines()
    ended = "BENCH PASS" in lines if name == "idle" else "MACRO WINDOW END" in lines
    broken = [line for line in lines if "BENCH FAIL" in line or re.search(r"\berror\b", line, re.I)]
    summary = [re.fullmatch(r"MACRO cycles (\d+) quiet ([\d.]+) ([\d.]+)", line.strip()) for line in lines]
    summary = [found for found in summary if found]
    if done.returncode != 0 or not ended or broken or not summary or not vcd.is_file():
        fail(f"the {name} run did not reach its end cleanly, log in {log}")

    if name == "idle":
        quiet_from, quiet_to = float(summary[-1].group(2)), float(summary[-1].group(3))
        first = quiet_from + IDLE_SETTLE_CYCLES * period
        if round((quiet_to - first) / period) < IDLE_MIN_CYCLES:
            fail(f"the idle run has no quiet stretch of {IDLE_MIN_CYCLES} cycles after settling "
                 f"(longest {quiet_from:.0f} to {quiet_to:.0f} ns)")
        windows[name] = (first, quiet_to)
    else:
        windows[name] = (start, end)
    cycles[name] = round((windows[name][1] - windows[name][0]) / period)

    counted, unknown = count_events(vcd, instances, macros, {name: windows[name]})
    if unknown[name]:
        fail(f"{len(unknown[name])} edges of powered macro pins with unknown values in the {name} window, "
             f"such as {unknown[name][0]}")
    events[name] = counted[name]
    print(f"macro power: {name} window {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, {cycles[name]} cycles, "
          f"{vcd.stat().st_size / 1e6:.1f} MB of macro activity")
    vcd.unlink()

# ----------------------------------------------------------------------------
# Energy and power
# ----------------------------------------------------------------------------
def access_count(run, instance, clock, access):
    return events[run].get((instance, clock, access), 0)


def energy(run, instance, clock_pins):
    """Joules of one macro's table events in a run, clock pins or the other pins."""
    cell = macros[instances[instance]]
    total = 0.0
    for table in cell["tables"]:
        is_clock = any(cell["pins"][bit]["clock"] for bit in table["bits"])
        if is_clock != clock_pins:
            continue
        for edge in ("rise", "fall"):
            total += events[run].get((instance, id(table), edge), 0) * table[edge] * cell["energy_unit"]
    return total


ports = {}
for instance, cell in instances.items():
    ports[instance] = [clock for clock in macros[cell]["clocks"]
                       if any(access_count(run, instance, clock, access) for run in runs
                              for access in ("read", "write", "read-write", "none"))]

load_accesses = sum(access_count("workload", instance, clock, access) for instance in instances
                    for clock in ports[instance] for access in ("read", "write", "read-write"))
if load_accesses == 0:
    fail(f"no macro access in the workload window {start:.0f} to {end:.0f} ns")

power = {}
for instance, cell in instances.items():
    leakage = macros[cell]["leakage"]
    for run in runs:
        seconds = (windows[run][1] - windows[run][0]) * 1e-9
        power[(instance, run)] = (energy(run, instance, True) / seconds, energy(run, instance, False) / seconds, leakage)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def rule(widths):
    return "  ".join("=" * width for width in widths)


def row(cells, widths, right=()):
    return "  ".join(f"{cell:>{width}}" if index in right else f"{cell:<{width}}"
                     for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()


section = [0]


def heading(title):
    section[0] += 1
    text = f"{section[0]}. {title}"
    return [text, "-" * len(text), ""]


title = "SRAM macro power estimate"
lines = [f"Estimate of the power of the {len(instances)} SRAM macros of {args.layout or netlist.name} at the typical corner",
         "(1.20 V, 25 C), from the macro model alone: the energy of each edge at a macro pin is taken",
         "from the internal power tables of the macro's Liberty and summed over the edges of the bench's",
         "runs on the layout's netlist, and the cell leakage is added. The model holds scalar tables only,",
         "with no dependence on slew or load, and gives no switching power for the nets around the macros.",
         "The figures are estimates of the macro model, not measured or sign-off power.", ""]

lines += heading("Windows")
widths = [16, 24, 9]
lines += ["The idle window is the longest stretch of the idle run without port traffic, link clock edges",
          f"or reset, less its first {IDLE_SETTLE_CYCLES} cycles. The full-load window lies in the workload's steady stream.", "",
          rule(widths), row(["Run", "Window (ns)", "Cycles"], widths, right=(2,)), rule(widths)]
for run in runs:
    first, last = windows[run]
    lines.append(row([f"+test={run}", f"{first:.1f} to {last:.1f}", str(cycles[run])], widths, right=(2,)))
lines += [rule(widths), ""]

lines += heading("Power tables")
lines += ["The tables below carried an edge in either window, and every one is scalar. Energy is given",
          "in pJ per edge. A table without a related pin counts the edges of its own pin.", ""]
widths = [12, 8, 26, 7, 9, 9]
for cell, model in macros.items():
    used = [table for table in model["tables"]
            if any(events[run].get((instance, id(table), edge), 0) for run in runs
                   for instance, instance_cell in instances.items() if instance_cell == cell
                   for edge in ("rise", "fall"))]
    lines += [f"Tables of {cell} in {model['path'].name}:", "",
              rule(widths), row(["Pin", "Related", "When", "Index", "Rise", "Fall"], widths, right=(4, 5)),
              rule(widths)]
    for table in used:
        lines.append(row([table["pin"], table["related"] or "none",
                          " ".join(table["when"].split()) if table["when"] else "always", "scalar",
                          f"{table['rise']:.4f}", f"{table['fall']:.4f}"], widths, right=(4, 5)))
    lines += [rule(widths), ""]

lines += heading("Access counts")
lines += ["Each count is the number of rising clock edges of a port in the window, sorted by the",
          "port's enables (MEN, WEN, REN) before the edge. An edge without MEN is no access.", ""]
widths = [22, 6, 7, 7, 7, 9, 7, 7, 7, 9]
numbers = tuple(range(2, 10))
lines += [rule(widths),
          row(["Macro", "Port", "Idle", "", "", "", "Full", "", "", ""], widths),
          row(["", "", "reads", "writes", "both", "none", "reads", "writes", "both", "none"], widths, right=numbers),
          rule(widths)]
for instance in instances:
    for clock in ports[instance]:
        counts = [str(access_count(run, instance, clock, access)) for run in runs
                  for access in ("read", "write", "read-write", "none")]
        lines.append(row([instance.lstrip("\\"), clock.removesuffix("_CLK")] + counts, widths, right=numbers))
lines += [rule(widths), ""]
holders = {}
for instance, cell in instances.items():
    for clock in macros[cell]["clocks"]:
        holders.setdefault(clock, []).append(instance)
quiet = sorted(clock.removesuffix("_CLK") for clock, owners in holders.items()
               if not any(clock in ports[instance] for instance in owners))
if quiet:
    lines += [f"No clock edge reached the ports {', '.join(quiet)} of any macro in either window.", ""]

lines += heading("Power")
lines += ["Power is given in mW per macro. Access is the energy of the clock pin tables, pins that of",
          "the address, data, enable and mask pin tables, divided by the window's length.", ""]
widths = [22, 9, 9, 9, 9, 9, 9]
lines += [rule(widths),
          row(["Macro", "Leakage", "Idle", "", "Full", "", ""], widths),
          row(["", "", "access", "pins", "access", "pins", "total"], widths, right=(1, 2, 3, 4, 5, 6)),
          rule(widths)]
totals = {run: 0.0 for run in runs}
leakage_total = 0.0
for instance in instances:
    idle_access, idle_pins, leakage = power[(instance, "idle")]
    full_access, full_pins, _ = power[(instance, "workload")]
    totals["idle"] += idle_access + idle_pins + leakage
    totals["workload"] += full_access + full_pins + leakage
    leakage_total += leakage
    lines.append(row([instance.lstrip("\\")] + [f"{value * 1e3:.4f}" for value in
                     (leakage, idle_access, idle_pins, full_access, full_pins, full_access + full_pins + leakage)],
                     widths, right=(1, 2, 3, 4, 5, 6)))
lines += [rule(widths), ""]

widths = [24, 9]
lines += ["The totals of all macros are given in mW, leakage included.", "",
          rule(widths), row(["Total", "mW"], widths, right=(1,)), rule(widths),
          row(["Idle", f"{totals['idle'] * 1e3:.4f}"], widths, right=(1,)),
          row(["Full load", f"{totals['workload'] * 1e3:.4f}"], widths, right=(1,)),
          row(["Leakage, in both", f"{leakage_total * 1e3:.4f}"], widths, right=(1,)),
          rule(widths), "",
          f"Estimate: macro power {totals['workload'] * 1e3:.3f} mW at full load and {totals['idle'] * 1e3:.3f} mW at idle, "
          "from the macro model.", ""]

lines = [line.rstrip() for line in lines]
print("\n".join(lines))
if args.report:
    report = Path(args.report)
    banner = [".. " + "=" * 75, f".. {report.name}", ".. SRAM macro power estimate, written by scripts/macro_power.py",
              ".. " + "=" * 75, "", "=" * len(title), title, "=" * len(title), "",
              "Generated by ``make macro-power`` (scripts/macro_power.py). Do not edit.", ""]
    report.write_text("\n".join(banner + lines))
print("macro power: done")
