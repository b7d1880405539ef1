# ============================================================================
# place_image.py
# Layout picture of a placed DEF, coloured by unit
# ============================================================================
# klayout -zz -r flow/place_image.py -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG
# An optional -rd map_file=MAP draws a metal-only change's spares and nets.

import re

import pya

# ----------------------------------------------------------------------------
# Cell sizes from the LEF views
# ----------------------------------------------------------------------------
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Units and their colours
# ----------------------------------------------------------------------------
units = [
    ("u_solver.u_cmac", 0xd62728),
    ("u_solver", 0xff9896),
    ("u_eq", 0x9467bd),
    ("u_window_a", 0x1f77b4),
    ("u_tracker_a", 0x17becf),
    ("u_window_b", 0x2ca02c),
    ("u_tracker_b", 0x98df8a),
    ("u_lnk_", 0xff7f0e),
    ("u_ingest", 0x8c564b),
    ("u_cfg", 0xe377c2),
    ("u_out", 0xbcbd22),
    ("", 0xa0a0a0),
]
macro_colour = 0x404040
spare_colour = 0x000000
change_colour = 0x00c8ff

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("icic")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
spare_layer = layout.layer(102, 0)
die_layer = layout.layer(101, 0)
change_layer = layout.layer(103, 0)

# Spares and nets of a metal-only change
changed_cells = set()
changed_nets = set()
map_path = globals().get("map_file", "")
if map_path:
    with open(map_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4:
                changed_cells.add(words[0].replace("\\", ""))
                changed_nets.update(net for net in words[2:] if net != "-" and "_tie_" not in net)

# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as handle:
    text = handle.read()

die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
x0, y0, x1, y1 = (int(die.group(n)) for n in range(1, 5))
outline = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
top.shapes(die_layer).insert(pya.Path(outline, 4000))

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for line in section.split(";"):
    found = component.search(line.replace("\n", " "))
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000))
    if master.startswith("RM_"):
        top.shapes(macro_layer).insert(box)
        continue
    plain = name.replace("\\", "")
    if plain in changed_cells and plain.startswith("spare_"):
        top.shapes(change_layer).insert(box.enlarged(3000, 6000))
        continue
    if plain.startswith("spare_"):
        # Spare cells are drawn 6 um taller so that each group shows at the
        # picture's scale
        top.shapes(spare_layer).insert(box.enlarged(0, 3000))
        continue
    for index, (prefix, _) in enumerate(units):
        if plain.startswith(prefix):
            top.shapes(layers[index]).insert(box)
            break

# Wires of the change's nets, drawn 1.5 um wide
if changed_nets:
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in changed_nets:
            continue
        for segment in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
            xa, ya, xb, yb = segment.groups()
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            points = [pya.Point(int(xa), int(ya)), pya.Point(int(xb), int(yb))]
            top.shapes(change_layer).insert(pya.Path(points, 1500))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)


def add_layer(layer_index, colour, dither, frame):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add_layer(die_layer, 0x000000, 0, 0x000000)
add_layer(macro_layer, macro_colour, 5, 0x000000)
for layer_index, (_, colour) in zip(layers, units):
    add_layer(layer_index, colour, 0, colour)
add_layer(spare_layer, spare_colour, 0, spare_colour)
add_layer(change_layer, change_colour, 0, change_colour)

view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 900)
