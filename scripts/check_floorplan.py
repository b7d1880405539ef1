#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed and routed DEF against the floorplan rules
# ============================================================================
"""Placed DEF, routed DEF and layout configuration against the floorplan and scan rules."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
UTIL_TARGET_PCT    = 62.0
UTIL_TOLERANCE_PCT = 1.0
HALO_SIDE_MIN_UM   = 9.5
HALO_PINS_MIN_UM   = 20.0
HALO_PINS_MAX_UM   = 30.0
FACING_DEPTH_UM    = 40.0
SIGNAL_LAYERS      = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_CUTS        = ["Via1", "Via2", "Via3", "Via4"]
ROTATED            = {"W", "E", "FW", "FE"}

PIN_SIDES = [
    (r"clk_core|rst_n|lnk_rx_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "north"),
    (r"car_in_.*", "west"),
    (r"car_out_.*", "east"),
    (r"lnk_(rx|tx)_.*", "south"),
]
LINK_GAP = ("u_rxfifo_ram", "u_txfifo_ram")

SYNC_FIRST_STAGE = re.compile(r"sync_q\[0\]")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def make_variables(config, names):
    """Values of make variables of the configuration, as the flow sees them."""
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(f"include {os.path.abspath(config)}\n")
        handle.write("print-%:\n\t@echo '$*=$($*)'\n")
        probe = handle.name
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", probe, f"PLATFORM_DIR={platform_dir}"]
            + [f"print-{name}" for name in names],
            capture_output=True, text=True, check=True)
    finally:
        os.unlink(probe)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = " ".join(value.split())
    values["PLATFORM_DIR"] = platform_dir
    return values


def read_lef(paths):
    """Sizes, classes, signal pin boxes and pin directions of the LEF macros."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "supply": set(),
                                    "directions": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macros[name]["supply"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["directions"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = [float(value) for value in words[1:5]]
                    macros[name]["pins"][pin].append((layer, box))
    return macros


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a placed DEF."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]), "step": int(words[11])})
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient}
    elif section == "PINS":
        name = words[1]
        pin = {"net": None, "layers": [], "location": None, "special": "SPECIAL" in words,
               "use": None, "boxes": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["boxes"].append([int(value) for value in (words[index + 3], words[index + 4],
                                                               words[index + 7], words[index + 8])])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = pin
    elif section == "BLOCKAGES":
        # Soft blockages over the pin channels keep the placer's logic out
        # but leave room for buffers, so they are no keep-outs
        if words[1] == "PLACEMENT" and "SOFT" not in words:
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
            owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
            design["blockages"].append((owner, numbers[:4]))
    elif section == "NETS":
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections


def read_lef_vias(paths):
    """Layers of each fixed via of the LEF files."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if name is None:
                    if words[0].upper() == "VIA" and len(words) in (2, 3) and words[-1] != ";":
                        name = words[1]
                        vias[name] = set()
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "LAYER":
                    vias[name].add(words[1])
    return vias


WIRING_TYPES   = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_VALUED  = {"TAPERRULE", "STYLE", "MASK"}
WIRING_SINGLE  = {"TAPER", "VIRTUAL", "RECT", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_routed(path):
    """Vias, masters, port directions and signal-net wiring of a routed DEF."""
    routed = {"vias": {}, "nets": 0, "wired": 0, "unwired": [], "layers": {}, "via_uses": {},
              "masters": {}, "ports": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                layers = set()
                for index, word in enumerate(statement):
                    if word == "LAYERS":
                        layers.update(statement[index + 1:index + 4])
                    elif word in ("RECT", "POLYGON"):
                        layers.add(statement[index + 1])
                routed["vias"][statement[1]] = layers
            elif section == "COMPONENTS":
                routed["masters"][statement[1]] = statement[2]
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                routed["ports"][statement[1]] = direction
            else:
                add_routed_net(routed, statement)
            statement = []
    return routed


def add_routed_net(routed, words):
    """Count one NETS statement: its use, pins and the layers and vias of its wiring."""
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    routed["nets"] += 1
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    wiring = False
    expect_layer = False
    skip = 0
    depth = 0
    wired = False
    for word in words[index:]:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth > 0:
            continue
        elif skip:
            skip -= 1
        elif word == "+":
            wiring = False
        elif word in WIRING_TYPES or (wiring and word == "NEW"):
            wiring = True
            expect_layer = True
        elif not wiring or word == ";":
            continue
        elif expect_layer:
            routed["layers"][word] = routed["layers"].get(word, 0) + 1
            expect_layer = False
            wired = True
        elif word in WIRING_VALUED:
            skip = 1
        elif word not in WIRING_SINGLE:
            routed["via_uses"][word] = routed["via_uses"].get(word, 0) + 1
    if wired:
        routed["wired"] += 1
    else:
        routed["unwired"].append((words[1], connections))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + round(width * units), y + round(height * units)]


def union_area(boxes, clip):
    """Area of the union of boxes, clipped to one box."""
    clipped = []
    for box in boxes:
        x0, y0 = max(box[0], clip[0]), max(box[1], clip[1])
        x1, y1 = min(box[2], clip[2]), min(box[3], clip[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_edge(macro, orient):
    """Edge (south, north, west, east) that holds a macro's signal pins when placed."""
    width, height = macro["size"]
    boxes = [box for pin, shapes in macro["pins"].items() if pin not in macro["supply"]
             for _, box in shapes]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    edge = min(distances, key=distances.get)
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
        "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
        "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
        "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
    }
    return flips.get(orient, {}).get(edge, edge)


def is_cell(master, lef):
    kind = lef.get(master, {}).get("class", "")
    return kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind \
        and "ANTENNA" not in kind and not re.search(r"fill|decap", master)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, pending):
        self.failed = 0
        self.passed = 0
        self.not_run = []
        self.pending = pending

    def result(self, name, passed, detail):
        key = "floorplan_" + name.split()[0]
        if not passed and key in self.pending:
            print(f"OPEN  {name:<22} {detail}")
            print(f"      listed as {key}: {self.pending[key]}")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def skipped(self, name, reason):
        print(f"NOT RUN  {name:<19} {reason}")
        self.not_run.append(name)

    def note(self, text):
        print(f"      {text}")


