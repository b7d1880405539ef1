#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Tables of the integration notes from views and records
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SUPPLY_LAYER = "TopMetal2"

# Pin groups of the position table
GROUPS = [
    ("clk_core", ["clk_core"]),
    ("rst_n", ["rst_n"]),
    ("lnk_rx_rst_n", ["lnk_rx_rst_n"]),
    ("test_mode", ["test_mode"]),
    ("scan_en", ["scan_en"]),
    ("scan_in[15:0], scan_out[15:0]", ["scan_in[15:0]", "scan_out[15:0]"]),
    ("car_in_data[31:0], car_in_valid, car_in_ready", ["car_in_data[31:0]", "car_in_valid", "car_in_ready"]),
    ("car_out_data[31:0], car_out_rel[7:0], car_out_hdr, car_out_valid, car_out_ready",
     ["car_out_data[31:0]", "car_out_rel[7:0]", "car_out_hdr", "car_out_valid", "car_out_ready"]),
    ("lnk_tx_d[7:0], lnk_tx_frame", ["lnk_tx_d[7:0]", "lnk_tx_frame"]),
    ("lnk_tx_clk", ["lnk_tx_clk"]),
    ("lnk_rx_clk", ["lnk_rx_clk"]),
    ("lnk_rx_d[7:0], lnk_rx_frame", ["lnk_rx_d[7:0]", "lnk_rx_frame"]),
]
SUPPLIES = ["VDD", "VSS"]
EDGES = ["north", "west", "east", "south"]

LEF_PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                    "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                    "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class InputError(Exception):
    pass


def fail(message):
    print(f"integration tables: FAIL: {message}")
    sys.exit(1)


def shown(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_text(path):
    if not path.is_file():
        raise InputError(f"{shown(path)}: no such file")
    return path.read_text()


def expand(spec):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not found:
        return [spec]
    name, high, low = found[1], int(found[2]), int(found[3])
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def number(value, digits):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    where = shown(path)
    size = None
    macros = []
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_port = False
    in_obs = False
    in_units = False
    for line_number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]

        def bad(why="cannot read the line"):
            raise InputError(f"{where}:{line_number}: {why}: {line}")

        if in_units:
            if keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                bad()
        elif pin is not None:
            if keyword == "END" and len(words) == 1 and in_port:
                in_port = False
                layer = None
            elif keyword == "END" and len(words) == 2 and not in_port:
                if words[1] != pin:
                    bad(f"pin {pin} closed by another name")
                pin = None
            elif keyword == "PORT" and not in_port:
                in_port = True
            elif keyword == "LAYER" and in_port:
                if len(words) != 3 or words[2] != ";":
                    bad()
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if layer is None:
                    bad("rectangle before its layer")
                try:
                    box = [float(word) for word in words[1:5]]
                except ValueError:
                    bad()
                if len(words) != 6 or words[5] != ";":
                    bad()
                pins[pin]["shapes"].append((layer, box))
            elif keyword in LEF_PIN_KEYWORDS and not in_port and words[-1] == ";":
                if keyword in ("DIRECTION", "USE"):
                    pins[pin][keyword] = words[1]
            else:
                bad()
        elif in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword == "LAYER" and len(words) == 3:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and layer:
                try:
                    obstructions.append((layer, [float(word) for word in words[1:5]]))
                except ValueError:
                    bad()
            else:
                bad()
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS") and words[-1] == ";":
            continue
        elif keyword == "UNITS":
            in_units = True
        elif keyword == "MACRO" and len(words) == 2:
            macros.append(words[1])
        elif keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                bad()
            try:
                size = (float(words[1]), float(words[3]))
            except ValueError:
                bad()
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                bad(f"pin {pin} given twice")
            pins[pin] = {"shapes": []}
        elif keyword == "OBS" and len(words) == 1:
            in_obs = True
            layer = None
        elif keyword == "END" and len(words) == 2 and words[1] in macros + ["LIBRARY"]:
            continue
        else:
            bad()
    if pin is not None or in_port or in_obs:
        raise InputError(f"{where}: ends inside a PIN or OBS block")
    if macros != ["icic"]:
        raise InputError(f"{where}: expected one macro icic, found {macros or 'none'}")
    if size is None:
        raise InputError(f"{where}: no SIZE")
    return size, pins, obstructions


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if x0 == 0:
        edges.append(("west", (y0 + y1) / 2))
    if x1 == width:
        edges.append(("east", (y0 + y1) / 2))
    if y0 == 0:
        edges.append(("south", (x0 + x1) / 2))
    if y1 == height:
        edges.append(("north", (x0 + x1) / 2))
    return edges


