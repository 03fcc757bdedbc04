#!/usr/bin/env python3
# Scan shift simulation through every chain of the stitched netlist

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH_TOP = "scan_shift_tb"
MARGIN_CYCLES = 160

# link cells between chain flops
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
BUFFER_CELL = re.compile(r"^(BUF|CKBUF|HB)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


# netlist reading

def parse_netlist(path):
    """Ports and instances of a flat structural netlist."""
    tokens = TOKEN.findall(Path(path).read_text())
    ports = {}
    instances = []
    aliases = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "wire", "reg", "supply0", "supply1"):
            statement()
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout"):
            words = statement()
            width = 1
            low = 0
            names = words[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = abs(high - low) + 1
                low = min(high, low)
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (word, width, low)
        elif word == "assign":
            words = statement()
            equals = words.index("=")
            aliases[net_text(words[1:equals])] = net_text(words[equals + 1:])
        else:
            instances.append(parse_instance(statement()))
    return ports, instances, aliases


def net_text(words):
    return "".join(words)


def parse_instance(words):
    cell = words[0]
    index = 1
    if words[index] == "#":
        index = skip_group(words, index + 1)
    name = words[index]
    connections = {}
    index += 2
    while index < len(words) and words[index] == ".":
        pin = words[index + 1]
        end = skip_group(words, index + 2)
        connections[pin] = net_text(words[index + 3:end - 1])
        index = end
        if index < len(words) and words[index] == ",":
            index += 1
    return cell, name, connections


def skip_group(words, index):
    """Index after the parenthesised group that starts at words[index]."""
    depth = 0
    while True:
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def plain_name(name):
    """Instance name without Verilog or database escapes."""
    return re.sub(r"\\(.)", r"\1", name.strip())


def model_outputs(files):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    module = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
    output = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)")
    for path in files:
        for match in module.finditer(Path(path).read_text(errors="replace")):
            pins = set()
            for declared in output.finditer(match.group(2)):
                for pin in declared.group(1).split(","):
                    if pin.strip():
                        pins.add(pin.split()[0])
            outputs[match.group(1)] = pins
    return outputs


def threshold_twin(cell, known):
    """The kit models cover one threshold flavour, so other flavours map onto it."""
    if cell in known:
        return cell
    twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    return twin if twin in known else cell


def simulation_netlist(netlist, known, folder):
    """Copy of the netlist whose cells all have a model."""
    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:L|SL))(?=\s)",
                  lambda match: match.group(1) + threshold_twin(match.group(2), known),
                  Path(netlist).read_text(), flags=re.M)
    copy = Path(folder) / ("sim_" + Path(netlist).name)
    copy.write_text(text)
    return copy


# chain tracing

def bits(ports, name):
    _, width, low = ports[name]
    if width == 1 and low == 0:
        return [name]
    return [f"{name}[{low + bit}]" for bit in range(width)]


def trace_chains(ports, instances, aliases, outputs):
    """Chains from scan_in to scan_out as the netlist connects them."""
    drivers = {}
    for cell, name, connections in instances:
        pins = outputs.get(threshold_twin(cell, outputs), set())
        for pin, net in connections.items():
            if pin in pins:
                drivers[net] = (cell, name, pin)
    inputs = {bit for port, (direction, _, _) in ports.items() if direction == "input"
              for bit in bits(ports, port)}
    scan_flops = {name: connections for cell, name, connections in instances if "SI" in connections}
    errors = []

    def source_of(net):
        """Flop or port behind a net, and the inverters passed on the way."""
        inversions = 0
        for _ in range(256):
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                return ("port", net, inversions)
            if net not in drivers:
                return ("none", net, inversions)
            cell, name, pin = drivers[net]
            if name in scan_flops and pin == "QN":
                return ("flop", name, inversions)
            if INVERTING_CELL.match(cell):
                inversions += 1
            elif not BUFFER_CELL.match(cell) or "A" not in instances_by_name[name]:
                return ("cell", f"{cell} {plain_name(name)}", inversions)
            net = instances_by_name[name]["A"]
        return ("loop", net, inversions)

    instances_by_name = {name: connections for _, name, connections in instances}

    # predecessor of every scan flop
    previous = {}
    next_flops = {}
    for name, connections in scan_flops.items():
        kind, source, inversions = source_of(connections["SI"])
        previous[name] = (kind, source, inversions)
        next_flops.setdefault((kind, source), []).append(name)
    for (kind, source), followers in next_flops.items():
        if len(followers) > 1:
            shown = source if kind == "port" else plain_name(source)
            errors.append(f"{shown} feeds the scan input of {len(followers)} flops")

    chains = {}
    placed = set()
    longest = 0
    scan_in = bits(ports, "scan_in") if "scan_in" in ports else []
    scan_out = bits(ports, "scan_out") if "scan_out" in ports else []
    tails = {}
    for index, port in enumerate(scan_out):
        kind, source, inversions = source_of(port)
        if kind == "flop":
            tails[source] = (index, inversions)
        else:
            errors.append(f"chain {index}: {port} is driven from {kind} {source}")
    for index, head in enumerate(scan_in):
        followers = next_flops.get(("port", head), [])
        if len(followers) != 1:
            errors.append(f"chain {index}: {head} feeds {len(followers)} scan flops")
            continue
        order = [followers[0]]
        inversions = previous[followers[0]][2] + 1
        while order[-1] not in tails:
            following = next_flops.get(("flop", order[-1]), [])
            if len(following) != 1 or following[0] in placed or len(order) > len(scan_flops):
                errors.append(f"chain {index}: broken after {plain_name(order[-1])} "
                              f"({len(order)} flops)")
                break
            order.append(following[0])
            inversions += previous[following[0]][2] + 1
        else:
            end, tail_inversions = tails[order[-1]]
            if end != index:
                errors.append(f"chain {index}: scan_in[{index}] reaches scan_out[{end}] "
                              f"through {len(order)} flops")
            else:
                chains[index] = {"flops": [plain_name(name) for name in order],
                                 "inversions": inversions + tail_inversions}
        placed.update(order)
        longest = max(longest, len(order))
    left = len(scan_flops) - len(placed)
    if left:
        errors.append(f"{left} scan flops are on no chain from scan_in to scan_out")
    return chains, len(scan_flops), longest, errors


