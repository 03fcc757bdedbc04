#!/usr/bin/env python3
"""Proof of the packer window and the commit bounds on rx_pipeline."""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# The checks of the RTL, found by file and message, with the number of
# assertions that each one elaborates to.
CHECKS = {
    "window": ("segment_packer.sv", "overwritten before it was staged", 12),
    "target": ("commit_fifo_wr.sv", "commit target queue overflow", 1),
    "e8": ("commit_fifo_wr.sv", "commit later than E8", 4),
    "alloc": ("commit_fifo_wr.sv", "allocation pointer passed the read pointer", 1),
}

# Nets driven by a free value in every cycle, in the models of the proofs.
# Each one replaces the output of logic that reads nothing else of the checks'
# cone, so every behaviour of the design stays possible. The search for a
# trace keeps the context valid bits and the owed flags, so that a channel
# seen for the first time reads as idle there, as it does in the design. The
# register files are cut in both, at their read data, and in the owed job,
# which runs on the context alone. The drain's wait count is cut in the proofs
# too, so that an overdue drain can come in any cycle: from reset it takes
# 128 cycles, beyond the covers' search.
CUTS = {
    "proof": ["u_pipeline.crc_ok", "u_pipeline.u_context.read_context", "u_pipeline.u_context.owed",
              "u_pipeline.u_context.pick_wait"],
    "search": ["u_pipeline.crc_ok"],
    "owed": ["u_context.read_context"],
}

# mode, engine and model of each run
ENGINES = {
    "bmc": ("bmc", "abc bmc3", "search"),
    "pdr": ("prove", "abc pdr", "proof"),
    "kind": ("prove", "smtbmc yices", "invariants"),
    "cover": ("cover", "smtbmc yices", "proof"),
    "owed": ("prove", "smtbmc yices", "owed"),
}


def check_lines(files, names):
    """src patterns of the checks, from the line of each message."""
    found = {}
    for name in names:
        unit, message, _ = CHECKS[name]
        paths = [path for path in files if os.path.basename(path) == unit]
        if len(paths) != 1:
            sys.exit(f"window_proof: {unit} is not in the file list exactly once")
        lines = [number for number, line in enumerate(open(paths[0]), 1) if message in line]
        if len(lines) != 1:
            sys.exit(f"window_proof: the message of check {name} is not in {unit} exactly once")
        found[name] = (unit, lines[0])
    return found


def build_script(files, checks, model, target, fifo_depth):
    cells = os.path.join(HERE, "cells.v")
    harness = os.path.join(HERE, "window_bounds.sv")
    owed = os.path.join(HERE, "owed_bounds.sv")
    define = "-D WINDOW_INVARIANTS " if model == "invariants" else ""
    cuts = CUTS["search" if model == "search" else "proof"]
    top = "window_bounds"
    if model == "invariants" and "alloc" in checks:
        define += "-D ALLOC_INVARIANTS "
    if model == "owed":
        top, harness, cuts = "owed_bounds", owed, CUTS["owed"]
        units = ("clock_gate.sv", "sram_1r1w.sv", "channel_context.sv")
        files = [path for path in files if os.path.basename(path) in units]
    sources = " ".join(os.path.abspath(path) for path in files)
    checked = {} if model == "owed" else checks
    keep = " ".join(f"a:src=*/{unit}:*-{line}.* %d" for unit, line in checked.values())
    lines = [
        f"read_verilog -sv {cells}",
        f"read_slang {define}--top {top} -G FIFO_DEPTH={fifo_depth} -j 1 --single-unit --ignore-timing "
        f"{sources} {harness}",
        f"hierarchy -check -top {top}",
        "proc",
        f"delete t:$check r:FLAVOR=assert %i {keep} a:src=*/{os.path.basename(harness.split()[0])}:* %d",
    ]
    for name, (unit, line) in checked.items():
        lines.append(f"select -assert-count {CHECKS[name][2]} t:$check a:src=*/{unit}:*-{line}.* %i")
    lines += [f"cutpoint w:{net}" for net in cuts]
    lines += [
        "cutpoint -blackbox",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none t:$dlatch t:$adlatch t:$sr t:$dlatchsr",
        "opt -fast",
        f"write_rtlil {target}",
    ]
    return "\n".join(lines) + "\n"


def sby_file(mode, engine, depth, model):
    return (f"[options]\nmode {mode}\ndepth {depth}\n\n[engines]\n{engine}\n\n"
            f"[script]\nread_rtlil {os.path.basename(model)}\n\n[files]\n{model}\n")


