#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL with eqcheck, in functional mode."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk_rx", "clk_core", "pclk", "scan_clk"]
SCAN_OUTPUTS = ["scan_out"]
MACROS = ["fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64"]


def libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    found += [f"{folder}/{macro}.lib" for macro in MACROS]
    return [os.path.realpath(path) for path in found]


def without_ports(text, top, names):
    """The netlist with these outputs turned into plain wires of the top."""
    start = re.search(rf"^\s*module\s+\\?{top}\b\s*\(", text, re.M)
    if not start:
        sys.exit(f"equiv: module {top} not found in the netlist")
    end = text.index(";", start.end())
    header = text[start.end():end]
    for name in names:
        header, count = re.subn(rf"(,\s*)?\b{name}\b(\s*,)?",
                                lambda m: "," if m.group(1) and m.group(2) else "", header, count=1)
        if not count:
            sys.exit(f"equiv: port {name} not in the header of {top}")
    body = text[end:]
    for name in names:
        body, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{name}\s*;", rf"wire\1 {name};", body, count=1)
        if not count:
            sys.exit(f"equiv: no output declaration of {name}")
    return text[:start.end()] + header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.platform)

    # reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, f"-GFIFO_DEPTH={args.depth}", "-o", reference,
               "--findings", os.path.join(folder, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            sys.exit(f"equiv: the reference failed, see {folder}/ref.log")

    # netlist without the scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(without_ports(text, args.top, SCAN_OUTPUTS))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # scan_en at 0 gives the functional mode, and with several clocks the
    # pulse rule is off, so crossings and glitches are left to other checks
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result, f"refused or failed ({result})")
    print(f"equiv: {verdict}; see {folder}/eqcheck.log")
    return result


if __name__ == "__main__":
    sys.exit(main())
