#!/usr/bin/env python3
"""Floorplan and scan conformance of the placed block and the layout settings."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

# targets
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ROW_HEIGHT = 0.27
ROUTING_LAYERS = ("M1", "M7")
# An instance mirrored north to south keeps its west and east pins on the
# M4 tracks only if no pin there uses M6: no mirror line maps the M4 and M6
# track sets onto themselves at once.
PIN_LAYERS = {"west": {"M4"}, "east": {"M4"}, "north": {"M5"}, "south": {"M5"}}
M7_SHARE = 1.0 / 3.0
SCAN_CHAINS = 16
CLOCK_PORTS = ("clk_rx", "clk_core", "pclk", "scan_clk")
FUNCTIONAL_CLOCKS = ("clk_rx", "clk_core", "pclk")
CLOCK_MUXES = ("u_clk_rx_mux", "u_clk_core_mux", "u_pclk_mux")
TABLE_MACROS = 8
CLOCK_MUX_REACH = 10.0
CHANNEL_LEAST = 2.5
BUFFERS = r"(BUF|INV|CKINV|HB)"
INVERTERS = r"(INV|CKINV)"
EDGE_OF_PORT = [
    (r"rx_(valid|data|ctrl)\b.*|rst_rx_n", "west"),
    (r"eg_credit|eg_.*|rst_core_n", "east"),
    (r"apb_.*|fc_high_water|test_mode|scan_en|scan_in\b.*|scan_out\b.*|rst_apb_n", "north"),
    (r"clk_rx|clk_core|pclk|scan_clk", "south"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if line:
                settings[line[0]] = line[1:]
    return settings


def read_lefs(folder, names):
    masters = {}
    for name in names:
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
            masters[block.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins": pins}
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    design["rows"] = rows
    tracks = {}
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        tracks.setdefault((layer, axis), (int(start) / scale, int(count), int(step) / scale))
    design["tracks"] = tracks
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise ValueError(f"{path}: no {name} section")

    components = {}
    for item in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master, "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}
    design["components"] = components

    pins = {}
    for item in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "direction": direction.group(1) if direction else "INPUT",
                      "x": int(place.group(2)) / scale if place else None,
                      "y": int(place.group(3)) / scale if place else None,
                      "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets = {}
    for item in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    design["nets"] = nets

    obstructions = []
    for item in parts.get("BLOCKAGES", "").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", item)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if layer:
                obstructions.append((layer.group(1), tuple(int(v) / scale for v in rect.groups())))
    design["obstructions"] = obstructions

    straps = []
    for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                            parts.get("SPECIALNETS", "")):
        layer, width, x1, y1, x2, y2 = wire.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width) / scale, int(x1) / scale, int(y1) / scale,
                       int(x2) / scale, int(y2) / scale))
    design["straps"] = straps
    return design


def core_of(design):
    rows = design["rows"]
    if not rows:
        raise ValueError(f"{design['path']}: no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def orientation_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def pin_side(master, orient):
    """Edge of the placed macro that holds its signal pins."""
    sides = set()
    for direction, rects in master["pins"].values():
        for x1, _, x2, _ in rects:
            if x1 <= 0.001:
                sides.add("west")
            elif x2 >= master["width"] - 0.001:
                sides.add("east")
    if len(sides) != 1:
        return None
    side = sides.pop()
    if orient in ("FN", "S"):
        side = {"west": "east", "east": "west"}[side]
    return side


def check_outline(failures, floorplan, masters, settings):
    die = floorplan["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
                   f"die aspect {die_width / die_height:.4f}, not {ASPECT}")
    lx, ly, ux, uy = core_of(floorplan)
    width, height = ux - lx, uy - ly
    failures.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                   f"core aspect {width / height:.4f}, not {ASPECT}")

    # the outline is fixed in the settings, the rows fill its core
    fixed_die = tuple(float(v) for v in settings["die_area"])
    fixed_core = tuple(float(v) for v in settings["core_area"])
    failures.check(all(abs(a - b) < 0.0005 for a, b in zip(die, fixed_die)),
                   f"die {die} is not the fixed outline {fixed_die}")
    failures.check(abs(lx - fixed_core[0]) < 0.0005 and abs(ly - fixed_core[1]) < 0.0005
                   and -0.0005 < fixed_core[2] - ux < 0.054 and -0.0005 < fixed_core[3] - uy < ROW_HEIGHT,
                   f"rows span {lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}, not the fixed core {fixed_core}")

    area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            failures.check(False, f"{component['master']} is in no LEF")
            continue
        area += master["width"] * master["height"]
    utilization = area / (width * height)
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization at the floorplan {100 * utilization:.2f} %, not {100 * UTILIZATION:.0f} "
                   f"+/- {100 * UTILIZATION_TOLERANCE:.1f} %")
    band = [float(v) for v in settings["utilization_band"]]
    failures.check(abs(band[0] - (UTILIZATION - UTILIZATION_TOLERANCE)) < 1e-6
                   and abs(band[1] - (UTILIZATION + UTILIZATION_TOLERANCE)) < 1e-6,
                   f"settings accept utilization {band}")
    return {"core": (lx, ly, ux, uy), "utilization": utilization,
            "aspects": (die_width / die_height, width / height)}


def check_macros(failures, design, masters, settings, core):
    lx, ly, ux, uy = core
    middle = (lx + ux) / 2
    die = design["die"]
    halo = float(settings["macro_halo"][0])
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            macros[name] = component
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    planned = [int(v) for v in settings["fifo_row_sizes"]]
    wanted = {settings["fifo_master"][0]: sum(planned), settings["table_master"][0]: TABLE_MACROS}
    failures.check(dict(counts) == wanted, f"macros {dict(counts)}, not {wanted}")

    boxes = {}
    for name, component in macros.items():
        master = masters[component["master"]]
        if not failures.check(component["status"] == "FIXED", f"macro {name} is not fixed"):
            continue
        width, height = orientation_size(master, component["orient"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[name] = box
        failures.check(die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3],
                       f"macro {name} leaves the die")
        failures.check(all(abs(v * 1000 - round(v * 1000)) < 1e-6 for v in box[:2]),
                       f"macro {name} is off the manufacturing grid")
        failures.check(box[0] >= middle - 0.001, f"macro {name} stands in the western half")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > 0.001 and min(a[3], b[3]) - max(a[1], b[1]) > 0.001
            failures.check(not overlap, f"macros {names[first]} and {names[second]} overlap")

    # commit FIFO rows against the south edge, pins west into their channels
    fifo = sorted((n for n in boxes if macros[n]["master"] == settings["fifo_master"][0]),
                  key=lambda n: (boxes[n][1], boxes[n][0]))
    rows = defaultdict(list)
    for name in fifo:
        rows[round(boxes[name][1], 2)].append(name)
    row_sizes = [len(rows[y]) for y in sorted(rows)]
    failures.check(row_sizes == planned, f"FIFO rows of {row_sizes}, not {planned}")
    even = [(sum(planned) + 1) // 2, sum(planned) // 2]
    failures.check(planned == even, f"settings plan FIFO rows of {planned}, not {even}")
    if rows:
        failures.check(abs(min(rows) - ly) < 0.001, "the FIFO's first row is not flush with the south edge")
    for name in fifo:
        component = macros[name]
        side = pin_side(masters[component["master"]], component["orient"])
        failures.check(component["orient"] == "N" and side == "west",
                       f"FIFO macro {name} is {component['orient']}, pins {side}, not R0 with pins west")
        box = boxes[name]
        clear = min([box[0] - boxes[o][2] for o in boxes
                     if o != name and boxes[o][2] <= box[0] + 0.001
                     and min(box[3], boxes[o][3]) > max(box[1], boxes[o][1])] + [box[0] - lx])
        failures.check(clear >= CHANNEL_LEAST, f"FIFO macro {name} has {clear:.2f} um for its pin channel")

    # context and statistics row against the north edge, mirrored pairs
    table = sorted((n for n in boxes if macros[n]["master"] == settings["table_master"][0]),
                   key=lambda n: boxes[n][0])
    for name in table:
        failures.check(-0.001 < uy - boxes[name][3] < ROW_HEIGHT,
                       f"table macro {name} stands {uy - boxes[name][3]:.3f} um back from the north edge")
    for west, east in zip(table[0::2], table[1::2]):
        west_side = pin_side(masters[macros[west]["master"]], macros[west]["orient"])
        east_side = pin_side(masters[macros[east]["master"]], macros[east]["orient"])
        failures.check(west_side == "east" and east_side == "west",
                       f"pair {west} and {east} has pins {west_side} and {east_side}, not facing")
        channel = boxes[east][0] - boxes[west][2]
        failures.check(channel >= CHANNEL_LEAST, f"pair {west} and {east} shares a channel of {channel:.2f} um")
        tokens = [re.findall(r"\d+", west), re.findall(r"\d+", east)]
        differing = sum(1 for a, b in zip(*tokens) if a != b) if len(tokens[0]) == len(tokens[1]) else 99
        failures.check(differing == 1, f"{west} and {east} are not the two halves of one table")
    pattern = settings["context_pattern"][0].replace("*", ".*")
    context = [i for i, n in enumerate(table) if re.fullmatch(pattern, n)]
    failures.check(context == [0, 1], f"the context macros are at places {context} of the north row, not westmost")

    # keep-outs: rows stay clear of every macro by the halo
    for name, box in boxes.items():
        for row_lx, row_y, row_ux in design["rows"]:
            inside_y = row_y < box[3] + halo - 0.001 and row_y + 0.27 > box[1] - halo + 0.001
            inside_x = row_lx < box[2] + halo - 0.001 and row_ux > box[0] - halo + 0.001
            if inside_y and inside_x:
                failures.check(False, f"a row at y {row_y:.3f} enters the keep-out of {name}")
                break
    return boxes, fifo


def check_pins(failures, design, core, fifo_boxes, masters):
    die = design["die"]
    lx, ly, ux, uy = core
    by_layer_edge = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not failures.check(pin["x"] is not None, f"port {name} is not placed"):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGE_OF_PORT if re.fullmatch(pattern, name)), None)
        failures.check(wanted is not None, f"port {name} belongs to no interface")
        failures.check(edge == wanted, f"port {name} is on the {edge} edge, not the {wanted}")
        failures.check(pin["layer"] in PIN_LAYERS[edge], f"port {name} is on {pin['layer']}")
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        by_layer_edge[(edge, pin["layer"])].append((along, name))
    for (edge, layer), pins in by_layer_edge.items():
        axis = "Y" if edge in ("west", "east") else "X"
        pitch = design["tracks"].get((layer, axis), (0, 0, 0.0))[2]
        pins.sort()
        for (a, first), (b, second) in zip(pins, pins[1:]):
            failures.check(b - a >= pitch - 0.0005,
                           f"ports {first} and {second} on {layer} stand {b - a:.3f} um apart")

    # clock pins together, near the middle, west of the FIFO
    middle = (lx + ux) / 2
    clock_x = [design["pins"][p]["x"] for p in CLOCK_PORTS if p in design["pins"] and design["pins"][p]["x"]]
    if failures.check(len(clock_x) == len(CLOCK_PORTS), "a clock port is missing"):
        failures.check(max(clock_x) - min(clock_x) <= 10.0, "the clock pins are not together")
        failures.check(abs(sum(clock_x) / len(clock_x) - middle) <= 0.1 * (ux - lx),
                       "the clock pins are not near the middle of the south edge")
        if fifo_boxes:
            failures.check(max(clock_x) <= min(b[0] for b in fifo_boxes),
                           "the clock pins are not west of the FIFO macros")
        for mux in CLOCK_MUXES:
            cells = [c for n, c in design["components"].items() if n.startswith(mux + ".") or n.startswith(mux + "/")]
            if not failures.check(cells, f"clock mux {mux} is not in the design"):
                continue
            for cell in cells:
                reach = min(math.hypot(cell["x"] - x, cell["y"] - die[1]) for x in clock_x) if cell["x"] is not None else 1e9
                failures.check(reach <= CLOCK_MUX_REACH, f"a cell of {mux} is {reach:.1f} um from the clock pins")


def check_layers(failures, design, settings, core):
    lowest, highest = settings["routing_layers"]
    failures.check((lowest, highest) == ROUTING_LAYERS, f"settings route on {lowest} to {highest}")
    for name in ("signal_layers", "clock_layers"):
        low, high = (layer_number(v) for v in settings[name])
        failures.check(layer_number(ROUTING_LAYERS[0]) <= low <= high <= layer_number(ROUTING_LAYERS[1]),
                       f"settings put {name} on {settings[name]}")
    for layer, *_ in design["straps"]:
        failures.check(layer_number(layer) <= layer_number(ROUTING_LAYERS[1]), f"a supply wire is on {layer}")
        if layer_number(layer) > layer_number(ROUTING_LAYERS[1]):
            break

    # M7 channels for the top: full height, over the east half, a third of the tracks
    die = design["die"]
    lx, ly, ux, uy = core
    blocked = []
    for layer, (x1, y1, x2, y2) in design["obstructions"]:
        if layer == "M7":
            failures.check(y1 <= die[1] + 0.001 and y2 >= die[3] - 0.001, "an M7 channel is not full height")
            failures.check(x1 >= (lx + ux) / 2 - 0.001, "an M7 channel reaches the western half")
            blocked.append((x1, x2))
    start, count, step = design["tracks"].get(("M7", "X"), (0, 0, 0.0))
    if not failures.check(count > 0 and blocked, "no M7 tracks or no M7 channel"):
        return 0.0
    tracks = [start + i * step for i in range(count)]
    reserved = sum(1 for t in tracks if any(a <= t <= b for a, b in blocked))
    share = reserved / len(tracks)
    failures.check(share >= M7_SHARE - 0.002, f"M7 channels hold {100 * share:.1f} % of the tracks")
    failures.check(float(settings["m7_reserved_share"][0]) >= M7_SHARE - 0.001,
                   f"settings reserve {settings['m7_reserved_share'][0]} of M7")
    for layer, width, x1, _, x2, _ in design["straps"]:
        if layer == "M7":
            left, right = min(x1, x2) - width / 2, max(x1, x2) + width / 2
            failures.check(not any(left < b and right > a for a, b in blocked),
                           f"an M7 supply strap at x {x1:.2f} runs in the top's channels")
    return share


def check_scan(failures, design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, ("",))[0] == "OUTPUT":
                return (inst, pin)
        return None

    def through_buffers(net, hops=0, inversions=0):
        """Cell pins and ports that a net reaches through buffers and inverters, with the inversions on the way."""
        reached = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                reached.append(("PIN", pin, inversions))
                continue
            master_name = components.get(inst, {}).get("master", "")
            if re.match(BUFFERS, master_name) and pin == "A" and hops < 32:
                out = pin_net.get((inst, "Y"))
                if out:
                    inverting = 1 if re.match(INVERTERS, master_name) else 0
                    reached += through_buffers(out, hops + 1, inversions + inverting)
            else:
                reached.append((inst, pin, inversions))
        return reached

    domain_memo = {}

    def clocks_of(net, depth=0):
        if net in domain_memo:
            return domain_memo[net]
        domain_memo[net] = set()
        found = set()
        source = driver(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin in FUNCTIONAL_CLOCKS:
                found.add(pin)
        if source and source[0] != "PIN" and depth < 40:
            inst = source[0]
            master_name = components[inst]["master"]
            if not master_name.startswith(("DFF", "SDF")):
                for pin, (direction, _) in masters[master_name]["pins"].items():
                    if direction != "INPUT" or (master_name.startswith("ICG") and pin != "CLK"):
                        continue
                    if (inst, pin) in pin_net:
                        found |= clocks_of(pin_net[(inst, pin)], depth + 1)
        domain_memo[net] = found
        return found

    def source_flop(net):
        for _ in range(16):
            source = driver(net)
            if not source or source[0] == "PIN":
                return None
            inst = source[0]
            master_name = components[inst]["master"]
            if master_name.startswith(("SDF", "DFF")):
                return inst
            if not re.match(BUFFERS, master_name):
                return None
            net = pin_net.get((inst, "A"))
        return None

    flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in components.items() if re.match(r"DFFH", c["master"])]
    failures.check(not plain, f"{len(plain)} flops were not swapped for scan flops, such as {plain[:1]}")
    domain = {}
    for flop in flops:
        clocks = clocks_of(pin_net.get((flop, "CLK"), ""))
        failures.check(len(clocks) == 1, f"flop {flop} has clocks {sorted(clocks)}")
        domain[flop] = next(iter(clocks)) if len(clocks) == 1 else None
    sync = settings["sync_pattern"][0].replace("*", ".*").replace("[", r"\[").replace("]", r"\]")
    first_stages = set()
    for flop in flops:
        source = source_flop(pin_net.get((flop, "D"), ""))
        if source in domain and domain[source] != domain[flop]:
            first_stages.add(flop)
        elif re.fullmatch(sync, flop) and not (source and re.fullmatch(sync, source)):
            first_stages.add(flop)

    # scan enable to every SE pin, through buffers only
    enable = port_net.get("scan_en")
    reached = {(inst, pin): inversions for inst, pin, inversions in through_buffers(enable)} if enable else {}
    missing = [f for f in flops if (f, "SE") not in reached]
    failures.check(not missing, f"{len(missing)} SE pins are not on scan_en, such as {missing[:1]}")
    inverted = [f for f in flops if reached.get((f, "SE"), 0) % 2]
    failures.check(not inverted, f"{len(inverted)} SE pins see scan_en inverted, such as {inverted[:1]}")

    chains = []
    on_chain = set()
    for index in range(SCAN_CHAINS):
        head = port_net.get(f"scan_in[{index}]")
        chain = []
        net = head
        tail_port = None
        while net:
            sinks = through_buffers(net)
            following = [inst for inst, pin, _ in sinks if pin == "SI" and inst in domain]
            ports = [pin for inst, pin, _ in sinks if inst == "PIN" and pin.startswith("scan_out")]
            if ports:
                tail_port = ports[0]
            if len(following) != 1:
                failures.check(not following, f"chain {index} forks at {following[:2]}")
                break
            flop = following[0]
            if flop in on_chain:
                failures.check(False, f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            on_chain.add(flop)
            net = pin_net.get((flop, "QN"))
        failures.check(tail_port == f"scan_out[{index}]", f"chain {index} ends at {tail_port}")
        domains = {domain.get(f) for f in chain}
        failures.check(len(chain) > 0 and len(domains) == 1, f"chain {index} spans {sorted(map(str, domains))}")
        if chain:
            failures.check(chain[-1] not in first_stages,
                           f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        chains.append((index, next(iter(domains)) if len(domains) == 1 else None, chain))
    off = [f for f in flops if f not in on_chain]
    failures.check(not off, f"{len(off)} scan flops are on no chain, such as {off[:1]}")
    per_domain = defaultdict(int)
    for _, name, _ in chains:
        per_domain[name] += 1
    failures.check(all(per_domain.get(c, 0) >= 1 for c in FUNCTIONAL_CLOCKS),
                   f"chains by domain {dict(per_domain)} leave a domain out")
    failures.check(per_domain.get("clk_rx", 0) == max(per_domain.values() or [0]),
                   "clk_rx does not have the most chains")
    failures.check(int(settings["scan_chains"][0]) == SCAN_CHAINS, f"settings ask for {settings['scan_chains'][0]} chains")
    return chains, len(first_stages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF, scan chains stitched")
    parser.add_argument("--floorplan", help="floorplan DEF; default 1_floorplan.def beside the placed one")
    parser.add_argument("--config", required=True, help="layout settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.placed), "1_floorplan.def")
    failures = Failures()
    try:
        settings = read_settings(args.config)
        macro_lefs = [settings[key][0] + ".lef" for key in ("fifo_master", "table_master")]
        masters = read_lefs(args.lef_dir, [
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", *macro_lefs])
        floorplan = read_def(floorplan_path)
        placed = read_def(args.placed)
        outline = check_outline(failures, floorplan, masters, settings)
        core = core_of(placed)
        failures.check(all(abs(a - b) < 0.001 for a, b in zip(core, outline["core"])),
                       "the placed core differs from the floorplan's")
        boxes, fifo = check_macros(failures, placed, masters, settings, core)
        check_pins(failures, placed, core, [boxes[n] for n in fifo], masters)
        share = check_layers(failures, placed, settings, core)
        chains, first_stages = check_scan(failures, placed, masters, settings)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error!r}")
        return 1

    lx, ly, ux, uy = core
    die = placed["die"]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {outline['aspects'][0]:.4f}; "
          f"core {ux - lx:.3f} x {uy - ly:.3f} um, aspect {outline['aspects'][1]:.4f}")
    print(f"utilization at the floorplan {100 * outline['utilization']:.2f} %")
    print(f"M7 tracks reserved for the top: {100 * share:.1f} %")
    lengths = defaultdict(list)
    for _, domain, chain in chains:
        lengths[domain].append(len(chain))
    for domain, values in sorted(lengths.items(), key=lambda item: str(item[0])):
        print(f"scan {domain}: {len(values)} chains of {min(values)} to {max(values)} flops")
    print(f"synchronizer first stages kept off chain ends: {first_stages}")
    for message in failures.items[:50]:
        print(f"  {message}")
    if len(failures.items) > 50:
        print(f"  and {len(failures.items) - 50} more")
    print(f"check_floorplan: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} faults)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
