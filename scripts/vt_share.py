#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""
import argparse
import collections
import re
import sys

# ASAP7 names a cell's threshold flavour at the end of its name
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# cells without logic, which have no part in the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

LIMIT_PCT = 28.0


def fail(message):
    print(f"vt_share: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error}")
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{args.def_path} has no COMPONENTS section")

    counts = collections.Counter()
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        master = tokens[2]
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{args.def_path} holds no standard cells")

    share = 100.0 * counts["SL"] / total
    print(f"vt_share: {total} cells: {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT, "
          f"{counts['SRAM']} SRAM")
    print(f"vt_share: SLVT {share:.2f} % of cells (at most {LIMIT_PCT:.2f} %)")
    if share > LIMIT_PCT:
        print("vt_share: FAIL")
        sys.exit(1)
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
