#!/usr/bin/env python3
# Four-state reset check: no control output unknown after the resets

import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import (CheckError, defines_module, dut_define, log_tail, model_outputs, run_simulator,
                        simulation_netlist, write_arguments)

TESTBENCH_TOP = "reset_xcheck_tb"
CONTROLS = ["eg_valid", "eg_seg_valid", "eg_seg_sop", "eg_seg_eop", "eg_seg_err",
            "apb_pready", "apb_pslverr", "fc_high_water"]
DATA = ["eg_data", "eg_seg_empty", "eg_seg_chan", "apb_prdata", "scan_out"]
RESETS = ["rst_rx_n", "rst_core_n", "rst_apb_n"]


def main():
    parser = argparse.ArgumentParser(description="Control outputs after reset from an unknown state")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="netlist under test")
    design.add_argument("--rtl", nargs="+", help="RTL files under test")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", default="tests/cases/reset_xcheck_tb.sv")
    parser.add_argument("--top", required=True, help="module of the design under test")
    parser.add_argument("--folder", required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR_RUN", ""),
                        help="simulator command with {top} and {args}")
    parser.add_argument("--timeout", type=float, default=240.0)
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=NS",
                        help="hold a reset for another time than 40 ns")
    args = parser.parse_args()

    mode = "netlist" if args.netlist else "RTL"
    try:
        failures = check(args)
    except CheckError as error:
        print(f"reset xcheck ({mode}): FAIL: {error}")
        return 1
    if failures:
        print(f"reset xcheck ({mode}): FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"reset xcheck ({mode}): PASS")
    return 0


def check(args):
    if not args.simulator:
        raise CheckError("no simulator command (--simulator or SIMULATOR_RUN)")
    design = [args.netlist] if args.netlist else args.rtl
    for path in [*design, args.testbench, *args.cells, *args.macros]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    if not defines_module(design, args.top):
        raise CheckError(f"no file under test has a module {args.top}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    plusargs = {}
    for setting in args.reset:
        port, _, length = setting.partition("=")
        if port not in RESETS:
            raise CheckError(f"no reset port {port}")
        plusargs[port.removesuffix("_n") + "_ps"] = float(length) * 1000.0

    if args.netlist:
        design = [simulation_netlist(args.netlist, model_outputs(args.cells), folder)]
    arguments = folder / "reset_xcheck.f"
    write_arguments(arguments, [*args.cells, *args.macros, *design, dut_define(folder, args.top), args.testbench],
                    plusargs)
    log = folder / "reset_xcheck.log"
    status, seconds = run_simulator(args.simulator, TESTBENCH_TOP, arguments.resolve(), folder,
                                    log, args.timeout)

    # results
    text = log.read_text(errors="replace")
    finished = re.search(r"reset xcheck: (\d+) control outputs unknown", text)
    if not finished:
        raise CheckError(f"the simulator stopped before the check (exit {status}), see {log}:\n"
                         f"    {log_tail(log)}")
    for line in re.findall(r"^resets held.*$|^checked .*$", text, re.M):
        print(line)
    print(f"simulated in {seconds:.0f} s")

    failures = []
    unknown = {}
    for kind, name, count, width in re.findall(r"^(control|data) (\w+) (\d+) of (\d+) bits unknown", text, re.M):
        unknown[name] = (kind, int(count), int(width))
    print(f"{'output':<14} {'kind':<8} {'unknown bits':>12}")
    for name in CONTROLS + DATA:
        if name not in unknown:
            failures.append(f"{name}: not reported by the testbench")
            continue
        kind, count, width = unknown[name]
        note = "" if kind == "control" else "  not checked"
        print(f"{name:<14} {kind:<8} {f'{count} of {width}':>12}{note}")
        if kind == "control" and count:
            failures.append(f"{name}: {count} of {width} bits unknown")
    if status != 0 and not failures:
        failures.append(f"the simulator exited with {status}, see {log}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
