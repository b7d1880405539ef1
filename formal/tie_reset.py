#!/usr/bin/env python3
# ============================================================================
# tie_reset.py
# Netlist copy with one register's reset held inactive
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="flat netlist of the block")
    parser.add_argument("target")
    parser.add_argument("--register", required=True, help="register name as synthesis wrote it")
    args = parser.parse_args()

    text = open(args.source).read()

    # The flop's instance name is the register name with a cell suffix
    start = re.compile(r"^\s*\w+\s+\\" + re.escape(args.register) + r"\$\S*\s*\(", re.M)
    matches = list(start.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{args.register}: {len(matches)} instances, not one")

    end = text.index(");", matches[0].end())
    body = text[matches[0].end():end]
    reset = re.compile(r"\.RESET_B\(\s*[^)]*?\s*\)")
    if len(reset.findall(body)) != 1:
        sys.exit(f"{args.register}: no RESET_B pin")

    # RESET_B is active low
    body = reset.sub(".RESET_B(1'b1)", body)
    text = text[:matches[0].end()] + body + text[end:]

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"tie_reset: {args.register} keeps its value through reset")


if __name__ == "__main__":
    main()
