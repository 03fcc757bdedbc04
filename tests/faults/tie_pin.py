#!/usr/bin/env python3
"""Deliberate test bug: ties one pin of one instance of a netlist to a constant."""
import argparse
import os
import re
import sys
from pathlib import Path


def chain_flop(report, chain, position):
    """Name of a flop in the chain report, by chain and position from 1."""
    current = None
    flops = []
    for line in Path(report).read_text().splitlines():
        header = re.match(r"chain\s+(\d+)\s", line)
        if header:
            current = int(header.group(1))
        elif line.strip() and current == chain:
            flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
    if not 0 < position <= len(flops):
        sys.exit(f"tie_pin: chain {chain} has {len(flops)} flops, no position {position}")
    return flops[position - 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="for example 1'b0")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance")
    target.add_argument("--chain", nargs=3, metavar=("REPORT", "CHAIN", "POSITION"),
                        help="flop at a position of a chain in the chain report")
    args = parser.parse_args()

    name = args.instance or chain_flop(args.chain[0], int(args.chain[1]), int(args.chain[2]))
    text = Path(args.netlist).read_text()

    # The netlist escapes names with dots or brackets and ends them with a space.
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    instance = re.search(rf"^\s*\w+\s+{escaped}\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        sys.exit(f"tie_pin: no instance {name} in {args.netlist}")
    body = instance.group(1)
    tied, count = re.subn(rf"\.{re.escape(args.pin)}\s*\([^()]*\)", f".{args.pin}({args.value})", body)
    if count != 1:
        sys.exit(f"tie_pin: {name} has no pin {args.pin}")
    text = text[:instance.start(1)] + tied + text[instance.end(1):]

    # A new file, not a rewrite in place, because the build copy may share its files.
    partial = args.out + ".partial"
    Path(partial).write_text(text)
    os.replace(partial, args.out)
    print(f"tie_pin: {name} pin {args.pin} tied to {args.value}")


if __name__ == "__main__":
    main()
