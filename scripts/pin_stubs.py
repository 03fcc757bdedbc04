#!/usr/bin/env python3
"""Put release 1.0's pin stubs back into a routed DEF of the ECO."""

# The ECO's detailed router draws every port's stub to the outer edge of its
# pin, where release 1.0 ends it at the pin's centre. The abstract writes the
# pins' own wires as obstructions, so the longer stubs leave a top's router
# no room beside the pin. A stub is taken back only where the start DEF has
# the same wire from the same point and only its end moved.

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)((?:\s+\S+)?)\s*\)")


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    chunks = re.split(r"\n(?=\s*- )", text[start:end])
    return start, end, chunks


def wire_points(line):
    """Layer and the two points of a routing line without a via."""
    match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)$", line)
    if not match or "VIA" in match.group(2):
        return None
    points = POINT.findall(match.group(2))
    if len(points) != 2:
        return None
    first = points[0][:2]
    second = tuple(value if value != "*" else first[axis] for axis, value in enumerate(points[1][:2]))
    return match.group(1), first, second


def along(one, other):
    """Two points that differ in one coordinate only."""
    return (one[0] == other[0]) != (one[1] == other[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--def", dest="eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    eco_text = open(args.eco).read()
    _, _, start_chunks = net_entries(start_text)
    begin, end, eco_chunks = net_entries(eco_text)
    start_nets = {chunk.split()[1]: chunk for chunk in start_chunks[1:]}

    restored = 0
    nets = 0
    for index, chunk in enumerate(eco_chunks[1:], start=1):
        name = chunk.split()[1]
        if "( PIN " not in chunk or name not in start_nets:
            continue
        old_wires = []
        for line in start_nets[name].split("\n"):
            wire = wire_points(line)
            if wire:
                old_wires.append((wire, line))
        lines = chunk.split("\n")
        changed = False
        for number, line in enumerate(lines):
            wire = wire_points(line)
            if not wire:
                continue
            layer, first, second = wire
            for (old_layer, old_first, old_second), old_line in old_wires:
                if old_layer != layer or (old_first, old_second) == (first, second):
                    continue
                # one end kept, the other moved along the wire
                if (old_first == first and along(old_second, second)) or \
                   (old_second == second and along(old_first, first)):
                    tail = line.rstrip().endswith(";")
                    lines[number] = old_line.rstrip().rstrip(";").rstrip() + (" ;" if tail else "")
                    changed = True
                    restored += 1
                    break
        if changed:
            nets += 1
            eco_chunks[index] = "\n".join(lines)

    if nets == 0:
        sys.exit("pin_stubs: no stub differs from the start DEF, so nothing was read right")
    with open(args.out, "w") as handle:
        handle.write(eco_text[:begin] + "\n".join(eco_chunks) + eco_text[end:])
    print(f"pin_stubs: {restored} stubs of {nets} port nets set back to the start DEF's ends")


if __name__ == "__main__":
    main()
