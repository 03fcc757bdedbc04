#!/usr/bin/env python3
"""Hand-off abstract: the top's M7 band left free, and the block's own straps and supply pins."""
import argparse
import math
import re
import sys


def fail(message):
    print(f"abstract_check: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            settings[words[0]] = words[1:]
    return settings


def read_lef(path):
    """Pin and obstruction rectangles of the one macro, by layer."""
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro")
    body = macro.group(2)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", rectangles(pin_body))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return macro.group(1), pins, rectangles(obstruction.group(1)) if obstruction else []


def rectangles(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def read_def(path):
    text = read_text(path)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        layer = re.search(r"-\s+LAYER\s+(\S+)", item)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if layer:
                blockages.append((layer.group(1), *(int(value) / scale for value in rect)))
    stripes = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        net = re.search(r"-\s+(\S+)", item)
        if not net:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\(\s*(\S+)\s+(\S+)\s*\)", item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                shape = (xs[0] - half, ys[0], xs[0] + half, ys[1])
            else:
                shape = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes.setdefault(net.group(1), []).append((layer, *(value / scale for value in shape)))
    return die, rows, blockages, stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--config", required=True, help="floorplan settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()
    layer = args.layer

    die, rows, blockages, stripes = read_def(args.def_path)
    name, pins, obstructions = read_lef(args.lef)
    settings = read_settings(args.config)
    tech = read_text(args.tech_lef)
    rule = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", tech, re.M | re.S)
    if not rule:
        fail(f"{args.tech_lef} has no layer {layer}")
    pitch = float(re.search(r"PITCH ([\d.]+)", rule.group(1)).group(1))

    # band in the DEF and in the floorplan settings
    band = [blockage[1:] for blockage in blockages if blockage[0] == layer]
    if len(band) != 1:
        fail(f"{args.def_path} has {len(band)} {layer} obstructions, one band expected")
    band_lx, band_ly, band_ux, band_uy = band[0]
    for key in ("m7_reserved_start", "m7_reserved_share"):
        if key not in settings:
            fail(f"{args.config} has no {key}")
    if not rows:
        fail(f"{args.def_path} has no rows to give the core")
    core_lx = min(row[0] for row in rows)
    core_ux = max(row[2] for row in rows)
    start = float(settings["m7_reserved_start"][0])
    share = float(settings["m7_reserved_share"][0])
    tracks = math.ceil(die[2] / pitch * share)
    planned_lx = round((core_lx + (core_ux - core_lx) * start) / pitch) * pitch
    planned_ux = planned_lx + tracks * pitch
    print(f"abstract_check: {layer} band in the DEF x {band_lx:.3f} to {band_ux:.3f}, y {band_ly:.3f} to {band_uy:.3f} um; "
          f"from the settings x {planned_lx:.3f} to {planned_ux:.3f} um ({tracks} tracks of {pitch} um, "
          f"start {start} of the core, share {share})")
    if abs(band_lx - planned_lx) > 1e-3 or abs(band_ux - planned_ux) > 1e-3:
        fail("the DEF's band and the settings' band differ")
    if band_ly > die[1] + 1e-3 or band_uy < die[3] - 1e-3:
        fail("the band does not run the full height of the die")

    # nothing of the block in the band
    def in_band(shape):
        return shape[0] == layer and shape[1] < band_ux - 1e-6 and shape[3] > band_lx + 1e-6

    pin_shapes = [(pin, shape) for pin, (_, shapes) in pins.items() for shape in shapes]
    blocked_pins = sorted({pin for pin, shape in pin_shapes if in_band(shape)})
    blocked_obstructions = [shape for shape in obstructions if in_band(shape)]
    layer_obstructions = [shape for shape in obstructions if shape[0] == layer]
    print(f"abstract_check: {args.lef}, macro {name}: {len(layer_obstructions)} {layer} obstructions, "
          f"{len(blocked_obstructions)} of them in the band; {len(blocked_pins)} pins with a {layer} shape in the band")
    if blocked_obstructions or blocked_pins:
        fail(f"the abstract puts metal in the band: obstructions {blocked_obstructions[:3]}, pins {blocked_pins[:5]}")
    if not any(shape[1] < band_lx or shape[3] > band_ux for shape in layer_obstructions):
        fail(f"the abstract shows none of the block's own {layer} wiring outside the band")

    # supply pins on the grid's top layer
    supply = {pin: shapes for pin, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    if not supply:
        fail("the abstract has no supply pins")
    grid_layers = {shape[0] for shapes in stripes.values() for shape in shapes}
    top_layer = max(grid_layers, key=lambda name: int(name[1:])) if grid_layers else None
    for net in sorted(supply):
        straps = sorted((shape[1], shape[3]) for shape in stripes.get(net, []) if shape[0] == top_layer)
        pin_rects = sorted((shape[1], shape[3]) for shape in supply[net] if shape[0] == top_layer)
        other = sorted({shape[0] for shape in supply[net]} - {top_layer})
        west = sum(1 for x1, x2 in pin_rects if x2 <= band_lx)
        east = sum(1 for x1, x2 in pin_rects if x1 >= band_ux)
        print(f"abstract_check: {net}: {len(straps)} {top_layer} straps in the DEF, {len(pin_rects)} {top_layer} pin shapes "
              f"in the abstract ({west} west and {east} east of the band), other layers {other or 'none'}")
        matched = all(any(abs(a - c) < 1e-3 and abs(b - d) < 1e-3 for c, d in pin_rects) for a, b in straps)
        if not straps or len(pin_rects) != len(straps) or not matched:
            fail(f"the {net} pin shapes on {top_layer} do not match the DEF's straps")
    print("abstract_check: PASS")


if __name__ == "__main__":
    main()