def pin_table(path, size, pins):
    where = shown(path)
    width, height = size
    expected = [name for _, specs in GROUPS for spec in specs for name in expand(spec)] + SUPPLIES
    missing = [name for name in expected if name not in pins]
    extra = sorted(set(pins) - set(expected))
    if missing:
        raise InputError(f"{where}: pins missing: {', '.join(missing)}")
    if extra:
        raise InputError(f"{where}: pins in no group of the table: {', '.join(extra)}")

    rows = []
    sizes = set()
    for label, specs in GROUPS:
        names = [name for spec in specs for name in expand(spec)]
        edges, layers, places = set(), set(), []
        for name in names:
            shapes = pins[name]["shapes"]
            if len(shapes) != 1:
                raise InputError(f"{where}: pin {name} has {len(shapes)} shapes, one expected")
            layer, box = shapes[0]
            found = edge_of(box, width, height)
            if len(found) != 1:
                raise InputError(f"{where}: pin {name} is not on exactly one die edge: {box}")
            edge, place = found[0]
            edges.add(edge)
            layers.add(layer)
            places.append(place)
            along = box[2] - box[0] if edge in ("north", "south") else box[3] - box[1]
            depth = box[3] - box[1] if edge in ("north", "south") else box[2] - box[0]
            sizes.add((round(along, 3), round(depth, 3)))
        if len(edges) != 1 or len(layers) != 1:
            raise InputError(f"{where}: group {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        edge = edges.pop()
        axis = "x" if edge in ("north", "south") else "y"
        if len(places) == 1:
            span = f"{axis} {number(places[0], 2)}"
        else:
            span = f"{axis} {number(min(places), 2)} to {number(max(places), 2)}"
        rows.append((EDGES.index(edge), min(places), (label, edge, layers.pop(), str(len(names)), span)))
    rows = [row for *_, row in sorted(rows)]
    if len(sizes) != 1:
        raise InputError(f"{where}: signal pins differ in size: {sorted(sizes)}")
    signal_size = sizes.pop()

    for name in SUPPLIES:
        shapes = pins[name]["shapes"]
        if pins[name].get("USE") not in ("POWER", "GROUND"):
            raise InputError(f"{where}: pin {name} is not a supply pin")
        sides = {}
        for layer, box in shapes:
            found = edge_of(box, width, height)
            if layer != SUPPLY_LAYER or len(found) != 1 or found[0][0] not in ("west", "east"):
                raise InputError(f"{where}: {name} shape {box} on {layer} is not a {SUPPLY_LAYER} strap end "
                                 f"on the west or east edge")
            sides.setdefault(found[0][0], []).append((found[0][1], (box[2] - box[0], box[3] - box[1])))
        if sorted(sides) != ["east", "west"]:
            raise InputError(f"{where}: {name} is not fed at both the west and the east edge")
        west = sorted(place for place, _ in sides["west"])
        east = sorted(place for place, _ in sides["east"])
        if [round(place, 3) for place in west] != [round(place, 3) for place in east]:
            raise InputError(f"{where}: {name} strap ends differ between the west and east edges")
        pitches = {round(b - a, 3) for a, b in zip(west, west[1:])}
        shapes_um = {(round(w, 3), round(h, 3)) for _, (w, h) in sides["west"] + sides["east"]}
        if len(west) < 2 or len(pitches) != 1 or len(shapes_um) != 1:
            raise InputError(f"{where}: {name} strap ends are not of one size at one pitch")
        strap_w, strap_h = shapes_um.pop()
        rows.append((f"{name}, {strap_w:g} x {strap_h:g} um strap ends", "west and east", SUPPLY_LAYER,
                     f"{len(west)} at each edge",
                     f"y {number(west[0], 2)} to {number(west[-1], 2)}, every {pitches.pop():g}"))
    return rows, signal_size


# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
# Simple tables of a record, each as its header and rows of cells
def simple_tables(path):
    lines = read_text(path).splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index]):
            index += 1
            continue
        rule = lines[index]
        spans = [(found.start(), found.end()) for found in re.finditer(r"=+", rule)]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if lines[index] == rule:
                rules.append(index)
            index += 1
        if len(rules) < 3:
            raise InputError(f"{shown(path)}:{rules[0] + 1}: table without its closing rule")

        def cells(line):
            starts = [start for start, _ in spans] + [None]
            return [line[starts[k]:starts[k + 1]].strip() for k in range(len(spans))]

        header = cells(lines[rules[0] + 1])
        rows = []
        for line_number in range(rules[1] + 1, rules[2]):
            line = lines[line_number]
            if not line.strip():
                continue
            row = cells(line)
            if not row[0]:
                if not rows:
                    raise InputError(f"{shown(path)}:{line_number + 1}: continuation line without a row: {line}")
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((header, rows))
    return tables


