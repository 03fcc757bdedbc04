#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        if not os.path.exists(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    value = digest(inputs) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
