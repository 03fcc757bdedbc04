# Picture of the block's outline, macros, pin sides and reserved M7 band, from its DEF
# It runs in klayout -z for the Qt painter and the system's fonts. Under -zz
# Qt has no font database and crashes at the first text.

import fnmatch
import re
import sys

import pya

# pin groups, first match wins
INTERFACES = [
    ("clocks", r"^(clk_|pclk$|scan_clk$)", "clocks", 0x9C2F86),
    ("rx", r"^(rx_|rst_rx_n$)", "rx_* from PCS", 0x1F5FA6),
    ("eg", r"^(eg_|rst_core_n$)", "eg_* to packet buffer", 0xC85A0A),
    ("apb", r"^(apb_|rst_apb_n$|fc_)", "APB, flow control", 0x1B7A46),
    ("scan", r"^(scan_|test_mode$)", "scan", 0x5E4BA0),
]
OTHER_PINS = ("other", r"", "", 0x8A8A8A)

MACRO_GROUPS = {
    "fifo": ("commit FIFO", 0x9DB9D8),
    "context": ("channel context", 0x9FD08E),
    "stats": ("statistics", 0xEDCB63),
}
BAND_COLOR = 0xC0392B
CORE_COLOR = 0xE9E9E9
OUTLINE_COLOR = 0x3A3A3A
TEXT_COLOR = 0x202020
NOTE_COLOR = 0x5A5A5A
FONT = "DejaVu Sans"


def fail(message):
    print(f"outline_image: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                settings[words[0]] = words[1:]
    return settings


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def def_statements(path, sections):
    """Tokens of each statement in the named DEF sections, and of DIEAREA and ROW lines."""
    section = None
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) == 3 and words[2] == ";":
                    section = words[0]
                elif words[0] in ("DIEAREA", "ROW", "UNITS"):
                    yield words[0], words
                elif words[0] in ("SPECIALNETS", "NETS"):
                    return
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            pending.extend(words)
            if words[-1] == ";":
                yield section, pending
                pending = []


def numbers_after(tokens, start, count):
    values = [token for token in tokens[start:] if re.fullmatch(r"-?\d+", token)]
    return [int(value) for value in values[:count]]


def union(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def read_def(path, sizes):
    scale = 1000.0
    die = None
    core = None
    macros = []
    pins = []
    bands = []
    for section, tokens in def_statements(path, ("COMPONENTS", "PINS", "BLOCKAGES")):
        if section == "UNITS":
            scale = float(tokens[3])
        elif section == "DIEAREA":
            die = tuple(value / scale for value in numbers_after(tokens, 1, 4))
        elif section == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count, step = int(tokens[7]), int(tokens[11])
            core = union(core, (x / scale, y / scale, (x + count * step) / scale, y / scale))
        elif section == "COMPONENTS":
            name, master = tokens[1].replace("\\", ""), tokens[2]
            if master not in sizes or "(" not in tokens:
                continue
            place = tokens.index("(")
            x, y = (value / scale for value in numbers_after(tokens, place, 2))
            width, height = sizes[master]
            if tokens[place + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, (x, y, x + width, y + height)))
        elif section == "PINS":
            if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            for word in ("FIXED", "PLACED", "COVER"):
                if word in tokens:
                    x, y = numbers_after(tokens, tokens.index(word), 2)
                    pins.append((tokens[1], x / scale, y / scale))
        elif section == "BLOCKAGES":
            if tokens[1:3] == ["LAYER", "M7"] and "RECT" in tokens:
                left, bottom, right, top = numbers_after(tokens, tokens.index("RECT"), 4)
                bands.append((min(left, right) / scale, min(bottom, top) / scale,
                              max(left, right) / scale, max(bottom, top) / scale))
    if die is None:
        fail(f"{path} has no DIEAREA")
    if core is None:
        core = die
    else:
        core = (core[0], core[1], core[2], core[3] + 0.27)
    return die, core, macros, pins, bands


def pin_side(die, x, y):
    distances = {"W": x - die[0], "S": y - die[1], "E": die[2] - x, "N": die[3] - y}
    return min(distances, key=distances.get)


def interface_of(name):
    for interface in INTERFACES:
        if re.search(interface[1], name):
            return interface
    return OTHER_PINS


def spread(row, gap):
    """Move the labels along one edge apart, each [centre, half width, start of its pins, ...] in pixels.

    A label first slides back over its own pins, towards their start, and
    only then pushes the next one on.
    """
    row.sort(key=lambda label: label[0])
    for before, after in zip(row, row[1:]):
        overlap = before[0] + before[1] + gap - (after[0] - after[1])
        if overlap > 0:
            back = min(overlap, max(0.0, before[0] - max(before[2], before[1])))
            before[0] -= back
            after[0] += overlap - back


