#!/usr/bin/env python3
# ============================================================================
# def_vias.py
# Rewrites generated DEF vias as plain rectangles
# ============================================================================
"""The router writes the grid's vias as instances of generated via rules
(VIARULE via1Array and so on). The kit's technology LEF spells those rules
"ViaRULE", which OpenROAD's LEF reader does not take, so a DEF that names them
cannot be read back by OpenROAD or by the sign-off command. This script
writes every such via as the rectangles that the rule makes, which is the
same geometry."""

import argparse
import re
import sys

FIELDS = re.compile(r"\+\s*(VIARULE|CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET|PATTERN)\s+([^+;]*)")


def expand(name, text):
    fields = {key: value.split() for key, value in FIELDS.findall(text)}
    for key in ("ORIGIN", "OFFSET", "PATTERN"):
        if key in fields:
            raise ValueError(f"via {name}: {key} is not handled")
    cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    enc = [int(v) for v in fields["ENCLOSURE"]]
    rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))

    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    x0 = -(width // 2)
    y0 = -(height // 2)
    rects = []
    rects.append((bottom, x0 - enc[0], y0 - enc[1], x0 + width + enc[0], y0 + height + enc[1]))
    rects.append((top, x0 - enc[2], y0 - enc[3], x0 + width + enc[2], y0 + height + enc[3]))
    for row in range(rows):
        for col in range(cols):
            cx = x0 + col * (cut_w + space_x)
            cy = y0 + row * (cut_h + space_y)
            rects.append((cut, cx, cy, cx + cut_w, cy + cut_h))
    body = "".join(f"\n      + RECT {layer} ( {a} {b} ) ( {c} {d} )" for layer, a, b, c, d in rects)
    return f"    - {name}{body} ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    converted = 0
    with open(args.source) as src, open(args.target, "w") as dst:
        in_vias = False
        pending = ""
        for line in src:
            if line.startswith("VIAS "):
                in_vias = True
                dst.write(line)
                continue
            if in_vias and line.startswith("END VIAS"):
                in_vias = False
                dst.write(line)
                continue
            if not in_vias:
                dst.write(line)
                continue
            pending += line
            if ";" not in line:
                continue
            entry = pending.strip()
            pending = ""
            match = re.match(r"-\s+(\S+)\s+(.*);$", entry, re.S)
            if not match:
                sys.exit(f"def_vias: unparsed via entry: {entry[:80]}")
            name, rest = match.groups()
            if "VIARULE" in rest:
                dst.write(expand(name, rest))
                converted += 1
            else:
                dst.write("    " + entry + "\n")
        if in_vias or pending:
            sys.exit("def_vias: VIAS section not closed")
    print(f"def_vias: {converted} generated vias written as rectangles")


if __name__ == "__main__":
    main()