# chain report

def read_report(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"chain\s+(\d+)\s+domain\s+(\S+)\s+length\s+(\d+)\s*$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} is listed twice")
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.strip():
            if current is None or not line.startswith(" "):
                raise CheckError(f"{path}:{number}: not a chain header or flop line")
            chains[current]["flops"].append(plain_name(line))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                             f"under length {chain['length']}")
    return chains


# simulation

def run_simulator(command, top, arguments, folder, log, timeout):
    """Runs the simulator command, whose {top} and {args} take the testbench and argument file."""
    if "{args}" not in command or "{top}" not in command:
        raise CheckError("the simulator command needs {top} and {args} in it")
    words = [word.replace("{top}", top).replace("{args}", str(arguments))
             for word in shlex.split(command)]
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(words, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # its own session, so the compiled model goes with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulator ran past {timeout:g} s, see {log}")
    return status, time.time() - start


def log_tail(log, lines=15):
    return "\n    ".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


def defines_module(paths, name):
    pattern = re.compile(rf"^\s*module\s+{re.escape(name)}\b", re.M)
    return any(pattern.search(Path(path).read_text(errors="replace")) for path in paths)


def dut_define(folder, top):
    """Source that names the design's module for the testbench, listed just before it."""
    path = Path(folder) / "dut_module.sv"
    path.write_text(f"`define DUT_MODULE {top}\n")
    return path


def write_arguments(path, sources, plusargs):
    lines = [str(Path(source).resolve()) for source in sources]
    lines += [f"+{key}={value}" for key, value in plusargs.items()]
    Path(path).write_text("\n".join(lines) + "\n")


def first_match(observed, stimulus):
    """Input, delay and inversion that a chain's output follows, if any."""
    cycles = len(observed)
    for delay in range(cycles - MARGIN_CYCLES // 2):
        for source, bits_in in enumerate(stimulus):
            for inverted in (0, 1):
                if all(observed[k] == str(bits_in[k - delay] ^ inverted) for k in range(delay, cycles)):
                    return source, delay, inverted
    return None


def describe(seen, index):
    if seen is None:
        return "follows no scan input"
    source, delay, inverted = seen
    text = f"follows scan_in[{source}]" if source != index else "pattern seen"
    return text + f" after {delay} cycles" + (" inverted" if inverted else " not inverted")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", default="tests/cases/scan_shift_tb.sv")
    parser.add_argument("--top", required=True, help="module of the netlist under test")
    parser.add_argument("--folder", required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR_RUN", ""),
                        help="simulator command with {top} and {args}")
    parser.add_argument("--timeout", type=float, default=240.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="expect another length than the report's")
    args = parser.parse_args()

    try:
        failures = check(args)
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1
    if failures:
        print(f"scan shift: FAIL ({len(failures)} fault{'s' if len(failures) > 1 else ''})")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("scan shift: PASS")
    return 0


def check(args):
    if not args.simulator:
        raise CheckError("no simulator command (--simulator or SIMULATOR_RUN)")
    for path in [args.netlist, args.chains, args.testbench, *args.cells, *args.macros]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    # structure
    report = read_report(args.chains)
    outputs = model_outputs([*args.cells, *args.macros])
    if not defines_module([args.netlist], args.top):
        raise CheckError(f"{args.netlist} has no module {args.top}")
    ports, instances, aliases = parse_netlist(args.netlist)
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
        if port not in ports:
            raise CheckError(f"the netlist has no port {port}")
    chain_count = ports["scan_in"][1]
    traced, flop_count, longest, errors = trace_chains(ports, instances, aliases, outputs)
    failures += errors
    print(f"netlist {args.netlist}: {flop_count} scan flops, {chain_count} scan inputs")

    expected = {}
    for index in range(chain_count):
        if index not in report:
            failures.append(f"chain {index}: not in the report")
            continue
        expected[index] = report[index]["length"]
        if index not in traced:
            continue
        chain = traced[index]
        if len(chain["flops"]) != report[index]["length"]:
            failures.append(f"chain {index}: {len(chain['flops'])} flops in the netlist, "
                            f"{report[index]['length']} in the report")
        elif chain["flops"] != report[index]["flops"]:
            where = next(k for k, (a, b) in enumerate(zip(chain["flops"], report[index]["flops"])) if a != b)
            failures.append(f"chain {index}: flop {where + 1} is {chain['flops'][where]} in the netlist, "
                            f"{report[index]['flops'][where]} in the report")
    for index in sorted(set(report) - set(range(chain_count))):
        failures.append(f"chain {index}: in the report, but the netlist has no scan_in[{index}]")
    for setting in args.length:
        index, length = (int(value) for value in setting.split("="))
        expected[index] = length

    # stimulus
    random.seed(args.seed)
    cycles = max([*expected.values(), longest]) + MARGIN_CYCLES
    stimulus = [[random.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    stimulus_file = folder / "stimulus.hex"
    observed_file = folder / "observed.txt"
    words = []
    for cycle in range(cycles):
        value = sum(stimulus[chain][cycle] << chain for chain in range(chain_count))
        words.append(f"{value:0{(chain_count + 3) // 4}x}")
    stimulus_file.write_text("\n".join(words) + "\n")
    if observed_file.exists():
        observed_file.unlink()

    # simulation
    netlist_copy = simulation_netlist(args.netlist, outputs, folder)
    arguments = folder / "scan_shift.f"
    write_arguments(arguments, [*args.cells, *args.macros, netlist_copy, dut_define(folder, args.top),
                                args.testbench],
                    {"stimulus": stimulus_file.resolve(), "observed": observed_file.resolve(),
                     "cycles": cycles})
    log = folder / "scan_shift.log"
    status, seconds = run_simulator(args.simulator, TESTBENCH_TOP, arguments.resolve(), folder,
                                    log, args.timeout)
    if status != 0:
        raise CheckError(f"the simulator exited with {status}, see {log}:\n    {log_tail(log)}")
    if not observed_file.is_file():
        raise CheckError(f"the testbench wrote no {observed_file}")
    rows = observed_file.read_text().split()
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        raise CheckError(f"{observed_file} holds {len(rows)} of {cycles} cycles")
    print(f"simulated {cycles} shift cycles in {seconds:.0f} s")

    # comparison
    print(f"{'chain':>5} {'domain':>8} {'length':>6} {'inversions':>10} {'first known':>11}  result")
    for index in range(chain_count):
        observed = [row[chain_count - 1 - index].lower() for row in rows]
        known = next((k for k, value in enumerate(observed) if value in "01"), None)
        length = expected.get(index)
        inversions = traced[index]["inversions"] if index in traced else None
        if length is None or inversions is None:
            result = "no expected length or polarity; " + describe(first_match(observed, stimulus), index)
            failures.append(f"chain {index}: {result}")
        else:
            polarity = inversions % 2
            wrong = [k for k in range(length, cycles)
                     if observed[k] != str(stimulus[index][k - length] ^ polarity)]
            if not wrong:
                result = "pass"
            else:
                result = describe(first_match(observed, stimulus), index) + \
                    f", expected after {length}" + (" inverted" if polarity else " not inverted")
                failures.append(f"chain {index}: {result}")
        domain = report.get(index, {}).get("domain", "-")
        print(f"{index:>5} {domain:>8} {length if length is not None else '-':>6} "
              f"{inversions if inversions is not None else '-':>10} "
              f"{known if known is not None else '-':>11}  {result}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