def table_rows(path, first_header):
    found = [rows for header, rows in simple_tables(path) if header and header[0] == first_header]
    if len(found) != 1:
        raise InputError(f"{shown(path)}: expected one table headed '{first_header}', found {len(found)}")
    rows = {}
    for row in found[0]:
        if row[0] in rows:
            raise InputError(f"{shown(path)}: row '{row[0]}' given twice")
        rows[row[0]] = row[1:]
    return rows


def pair(path, rows, item, pattern, need_met=False):
    if item not in rows:
        raise InputError(f"{shown(path)}: no row '{item}'")
    cells = rows[item]
    value = cells[-2] if need_met else cells[-1]
    found = re.fullmatch(pattern, value)
    if not found:
        raise InputError(f"{shown(path)}: cannot read row '{item}': {value}")
    if need_met and cells[-1] != "met":
        raise InputError(f"{shown(path)}: row '{item}' is not met: {cells[-1]}")
    return found.groups()


def read_checks(path):
    rows = table_rows(path, "Check")
    figures = {}
    for key, item in [("core_skew", "clk_core register skew, slow / fast"),
                      ("core_insertion", "clk_core insertion, slow / fast"),
                      ("rx_insertion", "lnk_rx_clk insertion, slow / fast")]:
        figures[key] = pair(path, rows, item, r"(\d+\.\d+) / (\d+\.\d+) ns", need_met=True)
    utilization = re.findall(r"^\s*PASS\s+utilization\s+(\d+(?:\.\d+)?)%", read_text(path), re.M)
    if len(utilization) != 1:
        raise InputError(f"{shown(path)}: expected one passed utilization line of the floorplan check, "
                         f"found {len(utilization)}")
    figures["utilization"] = utilization[0]
    return figures


