#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from sign-off's timing reports, as RST."""
import argparse
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def paths_of(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ValueError("a path without a slack line")
        start = re.search(r"^Startpoint: (\S+)(?:\s*\n\s*\((.*?)\))?", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(?:\s*\n\s*\((.*?)\))?", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = STAGE.match(line)
            if match:
                _, delay, time, edge, pin, cell = match.groups()
                stages.append((pin, cell, float(delay) * 1000, float(time) * 1000, edge))
        yield {"slack": float(slack.group(1)) * 1000, "start": start.group(1), "start_clock": start.group(2),
               "end": end.group(1), "end_clock": end.group(2), "group": group.group(1) if group else "",
               "stages": stages}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--stages", type=int, default=6, help="largest stages printed for each path")
    args = parser.parse_args()

    rows = []
    details = []
    for mode in sorted(os.listdir(args.timing)):
        for corner in sorted(os.listdir(os.path.join(args.timing, mode))):
            for check in ("setup", "hold"):
                path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
                if not os.path.exists(path):
                    continue
                with open(path) as handle:
                    found = list(paths_of(handle.read()))
                if not found:
                    print(f"worst_paths: no path in {path}", file=sys.stderr)
                    return 1
                worst = min(found, key=lambda item: item["slack"])
                rows.append((mode, corner, check, worst))
    if not rows:
        print(f"worst_paths: no setup or hold report under {args.timing}", file=sys.stderr)
        return 1

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode\n     - Corner\n     - Check\n     - Slack (ps)\n     - Start\n     - End")
    for mode, corner, check, worst in rows:
        print(f"   * - {mode}\n     - {corner}\n     - {check}\n     - {worst['slack']:+.1f}\n"
              f"     - ``{worst['start']}``\n     - ``{worst['end']}``")
    print()
    for mode, corner, check, worst in rows:
        stages = worst["stages"]
        launch = next((i for i, stage in enumerate(stages) if stage[0].startswith(worst["start"] + "/")), 0)
        clock = stages[launch][3] if stages else 0.0
        data = stages[launch + 1:]
        largest = sorted(data, key=lambda stage: -stage[2])[:args.stages]
        print(f"{mode} {corner} {check}, {worst['slack']:+.1f} ps, group {worst['group']}: launch clock "
              f"{clock:.1f} ps, {len(data)} data stages, arrival {stages[-1][3] if stages else 0:.1f} ps; "
              f"largest data stages:\n")
        print(".. code-block:: text\n")
        for pin, cell, delay, time, edge in largest:
            print(f"   {delay:7.1f} ps  {pin} ({cell})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