def color(value, alpha=255):
    return pya.QColor((value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF, alpha)


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


class Canvas:
    def __init__(self, die, width, margins):
        self.die = die
        self.left, self.top, self.right, self.bottom = margins
        self.scale = (width - self.left - self.right) / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale)) + self.top + self.bottom
        self.image = pya.QImage(self.width, self.height, pya.QImage.Format_ARGB32)
        self.image.fill(0xFFFFFFFF)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def x(self, microns):
        return self.left + (microns - self.die[0]) * self.scale

    def y(self, microns):
        return self.top + (self.die[3] - microns) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale,
                          (box[3] - box[1]) * self.scale)

    def pen(self, value, width, alpha=255):
        pen = pya.QPen(color(value, alpha))
        pen.setWidthF(width)
        self.painter.setPen(pen)

    def fill(self, value, alpha=255):
        if value is None:
            self.painter.setBrush(pya.QBrush())
        else:
            self.painter.setBrush(pya.QBrush(color(value, alpha)))

    def box(self, box, fill, outline=None, width=1.0, alpha=255):
        self.fill(fill, alpha)
        if outline is None:
            self.painter.setPen(pya.QPen(pya.QColor(0, 0, 0, 0)))
        else:
            self.pen(outline, width)
        self.painter.drawRect(self.rect(box))

    def text(self, string, x, y, size, value, bold=False, anchor="center", angle=0):
        """Text at pixel (x, y), centred on it across its run and anchored left, centre or right along it."""
        text_font = font(size, bold)
        metrics = pya.QFontMetricsF(text_font)
        advance = metrics.horizontalAdvance(string)
        start = {"left": 0.0, "center": -advance / 2, "right": -advance}[anchor]
        path = pya.QPainterPath()
        path.addText(pya.QPointF(start, metrics.capHeight() / 2), text_font, string)
        self.painter.save()
        self.painter.translate(x, y)
        self.painter.rotate(angle)
        halo = pya.QPen(pya.QColor(255, 255, 255, 230))
        halo.setWidthF(max(3.0, size * 0.22))
        halo.setJoinStyle(pya.Qt.RoundJoin)
        self.painter.strokePath(path, halo)
        self.painter.fillPath(path, pya.QBrush(color(value)))
        self.painter.restore()
        return advance

    def close(self):
        # The painter must go before the image, or Qt crashes at exit and the
        # Python traceback of a failed run is lost.
        if not self.painter._destroyed():
            self.painter.end()
            self.painter._destroy()

    def save(self, path):
        self.close()
        if not self.image.save(path, "PNG"):
            fail(f"cannot write {path}")


def main():
    settings = read_config(argument("config"))
    sizes = macro_sizes(argument("lefs").split())
    die, core, macros, pins, bands = read_def(argument("def_file"), sizes)
    if not macros:
        fail("none of the LEFs' macros is placed in the DEF")
    if not bands:
        fail("the DEF has no M7 obstruction")

    # margins in pixels: west, north, east, south
    canvas = Canvas(die, int(argument("width", "720")), (46, 46, 46, 80))
    try:
        draw(canvas, settings, die, core, macros, pins, bands)
    finally:
        canvas.close()
    canvas.save(argument("png"))
    print(f"outline_image: {len(macros)} macros, {len(pins)} pins, M7 band {bands[0][0]:.3f} to {bands[0][2]:.3f} um,"
          f" {canvas.width} x {canvas.height} px")