def read_signoff_csv(path):
    where = shown(path)
    lines = list(csv.reader(read_text(path).splitlines()))
    if not lines or lines[0] != ["name", "figure", "value"]:
        raise InputError(f"{where}: header is not name,figure,value")
    figures = {}
    for line_number, row in enumerate(lines[1:], 2):
        if len(row) != 3 or row[0] != "icic":
            raise InputError(f"{where}:{line_number}: cannot read the row: {','.join(row)}")
        if row[1] in figures:
            raise InputError(f"{where}:{line_number}: figure {row[1]} given twice")
        try:
            figures[row[1]] = float(row[2])
        except ValueError:
            raise InputError(f"{where}:{line_number}: value is not a number: {row[2]}")
    needed = ["die_area_um2", "die_aspect", "core_area_um2", "cell_area_um2", "synth_cells", "power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise InputError(f"{where}: figures missing: {', '.join(missing)}")
    return figures


def read_signoff_record(path, csv_path):
    text = read_text(path)
    if shown(csv_path) not in text:
        raise InputError(f"{shown(path)}: does not say that its figures went to {shown(csv_path)}")
    rows = table_rows(path, "Item")
    figures = {}
    figures["ir"] = pair(path, rows, "Static IR drop, VDD / VSS",
                         r"(\d+\.\d+)% / (\d+\.\d+)% \(limit (\d+(?:\.\d+)?)%\)")
    figures["die"] = pair(path, rows, "Die, aspect",
                          r"([\d,]+) um2 \(([\d,]+) x ([\d,]+) um\), (\d+\.\d+)")
    figures["power"] = pair(path, rows, "Power on the workload, typical", r"(\d+\.\d+) mW, .*")
    return figures


# ----------------------------------------------------------------------------
# SDC views
# ----------------------------------------------------------------------------
def sdc_statements(path):
    statements = []
    pending, first = "", None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if first is None:
            first = line_number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statements.append((first, " ".join((pending + line).split())))
        pending, first = "", None
    if pending:
        raise InputError(f"{shown(path)}: ends inside a continued line")
    return statements


# Periods come from the create_clock statements, whose -period may name a
# variable set earlier in the same file.
def read_sdc(path, clocks, pending=False):
    where = shown(path)
    variables = {}
    periods = {}
    latency = {}
    for line_number, statement in sdc_statements(path):
        words = statement.split()
        if len(words) == 3 and words[0] == "set" and re.fullmatch(r"\d+(\.\d+)?", words[2]):
            variables[words[1]] = float(words[2])
        if words[:1] == ["create_clock"] and "-name" in words[:-1] and words[words.index("-name") + 1] in clocks:
            name = words[words.index("-name") + 1]
            period = words[words.index("-period") + 1] if "-period" in words[:-1] else ""
            if re.fullmatch(r"\d+(\.\d+)?", period):
                value = float(period)
            elif re.fullmatch(r"\$\{?(\w+)\}?", period) and period.strip("${}") in variables:
                value = variables[period.strip("${}")]
            else:
                raise InputError(f"{where}:{line_number}: cannot read the period of {name}: {statement}")
            if name in periods:
                raise InputError(f"{where}:{line_number}: clock {name} created twice")
            periods[name] = value
        if not re.match(r"set icic_core_latency\b", statement):
            continue
        found = re.fullmatch(r"set icic_core_latency\((\w+),(\w+)\) (\d+\.\d+)", statement)
        if not found or found[1] not in CORNERS or found[2] not in ("early", "late"):
            raise InputError(f"{where}:{line_number}: cannot read the reference latency: {statement}")
        key = (found[1], found[2])
        if key in latency:
            raise InputError(f"{where}:{line_number}: icic_core_latency({found[1]},{found[2]}) given twice")
        latency[key] = found[3]
    absent = [name for name in clocks if name not in periods]
    if absent:
        raise InputError(f"{where}: no create_clock of {', '.join(absent)}")
    missing = [f"icic_core_latency({corner},{edge})" for corner in CORNERS for edge in ("early", "late")
               if (corner, edge) not in latency]
    if pending and not latency:
        return None, periods
    if missing:
        raise InputError(f"{where}: no line sets {', '.join(missing)}")
    for corner in CORNERS:
        if float(latency[(corner, "early")]) > float(latency[(corner, "late")]):
            raise InputError(f"{where}: early latency above late at the {corner} corner")
    return latency, periods


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}".rstrip())
    return lines


def block(name, lines):
    return [f".. begin table {name}", ""] + lines + ["", f".. end table {name}", ""]


parser = argparse.ArgumentParser(description="Write the generated tables of doc/integration.rst")
parser.add_argument("--lef", default=str(ROOT / "views/icic.lef"), help="abstract of the delivered block")
parser.add_argument("--views", default=str(ROOT / "views"), help="folder of icic_func.sdc and icic_shift.sdc")
parser.add_argument("--checks", default=str(ROOT / "runs/checks_2.rst"), help="record of the project checks")
parser.add_argument("--signoff-csv", default=str(ROOT / "runs/signoff.csv"), help="recorded sign-off figures")
parser.add_argument("--signoff-record", default=str(ROOT / "runs/make_signoff_3.rst"),
                    help="record of the sign-off run that wrote the figures")
