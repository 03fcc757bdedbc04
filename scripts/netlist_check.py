#!/usr/bin/env python3
"""Hand-off netlist against the routed DEF, and the SPEF of each corner against the netlist."""
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"netlist_check: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    """One spelling for a name escaped in Verilog, DEF or SPEF."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)
    instances = {}
    for master, name in INSTANCE.findall(body):
        if master not in KEYWORDS:
            instances[plain(name)] = master
    uses = collections.Counter(plain(net) for net in CONNECTION.findall(body))
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    uses[f"{name}[{bit}]"] += 1
            else:
                uses[name] += 1
    return instances, uses


def read_def_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = {plain(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)}
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def cell_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            found = re.search(r"CLASS ([^;]+);", body)
            classes[name] = found.group(1).strip() if found else ""
    return classes


def read_spef(path):
    text = read_text(path)
    names = {}
    start = text.find("*NAME_MAP")
    if start >= 0:
        end = re.search(r"^\*(PORTS|D_NET)", text[start:], re.M)
        for line in text[start + len("*NAME_MAP"):start + (end.start() if end else len(text))].splitlines():
            if line.strip():
                key, value = line.split(None, 1)
                names[key] = plain(value)
    unit = re.search(r"^\*C_UNIT (\S+) (\S+)", text, re.M)
    nets = {}
    for key, capacitance in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M):
        nets[names.get(key, plain(key))] = float(capacitance)
    scale = float(unit.group(1)) if unit else 1.0
    return {net: value * scale for net, value in nets.items()}, unit.group(2).replace("PF", "pF") if unit else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="SPEF files, one a corner")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs, for the class of each master")
    args = parser.parse_args()

    # instances
    instances, uses = read_netlist(args.netlist, args.top)
    components = read_def_components(args.def_path)
    classes = cell_classes(args.cell_lef)
    physical = sum(1 for master in components.values() if classes.get(master, "").split()[-1:] in (["SPACER"], ["WELLTAP"]))
    only_netlist = sorted(set(instances) - set(components))
    only_def = sorted(set(components) - set(instances))
    other_master = sorted(name for name in set(instances) & set(components) if instances[name] != components[name])
    split = f", {physical} of them fillers and taps, {len(components) - physical} cells and macros" if classes else ""
    print(f"netlist_check: {args.netlist}, {len(instances)} instances; {args.def_path}, {len(components)} components{split}")
    print(f"netlist_check: {len(only_netlist)} instances only in the netlist, {len(only_def)} only in the DEF, "
          f"{len(other_master)} with another master")
    if only_netlist or only_def or other_master:
        fail(f"netlist and DEF disagree: only in the netlist {only_netlist[:5]}, only in the DEF {only_def[:5]}, "
             f"other master {other_master[:5]}")

    # parasitics
    # A net with a single connection has no wire, so the SPEF leaves it out.
    wired = {net for net, count in uses.items() if count >= 2}
    reference = None
    for path in args.spef:
        nets, unit = read_spef(path)
        missing = sorted(wired - set(nets))
        unknown = sorted(set(nets) - set(uses))
        total = sum(nets.values())
        print(f"netlist_check: {path}, {len(nets)} nets, {total:.4f} {unit} of capacitance, "
              f"{len(missing)} nets of two or more pins without parasitics, {len(unknown)} nets the netlist lacks")
        if missing or unknown:
            fail(f"{path} and the netlist disagree: no parasitics {missing[:5]}, not in the netlist {unknown[:5]}")
        if reference is None:
            reference = (path, set(nets))
        elif set(nets) != reference[1]:
            fail(f"{path} describes other nets than {reference[0]}")
    print("netlist_check: PASS")


if __name__ == "__main__":
    main()
