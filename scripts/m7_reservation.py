#!/usr/bin/env python3
"""Share of the M7 tracks over the block that the block leaves free for the top."""
import argparse
import bisect
import re
import sys

LAYER = "M7"
SHARE = 1 / 3
NUMBER = re.compile(r"-?\d+")
PLACEMENT_WORDS = ("PLACED", "FIXED", "COVER")
WIRING_WORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")

# x of a shape's point under each DEF orientation, from its own x and y
ORIENTED_X = {
    "N": lambda x, y: x, "S": lambda x, y: -x, "W": lambda x, y: -y, "E": lambda x, y: y,
    "FN": lambda x, y: -x, "FS": lambda x, y: x, "FW": lambda x, y: y, "FE": lambda x, y: -y,
}


def fail(message):
    print(f"m7_reservation: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def layer_rules(text, layer):
    """Direction, least width, spacing by width, and the x extents of the LEF's vias on the layer."""
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        fail(f"the technology LEF has no layer {layer}")
    body = match.group(1)
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:WIDTH [\d.\s]+)+);", body, re.S)
    if table:
        spacing = sorted((float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1)))
    else:
        spacing = [(0.0, float(re.search(r"^\s*SPACING ([\d.]+)", body, re.M).group(1)))]
    vias = {}
    for name, via_body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        for part in re.split(r"\bLAYER\s+", via_body)[1:]:
            if part.split()[0].rstrip(";") == layer:
                for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+", part):
                    vias.setdefault(name, []).append(tuple(sorted(float(value) for value in rect)))
    return direction, width, spacing, vias


def spacing_for(rows, width):
    value = rows[0][1]
    for row_width, row_spacing in rows:
        if width >= row_width:
            value = row_spacing
    return value