parser.add_argument("--out", default=str(ROOT / "doc/integration_tables.rst"))
parser.add_argument("--latency-pending", action="store_true",
                    help="write the latency table as not stated when neither SDC view has an icic_core_latency line")
args = parser.parse_args()

lef = Path(args.lef)
views = Path(args.views)
checks = Path(args.checks)
signoff_csv = Path(args.signoff_csv)
signoff_record = Path(args.signoff_record)
sdc = {mode: views / f"icic_{mode}.sdc" for mode in MODES}
checks_run = checks.stem
signoff_run = signoff_record.stem

try:
    size, pins, obstructions = read_lef(lef)
    pin_rows, signal_size = pin_table(lef, size, pins)
    clock = read_checks(checks)
    recorded = read_signoff_csv(signoff_csv)
    record = read_signoff_record(signoff_record, signoff_csv)
    latency = {}
    latency["func"], periods = read_sdc(sdc["func"], ["clk_core", "lnk_rx_clk"], args.latency_pending)
    latency["shift"], _ = read_sdc(sdc["shift"], ["clk_core"], args.latency_pending)
    if (latency["func"] is None) != (latency["shift"] is None):
        stated = [mode for mode in MODES if latency[mode] is not None]
        raise InputError(f"only {shown(sdc[stated[0]])} states the reference latency")
except InputError as error:
    fail(error)

# ----------------------------------------------------------------------------
# Agreement of the sources
# ----------------------------------------------------------------------------
width, height = size
area = width * height
problems = []
if abs(recorded["die_area_um2"] - area) > 0.5e-5 * area:
    problems.append(f"die area {recorded['die_area_um2']:.0f} um2 in {shown(signoff_csv)} against "
                    f"{area:.0f} um2 of the LEF")
record_area, record_width, record_height, record_aspect = record["die"]
if (float(record_area.replace(",", "")) != area or float(record_width.replace(",", "")) != width
        or float(record_height.replace(",", "")) != height):
    problems.append(f"die {record_width} x {record_height} um in {shown(signoff_record)} against "
                    f"{width:g} x {height:g} um of the LEF")
if f"{width / height:.2f}" != record_aspect or f"{recorded['die_aspect']:.2f}" != record_aspect:
    problems.append(f"aspect {record_aspect} in {shown(signoff_record)}, {recorded['die_aspect']} in "
                    f"{shown(signoff_csv)}, {width / height:.3f} from the LEF")
if f"{recorded['power_mw']:.1f}" != record["power"][0]:
    problems.append(f"power {recorded['power_mw']} mW in {shown(signoff_csv)} against "
                    f"{record['power'][0]} mW in {shown(signoff_record)}")
if problems:
    fail("; ".join(problems))

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lef_name = shown(lef)
csv_source = f"{signoff_run} ({shown(signoff_csv)})"
layers = [layer for layer, _ in obstructions]
if not layers or len(set(layers)) != len(layers) or any(box != [0, 0, width, height] for _, box in obstructions):
    fail(f"{lef_name}: the obstructions are not one whole-die rectangle on each layer")
pin_layers = {layer for pin in pins.values() for layer, _ in pin["shapes"]}
if pin_layers - set(layers):
    fail(f"{lef_name}: pins on layers without an obstruction: {', '.join(sorted(pin_layers - set(layers)))}")
pin_layers = sorted(pin_layers, key=layers.index)
outline = list_table([30, 40, 30], ["Item", "Value", "Source"], [
    ["Die", f"{number(width, 0)} x {number(height, 0)} um", lef_name],
    ["Die area, aspect", f"{recorded['die_area_um2'] / 1e6:.3f} mm2, {recorded['die_aspect']:.2f}", csv_source],
    ["Core area (rows)", f"{recorded['core_area_um2'] / 1e6:.3f} mm2", csv_source],
    ["Synthesized cells", number(recorded["synth_cells"], 0), csv_source],
    ["Standard-cell area", f"{recorded['cell_area_um2'] / 1e6:.3f} mm2", csv_source],
    ["Utilization before the clock tree", f"{clock['utilization']}%", f"{checks_run} (floorplan check)"],
    ["Obstructed layers", f"{layers[0]} to {layers[-1]}, whole die", lef_name],
    ["Pin layers", ", ".join(pin_layers), lef_name],
])

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------
positions = list_table([40, 12, 12, 10, 26], ["Pins", "Edge", "Layer", "Count", "Centres along the edge (um)"],
                       [list(row) for row in pin_rows])
