#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of a stage's inputs
# ============================================================================
"""Writes the SHA-256 of the given files to STAMP, but only when it differs
from what STAMP holds, so that make redoes a stage when the content of its
inputs changes and not when only their dates do."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
