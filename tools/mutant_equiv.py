#!/usr/bin/env python3
"""Sequential equivalence of the surviving mutants with the frozen RTL."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "/opt/orfs/flow/platforms/asap7"

# Each mutant is the RTL with one exact text change. "level" is the module that
# the proof compares, and "expect" is "equal" for the survivors and the control,
# "differ" for the caught mutants that show that the proofs can fail.
MUTANTS = [
    {"name": "control", "file": None, "level": "rx_pipeline", "expect": "equal"},
    {"name": "mutant30", "file": "segment_packer.sv", "level": "rx_pipeline", "expect": "equal",
     "old": "stage_mask[s] = head_pending[s] && 2'(s) >= head_ptr[1:0];",
     "new": "stage_mask[s] = head_pending[s] && ((s == 2) ? 1'b1 : 2'(s) >= head_ptr[1:0]);"},
    {"name": "mutant91", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "equal",
     "old": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : hist_age[i] + 2'd1;",
     "new": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : (hist_age[i] + 2'd1) & ((i == 3) ? 2'b10 : 2'b11);"},
    {"name": "mutant97", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "equal",
     "edit": "age_q_bit10"},
    {"name": "caught90", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "differ",
     "old": "& !(hist_age[0] == 2'd2 && !hist_genuine[0]);",
     "new": "& !(!(hist_age[0] == 2'd2) && !hist_genuine[0]);"},
]

ICG_AND_MACROS = """\
module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module INVx1_ASAP7_75t_R(output Y, input A);
  assign Y = ~A;
endmodule
module NAND2x1_ASAP7_75t_R(output Y, input A, input B);
  assign Y = ~(A & B);
endmodule
module NAND2x2_ASAP7_75t_R(output Y, input A, input B);
  assign Y = ~(A & B);
