#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Tables of the integration notes from views and records
# ============================================================================

import argparse
import csv
import hashlib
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


# Centre, edge and layer of each signal pin of an abstract
def signal_pins(path, size, pins):
    where = shown(path)
    width, height = size
    found = {}
    for name, pin in pins.items():
        if name in SUPPLIES or pin.get("USE") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"{where}: pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edges = edge_of(box, width, height)
        if len(edges) != 1:
            raise InputError(f"{where}: pin {name} is not on exactly one die edge: {box}")
        found[name] = (edges[0][0], layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if not found:
        raise InputError(f"{where}: no signal pin")
    return found


# ----------------------------------------------------------------------------
# Simple tables
# ----------------------------------------------------------------------------
# Each table of the text as its first line number, header and rows of cells
def simple_tables(text, where):
    lines = text.splitlines()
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
            raise InputError(f"{where}:{rules[0] + 1}: table without its closing rule")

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
                    raise InputError(f"{where}:{line_number + 1}: continuation line without a row: {line}")
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((rules[0] + 1, header, rows))
    return tables


def one_table(text, where, first_header, second_header=None):
    found = [(line, header, rows) for line, header, rows in simple_tables(text, where)
             if header and header[0] == first_header and (second_header is None or header[1:2] == [second_header])]
    name = first_header if second_header is None else f"{first_header} / {second_header}"
    if len(found) != 1:
        raise InputError(f"{where}: expected one table headed '{name}', found {len(found)}")
    return found[0]


def keyed_rows(where, rows):
    keyed = {}
    for row in rows:
        if row[0] in keyed:
            raise InputError(f"{where}: row '{row[0]}' given twice")
        keyed[row[0]] = row[1:]
    return keyed


def pair(where, rows, item, pattern):
    if item not in rows:
        raise InputError(f"{where}: no row '{item}'")
    found = re.fullmatch(pattern, rows[item][-1])
    if not found:
        raise InputError(f"{where}: cannot read row '{item}': {rows[item][-1]}")
    return found.groups()


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# Manifest of the hand-off
# ----------------------------------------------------------------------------
def read_manifest(path):
    where = shown(path)
    _, _, rows = one_table(read_text(path), where, "File", "Bytes")
    files = {}
    for row in rows:
        if len(row) < 3 or not re.fullmatch(r"\d+", row[1]) or not re.fullmatch(r"[0-9a-f]{64}", row[2]):
            raise InputError(f"{where}: cannot read the row of {row[0]}")
        if row[0] in files:
            raise InputError(f"{where}: {row[0]} listed twice")
        files[row[0]] = (int(row[1]), row[2])
    return files


# A committed view counts only while it is the file that the manifest lists
def check_view(path, manifest, manifest_path):
    if path.name not in manifest:
        raise InputError(f"{shown(manifest_path)} does not list {path.name}")
    size, sha = manifest[path.name]
    if not path.is_file():
        raise InputError(f"{shown(path)}: no such file")
    if path.stat().st_size != size:
        raise InputError(f"{shown(path)} has {path.stat().st_size} bytes, {shown(manifest_path)} lists {size}")
    if digest(path) != sha:
        raise InputError(f"{shown(path)} differs from the SHA-256 that {shown(manifest_path)} lists")


# ----------------------------------------------------------------------------
# Record of the release run
# ----------------------------------------------------------------------------
# The record names its layout by the SHA-256 of the routed netlist of its
# hand-off (icic.v). The GDS is not accepted there, because its header holds
# the time it was written, so two builds of one layout differ in their sums.
LAYOUT_NAMES = ["icic.v", "icic_pg.v"]


def check_layout(text, where, manifest, manifest_path):
    line, _, rows = one_table(text, where, "Layout file", "SHA-256")
    names = [row[0] for row in rows]
    if "icic.v" not in names:
        raise InputError(f"{where}:{line}: the layout table has no row icic.v")
    for name, sha, *_ in rows:
        if name not in LAYOUT_NAMES:
            raise InputError(f"{where}:{line}: layout file {name} is not one of {', '.join(LAYOUT_NAMES)}")
        if names.count(name) > 1:
            raise InputError(f"{where}:{line}: layout file {name} given twice")
        if name not in manifest:
            raise InputError(f"{shown(manifest_path)} does not list {name}")
        if sha != manifest[name][1]:
            raise InputError(f"{where}: measured another layout: {name} {sha[:12]}... against "
                             f"{manifest[name][1][:12]}... in {shown(manifest_path)}")


# Lines of the clock check, each under the last line that ends in
# "at the CORNER corner:"
CLOCK_ITEMS = {"clk_core register skew": "core_skew", "clk_core insertion": "core_insertion",
               "lnk_rx_clk insertion": "rx_insertion"}


def read_clock_lines(text, where):
    figures = {}
    corner = None
    for line_number, line in enumerate(text.splitlines(), 1):
        heading = re.search(r"at the (slow|typ|fast) corner:\s*$", line)
        if heading:
            corner = heading[1]
            continue
        found = re.fullmatch(r"\s*(clk_core register skew|clk_core insertion|lnk_rx_clk insertion)\s+"
                             r"(\d+\.\d+) ns\s+limit\s+\S+ to\s+\S+\s+(\S+)\s*", line)
        if not found:
            continue
        if corner is None:
            raise InputError(f"{where}:{line_number}: clock check line under no 'at the CORNER corner:' line")
        if found[3] != "met":
            raise InputError(f"{where}:{line_number}: {found[1]} is not met at the {corner} corner")
        key = (corner, CLOCK_ITEMS[found[1]])
        if key in figures:
            raise InputError(f"{where}:{line_number}: {found[1]} given twice at the {corner} corner")
        figures[key] = found[2]
    for corner in sorted({corner for corner, _ in figures} | {"slow"}):
        missing = [name for name, key in CLOCK_ITEMS.items() if (corner, key) not in figures]
        if missing:
            raise InputError(f"{where}: no clock check line of {', '.join(missing)} at the {corner} corner")
    return figures


# Figures of the run against the CSV, to the digits that the record gives
def same_figure(written, value):
    number_text = written.replace(",", "").lstrip("+")
    if not re.fullmatch(r"-?\d+(\.\d+)?", number_text):
        return False
    digits = len(number_text.split(".")[1]) if "." in number_text else 0
    return abs(float(number_text) - value) <= 0.5 * 10 ** -digits + 1e-12


def read_record(path, run, csv_path, recorded, manifest, manifest_path):
    where = shown(path)
    text = read_text(path)
    check_layout(text, where, manifest, manifest_path)
    if f"runs/{csv_path.name}" not in text:
        raise InputError(f"{where}: does not say that its figures went to runs/{csv_path.name}")

    _, header, rows = one_table(text, where, "Figure", None)
    if header[-1] != run:
        raise InputError(f"{where}: the last column of the figure table is headed '{header[-1]}', not '{run}'")
    compared = 0
    for row in rows:
        if row[0] not in recorded:
            continue
        if not same_figure(row[-1], recorded[row[0]]):
            raise InputError(f"{where}: {row[0]} {row[-1]} against {recorded[row[0]]:g} in {shown(csv_path)}")
        compared += 1
    if compared == 0:
        raise InputError(f"{where}: the figure table names no figure of {shown(csv_path)}")

    _, _, item_rows = one_table(text, where, "Item", "Figure")
    items = keyed_rows(where, item_rows)
    figures = {"compared": compared}
    figures["ir"] = pair(where, items, "Static IR drop, VDD / VSS",
                         r"(\d+\.\d+)% / (\d+\.\d+)% \(limit (\d+(?:\.\d+)?)%\)")
    figures["die"] = pair(where, items, "Die, aspect", r"([\d,]+) um2 \(([\d,]+) x ([\d,]+) um\), (\d+\.\d+)")
    figures["power"] = pair(where, items, "Power on the workload, typical", r"(\d+\.\d+) mW, .*")
    figures["cells"] = pair(where, items, "Synthesized cells", r"([\d,]+)")
    figures["clock"] = read_clock_lines(text, where)
    return figures


def read_signoff_csv(path, name):
    where = shown(path)
    lines = list(csv.reader(read_text(path).splitlines()))
    if not lines or lines[0] != ["name", "figure", "value"]:
        raise InputError(f"{where}: header is not name,figure,value")
    figures = {}
    for line_number, row in enumerate(lines[1:], 2):
        if len(row) != 3:
            raise InputError(f"{where}:{line_number}: cannot read the row: {','.join(row)}")
        if row[0] != name:
            continue
        if row[1] in figures:
            raise InputError(f"{where}:{line_number}: figure {row[1]} given twice")
        try:
            figures[row[1]] = float(row[2])
        except ValueError:
            raise InputError(f"{where}:{line_number}: value is not a number: {row[2]}")
    needed = ["die_area_um2", "die_aspect", "core_area_um2", "cell_area_um2", "synth_cells", "power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise InputError(f"{where}: figures of {name} missing: {', '.join(missing)}")
    return figures


def newest_release_run(runs):
    numbered = [(int(found[1]), path) for path in runs.glob("make_signoff_*.rst")
                if (found := re.fullmatch(r"make_signoff_(\d+)\.rst", path.name))]
    if not numbered:
        raise InputError(f"no make_signoff_N.rst in {shown(runs)}")
    return max(numbered)[1].stem


# ----------------------------------------------------------------------------
# Link skew report
# ----------------------------------------------------------------------------
def sections(text):
    lines = text.splitlines()
    found = {}
    title = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and line and re.fullmatch(r"-+", lines[index + 1]) \
                and len(lines[index + 1]) == len(line):
            title = line
            found[title] = []
        elif title is not None:
            found[title].append(line)
    return {name: "\n".join(body) for name, body in found.items()}


def read_link_skew(path):
    where = shown(path)
    parts = sections(read_text(path))
    worst = {}
    for corner in ("slow", "fast"):
        title = f"{corner.capitalize()} corner"
        if title not in parts:
            raise InputError(f"{where}: no section '{title}'")
        body = parts[title]
        verdicts = re.findall(rf"^Verdict at the {corner} corner: (\S+),", body, re.M)
        if verdicts != ["PASS"]:
            raise InputError(f"{where}: expected one passing verdict at the {corner} corner, found {verdicts}")
        _, header, rows = one_table(body, f"{where} ({title})", "Lane")
        if header[-2:] != ["Margin", "Result"] or "Window" not in header:
            raise InputError(f"{where}: the {corner} table has no Window, Margin and Result columns")
        window = header.index("Window")
        for direction, prefix in (("receive", "lnk_rx_"), ("transmit", "lnk_tx_")):
            lanes = [row for row in rows if row[0].startswith(prefix)]
            if len(lanes) != 9:
                raise InputError(f"{where}: {len(lanes)} {direction} lanes at the {corner} corner, 9 expected")
            for row in lanes:
                if row[-1] != "met" or not re.fullmatch(r"-?\d+\.\d+", row[-2]):
                    raise InputError(f"{where}: cannot read lane {row[0]} at the {corner} corner")
            lane = min(lanes, key=lambda row: float(row[-2]))
            found = re.fullmatch(r"(-?\d+\.\d+) to +(-?\d+\.\d+)", lane[window])
            if not found:
                raise InputError(f"{where}: cannot read the window of {lane[0]} at the {corner} corner")
            worst[(corner, direction)] = (f"{found[1]} to {found[2]}", lane[0], lane[-2])
    return worst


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
def read_sdc(path, clocks):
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
parser.add_argument("--run", help="release run whose record runs/RUN.rst gives the figures "
                                  "(default: the highest make_signoff_N)")
parser.add_argument("--runs", default=str(ROOT / "runs"), help="folder of the run records")
parser.add_argument("--views", default=str(ROOT / "views"), help="folder of the hand-off views and MANIFEST.rst")
parser.add_argument("--signoff-csv", default=str(ROOT / "runs/signoff.csv"), help="figures written by the run")
parser.add_argument("--name", default="icic",
                    help="configuration whose rows of the figures file the release run wrote")
parser.add_argument("--base-lef", required=True, help="abstract of the release whose pin positions are compared")
parser.add_argument("--base-release", default="1.2", help="name of that release in the table")
parser.add_argument("--base-source", help="where that abstract came from, for the notes (default: its path)")
parser.add_argument("--out", default=str(ROOT / "doc/integration_tables.rst"))
parser.add_argument("--command", default="make integration-tables", help="make command that writes the tables")
args = parser.parse_args()

runs = Path(args.runs)
views = Path(args.views)
signoff_csv = Path(args.signoff_csv)
manifest_path = views / "MANIFEST.rst"
lef = views / "icic.lef"
sdc = {mode: views / f"icic_{mode}.sdc" for mode in MODES}
link_skew = views / "link_skew.rst"

try:
    run = args.run or newest_release_run(runs)
    record_path = runs / f"{run}.rst"
    manifest = read_manifest(manifest_path)
    for view in [lef, *sdc.values(), link_skew]:
        check_view(view, manifest, manifest_path)
    recorded = read_signoff_csv(signoff_csv, args.name)
    record = read_record(record_path, run, signoff_csv, recorded, manifest, manifest_path)
    size, pins, obstructions = read_lef(lef)
    pin_rows, signal_size = pin_table(lef, size, pins)
    base_lef = Path(args.base_lef)
    base_size, base_pins, _ = read_lef(base_lef)
    signals = signal_pins(lef, size, pins)
    base_signals = signal_pins(base_lef, base_size, base_pins)
    link = read_link_skew(link_skew)
    latency = {}
    latency["func"], periods = read_sdc(sdc["func"], ["clk_core", "lnk_rx_clk"])
    latency["shift"], _ = read_sdc(sdc["shift"], ["clk_core"])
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
    problems.append(f"die {record_width} x {record_height} um in {shown(record_path)} against "
                    f"{width:g} x {height:g} um of the LEF")
if f"{width / height:.2f}" != record_aspect or f"{recorded['die_aspect']:.2f}" != record_aspect:
    problems.append(f"aspect {record_aspect} in {shown(record_path)}, {recorded['die_aspect']} in "
                    f"{shown(signoff_csv)}, {width / height:.3f} from the LEF")
if f"{recorded['power_mw']:.1f}" != record["power"][0]:
    problems.append(f"power {recorded['power_mw']} mW in {shown(signoff_csv)} against "
                    f"{record['power'][0]} mW in {shown(record_path)}")
if float(record["cells"][0].replace(",", "")) != recorded["synth_cells"]:
    problems.append(f"{recorded['synth_cells']:.0f} synthesized cells in {shown(signoff_csv)} against "
                    f"{record['cells'][0]} in {shown(record_path)}")
if problems:
    fail("; ".join(problems))

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lef_name = shown(lef)
csv_source = f"{run} ({shown(signoff_csv)})"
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
# Pin moves against the earlier release
# ----------------------------------------------------------------------------
base = args.base_release
base_name = args.base_source or shown(base_lef)
only_new = sorted(set(signals) - set(base_signals))
only_base = sorted(set(base_signals) - set(signals))
if only_new or only_base:
    fail("signal pins differ, " + " and ".join(
        f"{', '.join(names)} only in {where}" for where, names in ((lef_name, only_new), (base_name, only_base))
        if names))

moves = []
for name, (edge, layer, x, y) in signals.items():
    base_edge, base_layer, base_x, base_y = base_signals[name]
    distance = round(((x - base_x) ** 2 + (y - base_y) ** 2) ** 0.5, 3)
    moves.append({"order": (EDGES.index(edge), x if edge in ("north", "south") else y), "name": name,
                  "side": edge if edge == base_edge else f"{edge}, was {base_edge}",
                  "layer": layer if layer == base_layer else f"{layer}, was {base_layer}",
                  "places": (base_x, base_y, x, y), "distance": distance,
                  "moved": distance > 0 or edge != base_edge or layer != base_layer})
moves.sort(key=lambda move: move["order"])

titles = ["Pin", "Side", "Layer", f"x, {base} (um)", f"y, {base} (um)", "x (um)", "y (um)", "Move (um)"]
cells = [[move["name"], move["side"], move["layer"]] + [number(value, 3) for value in move["places"]]
         + [number(move["distance"], 2)] for move in moves]
widths = [max(len(row[column]) for row in [titles] + cells) for column in range(len(titles))]
rule = "  ".join("=" * width for width in widths)
move_table = [rule, "  ".join(f"{title:{width}s}" for title, width in zip(titles, widths)).rstrip(), rule]
for row in cells:
    move_table.append("  ".join(f"{cell:{width}s}" if column < 3 else f"{cell:>{width}s}"
                                for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
move_table.append(rule)

moved = [move for move in moves if move["moved"]]
if moved:
    largest = max(moved, key=lambda move: move["distance"])
    move_summary = (f"{len(moved)} of {len(moves)} signal pins moved against release {base}, "
                    f"the largest by {number(largest['distance'], 2)} um ({largest['name']})")
else:
    move_summary = f"no signal pin moved against release {base} ({len(moves)} pins compared)"
base_width, base_height = base_size
move_note = [f"Release {base}'s die is {number(base_width, 3)} x {number(base_height, 3)} um ({base_name}), "
             f"and the delivered one is {number(width, 3)} x {number(height, 3)} um.",
             f"{move_summary[0].upper()}{move_summary[1:]}."]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Corners that the record leaves out are named as such, not filled in.
clock = record["clock"]
corners = [corner for corner in CORNERS if (corner, "core_insertion") in clock]
absent = [corner for corner in CORNERS if corner not in corners]


def insertion(key):
    return " / ".join(f"{clock[(corner, key)]}" for corner in corners) + " ns"


core = periods["clk_core"]
rx_period = periods["lnk_rx_clk"]
insertion_heading = f"Insertion, {' / '.join(corners)} ({run})"
clocks = list_table([16, 24, 14, 12, 16, 18], ["Clock", "Source", "Period (ns)", "Edges used", "Relation",
                                               insertion_heading], [
    ["clk_core", "port clk_core", f"{core:.3f} ({1e3 / core:.0f} MHz)", "rising", "reference",
     insertion("core_insertion")],
    ["lnk_rx_clk", "port lnk_rx_clk, forwarded by the partner", f"{rx_period:.3f} ({1e3 / rx_period:.0f} MHz)",
     "both", "asynchronous to clk_core", insertion("rx_insertion")],
    ["lnk_tx_clk_lane", "divider and test clock mux in u_lnk_tx", f"{2 * core:.3f}", "both", "clk_core / 2",
     "not reported"],
    ["lnk_tx_clk", "port lnk_tx_clk, from a register on the lane clock", f"{4 * core:.3f}", "both, at the partner",
     "clk_core / 4", "not reported"],
])
skew = [f"The clk_core register skew is {insertion('core_skew')} at the {' / '.join(corners)} "
        f"{'corner' if len(corners) == 1 else 'corners'} ({run})."]
if absent:
    skew.append("")
    skew.append(f"The record of {run} gives the clock check at the {' and '.join(corners)} "
                f"{'corner' if len(corners) == 1 else 'corners'} only, so the {' and '.join(absent)} "
                f"{'corner is' if len(absent) == 1 else 'corners are'} not given here.")

# ----------------------------------------------------------------------------
# Link skew
# ----------------------------------------------------------------------------
link_name = shown(link_skew)
links = list_table([12, 14, 22, 22, 30], ["Corner", "Lanes", "Window (ns)", "Worst lane", "Margin (ns)"], [
    [corner, direction, window, lane, margin]
    for corner in ("slow", "fast") for direction in ("receive", "transmit")
    for window, lane, margin in [link[(corner, direction)]]
])
link_note = [f"Every lane meets its window at both corners ({link_name}, the hand-off of the layout of {run})."]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
vdd, vss, limit = record["ir"]
supply = list_table([34, 22, 14, 30], ["Figure", "Value", "Limit", "Run"], [
    ["Static IR drop, VDD", f"{vdd}%", f"{limit}%", run],
    ["Static IR drop, VSS", f"{vss}%", f"{limit}%", run],
    ["Power on the sustained workload, typical corner", f"{recorded['power_mw']:.1f} mW", "none", csv_source],
])

# ----------------------------------------------------------------------------
# Reference latency of the port budgets
# ----------------------------------------------------------------------------
reference = list_table([16, 21, 21, 21, 21], ["Corner", "func, early (ns)", "func, late (ns)",
                                              "shift, early (ns)", "shift, late (ns)"],
                       [[corner] + [latency[mode][(corner, edge)] for mode in MODES
                                    for edge in ("early", "late")] for corner in CORNERS])

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
inputs = [shown(manifest_path), lef_name, base_name] + [shown(sdc[mode]) for mode in MODES] + \
    [link_name, shown(record_path), shown(signoff_csv)]
out = Path(args.out)
banner = [".. " + "=" * 75, f".. {out.name}", ".. Generated tables of the integration notes", ".. " + "=" * 75,
          "..",
          f".. Generated by scripts/integration_tables.py ({args.command}) for run {run} from",
          *[f"..   {name}" for name in inputs],
          ".. Do not edit: doc/integration.rst includes each table below by its markers.", ""]
text = banner + block("outline", outline) + block("pins", positions + [""] + signal_note) \
    + block("moves", move_table + [""] + move_note) \
    + block("clocks", clocks + [""] + skew) + block("link", links + [""] + link_note) \
    + block("supply", supply) + block("latency", reference)
temporary = out.with_name(out.name + ".tmp")
temporary.write_text("\n".join(text))
temporary.replace(out)
print(f"integration tables: run {run}, layout icic.v {manifest['icic.v'][1][:12]}... of {shown(manifest_path)}, "
      f"{record['compared']} figures of {shown(signoff_csv)} checked against the record")
print(f"integration tables: {move_summary}")
print(f"integration tables: wrote {shown(out)} from {', '.join(inputs)}")
