#!/usr/bin/env python3
"""Deliberate test bug: every RVT buffer and inverter of a DEF becomes SLVT,
as timing repair would leave them with the SLVT cells left open to it."""
import argparse
import os
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components, count = re.subn(r"(\s(?:BUF|INV)\w*?)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", text[start:end])
    print(f"slvt_buffers: {count} buffers and inverters swapped to SLVT")

    # A new file, not a rewrite in place, because the build copy may share its files.
    partial = args.out + ".partial"
    Path(partial).write_text(text[:start] + components + text[end:])
    os.replace(partial, args.out)


if __name__ == "__main__":
    main()