endmodule
module AOI22x1_ASAP7_75t_R(output Y, input A1, input A2, input B1, input B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule
"""

MACRO = """\
module fakeregfile_{depth}x64(input wclk, input wen_in, input [{top}:0] waddr_in, input [63:0] wdata_in,
                          input [63:0] wmask_in, input rclk, input ren_in, input [{top}:0] raddr_in,
                          output reg [63:0] rdata_out);
  reg [63:0] mem [0:{last}];
  always @(posedge wclk) if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  always @(posedge rclk) if (ren_in) rdata_out <= mem[raddr_in];
endmodule
"""


def run(command, log, cwd=None, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.basename(path) for path in json.load(handle)["files"]]


def libraries():
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    found += [f"{folder}/fakeregfile_64x64.lib", f"{folder}/fakeregfile_128x64.lib"]
    return [os.path.realpath(path) for path in found]


def make_copy(mutant, folder):
    """The RTL with exactly the change of the draw."""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), folder)
    if mutant["file"] is None:
        return
    path = os.path.join(folder, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    if mutant.get("edit") == "age_q_bit10":
        # Q of hist_age bit 10 (entry 5, bit 0) reads as 0 everywhere, while the
        # register and its name stay, so the start values can be paired by name.
        lines = []
        for line in text.split("\n"):
            if "hist_age[" in line and not re.search(r"hist_age\[\w+\]\s*<=", line):
                line = re.sub(r"hist_age\[(\w+)\]", r"age_of(\1)", line)
            lines.append(line)
            if line.strip() == "logic [HISTORY-1:0]           hist_errored;":
                lines += ["", "  function automatic logic [1:0] age_of(input int i);",
                          "    return (i == 5) ? {hist_age[5][1], 1'b0} : hist_age[i];",
                          "  endfunction"]
        changed = "\n".join(lines)
        if changed.count("age_of(") < 10:
            sys.exit(f"mutant_equiv: {mutant['name']}: the reads of hist_age were not found")
    else:
        if text.count(mutant["old"]) != 1:
            sys.exit(f"mutant_equiv: {mutant['name']}: the text to change is not in {mutant['file']} exactly once")
        changed = text.replace(mutant["old"], mutant["new"])
    with open(path, "w") as handle:
        handle.write(changed)


# equivalence checker

def reference(source, top, target, log, threads):
    command = ["gatesyn", "ref", "--top", top, "-GFIFO_DEPTH=64", "--threads", str(threads), "-o", target,
               "--findings", target + ".findings"]
    for lib in libraries():
        command += ["--lib", lib]
    command += [os.path.join(source, name) for name in rtl_files()]
    code, _ = run(command, log)
    if code != 0:
        sys.exit(f"mutant_equiv: the reference of {source} failed, see {log}")


def eqcheck(mutant, folder, golden, args):
    """eqcheck takes a netlist as candidate, so the mutant's word-level reference
    is lowered to Yosys's gate cells first. An x of it (out-of-range reads) is 0."""
    work = os.path.realpath(os.path.join(folder, "eqcheck"))
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    top = mutant["level"]
    shutil.copy(golden, os.path.join(inputs, "golden.v"))
    shutil.copy(golden + ".boxes", os.path.join(inputs, "golden.v.boxes"))
    reference(os.path.join(folder, "rtl"), top, os.path.join(work, "mutant_ref.v"),
              os.path.join(work, "mutant_ref.log"), args.threads)
    script = os.path.join(work, "lower.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -icells {work}/mutant_ref.v\nhierarchy -top {top}\ntechmap\n"
                     f"setundef -zero\nopt_clean\nwrite_verilog -noattr -noexpr {inputs}/mutant.v\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, "lower.log"))
    if code != 0:
        sys.exit(f"mutant_equiv: lowering {mutant['name']} failed, see {work}/lower.log")
    job = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/mutant.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries()) + "]",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        "clock: ['clk']",
        "constants: {test_en: 0}",
        "reset: {rst: 1}",
        f"reset_cycles: {args.reset_cycles}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    code, seconds = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    verdict = {0: "equal", 1: "differ", 2: "undecided"}.get(code, f"failed ({code})")
    return verdict, seconds, os.path.join(work, "run.log")


# open-tool proof, used where the checker gives no answer

def formal_models(path):
    with open(path, "w") as handle:
        handle.write(ICG_AND_MACROS)
        handle.write(MACRO.format(depth=64, top=5, last=63))
        handle.write(MACRO.format(depth=128, top=6, last=127))


def wrapper(gold_rtlil, path, reset_cycles):
    """Both designs under one clock, test_en at 0, rst forced for the first
    edges, and a difference of any output counted from then on. The FIFO write
    data and address count only where the macros take them (fifo_wr_en, and
    fifo_wr_seg_en for each 144-bit segment), since a macro ignores them
    otherwise and they reach no port of the block."""
    ports = []
    module = None
    with open(gold_rtlil) as handle:
        for line in handle:
            if line.startswith("module "):
                module = line.split()[1]
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
            if match and module == "\\gold":
                ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    inputs = [(name, width) for name, kind, width in ports if kind == "input" and name != "test_en"]
    outputs = [(name, width) for name, kind, width in ports if kind == "output"]
    names = [name for name, _ in outputs]
    lines = ["module proof("]
    lines += [f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{name}," for name, width in inputs]
    lines += ["  output bad", ");",
              "  reg [3:0] count = 4'd0;",
              f"  wire started = count == 4'd{reset_cycles};",
              "  always @(posedge clk) if (!started) count <= count + 4'd1;"]
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] gold_{name}, gate_{name};")
    connections = []
    for name, kind, _ in ports:
        if kind != "input":
            connections.append(f"    .gold_{name}(gold_{name}), .gate_{name}(gate_{name})")
        elif name == "test_en":
            connections.append(f"    .in_{name}(1'b0)")
        elif name == "rst":
            connections.append(f"    .in_{name}({name} | !started)")
        else:
            connections.append(f"    .in_{name}({name})")
    lines += ["  miter u_miter (", ",\n".join(connections), "  );"]
    terms = []
    for name, _ in outputs:
        if name == "fifo_wr_data" and {"fifo_wr_en", "fifo_wr_seg_en"} <= set(names):
            lines.append("  wire [575:0] write_mask = {576{gold_fifo_wr_en}} & "
                         "{{144{gold_fifo_wr_seg_en[3]}}, {144{gold_fifo_wr_seg_en[2]}}, "
                         "{144{gold_fifo_wr_seg_en[1]}}, {144{gold_fifo_wr_seg_en[0]}}};")
            terms.append("|((gold_fifo_wr_data ^ gate_fifo_wr_data) & write_mask)")
        elif name == "fifo_wr_addr" and "fifo_wr_en" in names:
            terms.append("(gold_fifo_wr_en && gold_fifo_wr_addr != gate_fifo_wr_addr)")
        else:
            terms.append(f"(gold_{name} != gate_{name})")
    lines += ["  assign bad = started & (" + "\n    | ".join(terms) + ");", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def share_start_values(aag, amap, target):
    """Give each register of the mutant the start value of the register of the
    same name in the original, and write binary AIGER for ABC."""
    lines = open(aag).read().split("\n")
    header = lines[0].split()
    count, inputs_n, latches_n, outputs_n, ands_n = map(int, header[1:6])
    inputs = [int(value) for value in lines[1:1 + inputs_n]]
    start = {}
    for line in open(amap):
        fields = line.split()
        if fields and fields[0] == "init":
            start.setdefault((fields[3], int(fields[2])), int(fields[1]))
    swap = {}
    for (name, bit), index in start.items():
        for mine, theirs in ((".gate.", ".gold."), (".gate_", ".gold_")):
            if mine in name:
                partner = start.get((name.replace(mine, theirs), bit))
                if partner is not None and partner != index:
                    swap[inputs[index]] = inputs[partner]

    def fix(literal):
        base = literal & ~1
        return swap[base] | (literal & 1) if base in swap else literal

    rows = [line.split() for line in lines[1:] if line.split() and line.split()[0].isdigit()]
    with open(target, "wb") as handle:
        handle.write(f"aig {count} {inputs_n} {latches_n} {outputs_n} {ands_n}\n".encode())
        for row in rows[inputs_n:inputs_n + latches_n]:
            handle.write(f"{fix(int(row[1]))}\n".encode())
        for row in rows[inputs_n + latches_n:inputs_n + latches_n + outputs_n]:
            handle.write(f"{fix(int(row[0]))}\n".encode())
        for number, row in enumerate(rows[inputs_n + latches_n + outputs_n:]):
            lhs = int(row[0])
            if lhs != 2 * (inputs_n + latches_n + 1 + number):
                sys.exit("mutant_equiv: the AND gates of the AIGER file are out of order")
            high, low = sorted((fix(int(row[1])), fix(int(row[2]))), reverse=True)
            for delta in (lhs - high, high - low):
                data = bytearray()
                while delta & ~0x7f:
                    data.append((delta & 0x7f) | 0x80)
                    delta >>= 7
                data.append(delta)
                handle.write(data)
    return swap, start


def first_differences(work, swap, start):
    """Replays ABC's trace in Yosys and names the outputs that part first."""
    lines = [line for line in open(os.path.join(work, "cex.aiw")).read().split("\n")
             if line and not line.startswith("#")]
    frame = list(lines[1])
    for (name, bit), index in start.items():
        for mine, theirs in ((".gate.", ".gold."), (".gate_", ".gold_")):
            partner = start.get((name.replace(mine, theirs), bit)) if mine in name else None
            if partner is not None:
                frame[index] = frame[partner]
    lines[1] = "".join(frame)
    with open(os.path.join(work, "cex_shared.aiw"), "w") as handle:
        handle.write("1\nb0\n" + "\n".join(lines) + "\n.\n")
    run(["yosys-witness", "aiw2yw", "cex_shared.aiw", "proof.ywmap", "cex.yw"],
        os.path.join(work, "witness.log"), cwd=work)
    run(["yosys", "-q", "-p", "read_rtlil formal.il; sim -r cex.yw -vcd difference.vcd -hdlname"],
        os.path.join(work, "replay.log"), cwd=work)
    identifiers, values, scope, now = {}, {}, [], 0
    for line in open(os.path.join(work, "difference.vcd")):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            identifiers.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
        elif fields[0].startswith("#"):
            now = int(fields[0][1:])
        elif fields[0][0] == "b":
            for name in identifiers.get(fields[1], []):
                values.setdefault(name, {})[now] = fields[0][1:]
        elif fields[0][0] in "01xz":
            for name in identifiers.get(fields[0][1:], []):
                values.setdefault(name, {})[now] = fields[0][0]
    # the replay writes two time points for each cycle
    times = sorted({moment for history in values.values() for moment in history})[::2]

    def at(name, moment):
        history = values.get(name, {})
        earlier = [key for key in history if key <= moment]
        return history[max(earlier)] if earlier else None

    found = []
    for name in sorted(values):
        if name.split(".")[-1].startswith("gold_"):
            other = name.replace("gold_", "gate_")
            for step, moment in enumerate(times):
                if other in values and at(name, moment) != at(other, moment):
                    found.append(f"cycle {step}: {name.split('gold_', 1)[1]} original {at(name, moment)}, "
                                 f"mutant {at(other, moment)}")
                    break
    inputs = []
    for name in sorted(values):
        if "." not in name and name not in ("bad", "clk", "count", "started", "trigger"):
            changes = [f"{step}:{at(name, moment)}" for step, moment in enumerate(times)
                       if at(name, moment) and set(at(name, moment)) != {"0"}]
            if changes:
                inputs.append(f"{name} " + " ".join(changes))
    with open(os.path.join(work, "difference.txt"), "w") as handle:
        handle.write("outputs that part\n" + "\n".join(found) + "\n\ninputs not at 0, by cycle\n"
                     + "\n".join(inputs) + "\n")
    return found


def open_proof(mutant, folder, args):
    work = os.path.join(folder, "open")
    os.makedirs(work)
    top = mutant["level"]
    models = os.path.join(work, "formal_cells.v")
    formal_models(models)
    for side, source in (("gold", os.path.join(ROOT, "rtl")), ("gate", os.path.join(folder, "rtl"))):
        files = " ".join(os.path.join(source, name) for name in rtl_files())
        script = os.path.join(work, f"read_{side}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_verilog -sv {models}\n"
                         f"read_slang --top {top} -j 1 --single-unit --ignore-timing --ignore-assertions {files}\n"
                         f"hierarchy -top {top}\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n"
                         f"rename {top} {side}\nwrite_rtlil {work}/{side}.il\n")
        code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, f"read_{side}.log"))
        if code != 0:
            sys.exit(f"mutant_equiv: reading {side} of {mutant['name']} failed, see {work}/read_{side}.log")
    wrapper(os.path.join(work, "gold.il"), os.path.join(work, "proof.v"), args.reset_cycles)

    # Clock gates become enables of the flops behind them, and then every flop
    # is on the one clock, one step a cycle.
    script = os.path.join(work, "build.ys")
    with open(script, "w") as handle:
        handle.write("read_rtlil gold.il\nread_rtlil gate.il\n"
                     "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter\n"
                     "read_verilog -sv proof.v\nhierarchy -top proof\nproc\nflatten\nopt_clean\n"
                     "formalff -declockgate\nopt_clean\n"
                     "select -assert-none t:$dlatch t:$adlatch t:$sr t:$dlatchsr\n"
                     "write_rtlil declocked.il\n"
                     "formalff -clk2ff\nsetundef -undriven -zero\nsetundef -zero\nopt -fast\n"
                     "write_rtlil formal.il\ntechmap\naigmap\nsetundef -zero\nopt_clean\n"
                     "write_aiger -zinit -ascii -map proof.map -ywmap proof.ywmap proof.aag\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, "build.log"), cwd=work)
    if code != 0:
        sys.exit(f"mutant_equiv: the miter of {mutant['name']} failed, see {work}/build.log")
    clocks = set(re.findall(r"connect \\CLK (\S+)", open(os.path.join(work, "declocked.il")).read()))
    if clocks != {"\\clk"}:
        sys.exit(f"mutant_equiv: flops of {mutant['name']} stay on other clocks: {sorted(clocks)}")
    swap, start = share_start_values(os.path.join(work, "proof.aag"), os.path.join(work, "proof.map"),
                                     os.path.join(work, "proof.aig"))
    abc = (f"read_aiger proof.aig; print_stats; &get; &scorr; &put; print_stats; "
           f"pdr -T {args.pdr_seconds}; write_cex -a cex.aiw")
    code, seconds = run(["yosys-abc", "-c", abc], os.path.join(work, "abc.log"), cwd=work,
                        timeout=args.pdr_seconds + 300)
    log = open(os.path.join(work, "abc.log")).read()
    stats = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", log)
    if "Property proved" in log or (len(stats) == 2 and stats[1] == ("0", "0")):
        verdict = "equal"
    elif "was asserted in frame" in log:
        verdict = "differ"
        first_differences(work, swap, start)
    else:
        verdict = "undecided"
    with open(os.path.join(work, "shared.txt"), "w") as handle:
        handle.write(f"{len(swap)} start values shared, {len(set(start.values()))} register bits without reset\n")
    return verdict, seconds, os.path.join(work, "abc.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "build", "mutant_equiv"))
    parser.add_argument("--only", nargs="*", help="names from the table, all by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="eqcheck budget in seconds")
    parser.add_argument("--pdr-seconds", type=int, default=900)
    parser.add_argument("--reset-cycles", type=int, default=2)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    os.makedirs(folder, exist_ok=True)
    chosen = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only]

    goldens = {}
    results = []
    for mutant in chosen:
        work = os.path.join(folder, mutant["name"])
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        make_copy(mutant, os.path.join(work, "rtl"))
        top = mutant["level"]
        if top not in goldens:
            golden = os.path.join(folder, f"golden_{top}.v")
            reference(os.path.join(ROOT, "rtl"), top, golden, golden + ".log", args.threads)
            goldens[top] = golden
        checker, checker_seconds, checker_log = eqcheck(mutant, work, goldens[top], args)
        print(f"{mutant['name']}: equivalence checker {checker} in {checker_seconds:.0f} s ({checker_log})",
              flush=True)
        verdict = checker
        if checker not in ("equal", "differ") or mutant["expect"] == "differ":
            opened, open_seconds, open_log = open_proof(mutant, work, args)
            print(f"{mutant['name']}: open tools {opened} in {open_seconds:.0f} s ({open_log})", flush=True)
            if checker not in ("equal", "differ"):
                verdict = opened
            elif opened != checker:
                verdict = f"checker {checker}, open tools {opened}"
        results.append((mutant, verdict))

    failed = False
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        for mutant, verdict in results:
            good = verdict == mutant["expect"]
            failed |= not good
            line = f"{mutant['name']:10} expected {mutant['expect']:6} got {verdict}{'' if good else '  FAIL'}"
            handle.write(line + "\n")
            print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
