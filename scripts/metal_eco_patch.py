#!/usr/bin/env python3
# ============================================================================
# metal_eco_patch.py
# DEF edits of a metal-only ECO
# ============================================================================

import argparse
import sys
from pathlib import Path

# Map lines: instance pin old_net new_net, with "-" for no net. A line
# "- - NET NET" reroutes a net without changing its connections.


def fail(message):
    sys.exit(f"metal_eco_patch: {message}")


def read_map(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"{path}:{number}: want 'instance pin old_net new_net', got {line.strip()!r}")
        changes.append(tuple(words))
    if not changes:
        fail(f"{path}: no changes")
    return changes


def touched_nets(changes):
    nets = []
    for _, _, old, new in changes:
        for net in (old, new):
            if net != "-" and net not in nets:
                nets.append(net)
    return nets


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.nets_start, self.nets_end = self.section("NETS")
        self.special_start, self.special_end = self.section("SPECIALNETS")
        self.order, self.nets = split_statements(self.lines[self.nets_start + 1:self.nets_end], path)
        declared = int(self.lines[self.nets_start].split()[1])
        if declared != len(self.order):
            fail(f"{path}: NETS declares {declared}, holds {len(self.order)}")

    def section(self, keyword):
        start = end = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if start is None and len(words) == 3 and words[0] == keyword and words[2] == ";":
                start = index
            elif start is not None and words == ["END", keyword]:
                end = index
                break
        if start is None or end is None:
            fail(f"{self.path}: no {keyword} section")
        return start, end

    def vias(self):
        start, end = self.section("VIAS")
        return {line.split()[1] for line in self.lines[start + 1:end] if line.lstrip().startswith("- ")}