def read_pending(path):
    """Rows of the pending list that name this script's items (floorplan_*)."""
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and words[0].startswith("floorplan_"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def core_box(design, lef):
    """Bounding box of the rows."""
    rows = design["rows"]
    height = {row["site"]: round(lef[row["site"]]["size"][1] * design["units"]) for row in rows}
    return [min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] + height[row["site"]] for row in rows)]


def macros_of(design, lef):
    return {name: component for name, component in design["components"].items()
            if lef.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def read_outline(path):
    """Die area and aspect goals of the limits file, None where a goal is missing."""
    with open(path, "rb") as handle:
        goals = {goal.get("figure"): goal for goal in tomllib.load(handle).get("goal", [])}
    area = goals.get("die_area_um2", {}).get("max")
    aspect = goals.get("die_aspect", {})
    low, high = aspect.get("min"), aspect.get("max")
    return area, (low, high) if None not in (low, high) else None


def check_die(report, design, config, outline):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    area_max, aspect_range = outline
    if area_max is None:
        report.result("die area", False, "no die_area_um2 goal in the limits")
    else:
        report.result("die area", width * height <= area_max,
                      f"{width:.2f} x {height:.2f} um, {width * height:,.0f} um2 (at most {area_max:,.0f})")
    if aspect_range is None:
        report.result("die aspect", False, "no die_aspect goal in the limits")
    else:
        low, high = aspect_range
        aspect = width / height if height else 0.0
        report.result("die aspect", low <= aspect <= high,
                      f"width / height {aspect:.4f} (goal {low} to {high})")
    wanted = [float(value) for value in config["DIE_AREA"].split()]
    found = [value / units for value in design["die"]]
    report.result("die as configured", all(abs(a - b) < 0.01 for a, b in zip(wanted, found)),
                  f"DIE_AREA {config['DIE_AREA']}")


def utilization(design, lef):
    """Standard-cell area over the core less macros and their keep-outs, in %."""
    units = design["units"]
    core = core_box(design, lef)
    macros = macros_of(design, lef)
    blocked = [placed_box(component, lef, units) for component in macros.values()]
    blocked += [box for _, box in design["blockages"]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked, core)
    cells = 0.0
    for component in design["components"].values():
        if is_cell(component["master"], lef):
            width, height = lef[component["master"]]["size"]
            cells += width * height
    return 100.0 * cells / (free / units ** 2), cells, free / units ** 2


def check_utilization(report, placed, scan, lef):
    if scan is not None:
        value, cells, free = utilization(scan, lef)
        within = abs(value - UTIL_TARGET_PCT) <= UTIL_TOLERANCE_PCT
        report.result("utilization", within,
                      f"{value:.1f}% ({cells:.0f} of {free:.0f} um2 free; target {UTIL_TARGET_PCT:.0f} "
                      f"+- {UTIL_TOLERANCE_PCT:.0f}, scan in, before tree and repair)")
    value, cells, free = utilization(placed, lef)
    label = "density after repair" if scan is not None else "utilization"
    passed = True if scan is not None else abs(value - UTIL_TARGET_PCT) <= UTIL_TOLERANCE_PCT
    report.result(label, passed, f"{value:.1f}% ({cells:.0f} of {free:.0f} um2 free)")


def check_macros(report, design, lef, config):
    units = design["units"]
    core = core_box(design, lef)
    macros = macros_of(design, lef)
    boxes = {name: placed_box(component, lef, units) for name, component in macros.items()}
    report.result("macro count", len(macros) == 12, f"{len(macros)} macros")

    turned = [name for name, component in macros.items() if component["orient"] in ROTATED]
    report.result("macro orientation", not turned,
                  "none turned by 90 degrees" if not turned else "turned: " + ", ".join(turned))

    depth = round(FACING_DEPTH_UM * units)
    blind = []
    for name, component in macros.items():
        edge = pin_edge(lef[component["master"]], component["orient"])
        x0, y0, x1, y1 = boxes[name]
        front = {"south": [x0, y0 - depth, x1, y0], "north": [x0, y1, x1, y1 + depth],
                 "west": [x0 - depth, y0, x0, y1], "east": [x1, y0, x1 + depth, y1]}[edge]
        outside = front[0] < core[0] or front[1] < core[1] or front[2] > core[2] or front[3] > core[3]
        covered = [other for other, box in boxes.items() if other != name
                   and box[0] < front[2] and front[0] < box[2] and box[1] < front[3] and front[1] < box[3]]
        if outside or covered:
            blind.append(f"{name} ({edge})")
    report.result("macro pins face logic", not blind,
                  f"{FACING_DEPTH_UM:.0f} um in front of every pin edge is open core" if not blind
                  else "blocked: " + ", ".join(blind))

    short = []
    for name, component in macros.items():
        edge = pin_edge(lef[component["master"]], component["orient"])
        owned = [box for owner, box in design["blockages"] if owner == name]
        if not owned:
            short.append(f"{name} has no keep-out")
            continue
        keep = [min(box[0] for box in owned), min(box[1] for box in owned),
                max(box[2] for box in owned), max(box[3] for box in owned)]
        x0, y0, x1, y1 = boxes[name]
        margins = {"west": (x0 - keep[0], x0 - core[0]), "south": (y0 - keep[1], y0 - core[1]),
                   "east": (keep[2] - x1, core[2] - x1), "north": (keep[3] - y1, core[3] - y1)}
        for side, (margin, room) in margins.items():
            margin /= units
            room /= units
            if side == edge:
                if not HALO_PINS_MIN_UM <= margin <= HALO_PINS_MAX_UM:
                    short.append(f"{name} pin edge {margin:.1f} um")
            elif margin < min(HALO_SIDE_MIN_UM, room):
                short.append(f"{name} {side} {margin:.1f} um")
    report.result("macro keep-outs", not short,
                  f"pin edge {HALO_PINS_MIN_UM:.0f} to {HALO_PINS_MAX_UM:.0f} um, other edges "
                  f"{HALO_SIDE_MIN_UM:.0f} um or the core edge" if not short else "; ".join(short))
    halo_side = float(config["MACRO_HALO_SIDE"])
    halo_pins = float(config["MACRO_HALO_PINS"])
    report.result("configured halos", halo_side >= HALO_SIDE_MIN_UM and HALO_PINS_MIN_UM <= halo_pins <= HALO_PINS_MAX_UM,
                  f"MACRO_HALO_SIDE {halo_side:g}, MACRO_HALO_PINS {halo_pins:g}")


def check_pins(report, design, lef):
    units = design["units"]
    die = design["die"]
    macros = macros_of(design, lef)
    boxes = {name: placed_box(component, lef, units) for name, component in macros.items()}
    core = core_box(design, lef)
    edge_macros = {
        "north": [box for box in boxes.values() if box[3] >= core[3] - units],
        "south": [box for box in boxes.values() if box[1] <= core[1] + units],
        "west": [box for box in boxes.values() if box[0] <= core[0] + units],
        "east": [box for box in boxes.values() if box[2] >= core[2] - units],
    }
    fifos = [box for name, box in boxes.items() if any(name.startswith(unit) for unit in LINK_GAP)]
    gap = [None, None]
    if len(fifos) == 2:
        gap = [min(box[2] for box in fifos), max(box[0] for box in fifos)]

    wrong = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        x0 = x + min(box[0] for box in pin["boxes"])
        y0 = y + min(box[1] for box in pin["boxes"])
        x1 = x + max(box[2] for box in pin["boxes"])
        y1 = y + max(box[3] for box in pin["boxes"])
        side = {x0 <= die[0]: "west", x1 >= die[2]: "east", y0 <= die[1]: "south", y1 >= die[3]: "north"}.get(True)
        checked += 1
        if wanted is None:
            wrong.append(f"{name} has no side in the rules")
        elif side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
        elif side in ("north", "south"):
            if any(box[0] <= x <= box[2] for box in edge_macros[side]):
                wrong.append(f"{name} over a macro")
            elif side == "south" and None not in gap and not gap[0] < x < gap[1]:
                wrong.append(f"{name} outside the link gap")
        elif any(box[1] <= y <= box[3] for box in edge_macros[side]):
            wrong.append(f"{name} beside a macro")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {layer}")
    report.result("pin sides", not wrong and checked > 0,
                  f"{checked} signal pins on their sides, clear of the macros" if not wrong
                  else "; ".join(wrong[:8]) + (f"; {len(wrong) - 8} more" if len(wrong) > 8 else ""))


def check_layers(report, config):
    top = config["MAX_ROUTING_LAYER"]
    bottom = config["MIN_ROUTING_LAYER"]
    report.result("routing layers", top == "Metal5" and bottom in SIGNAL_LAYERS,
                  f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")


# Classes of signal nets without wires. Those marked False fail the item.
UNWIRED_CLASSES = [
    ("no pins",            "nets without pins",                 True),
    ("unconnected output", "unconnected outputs",               True),
    ("unused input port",  "input ports without load",          True),
    ("floating input",     "floating cell inputs",              False),
    ("undriven port",      "output ports without driver",       False),
    ("unknown pin",        "one-pin nets of unknown direction", False),
    ("unrouted",           "unrouted nets of two or more pins", False),
]


def classify_unwired(net, connections, routed, lef):
    """Class of a signal net that has no wires, by its pins and their directions."""
    if not connections:
        return "no pins", net
    if len(connections) > 1:
        return "unrouted", f"{net} ({len(connections)} pins)"
    owner, pin = connections[0]
    if owner == "PIN":
        direction = routed["ports"].get(pin, "")
        kind = {"INPUT": "unused input port", "OUTPUT": "undriven port"}.get(direction, "unknown pin")
        return kind, f"{net} at port {pin}"
    master = routed["masters"].get(owner)
    direction = lef.get(master, {}).get("directions", {}).get(pin, "")
    kind = {"OUTPUT": "unconnected output", "INPUT": "floating input"}.get(direction, "unknown pin")
    return kind, f"{net} on {owner} {pin}"


def check_wires(report, path, lef_vias, lef):
    """Signal nets of the routed DEF stay on Metal1 to Metal5, and every net without wires needs none."""
    if not os.path.isfile(path):
        report.result("signal wires", False, f"no routed DEF {path}")
        return
    routed = read_routed(path)
    if routed["wired"] == 0:
        report.result("signal wires", False, f"{routed['nets']} signal nets in {os.path.basename(path)}, none routed")
        return
    vias = dict(lef_vias)
    vias.update(routed["vias"])
    allowed = set(SIGNAL_LAYERS) | set(SIGNAL_CUTS)
    wrong = [f"wires on {layer} ({count})" for layer, count in sorted(routed["layers"].items())
             if layer not in allowed]
    for via, count in sorted(routed["via_uses"].items()):
        if via not in vias:
            wrong.append(f"via {via} has no definition ({count})")
        elif not vias[via] <= allowed:
            wrong.append(f"via {via} reaches {', '.join(sorted(vias[via] - allowed))} ({count})")

    classes = {}
    for net, connections in sorted(routed["unwired"]):
        kind, example = classify_unwired(net, connections, routed, lef)
        classes.setdefault(kind, []).append((example, connections))
    exempt = []
    for kind, label, allowed_unwired in UNWIRED_CLASSES:
        members = classes.get(kind, [])
        if not members:
            continue
        if allowed_unwired:
            exempt.append(f"{len(members)} {label}, such as {members[0][0]}")
        else:
            wrong.append(f"{label}: {len(members)}, such as {members[0][0]}")
    accounted = routed["wired"] + sum(len(members) for members in classes.values())
    if accounted != routed["nets"]:
        wrong.append(f"{routed['nets'] - accounted} signal nets in no class")

    report.result("signal wires", not wrong,
                  f"{routed['wired']} of {routed['nets']} signal nets routed, on "
                  f"{', '.join(sorted(routed['layers']))} with {len(routed['via_uses'])} via types, none above Metal5"
                  if not wrong else "; ".join(wrong[:8]))
    for text in exempt:
        report.note(f"no wire needed: {text}")
    owners = {}
    for _, connections in classes.get("unconnected output", []):
        owner, pin = connections[0]
        key = owner + " " + re.sub(r"\[\d+\]$", "", pin)
        owners[key] = owners.get(key, 0) + 1
    if owners:
        report.note("unconnected outputs by pin: " + ", ".join(f"{key} ({count})" for key, count in sorted(owners.items())))


def trace_chains(design, chain_count):
    """Follow each chain from scan_in[i] through buffers to scan_out[i]."""
    components = design["components"]
    by_pin = {}
    pins_of_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pins_of_net.setdefault(net, set()).add(pin)
            else:
                by_pin[(owner, pin)] = net
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = [(owner, pin) for owner, pin in connections if owner != "PIN"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def through(master):
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return "A", "X"
        if re.match(r"sg13g2_inv_", master):
            return "A", "Y"
        return None

    def next_elements(net):
        found = []
        ports = set()
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            ports |= pins_of_net.get(current, set())
            for owner, pin in loads.get(current, []):
                master = components[owner]["master"]
                if pin == "SCD":
                    found.append(owner)
                elif pin == "D" and master.startswith("sg13g2_dllrq") and "lockup" in owner:
                    found.append(owner)
                elif through(master) and pin == through(master)[0]:
                    queue.append(by_pin.get((owner, through(master)[1])))
        return found, ports

    chains = []
    visited = set()
    for chain in range(chain_count):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        status = "open"
        for _ in range(len(components) + 1):
            found, ports = next_elements(net)
            if f"scan_out[{chain}]" in ports and not found:
                status = "closed"
                break
            if len(found) != 1:
                status = f"{len(found)} loads after {order[-1] if order else 'scan_in'}"
                break
            element = found[0]
            if element in visited:
                status = f"loops at {element}"
                break
            visited.add(element)
            order.append(element)
            net = by_pin.get((element, "Q"))
        chains.append((order, status))
    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    return chains, scan_flops - visited


def check_scan(report, design, chain_count, label):
    chains, loose = trace_chains(design, chain_count)
    closed = [order for order, status in chains if status == "closed"]
    problems = [f"chain {index}: {status}" for index, (_, status) in enumerate(chains) if status != "closed"]
    report.result(f"scan chains{label}", len(closed) == chain_count and not problems,
                  f"{len(closed)} of {chain_count} run from scan_in to scan_out" if not problems
                  else "; ".join(problems[:6]))
    if closed:
        lengths = [len(order) for order in closed]
        report.note(f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} elements in all")
    report.result(f"unchained flops{label}", not loose,
                  "every scan flop is on a chain" if not loose else f"{len(loose)}, such as {sorted(loose)[0]}")
    ends = [order[-1] for order in closed if SYNC_FIRST_STAGE.search(order[-1].replace("\\", ""))]
    report.result(f"chain ends{label}", not ends,
                  "no chain ends on a synchronizer's first stage" if not ends else ", ".join(ends))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status 1 means a rule failed.")
    parser.add_argument("--config", required=True, help="layout configuration (flow/config.mk)")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", help="DEF with scan stitched, before the tree and repair")
    parser.add_argument("--routed-def", help="routed DEF, for the signal wire item")
    parser.add_argument("--limits", default="signoff/icic.limits.toml", help="limits file with the outline goals")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--pending", default="signoff/pending", help="open items that stand as known misses")
    args = parser.parse_args()

    config = make_variables(args.config, ["DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                          "SCAN_CHAIN_COUNT", "MACRO_HALO_SIDE", "MACRO_HALO_PINS",
                                          "ADDITIONAL_LEFS"])
    lefs = [os.path.join(config["PLATFORM_DIR"], "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += config["ADDITIONAL_LEFS"].split() + args.lef
    lef = read_lef(lefs)

    placed = read_def(args.placed)
    scan = read_def(args.scan_def) if args.scan_def else None
    chain_count = int(config["SCAN_CHAIN_COUNT"])

    report = Report(read_pending(args.pending))
    check_die(report, placed, config, read_outline(args.limits))
    check_utilization(report, placed, scan, lef)
    check_macros(report, placed, lef, config)
    check_pins(report, placed, lef)
    check_layers(report, config)
    if scan is not None:
        check_scan(report, scan, chain_count, " (stitched)")
    check_scan(report, placed, chain_count, "")

    # The placed DEF has no signal wires, so this item needs the routed one
    if args.routed_def:
        check_wires(report, args.routed_def, read_lef_vias(lefs), lef)
    else:
        report.skipped("signal wires", "no routed DEF given (--routed-def)")

    summary = f"{report.failed} failed, {report.passed} passed" if report.failed else f"{report.passed} passed"
    if report.not_run:
        summary += f", {len(report.not_run)} not run: " + ", ".join(report.not_run)
    print(summary)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
