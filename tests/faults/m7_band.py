#!/usr/bin/env python3
"""Deliberate test bug: breaches the M7 band that the block leaves to the top."""
import argparse
import os
import re
import sys
from pathlib import Path

BLOCKAGE = re.compile(r"^(\s*- LAYER M7\b[^;]*?RECT \( )(-?\d+) (-?\d+) (\) \( )(-?\d+) (-?\d+)( \)[^;]*;)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["wires", "narrow"],
                        help="signal wires inside the band, or the band cut to half its width")
    parser.add_argument("--wires", type=int, default=40)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    band = BLOCKAGE.search(text)
    if not band:
        sys.exit(f"m7_band: {args.def_path} has no M7 blockage")
    left, bottom, right, top = (int(band.group(index)) for index in (2, 3, 5, 6))

    if args.fault == "narrow":
        middle = (left + right) // 2
        text = text[:band.start(5)] + str(middle) + text[band.end(5):]
        print(f"m7_band: band x {left}..{right} cut to {left}..{middle}")
    else:
        tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
        start, count, step = (int(value) for value in tracks.groups())
        inside = [start + index * step for index in range(count) if left < start + index * step < right]
        spread = inside[::max(1, len(inside) // args.wires)][:args.wires]
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        routed = [match for match in re.finditer(r"^\s*- [^;]*?\+ ROUTED [^;]*;", nets.group(1), re.M | re.S)]
        if len(routed) < len(spread):
            sys.exit("m7_band: too few routed nets")

        # Each wire runs over the middle third of the band's height on a routed net.
        low, high = bottom + (top - bottom) // 3, bottom + 2 * (top - bottom) // 3
        pieces = []
        end = 0
        for x, net in zip(spread, routed):
            close = nets.start(1) + net.end() - 1
            pieces += [text[end:close], f"\n      NEW M7 ( {x} {low} ) ( {x} {high} ) "]
            end = close
        text = "".join(pieces) + text[end:]
        print(f"m7_band: {len(spread)} M7 wires added inside the band x {left}..{right}")

    # A new file, not a rewrite in place, because the build copy may share its files.
    partial = args.out + ".partial"
    Path(partial).write_text(text)
    os.replace(partial, args.out)


if __name__ == "__main__":
    main()
