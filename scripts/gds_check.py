#!/usr/bin/env python3
"""Hand-off GDS against the abstract: top cell, outline and pin labels."""
import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    db = None


def fail(message):
    print(f"gds_check: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+)", body)
    if not size:
        fail(f"{path} gives no SIZE for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        pins[pin] = shapes
    return name, tuple(map(float, size.groups())), tuple(map(float, origin.groups())) if origin else (0.0, 0.0), pins


def layer_map(lyt):
    """LEF layer and purpose to GDS layer and datatype, from the DEF reader's map of the kit."""
    text = read_text(lyt)
    mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not mapping:
        fail(f"{lyt} has no LEF/DEF layer map")
    table = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping.group(1)):
        table[name] = (int(layer), int(datatype))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    args = parser.parse_args()
    if db is None:
        fail("the klayout module is missing (run with the Python that has it)")

    name, size, origin, pins = read_lef(args.lef)
    layers = layer_map(args.lyt)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds_check: {args.gds}, top cells {' '.join(tops)}, abstract macro {name}")
    if tops != [name]:
        fail(f"the GDS has the top cells {tops}, the abstract names {name}")
    top = layout.cell(name)

    # outline
    expected = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    if "DIEAREA" not in layers:
        fail(f"{args.lyt} maps no DIEAREA layer")
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outlines = [shape.dbbox() for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
    bounds = top.dbbox()
    print(f"gds_check: outline {' '.join(str(box) for box in outlines) or 'none'}, extent {bounds}, "
          f"abstract SIZE {size[0]:g} BY {size[1]:g}")
    if len(outlines) != 1 or outlines[0] != expected:
        fail(f"the outline layer holds {outlines}, the abstract gives {expected}")
    if not expected.contains(bounds.p1) or not expected.contains(bounds.p2):
        fail(f"the layout reaches {bounds}, outside the outline {expected}")

    # pin labels
    # Each abstract pin must have its label on the label purpose of one of
    # its layers, standing on one of its shapes, and no other label may stand
    # in the top cell.
    labels = {}
    for lef_layer in sorted({shape[0] for shapes in pins.values() for shape in shapes}):
        key = f"{lef_layer}.LABEL"
        if key not in layers:
            fail(f"{args.lyt} maps no label layer for {lef_layer}")
        index = layout.find_layer(*layers[key])
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((lef_layer, text.x * layout.dbu, text.y * layout.dbu))
    missing, misplaced = [], []
    for pin, shapes in pins.items():
        if pin not in labels:
            missing.append(pin)
            continue
        on_shape = any(layer == shape[0] and shape[1] - 1e-6 <= x <= shape[3] + 1e-6
                       and shape[2] - 1e-6 <= y <= shape[4] + 1e-6
                       for layer, x, y in labels[pin] for shape in shapes)
        if not on_shape:
            misplaced.append(f"{pin} at {labels[pin][0]}")
    extra = sorted(set(labels) - set(pins))
    count = sum(len(places) for places in labels.values())
    print(f"gds_check: {len(pins)} abstract pins, {count} labels, {len(missing)} pins without a label, "
          f"{len(misplaced)} labels off their pin, {len(extra)} labels of no pin")
    if missing or misplaced or extra:
        fail(f"labels and pins disagree: no label {missing[:5]}, off the pin {misplaced[:5]}, no pin {extra[:5]}")
    print("gds_check: PASS")


if __name__ == "__main__":
    main()