def draw(canvas, settings, die, core, macros, pins, bands):
    # core, with the cells left out
    canvas.box(core, CORE_COLOR)

    # M7 band tint, under the macros
    for band in bands:
        canvas.box(band, BAND_COLOR, alpha=40)

    # macros by group
    fifo_master = settings.get("fifo_master", [""])[0]
    context_pattern = settings.get("context_pattern", ["*context*"])[0]
    groups = {}
    for name, master, box in macros:
        if master == fifo_master:
            kind = "fifo"
        elif fnmatch.fnmatchcase(name, context_pattern):
            kind = "context"
        else:
            kind = "stats"
        canvas.box(box, MACRO_GROUPS[kind][1], OUTLINE_COLOR, 1.0)
        box_union, members = groups.get(kind, (None, []))
        groups[kind] = (union(box_union, box), members + [master])

    # M7 band hatch and edges, over the macros
    for band in bands:
        area = canvas.rect(band)
        canvas.painter.save()
        canvas.painter.setClipRect(area)
        canvas.pen(BAND_COLOR, 1.4, 150)
        pitch = 11.0
        offset = -area.height
        while offset < area.width:
            canvas.painter.drawLine(pya.QLineF(area.left + offset, area.bottom,
                                               area.left + offset + area.height, area.top))
            offset += pitch
        canvas.painter.restore()
        canvas.pen(BAND_COLOR, 2.0)
        for edge in (area.left, area.right):
            canvas.painter.drawLine(pya.QLineF(edge, area.top, edge, area.bottom))

    # die outline
    canvas.box(die, None, OUTLINE_COLOR, 2.0)

    # pins as ticks out of their edge
    tick = 9.0
    spans = {}
    for name, x, y in pins:
        side = pin_side(die, x, y)
        interface = interface_of(name)
        canvas.pen(interface[3], 3.0)
        px, py = canvas.x(x), canvas.y(y)
        if side == "N":
            line, along = pya.QLineF(px, canvas.y(die[3]), px, canvas.y(die[3]) - tick), x
        elif side == "S":
            line, along = pya.QLineF(px, canvas.y(die[1]), px, canvas.y(die[1]) + tick), x
        elif side == "W":
            line, along = pya.QLineF(canvas.x(die[0]), py, canvas.x(die[0]) - tick, py), y
        else:
            line, along = pya.QLineF(canvas.x(die[2]), py, canvas.x(die[2]) + tick, py), y
        canvas.painter.drawLine(line)
        low, high = spans.get((side, interface), (along, along))
        spans[(side, interface)] = (min(low, along), max(high, along))

    # pin labels beside their ticks
    # Descenders face the die on every side but the south, and an underscore
    # that touches the ticks reads as part of them.
    label_size = 22
    metrics = pya.QFontMetricsF(font(label_size, True))
    away = tick + 6 + metrics.capHeight() / 2
    labels = {}
    for (side, interface), (low, high) in spans.items():
        if not interface[2]:
            continue
        if side in "NS":
            low, high = canvas.x(low), canvas.x(high)
        else:
            low, high = sorted((canvas.y(low), canvas.y(high)))
        half = metrics.horizontalAdvance(interface[2]) / 2
        labels.setdefault(side, []).append([(low + high) / 2, half, low, interface])
    for side, row in labels.items():
        spread(row, 40.0)
        clear = away if side == "S" else away + metrics.descent()
        for middle, _, _, interface in row:
            if side == "N":
                canvas.text(interface[2], middle, canvas.y(die[3]) - clear, label_size, interface[3], True)
            elif side == "S":
                canvas.text(interface[2], middle, canvas.y(die[1]) + clear, label_size, interface[3], True)
            elif side == "W":
                canvas.text(interface[2], canvas.x(die[0]) - clear, middle, label_size, interface[3], True, angle=-90)
            else:
                canvas.text(interface[2], canvas.x(die[2]) + clear, middle, label_size, interface[3], True, angle=90)

    # macro group labels, with the count and master below in small type
    name_size = 21
    note_size = 14
    space = 8
    for kind, (box, members) in groups.items():
        title = MACRO_GROUPS[kind][0]
        note = ", ".join(f"{members.count(master)} x {master}" for master in sorted(set(members)))
        if kind == "stats":
            x = (canvas.x(box[0]) + canvas.x(box[2])) / 2
            y = canvas.y(box[1]) + space + name_size * 0.4
            canvas.text(title, x, y, name_size, TEXT_COLOR, True)
            canvas.text(note, x, y + name_size * 0.95, note_size, NOTE_COLOR)
        else:
            x = canvas.x(box[0]) - space
            y = (canvas.y(box[1]) + canvas.y(box[3])) / 2
            canvas.text(title, x, y - name_size * 0.3, name_size, TEXT_COLOR, True, "right")
            canvas.text(note, x, y + name_size * 0.75, note_size, NOTE_COLOR, anchor="right")

    # band label, in the free height between the FIFO and the statistics label
    band = bands[0]
    low = canvas.y(groups["fifo"][0][3]) if "fifo" in groups else canvas.y(die[1])
    high = canvas.y(groups["stats"][0][1]) + space + 2 * name_size if "stats" in groups else canvas.y(die[3])
    middle = (low + high) / 2
    x = (canvas.x(band[0]) + canvas.x(band[2])) / 2
    canvas.text("M7 reserved", x, middle - name_size * 0.6, name_size, BAND_COLOR, True)
    canvas.text("for the top", x, middle + name_size * 0.6, name_size, BAND_COLOR, True)

    # scale bar and die size
    base = canvas.height - 18
    length = 20.0
    scale = canvas.scale
    left = canvas.x(die[0])
    canvas.pen(TEXT_COLOR, 3.0)
    canvas.painter.drawLine(pya.QLineF(left, base, left + length * scale, base))
    canvas.pen(TEXT_COLOR, 2.0)
    for x in (left, left + length * scale):
        canvas.painter.drawLine(pya.QLineF(x, base - 6, x, base + 6))
    canvas.text(f"{length:.0f} um", left + length * scale + 8, base, 17, TEXT_COLOR, anchor="left")
    canvas.text(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", canvas.x(die[2]), base, 17, TEXT_COLOR,
                anchor="right")


main()