def split_statements(lines, path):
    order, statements, current = [], {}, None
    for line in lines:
        if current is None:
            if not line.startswith("    - "):
                fail(f"{path}: unparsed net line {line!r}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            if name in statements:
                fail(f"{path}: net {name} twice")
            order.append(name)
            statements[name] = current
            current = None
    if current is not None:
        fail(f"{path}: net {current[0].split()[1]} has no end")
    return order, statements


def parse_statement(lines):
    words = " ".join(lines).split()
    if words[0] != "-" or words[-1] != ";":
        fail(f"unparsed net statement {lines[0]!r}")
    name, index, pins = words[1], 2, []
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            fail(f"net {name}: unparsed connection {' '.join(words[index:index + 4])}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    properties, wiring = [], []
    rest = words[index:-1]
    position = 0
    while position < len(rest):
        if rest[position] != "+":
            fail(f"net {name}: unparsed word {rest[position]!r}")
        following = position + 1
        while following < len(rest) and rest[following] != "+":
            following += 1
        item = rest[position + 1:following]
        if item and item[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(item)
        else:
            properties.append(item)
        position = following
    return name, pins, properties, wiring


def property_value(properties, key):
    for item in properties:
        if item[0] == key and len(item) > 1:
            return item[1]
    return None


def write_statement(name, pins, properties, wiring_lines=()):
    text = "    - " + name
    for instance, pin in pins:
        text += f" ( {instance} {pin} )"
    for item in properties:
        text += " + " + " ".join(item)
    if not wiring_lines:
        return [text + " ;"]
    return [text] + list(wiring_lines[:-1]) + [wiring_lines[-1].rstrip() + " ;"]


def replace_nets(design, order, statements):
    head = design.lines[:design.nets_start] + [f"NETS {len(order)} ;"]
    body = [line for name in order for line in statements[name]]
    return head + body + design.lines[design.nets_end:]


# ----------------------------------------------------------------------------
# Patch: connections from the map, wires of the touched nets removed
# ----------------------------------------------------------------------------
def patch(arguments):
    changes = read_map(arguments.map)
    design = Def(arguments.base)
    order, statements = list(design.order), dict(design.nets)
    parsed = {}
    for net in touched_nets(changes):
        if net in statements:
            parsed[net] = parse_statement(statements[net])[1:3]
        else:
            parsed[net] = ([], [["USE", "SIGNAL"]])
            order.append(net)
        if property_value(parsed[net][1], "USE") == "CLOCK":
            fail(f"net {net} is a clock net")
    for instance, pin, old, new in changes:
        if instance == "-":
            continue
        if old != "-":
            pins = parsed[old][0]
            if (instance, pin) not in pins:
                fail(f"{instance} {pin} is not on net {old}")
            pins.remove((instance, pin))
        else:
            connection = f"( {instance} {pin} )"
            for net, lines in design.nets.items():
                if net not in parsed and connection in " ".join(lines):
                    fail(f"{instance} {pin} is on net {net}, not free")
        if new != "-" and new != old:
            for net, (pins, _) in parsed.items():
                if (instance, pin) in pins and net != old:
                    fail(f"{instance} {pin} is still on net {net}")
            parsed[new][0].append((instance, pin))
    for net, (pins, properties) in parsed.items():
        statements[net] = write_statement(net, pins, properties)
        print(f"patched net {net}: {len(pins)} pins, wires removed")
    Path(arguments.out).write_text("\n".join(replace_nets(design, order, statements)))
    if arguments.nets_out:
        Path(arguments.nets_out).write_text("".join(f"{net}\n" for net in parsed))


# ----------------------------------------------------------------------------
# Hold: every other net as a special net with its own shapes
# ----------------------------------------------------------------------------
def layer_widths(lef):
    widths, layer, routing = {}, None, False
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and words == ["END", layer]:
            layer = None
    return widths


def rule_widths(design):
    rules, start, end = {}, None, None
    for index, line in enumerate(design.lines[:design.special_start]):
        if line.startswith("NONDEFAULTRULES "):
            start = index
        elif line.startswith("END NONDEFAULTRULES"):
            end = index
    if start is None:
        return rules
    rule = None
    for line in design.lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def point(words, index, previous):
    # ( x y [ext] ) with * for the previous coordinate
    if words[index] != "(":
        fail(f"unparsed point at {' '.join(words[index:index + 5])}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        fail(f"unparsed point {' '.join(words[index:end + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def special_shapes(name, wiring, widths, rule):
    paths, rects = [], []
    for item in wiring:
        words = item[1:]
        index = 0
        while index < len(words):
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            width = rule.get(layer, widths.get(layer))
            if width is None:
                fail(f"net {name}: no width of layer {layer}")
            while index < len(words) and words[index] in ("TAPER", "VIRTUAL"):
                if words[index] == "VIRTUAL":
                    fail(f"net {name}: VIRTUAL wire")
                width = widths[layer]
                index += 1
            if words[index:index + 2] == ["TAPERRULE"]:
                fail(f"net {name}: TAPERRULE")
            start, index = point(words, index, (0, 0))
            previous, after_via = start, False
            while index < len(words) and words[index] != "NEW":
                token = words[index]
                if after_via:
                    fail(f"net {name}: wire goes on after a via")
                if token == "(":
                    end, index = point(words, index, previous)
                    paths.append((layer, width, previous, end))
                    previous = end
                elif token == "RECT":
                    offsets = words[index + 2:index + 6]
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        fail(f"net {name}: unparsed RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in offsets)
                    rects.append((layer, previous[0] + dx1, previous[1] + dy1,
                                  previous[0] + dx2, previous[1] + dy2))
                    index += 7
                elif token in ("MASK", "VIRTUAL"):
                    fail(f"net {name}: {token} in wiring")
                else:
                    paths.append((layer, 0, previous, token))
                    after_via = True
                    index += 1
    return paths, rects


def even_rects(name, x1, y1, x2, y2):
    # The DEF reader refuses a special RECT whose width and height are both
    # odd, so such a patch becomes two overlapping ones of the same union.
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(x1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    fail(f"net {name}: RECT of one unit")


def special_statement(name, pins, properties, paths, rects):
    header = "    - " + name + "".join(f" ( {instance} {pin} )" for instance, pin in pins)
    use = property_value(properties, "USE")
    if use:
        header += f" + USE {use}"
    lines = [header]
    first = True
    rects = list(rects)
    for layer, width, start, end in paths:
        if not isinstance(end, str) and start[:2] == end[:2]:
            half = width // 2
            rects.append((layer, start[0] - half, start[1] - half, start[0] + half, start[1] + half))
    paths = [path for path in paths if isinstance(path[3], str) or path[2][:2] != path[3][:2]]
    for layer, width, start, end in paths:
        keyword = "+ ROUTED" if first else "NEW"
        first = False
        if isinstance(end, str):
            lines.append(f"      {keyword} {layer} 0 ( {start[0]} {start[1]} ) {end}")
            continue
        half = width // 2
        if start[0] != end[0] and start[1] != end[1]:
            fail(f"net {name}: diagonal wire")
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        lines.append(f"      {keyword} {layer} {width} ( {start[0]} {start[1]} {start_extension} )"
                     f" ( {end[0]} {end[1]} {end_extension} )")
    for layer, x1, y1, x2, y2 in rects:
        for box in even_rects(name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
            lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    lines[-1] += " ;"
    return lines


def layer_pitches(lef):
    pitches, layer = {}, None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) == 3 and words[0] == "PITCH" and layer not in pitches:
            pitches[layer] = round(float(words[1]) * 1000)
        elif layer and words == ["END", layer]:
            layer = None
    return pitches


def clock_halo(paths, layers, tracks, pitches, spacing):
    # Strips over the first tracks on each side of a clock wire, from the
    # wire's spacing outwards. Clock nets switch twice a cycle, so a new
    # wire on the next track adds its coupling to the clock tree's switching
    # power; a wire kept beyond the halo couples far less. The strips become
    # routing blockages of the router's scratch DEF alone, never of the
    # layout, once they are cut clear of every held shape.
    strips = []
    for layer, width, start, end in paths:
        if layer not in layers or isinstance(end, str) or start[:2] == end[:2]:
            continue
        near = width // 2 + spacing
        far = tracks * pitches[layer] + width // 2
        if start[1] == end[1]:
            low, high = sorted((start[0], end[0]))
            y = start[1]
            strips.append((layer, low - width // 2, y + near, high + width // 2, y + far))
            strips.append((layer, low - width // 2, y - far, high + width // 2, y - near))
        else:
            low, high = sorted((start[1], end[1]))
            x = start[0]
            strips.append((layer, x + near, low - width // 2, x + far, high + width // 2))
            strips.append((layer, x - far, low - width // 2, x - near, high + width // 2))
    return strips


TILE = 5000


def shape_index(shapes):
    # Held shapes by layer and tile, each grown by the spacing beforehand
    index = {}
    for layer, x1, y1, x2, y2 in shapes:
        tiles = index.setdefault(layer, {})
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                tiles.setdefault((tx, ty), []).append((x1, y1, x2, y2))
    return index


def near_shapes(index, layer, x1, y1, x2, y2):
    tiles = index.get(layer, {})
    found = set()
    for tx in range(x1 // TILE, x2 // TILE + 1):
        for ty in range(y1 // TILE, y2 // TILE + 1):
            found.update(tiles.get((tx, ty), ()))
    return found


def held_shapes(paths, rects, widths, spacing):
    # Metal of a held net, grown by the spacing: wires, patches, and a pad
    # on each metal layer of a via
    shapes = []
    grow = spacing
    for layer, width, start, end in paths:
        if isinstance(end, str):
            if not end.startswith("Via") or not end[3:4].isdigit():
                fail(f"via {end} has no layer number in its name")
            cut = int(end[3])
            pad = 250 + grow
            for metal in (f"Metal{cut}", f"Metal{cut + 1}"):
                shapes.append((metal, start[0] - pad, start[1] - pad, start[0] + pad, start[1] + pad))
            continue
        half = width // 2
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        if start[1] == end[1]:
            (low, low_ext), (high, high_ext) = sorted(((start[0], start_extension), (end[0], end_extension)))
            shapes.append((layer, low - low_ext - grow, start[1] - half - grow,
                           high + high_ext + grow, start[1] + half + grow))
        else:
            (low, low_ext), (high, high_ext) = sorted(((start[1], start_extension), (end[1], end_extension)))
            shapes.append((layer, start[0] - half - grow, low - low_ext - grow,
                           start[0] + half + grow, high + high_ext + grow))
    for layer, x1, y1, x2, y2 in rects:
        shapes.append((layer, min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow))
    return shapes


def cell_sizes(lef):
    sizes, macro = {}, None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def instance_boxes(design, names, sizes):
    # Boxes of the named components in the DEF's COMPONENTS section
    start, end = design.section("COMPONENTS")
    boxes, statement = {}, []
    for line in design.lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        name = words[1]
        if name not in names:
            continue
        if "(" not in words:
            fail(f"component {name} is not placed")
        index = words.index("(")
        x, y = int(words[index + 1]), int(words[index + 2])
        if words[2] not in sizes:
            fail(f"component {name}: no size of {words[2]} in the cell LEF")
        width, height = sizes[words[2]]
        boxes[name] = (x, y, x + width, y + height)
    missing = names - set(boxes)
    if missing:
        fail(f"{len(missing)} components of the touched nets not found, {sorted(missing)[0]} first")
    return list(boxes.values())


def clear_of(halo, cutters):
    # Pieces of each halo strip outside the boxes that cutters(strip)
    # gives, cut along the strip's length
    for strip in halo:
        layer, x1, y1, x2, y2 = strip
        along_x = (x2 - x1) >= (y2 - y1)
        low, high = (x1, x2) if along_x else (y1, y2)
        cuts = []
        for bx1, by1, bx2, by2 in cutters(strip):
            if bx1 < x2 and bx2 > x1 and by1 < y2 and by2 > y1:
                cuts.append((bx1, bx2) if along_x else (by1, by2))
        pieces, position = [], low
        for cut_low, cut_high in sorted(cuts):
            if cut_low > position:
                pieces.append((position, cut_low))
            position = max(position, cut_high)
        if position < high:
            pieces.append((position, high))
        for piece_low, piece_high in pieces_of(pieces):
            if along_x:
                yield (layer, piece_low, y1, piece_high, y2)
            else:
                yield (layer, x1, piece_low, x2, piece_high)


def pieces_of(pieces):
    # Pieces too short to matter are left out
    return [(low, high) for low, high in pieces if high - low >= 100]


def blockages_with(lines, boxes):
    # Layer blockages added to the DEF's BLOCKAGES section, or a new one
    entries = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for layer, x1, y1, x2, y2 in boxes]
    if not entries:
        return lines
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == "BLOCKAGES" and words[2] == ";":
            end = lines.index("END BLOCKAGES", index)
            count = int(words[1]) + len(entries)
            return lines[:index] + [f"BLOCKAGES {count} ;"] + lines[index + 1:end] + entries + lines[end:]
    for index, line in enumerate(lines):
        if line.split()[:1] == ["SPECIALNETS"]:
            return lines[:index] + [f"BLOCKAGES {len(entries)} ;"] + entries + ["END BLOCKAGES"] + lines[index:]
    fail("no SPECIALNETS section to put blockages before")


def hold(arguments):
    changes = read_map(arguments.map)
    design = Def(arguments.patched)
    touched = set(touched_nets(changes))
    missing = touched - set(design.nets)
    if missing:
        fail(f"{arguments.patched}: no touched net {sorted(missing)[0]}")
    widths = layer_widths(arguments.tech_lef)
    rules = rule_widths(design)
    pitches = layer_pitches(arguments.tech_lef)
    halo_layers = arguments.clock_halo_layers.split(",") if arguments.clock_halo_layers else []
    for layer in halo_layers:
        if layer not in pitches:
            fail(f"clock halo layer {layer} has no pitch in {arguments.tech_lef}")
    held, strips, shapes = [], [], []
    keep_out = []
    spacing = 210
    if arguments.clock_halo:
        if not arguments.cell_lef:
            fail("a clock halo needs --cell-lef for the sizes of the touched nets' cells")
        instances = set()
        for name in touched:
            instances.update(instance for instance, _ in parse_statement(design.nets[name])[1] if instance != "PIN")
        margin = round(arguments.clock_halo_clear * 1000)
        keep_out = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
                    for x1, y1, x2, y2 in instance_boxes(design, instances, cell_sizes(arguments.cell_lef))]
    for name in design.order:
        if name in touched:
            continue
        _, pins, properties, wiring = parse_statement(design.nets[name])
        rule = rules.get(property_value(properties, "NONDEFAULTRULE"), {})
        paths, rects = special_shapes(name, wiring, widths, rule)
        held.extend(special_statement(name, pins, properties, paths, rects))
        if arguments.clock_halo:
            shapes.extend(held_shapes(paths, rects, widths, spacing))
            if property_value(properties, "USE") == "CLOCK":
                strips.extend(clock_halo(paths, halo_layers, arguments.clock_halo, pitches, spacing))
    boxes = []
    if arguments.clock_halo:
        index = shape_index(shapes)
        clear_layers = set(arguments.clock_halo_clear_layers.split(","))
        boxes = list(clear_of(strips, lambda strip: near_shapes(index, *strip)
                              | (set(keep_out) if strip[0] in clear_layers else set())))
    special_count = int(design.lines[design.special_start].split()[1])
    held_count = len(design.order) - len(touched)
    lines = (design.lines[:design.special_start]
             + [f"SPECIALNETS {special_count + held_count} ;"]
             + design.lines[design.special_start + 1:design.special_end]
             + held
             + design.lines[design.special_end:design.nets_start]
             + [f"NETS {len(touched)} ;"]
             + [line for name in design.order if name in touched for line in design.nets[name]]
             + design.lines[design.nets_end:])
    lines = blockages_with(lines, boxes)
    Path(arguments.out).write_text("\n".join(lines))
    print(f"held {held_count} nets as special nets, {len(touched)} left to route")
    if arguments.clock_halo:
        print(f"clock halo: {len(boxes)} blockages of {arguments.clock_halo} tracks on {','.join(halo_layers)}, "
              f"cut clear of {len(shapes)} held shapes and, on {arguments.clock_halo_clear_layers}, "
              f"of {len(keep_out)} cells of the touched nets")


# ----------------------------------------------------------------------------
# Splice: routed nets of the scratch session into the patched DEF
# ----------------------------------------------------------------------------
def lef_vias(lef):
    vias = set()
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and not line[0].isspace() and words[0].upper() == "VIA":
            vias.add(words[1])
    return vias


def splice(arguments):
    changes = read_map(arguments.map)
    design = Def(arguments.patched)
    routed = Def(arguments.routed)
    known = design.vias() | lef_vias(arguments.tech_lef)
    statements = dict(design.nets)
    for net in touched_nets(changes):
        if net not in routed.nets:
            fail(f"{arguments.routed}: no net {net}")
        _, old_pins, _, _ = parse_statement(design.nets[net])
        _, new_pins, _, wiring = parse_statement(routed.nets[net])
        if sorted(old_pins) != sorted(new_pins):
            fail(f"net {net}: the router's connections differ from the patch")
        if not wiring:
            fail(f"net {net}: not routed")
        for item in wiring:
            for word in item:
                if word.startswith("Via") or word.startswith("via"):
                    if word not in known:
                        fail(f"net {net}: via {word} is not in the patched DEF or the tech LEF")
        statements[net] = routed.nets[net]
        print(f"spliced net {net}: {sum(len(item) for item in wiring)} wiring words")
    Path(arguments.out).write_text("\n".join(replace_nets(design, design.order, statements)))


def main():
    parser = argparse.ArgumentParser(description="DEF edits of a metal-only ECO")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("patch")
    step.add_argument("--base", required=True)
    step.add_argument("--map", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--nets-out")
    step = steps.add_parser("hold")
    step.add_argument("--patched", required=True)
    step.add_argument("--map", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--clock-halo", type=int, default=0,
                      help="tracks kept free on each side of a clock wire, 0 for none")
    step.add_argument("--clock-halo-layers", default="",
                      help="routing layers of the halo, with commas between them")
    step.add_argument("--clock-halo-clear", type=float, default=1.0,
                      help="um around each cell of a touched net that the halo leaves free")
    step.add_argument("--clock-halo-clear-layers", default="Metal2",
                      help="layers on which the halo leaves those cells free, with commas between them")
    step.add_argument("--cell-lef", help="cell LEF with the sizes of the cells")
    step = steps.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--map", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"patch": patch, "hold": hold, "splice": splice}[arguments.step](arguments)


if __name__ == "__main__":
    main()