def start(name, folder, mode, engine, depth, model):
    path = os.path.join(folder, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(sby_file(mode, engine, depth, model))
    log = open(os.path.join(folder, f"{name}.log"), "w")
    process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log,
                               stderr=subprocess.STDOUT, start_new_session=True)
    return {"name": name, "process": process, "log": log.name, "start": time.time()}


def verdict(run):
    text = open(run["log"]).read()
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    status = done.group(1) if done else "ERROR"
    failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", text)
    if not failed:
        failed = [(source, None) for source in re.findall(r"failed assertion \S+ at (\S+)", text)]
    steps = [int(step) for step in re.findall(r"Checking assertions in step (\d+)", text)]
    frames = [int(frame) for frame in re.findall(r"engine_\d+: +(\d+) [+:] ", text)]
    return status, failed, steps, frames


def check_name(source, checks):
    for name, (unit, line) in checks.items():
        if re.search(rf"/{re.escape(unit)}:\d+\.\d+-{line}\.", source):
            return name
    if "window_bounds.sv" in source or "owed_bounds.sv" in source:
        return "invariant " + source.split("/")[-1]
    return source


# trace summary

def read_vcd(path):
    ids, scope, values, now, times = {}, [], {}, 0, []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            ids.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
        elif fields[0].startswith("#"):
            now = int(fields[0][1:])
            times.append(now)
        elif fields[0][0] == "b":
            for name in ids.get(fields[1], []):
                values.setdefault(name, {})[now] = fields[0][1:]
        elif fields[0][0] in "01xz":
            for name in ids.get(fields[0][1:], []):
                values.setdefault(name, {})[now] = fields[0][0]
    return values, sorted(set(times))


