#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py
# Netlist copy without the named output ports
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with output ports made wires")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.source).read()
    head_end = text.index(");")
    head = text[:head_end]
    for port in args.ports:
        pattern = re.compile(r",?\s*\b" + re.escape(port) + r"\b(?=\s*[,)]|\s*$)")
        head, count = pattern.subn("", head, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: port {port} not in the module header")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")
    head = head.replace("(,", "(")
    text = head + text[head_end:]
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
