#!/usr/bin/env python3
"""Pins of the block along each edge of its DEF, in order, with positions and layers.

Bus bits that stand next to each other in bit order are printed as one range,
and so are two buses whose bits alternate (scan_in[0], scan_out[0],
scan_in[1] and so on). Supply pins and layer blockages follow the edges.
"""
import argparse
import re
import sys

# corner of a shape under each DEF orientation, from its own x and y
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
# each edge, the coordinate that runs along it, and the way it is read
EDGES = (("west", 1, "south to north"), ("east", 1, "south to north"),
         ("north", 0, "west to east"), ("south", 0, "west to east"))
BIT = re.compile(r"(.+)\[(\d+)\]$")


def fail(message):
    print(f"pin_order: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = []
    for item in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", item)[1:] or [item]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [(origin_x + x) / scale for x, _ in corners]
                ys = [(origin_y + y) / scale for _, y in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if shapes:
            pins.append({"name": name.group(1), "use": use.group(1) if use else "SIGNAL",
                         "direction": direction.group(1) if direction else "", "shapes": shapes})
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        layer = re.search(r"-\s+LAYER\s+(\S+)", item)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if layer:
                blockages.append((layer.group(1), *(int(value) / scale for value in rect)))
    return die, rows, pins, blockages


def edge_of(shape, die):
    _, lx, ly, ux, uy = shape
    gaps = {"west": lx - die[0], "east": die[2] - ux, "south": ly - die[1], "north": die[3] - uy}
    return min(gaps, key=gaps.get)


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_length(names, start, period):
    """Pins from start on in which each pin is the next bit of the bus `period` pins back."""
    bits = [split_bit(name) for name in names[start:]]
    if period > 1 and len({base for base, _ in bits[:period]}) < period:
        return 0
    length = 0
    step = None
    for index, (base, bit) in enumerate(bits):
        if bit is None:
            break
        if index >= period:
            before_base, before_bit = bits[index - period]
            if base != before_base or abs(bit - before_bit) != 1:
                break
            if step is None:
                step = bit - before_bit
            elif bit - before_bit != step:
                break
        length = index + 1
    return length - length % period


def group(row):
    """Pins of one edge, in order, as runs of single pins, ranges and interleaved ranges."""
    names = [pin["name"] for pin in row]
    groups = []
    index = 0
    while index < len(row):
        best, period = 1, 1
        for trial in (1, 2):
            length = run_length(names, index, trial)
            if length >= 2 * trial and length > best:
                best, period = length, trial
        part = row[index:index + best]
        if best == 1:
            label = names[index]
        else:
            ranges = []
            for offset in range(period):
                base, first = split_bit(names[index + offset])
                ranges.append(f"{base}[{first}:{split_bit(names[index + best - period + offset])[1]}]")
            label = " and ".join(ranges) + (" interleaved" if period > 1 else "")
        layers = []
        for pin in part:
            if pin["layer"] not in layers:
                layers.append(pin["layer"])
        groups.append((label, len(part), part[0]["along"], part[-1]["along"], "/".join(layers)))
        index += best
    return groups


def write_edge(path, def_path, design, edge, row, die):
    """One line a pin of one edge, in the order along it, for the neighbour that faces it."""
    axis = dict((name, axis) for name, axis, _ in EDGES)[edge]
    reading = dict((name, reading) for name, _, reading in EDGES)[edge]
    side = {"west": f"x = {die[0]:.3f}", "east": f"x = {die[2]:.3f}",
            "south": f"y = {die[1]:.3f}", "north": f"y = {die[3]:.3f}"}[edge]
    lines = [f"# {design}, {edge} edge ({side} um), {len(row)} pins from {reading}, block in R0",
             f"# from {def_path}",
             f"# {'order':>5s}  {'pin':28s} {'direction':9s} {'x (um)':>9s} {'y (um)':>9s}  layer"]
    for number, pin in enumerate(row, 1):
        _, lx, ly, ux, uy = pin["shapes"][0]
        lines.append(f"  {number:5d}  {pin['name']:28s} {pin['direction'].lower():9s} "
                     f"{(lx + ux) / 2:9.3f} {(ly + uy) / 2:9.3f}  {pin['layer']}")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")
    print(f"pin_order: {edge} edge, {len(row)} pins ({row[0]['name']} to {row[-1]['name']}, "
          f"{'y' if axis else 'x'} {row[0]['along']:.3f} to {row[-1]['along']:.3f} um) in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the block")
    parser.add_argument("--bits", action="store_true", help="one line a pin, with no ranges")
    parser.add_argument("--edge", choices=[edge for edge, _, _ in EDGES],
                        help="write this edge alone, one line a pin, to --out")
    parser.add_argument("--out", help="file for --edge")
    args = parser.parse_args()
    if bool(args.edge) != bool(args.out):
        parser.error("--edge and --out go together")

    die, rows, pins, blockages = read_def(args.def_path)
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signal:
        fail(f"{args.def_path} has no signal pins")

    print(f"pin_order: {args.def_path}")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    if rows:
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[1] for r in rows) + 0.27)
        print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    by_edge = {edge: [] for edge, _, _ in EDGES}
    for pin in signal:
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        axis = dict((name, axis) for name, axis, _ in EDGES)[edge]
        pin["layer"] = shape[0]
        pin["along"] = (shape[1 + axis] + shape[3 + axis]) / 2
        by_edge[edge].append(pin)

    if args.edge:
        row = sorted(by_edge[args.edge], key=lambda pin: pin["along"])
        if not row:
            fail(f"{args.def_path} has no pins on its {args.edge} edge")
        positions = [pin["along"] for pin in row]
        if len(set(positions)) != len(positions):
            fail(f"two pins share a position on the {args.edge} edge")
        with open(args.def_path) as handle:
            design = re.search(r"^DESIGN (\S+)", handle.read(1 << 16), re.M)
        write_edge(args.out, args.def_path, design.group(1) if design else "block", args.edge, row, die)
        return
    for edge, axis, reading in EDGES:
        row = sorted(by_edge[edge], key=lambda pin: pin["along"])
        coordinate = "y" if axis else "x"
        print(f"\nedge {edge}: {len(row)} pins, {reading}, positions are {coordinate} in um")
        if args.bits:
            for number, pin in enumerate(row, 1):
                print(f"  {number:4d}  {pin['name']:28s} {pin['along']:9.3f}  {pin['layer']}")
            continue
        print(f"  {'pins':44s} {'count':>5s} {'from':>9s} {'to':>9s}  layers")
        for label, count, first, last, layers in group(row):
            print(f"  {label:44s} {count:5d} {first:9.3f} {last:9.3f}  {layers}")
    print()
    for pin in supply:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        low = min(shape[2] for shape in pin["shapes"])
        high = max(shape[4] for shape in pin["shapes"])
        print(f"supply {pin['name']} ({pin['use'].lower()}): {len(centres)} shapes on {'/'.join(layers)}, "
              f"y {low:.3f} to {high:.3f}, x at {' '.join(f'{x:.3f}' for x in centres)}")
    for layer, lx, ly, ux, uy in blockages:
        print(f"blockage {layer}: x {lx:.3f} to {ux:.3f}, y {ly:.3f} to {uy:.3f} um")


if __name__ == "__main__":
    main()