def trace_summary(path, width=8):
    values, times = read_vcd(path)

    def at(name, moment):
        history = values.get(name, {})
        earlier = [key for key in history if key <= moment]
        value = history[max(earlier)] if earlier else ""
        return int(value, 2) if value and set(value) <= set("01") else None

    # smtbmc writes one time point a step, 10 apart
    steps = [moment for moment in times if moment % 10 == 0]
    rows = []
    for step, moment in enumerate(steps):
        reset = at("rst", moment)
        flush = at("flush", moment)
        valid = at("rx_valid", moment)
        ctrl = at("rx_ctrl", moment) or 0
        data = at("rx_data", moment) or 0
        words = []
        for w in range(width):
            word = (data >> (64 * w)) & (2 ** 64 - 1)
            if not (ctrl >> w) & 1:
                words.append(".")
                continue
            eop = (word >> 57) & 0xF
            if (word >> 62) & 1:
                sop = "s" if (word >> 61) & 1 else ""
                words.append(f"b{sop}{eop:x}@{(word >> 32) & 0xFF}")
            else:
                words.append(f"i{eop:x}")
        group = " ".join(words) if valid else "-"
        extras = []
        for label, name in (("crc_ok", "u_pipeline.crc_ok"), ("read_ptr", "read_ptr"),
                            ("head", "u_pipeline.u_packer.head_ptr"), ("alloc", "u_pipeline.u_writer.alloc"),
                            ("backlog", "u_pipeline.u_writer.backlog")):
            value = at(name, moment)
            if value is not None:
                extras.append(f"{label} {value:x}" if label == "crc_ok" else f"{label} {value}")
        flags = ("rst " if reset else "") + ("flush" if flush else "")
        rows.append(f"{step:3d}  {flags:9s} {group:60s} {' '.join(extras)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="RTL files of rx_pipeline and the units below it")
    parser.add_argument("--folder", default="build/window_proof")
    parser.add_argument("--engines", default="kind,pdr,bmc,cover",
                        help="any of " + ", ".join(ENGINES) + ", run side by side")
    parser.add_argument("--checks", default="window,target,e8", help="any of " + ", ".join(CHECKS))
    parser.add_argument("--fifo-depth", type=int, default=64, help="FIFO_DEPTH of rx_pipeline, in entries")
    parser.add_argument("--depth", type=int, default=12, help="cycles of the induction")
    parser.add_argument("--bmc-depth", type=int, default=24, help="cycles of the trace search and the covers")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the result is undecided")
    args = parser.parse_args()

    names = [name for name in args.checks.split(",") if name]
    engines = [name for name in args.engines.split(",") if name]
    if set(names) - set(CHECKS) or set(engines) - set(ENGINES) or not names or not engines:
        sys.exit("window_proof: unknown check or engine")
    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            sys.exit(f"window_proof: {tool} is not installed")
    folder = os.path.abspath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    checks = check_lines(args.files, names)

    models = {}
    for model in sorted({ENGINES[engine][2] for engine in engines}):
        script = os.path.join(folder, f"{model}.ys")
        with open(script, "w") as handle:
            handle.write(build_script(args.files, checks, model, os.path.join(folder, f"{model}.il"),
                                      args.fifo_depth))
        with open(os.path.join(folder, f"{model}.log"), "w") as log:
            if subprocess.call(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT) != 0:
                sys.exit(f"window_proof: the model {model} failed, see {folder}/{model}.log")
        models[model] = os.path.join(folder, f"{model}.il")

    runs = []
    for engine in engines:
        mode, command, model = ENGINES[engine]
        depth = args.bmc_depth if engine in ("bmc", "cover") else args.depth
        runs.append(start(engine, folder, mode, command, depth, models[model]))

    # The first decided answer stands: a proof, or a failure of a check.
    # A stopped script stops its jobs too, which run in sessions of their own.
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(2))
    started = time.time()
    result = None
    try:
        while time.time() - started < args.timeout:
            time.sleep(5)
            for run in runs:
                if run["process"].poll() is None or "seconds" in run:
                    continue
                run["seconds"] = time.time() - run["start"]
                status, failed, steps, frames = verdict(run)
                run["answer"] = (status, failed, steps, frames)
                # A failed invariant alone says nothing about the checks.
                fails_check = any(check_name(source, checks) in checks for source, _ in failed)
                if run["name"] not in ("cover", "owed") and ((status == "FAIL" and fails_check)
                                                             or (status == "PASS" and run["name"] != "bmc")):
                    result = result or run
            waiting = [run for run in runs if "seconds" not in run
                       and (result is None or run["name"] == "cover"
                            or run["name"] == "owed" and result["answer"][0] == "PASS")]
            if not waiting:
                break
    finally:
        for run in runs:
            if run["process"].poll() is None:
                os.killpg(run["process"].pid, signal.SIGTERM)
                run["process"].wait()
                run["seconds"] = time.time() - run["start"]
                _, failed, steps, frames = verdict(run)
                run["answer"] = ("stopped", failed, steps, frames)

    summary = []
    for run in runs:
        status, failed, steps, frames = run.get("answer", ("ERROR", [], [], []))
        reached = f"step {max(steps)}" if steps else f"frame {max(frames)}" if frames else "-"
        line = f"{run['name']:5s} {ENGINES[run['name']][1]:13s} {status:8s} reached {reached:10s} {run['seconds']:7.0f} s"
        if failed:
            line += "  failed " + ", ".join(sorted({check_name(source, checks) for source, _ in failed}))
        if run["name"] == "cover":
            text = open(run["log"]).read()
            line += (f"  covers reached {len(re.findall('Reached cover statement', text))},"
                     f" unreached {len(re.findall('Unreached cover statement', text))}")
        summary.append(line)
    exit_code = 2
    lines = [f"checks: {', '.join(names)} at FIFO_DEPTH {args.fifo_depth}",
             "engine        status   depth              time"] + summary
    if result is not None:
        status, failed, steps, frames = result["answer"]
        if status == "PASS":
            lines.append(f"proved by {ENGINES[result['name']][1]} in {result['seconds']:.0f} s")
            exit_code = 0
        else:
            exit_code = 1
            for source, step in failed:
                lines.append(f"failed: {check_name(source, checks)} at step {step} ({source})")
            lines.append("A check of the RTL is sampled at a clock edge, so its step N is the edge that ends cycle N-1.")
            traces = sorted(os.path.join(root, name) for root, _, found in os.walk(os.path.join(folder, result["name"]))
                            for name in found if name.endswith(".vcd"))
            if traces:
                rows = trace_summary(traces[0])
                with open(os.path.join(folder, "trace.txt"), "w") as handle:
                    handle.write("\n".join(rows) + "\n")
                lines.append(f"trace {traces[0]}, {len(rows)} steps, inputs in {folder}/trace.txt")
    else:
        lines.append("undecided")
    # Unreached covers would mean that the assumptions leave too little to check.
    for run in runs:
        if run["name"] == "owed" and run["answer"][0] != "PASS" and exit_code == 0:
            exit_code = 2
            lines.append("the owed flag updates were not proved")
        if run["name"] == "cover" and run["answer"][0] != "PASS" and exit_code == 0:
            exit_code = 2
            lines.append("a cover was not reached, so the proof may be vacuous")
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return exit_code


if __name__ == "__main__":
    sys.exit(main())
