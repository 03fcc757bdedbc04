#!/usr/bin/env python3
"""Picture of the ECO's cells on the routed block: macros, old cells, new cells."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "cell": (205, 205, 205),
    "macro": (120, 140, 170),
    "added": (200, 30, 30),
    "removed": (30, 110, 200),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, _ = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--cells", required=True, help="the ECO stage's cell report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = def_components(args.def_file)
    _, start_cells = def_components(args.start)
    added = {line.split()[1] for line in open(args.cells) if line.startswith("added ")}
    if not added:
        raise SystemExit("eco_picture: the cell report lists no added cell")
    names = {name for name, *_ in cells}
    removed = [cell for cell in start_cells if cell[0] not in names and not cell[1].startswith("FILLER")]

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def paint(x, y, w, h, colour):
        x0 = max(0, int((x - die[0]) * args.scale))
        x1 = min(width, max(x0 + 1, int((x + w - die[0]) * args.scale)))
        y0 = max(0, int((die[3] - y - h) * args.scale))
        y1 = min(height, max(y0 + 1, int((die[3] - y) * args.scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:(row * width + x1) * 3] = bytes(colour) * (x1 - x0)

    drawn = 0
    for layer in ("macro", "cell", "removed", "added"):
        for name, master, x, y in (removed if layer == "removed" else cells):
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            is_macro = master.startswith("fakeregfile")
            kind = "macro" if is_macro else "added" if name in added else "cell"
            if layer == "removed":
                kind = "removed"
            elif kind != layer:
                continue
            w, h = sizes.get(master, (0.5, 0.27))
            if kind in ("added", "removed"):
                # new and removed cells are drawn a little larger, so they show at this scale
                paint(x - 0.3, y - 0.3, w + 0.6, h + 0.6, COLOURS[kind])
            else:
                paint(x, y, w, h, COLOURS[kind])
            drawn += 1
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {args.out}, {width} x {height} px, {len(added)} added and {len(removed)} removed cells")


if __name__ == "__main__":
    main()
