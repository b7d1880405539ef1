#!/usr/bin/env python3
# ============================================================================
# move_macro.py
# Placed DEF copy with one macro moved
# ============================================================================

import argparse
import re
import sys

PLACEMENT = r"(\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)"


def main():
    parser = argparse.ArgumentParser(description="Placed DEF copy with one component moved")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--component", default="u_gs_a1.u_macro")
    parser.add_argument("--dx", type=float, default=0.0, help="offset in um")
    parser.add_argument("--dy", type=float, default=0.0, help="offset in um")
    parser.add_argument("--orient", help="new orientation, such as N, FS, E or W")
    args = parser.parse_args()

    text = open(args.source).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        sys.exit("move_macro: no UNITS line")
    units = int(units.group(1))

    statement = re.compile(r"^(\s*-\s+" + re.escape(args.component) + r"\s+\S+\s+)" + PLACEMENT, re.M)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"move_macro: {len(matches)} placed components named {args.component}")
    match = matches[0]

    x = int(match.group(3)) + round(args.dx * units)
    y = int(match.group(5)) + round(args.dy * units)
    orient = args.orient or match.group(7)
    # Only the component line changes. Its keep-out blockages stay behind, so
    # the floorplan check sees the macro off its own keep-out.
    placed = match.group(1) + match.group(2) + str(x) + match.group(4) + str(y) + match.group(6) + orient
    text = text[:match.start()] + placed + text[match.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"move_macro: {args.component} from ({int(match.group(3)) / units:g}, {int(match.group(5)) / units:g}) "
          f"{match.group(7)} to ({x / units:g}, {y / units:g}) {orient}")


if __name__ == "__main__":
    main()
