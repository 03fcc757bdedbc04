#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the drawn layouts of its cells."""
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO (\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, so a
    # DEF read from elsewhere would lose its vias with only a warning. The
    # LEFs are given here in full instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{args.def_path} gave no top cell")

    # Cells came in with their LEF views. Those are emptied, and the kit's
    # layouts are read into them by name, so the placement stays as it is.
    macros = lef_macros(args.lef[1:])
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # cells left without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cell(s): {' '.join(sorted(missing)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out} with {merged.cells()} cells under {top.name}")


if __name__ == "__main__":
    main()