signal_note = [f"Every signal pin is {signal_size[0]:g} um along its edge and reaches {signal_size[1]:g} um "
               f"in from it ({lef_name})."]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
core = periods["clk_core"]
link = periods["lnk_rx_clk"]
slow_fast = lambda values: f"{values[0]} / {values[1]} ns"
clocks = list_table([16, 24, 14, 12, 16, 18], ["Clock", "Source", "Period (ns)", "Edges used", "Relation",
                                               "Insertion, slow / fast"], [
    ["clk_core", "port clk_core", f"{core:.3f} ({1e3 / core:.0f} MHz)", "rising", "reference",
     f"{slow_fast(clock['core_insertion'])} ({checks_run})"],
    ["lnk_rx_clk", "port lnk_rx_clk, forwarded by the partner", f"{link:.3f} ({1e3 / link:.0f} MHz)", "both",
     "asynchronous to clk_core", f"{slow_fast(clock['rx_insertion'])} ({checks_run})"],
    ["lnk_tx_clk_lane", "divider and test clock mux in u_lnk_tx", f"{2 * core:.3f}", "both", "clk_core / 2",
     "not reported"],
    ["lnk_tx_clk", "port lnk_tx_clk, from a register on the lane clock", f"{4 * core:.3f}", "both, at the partner",
     "clk_core / 4", "not reported"],
])
skew = [f"The clk_core register skew is {clock['core_skew'][0]} ns at the slow corner and "
        f"{clock['core_skew'][1]} ns at the fast corner ({checks_run})."]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
vdd, vss, limit = record["ir"]
supply = list_table([34, 22, 14, 30], ["Figure", "Value", "Limit", "Run"], [
    ["Static IR drop, VDD", f"{vdd}%", f"{limit}%", signoff_run],
    ["Static IR drop, VSS", f"{vss}%", f"{limit}%", signoff_run],
    ["Power on the sustained workload, typical corner", f"{recorded['power_mw']:.1f} mW", "none", csv_source],
])

# ----------------------------------------------------------------------------
# Reference latency of the port budgets
# ----------------------------------------------------------------------------
# With --latency-pending and no latency line in either view, the block says
# so in place of the table, and the run reports it.
if latency["func"] is None:
    reference = [f"Not generated: {shown(sdc['func'])} and {shown(sdc['shift'])} state no icic_core_latency "
                 f"line, so the reference latency is not given here."]
    print("integration tables: NOT GENERATED: latency table, the SDC views state no icic_core_latency line")
else:
    reference = list_table([16, 21, 21, 21, 21], ["Corner", "func, early (ns)", "func, late (ns)",
                                                  "shift, early (ns)", "shift, late (ns)"],
                           [[corner] + [latency[mode][(corner, edge)] for mode in MODES
                                        for edge in ("early", "late")] for corner in CORNERS])

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
inputs = [lef_name] + [shown(sdc[mode]) for mode in MODES] + [shown(checks), shown(signoff_csv),
                                                              shown(signoff_record)]
out = Path(args.out)
banner = [".. " + "=" * 75, f".. {out.name}", ".. Generated tables of the integration notes", ".. " + "=" * 75,
          "..",
          ".. Generated by scripts/integration_tables.py (make integration-tables) from",
          *[f"..   {name}" for name in inputs],
          ".. Do not edit: doc/integration.rst includes each table below by its markers.", ""]
text = banner + block("outline", outline) + block("pins", positions + [""] + signal_note) \
    + block("clocks", clocks + [""] + skew) + block("supply", supply) + block("latency", reference)
temporary = out.with_name(out.name + ".tmp")
temporary.write_text("\n".join(text))
temporary.replace(out)
print(f"integration tables: wrote {shown(out)} from {', '.join(inputs)}")