def statements(text, section):
    """The statements of a DEF section, each as a list of tokens."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}\b", text, re.M | re.S)
    if not match:
        return []
    return [chunk.split() for chunk in match.group(1).split(";") if chunk.strip()]


def def_vias(text, layer, scale, known):
    """x extents on the layer of the vias that the DEF defines, fixed or made by a rule."""
    vias = dict(known)
    for tokens in statements(text, "VIAS"):
        name = tokens[1]
        extents = []
        fields = {}
        for index, token in enumerate(tokens):
            if token == "+" and index + 1 < len(tokens):
                fields[tokens[index + 1]] = tokens[index + 2:index + 8]
            if token == "RECT" and tokens[index + 1] == layer:
                numbers = [int(value) for value in tokens[index + 2:index + 10] if NUMBER.fullmatch(value)]
                extents.append((min(numbers[0], numbers[2]) / scale, max(numbers[0], numbers[2]) / scale))
        if not extents and "LAYERS" in fields and "CUTSIZE" in fields:
            bottom, _, top = fields["LAYERS"][:3]
            if layer in (bottom, top):
                cut = int(fields["CUTSIZE"][0])
                gap = int(fields.get("CUTSPACING", ["0"])[0])
                columns = int(fields.get("ROWCOL", ["1", "1"])[1])
                enclosure = [int(value) for value in fields.get("ENCLOSURE", ["0"] * 4)[:4]]
                half = (columns * cut + (columns - 1) * gap) / 2 + (enclosure[2] if layer == top else enclosure[0])
                extents.append((-half / scale, half / scale))
        if extents:
            vias[name] = extents
    return vias


def wiring_extents(tokens, layer, scale, default_width, vias, special):
    """x extents and widths of a net's wiring on the layer."""
    shapes = []
    start = next((index for index, token in enumerate(tokens) if token in WIRING_WORDS[:3]), None)
    if start is None:
        return shapes
    current = None
    width = default_width
    last_x = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING_WORDS:
            current = tokens[index + 1]
            index += 2
            width = default_width
            last_x = None
            if special and index < len(tokens) and NUMBER.fullmatch(tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            continue
        if token == "(":
            closing = tokens.index(")", index)
            x_token = tokens[index + 1]
            x = last_x if x_token == "*" else int(x_token) / scale
            if current == layer:
                if last_x is None or x == last_x:
                    shapes.append((x - width / 2, x + width / 2, width))
                else:
                    shapes.append((min(x, last_x) - width / 2, max(x, last_x) + width / 2, width))
            last_x = x
            index = closing + 1
            continue
        if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
            if current == layer and last_x is not None:
                low, high = sorted((int(tokens[index + 2]), int(tokens[index + 4])))
                shapes.append((last_x + low / scale, last_x + high / scale, (high - low) / scale))
            index += 7
            continue
        if token in ("RECT", "POLYGON") and index + 1 < len(tokens) and tokens[index + 1] == layer:
            position = index + 2
            xs = []
            while position < len(tokens) and tokens[position] in ("(", ")", "*") or (
                    position < len(tokens) and NUMBER.fullmatch(tokens[position])):
                if tokens[position] == "(" and NUMBER.fullmatch(tokens[position + 1]):
                    xs.append(int(tokens[position + 1]) / scale)
                position += 1
            if xs:
                shapes.append((min(xs), max(xs), max(xs) - min(xs)))
            index = position
            continue
        if last_x is not None and token in vias:
            for low, high in vias[token]:
                shapes.append((last_x + low, last_x + high, high - low))
        index += 1
    return shapes


def pin_extents(tokens, layer, scale):
    joined = " ".join(tokens)
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
    if not placed:
        return []
    origin = int(placed.group(1))
    to_x = ORIENTED_X[placed.group(3)]
    shapes = []
    pattern = rf"\+ LAYER {layer}(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, joined):
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        xs = [origin + to_x(x, y) for x, y in ((x1, y1), (x2, y2))]
        shapes.append((min(xs) / scale, max(xs) / scale, (max(xs) - min(xs)) / scale))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    direction, min_width, spacing_rows, lef_vias = layer_rules(read_text(args.lef), LAYER)
    if direction != "VERTICAL":
        fail(f"{LAYER} runs {direction.lower()}, and only vertical channels are counted")
    text = read_text(args.def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        fail(f"{args.def_path} has no units or die area")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_xs = [x for x, _ in corners]
    die_ys = [y for _, y in corners]

    # tracks
    tracks = set()
    for start, count, step in re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text, re.M):
        tracks.update((int(start) + index * int(step)) / scale for index in range(int(count)))
    tracks = sorted(x for x in tracks if min(die_xs) <= x <= max(die_xs))
    if not tracks:
        fail(f"{args.def_path} has no {LAYER} tracks")

    # wider rules of nets
    rule_widths = {}
    for tokens in statements(text, "NONDEFAULTRULES"):
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 1] == LAYER and tokens[index + 2] == "WIDTH":
                rule_widths[tokens[1]] = int(tokens[index + 3]) / scale

    # metal on the layer
    vias = def_vias(text, LAYER, scale, lef_vias)
    shapes = []
    for tokens in statements(text, "SPECIALNETS"):
        shapes += wiring_extents(tokens, LAYER, scale, min_width, vias, special=True)
    for tokens in statements(text, "NETS"):
        width = min_width
        if "NONDEFAULTRULE" in tokens:
            width = rule_widths.get(tokens[tokens.index("NONDEFAULTRULE") + 1], min_width)
        shapes += wiring_extents(tokens, LAYER, scale, width, vias, special=False)
    for tokens in statements(text, "PINS"):
        shapes += pin_extents(tokens, LAYER, scale)

    # A track is free where a wire of least width on it keeps its spacing to every shape.
    blocked = set()
    for low, high, width in shapes:
        reach = spacing_for(spacing_rows, max(width, min_width)) + min_width / 2
        first = bisect.bisect_right(tracks, low - reach)
        last = bisect.bisect_left(tracks, high + reach)
        blocked.update(range(first, last))
    free = len(tracks) - len(blocked)
    share = free / len(tracks)

    # reserved channels: M7 blockages, full height, one third of the tracks, no block metal
    reserved = []
    for tokens in statements(text, "BLOCKAGES"):
        joined = " ".join(tokens)
        if re.search(rf"\bLAYER {LAYER}\b", joined):
            for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
                x1, y1, x2, y2 = (int(value) / scale for value in match.groups())
                reserved.append((min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)))
    channel = [index for index, x in enumerate(tracks) if any(low <= x <= high for low, high, _, _ in reserved)]
    channel_used = [index for index in channel if index in blocked]

    print(f"m7_reservation: {len(shapes)} {LAYER} shapes, {free} of {len(tracks)} tracks free over the die, "
          f"{100 * share:.2f} % (at least {100 * SHARE:.2f} %)")
    print(f"m7_reservation: {len(channel) - len(channel_used)} of {len(channel)} tracks free inside the "
          f"reserved channels, which hold {100 * len(channel) / len(tracks):.2f} % of the tracks")

    failures = []
    if share + 1e-9 < SHARE:
        failures.append(f"{100 * share:.2f} % of the tracks free over the die")
    if not reserved:
        failures.append(f"no {LAYER} blockage reserves a channel")
    for low, high, bottom, top in reserved:
        if bottom > min(die_ys) or top < max(die_ys):
            failures.append(f"channel x {low:.3f} to {high:.3f} um spans y {bottom:.3f} to {top:.3f} um, "
                            f"not the die height {min(die_ys):.3f} to {max(die_ys):.3f} um")
    if reserved and len(channel) + 1e-9 < SHARE * len(tracks):
        failures.append(f"the reserved channels hold {len(channel)} of {len(tracks)} tracks, "
                        f"under {100 * SHARE:.2f} %")
    if channel_used:
        failures.append(f"{len(channel_used)} tracks inside the reserved channels carry block metal, "
                        f"the first at x {tracks[channel_used[0]]:.3f} um")
    for failure in failures:
        print(f"m7_reservation: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("m7_reservation: PASS")


if __name__ == "__main__":
    main()
