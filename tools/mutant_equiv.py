#!/usr/bin/env python3
"""Sequential equivalence of the surviving mutants with the frozen RTL, or with another copy of it."""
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

# RTL that the mutants change and are compared with, rtl/ unless --rtl names another folder
RTL = os.path.join(ROOT, "rtl")

# FIFO_DEPTH of rx_pipeline in both designs, 64 unless --depth gives another
FIFO_DEPTH = 64

# Each mutant is the RTL with one exact text change. "level" is the module that
# the proof compares, and "expect" is "equal" for the survivors and the control,
# "differ" for the caught mutants that show that the proofs can fail. wrong91
# and short97 show the same for the proof with invariants, with an invariant
# that is false and with a relation that lacks two of its facts. Mutant 30
# differs after an overflow of the packer's window, which its stimulus gives.
# control30 (no change) and short30 (without the group that overflows) show
# that the search for that trace can come back empty.
MUTANTS = [
    {"name": "control", "file": None, "level": "rx_pipeline", "expect": "equal", "invariant": "ages"},
    {"name": "mutant30", "file": "segment_packer.sv", "level": "rx_pipeline", "expect": "differ",
     "old": "stage_mask[s] = head_pending[s] && 2'(s) >= head_ptr[1:0];",
     "new": "stage_mask[s] = head_pending[s] && ((s == 2) ? 1'b1 : 2'(s) >= head_ptr[1:0]);",
     "invariant": "head_slot2", "stimulus": "window_overflow"},
    {"name": "mutant91", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "equal",
     "old": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : hist_age[i] + 2'd1;",
     "new": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : (hist_age[i] + 2'd1) & ((i == 3) ? 2'b10 : 2'b11);",
     "invariant": "ages", "relation": "ages_from_3"},
    {"name": "mutant97", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "equal",
     "edit": "age_q_bit10", "invariant": "ages", "relation": "stale_entries"},
    {"name": "caught90", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "differ",
     "old": "& !(hist_age[0] == 2'd2 && !hist_genuine[0]);",
     "new": "& !(!(hist_age[0] == 2'd2) && !hist_genuine[0]);",
     "invariant": "ages"},
    {"name": "wrong91", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "invariant refuted",
     "old": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : hist_age[i] + 2'd1;",
     "new": "next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : (hist_age[i] + 2'd1) & ((i == 3) ? 2'b10 : 2'b11);",
     "invariant": "ages_wrong", "steps": ["invariant"]},
    {"name": "short97", "file": "channel_context.sv", "level": "rx_pipeline", "expect": "undecided",
     "edit": "age_q_bit10", "invariant": "ages", "relation": "stale_entries_short", "steps": ["invariant"]},
    {"name": "control30", "file": None, "level": "rx_pipeline", "expect": "undecided",
     "invariant": "head_slot2", "stimulus": "window_overflow", "steps": ["invariant"]},
    {"name": "short30", "file": "segment_packer.sv", "level": "rx_pipeline", "expect": "undecided",
     "old": "stage_mask[s] = head_pending[s] && 2'(s) >= head_ptr[1:0];",
     "new": "stage_mask[s] = head_pending[s] && ((s == 2) ? 1'b1 : 2'(s) >= head_ptr[1:0]);",
     "invariant": "head_slot2", "stimulus": "window_overflow_short", "steps": ["invariant"]},
]

STEPS = ["checker", "open", "invariant"]

# Invariants of one design, as a Verilog expression over wires read out of it.
# An entry of the burst history is valid from its opening, at place 0 and age 0,
# until the next reset or flush. Each cycle the age rises by one and stops at 2,
# and the place rises by at most one, so the age of a valid entry is never 3 and
# never below its place (capped at 2). "ages_wrong" asks age 2 from place 1 on,
# which is false, and shows that the first step can fail.
AGE_PROBES = {"valid": ("u_context.hist_valid", 8), "age": ("u_context.hist_age", 16)}
INVARIANTS = {
    "ages": {"probes": AGE_PROBES, "rule": " && ".join(
        f"(!valid[{i}] || (age[{2 * i + 1}:{2 * i}] != 2'd3 && age[{2 * i + 1}:{2 * i}] >= 2'd{min(i, 2)}))"
        for i in range(8))},
    "ages_wrong": {"probes": AGE_PROBES, "rule": " && ".join(
        f"(!valid[{i}] || age[{2 * i + 1}:{2 * i}] == 2'd2)" for i in range(1, 8))},
    "head_slot2": {"probes": {"pointer": ("u_packer.head_ptr", 9), "bank": ("u_packer.head_bank", 2),
                              "pending": ("u_packer.window_pending", 12)},
                   "rule": "!(pointer[1:0] == 2'd3 && ((bank == 2'd0 && pending[2]) || (bank == 2'd1 && pending[6])"
                           " || (bank == 2'd2 && pending[10])))"},
}

# Relations between the registers of the two designs, for the induction. Every
# register of the mutant equals the original's of the same name, except the
# bits named here, which are free ("never") or equal where a bit of the
# original is 1.
#
# Facts are register bits of the original with values that imply another bit,
# proved in the same induction. "stale_entries" is for 97, whose read of
# hist_age[5] acts before the first reset edge, when the start state may hold
# any value. The context step then writes other values into the history and the
# E3 registers of the two designs, which stay after the reset in entries that
# are not valid and in E3 registers that nothing reads. The facts say that every
# entry that E2, E3 and E4 read through the carried or the opened burst is valid.

def stale_entries():
    written = {"take": 1, "admitted": 2, "refused": 2, "owe": 2, "took": 2, "ahead": 2, "empty_end": 2,
               "rule1": 2, "rule3": 2, "rule4": 2, "state": 4, "started": 2, "error": 1,
               "after_errored": 1, "errored": 1}
    pairs = [("u_context.hist_age", range(10, 16), lambda bit: "never")]
    pairs += [(f"u_context.hist_{field}", range(8 * width),
               lambda bit, width=width: [("u_context.hist_valid", bit // width)])
              for field, width in written.items()]
    pairs += [(f"u_packer.e3_{name}", range(8), lambda bit: [("u_packer.e3_valid", 0), ("u_packer.e3_drain", 0)])
              for name in ("open_terminator", "open_take", "open_emit", "close_terminator", "open_last",
                           "open_half", "open_chan")]
    pairs += [(f"u_writer.e3_{name}", range(8), lambda bit: [("u_writer.e3_target_move", 0)])
              for name in ("open_items", "open_stays")]

    # bursts opened at E3 and E4
    facts = [([("u_context.e3_opened", 0, 1)], ("u_context.hist_valid", 0, 1))]
    facts += [([("u_context.e4_opened", 0, 1), ("u_context.e3_opened", 0, e3)], ("u_context.hist_valid", e3, 1))
              for e3 in (0, 1)]

    # the carried burst at E1, E2, E3 and E4
    facts += [([("u_decoder.burst_open", 0, 1), ("u_context.hist_valid", 0, 0)], (name, 0, 1))
              for name in ("u_decoder.e2_valid", "u_decoder.e2_open")]
    facts += [([("u_decoder.e2_valid", 0, 1), ("u_decoder.e2_carry_open", 0, 1)], ("u_context.hist_valid", 0, 1))]
    facts += [([("u_context.e3_valid", 0, 1), ("u_context.e3_carry_open", 0, 1), ("u_context.e3_opened", 0, e3)],
               ("u_context.hist_valid", e3, 1)) for e3 in (0, 1)]
    facts += [([("u_context.e4_valid", 0, 1), ("u_context.e4_carry_open", 0, 1), ("u_context.e3_opened", 0, e3),
                ("u_context.e4_opened", 0, e4)], ("u_context.hist_valid", e3 + e4, 1))
              for e3 in (0, 1) for e4 in (0, 1)]

    # carried segments at E3 and in the window (kind 0) as they enter it
    facts += [([("u_packer.e3_valid", 0, 1), ("u_packer.e3_slot_carry", slot, 1), ("u_context.e3_opened", 0, e3)],
               ("u_context.hist_valid", e3, 1)) for slot in range(12) for e3 in (0, 1)]
    facts += [([("u_packer.window_fresh", slot, 1)] + [("u_packer.window_kind", 3 * slot + bit, 0) for bit in range(3)]
               + [("u_context.e3_opened", 0, e3), ("u_context.e4_opened", 0, e4)],
               ("u_context.hist_valid", e3 + e4, 1)) for slot in range(12) for e3 in (0, 1) for e4 in (0, 1)]
    return {"pairs": pairs, "facts": facts}


RELATIONS = {
    "same": {"pairs": []},
    "ages_from_3": {"pairs": [("u_context.hist_age", range(6, 16), lambda bit: "never")]},
    "stale_entries": stale_entries(),
    "stale_entries_short": {"pairs": stale_entries()["pairs"],
                            "facts": [fact for fact in stale_entries()["facts"]
                                      if fact[0][0][0] != "u_decoder.burst_open"]},
}

# Input sequences for a trace search, one line a cycle from the start, word 0
# first. A data word is ".", a control word is "b" (burst) or "i" (idle), "s"
# for SOP, the EOP format in hex and "@" with the channel. Only these fields,
# rx_valid and rx_ctrl are fixed, and the other bits of rx_data stay free. The
# reset acts at the first edges as in every proof, and after that rst, flush and
# read_ptr stay 0 and rx_valid is 0 past the last line.
#
# "window_overflow" came from bmc3 on the original alone. Mid-packet SOPs on
# channel 120 take an open terminator ahead of each burst while the backlog is
# at most 16, so the stager falls 12 slots behind. The group of cycle 10 then
# opens and closes an empty burst on channel 240 with EOP, whose terminator
# (rule 12) is not held back by the backlog limit, and the window overflows.
# After that the head pointer and the pending slots no longer agree.
OVERFLOW = [
    "idle",
    ". . . . . . . .",
    "bs6@120 . . . . . . .",
    ". . bs7@120 . . . . .",
    ". . is7@202 bs6@120 . . . .",
    ". . . bs6@120 . . . .",
    ". bs0@120 . . . . . .",
    ". bs0@120 . . . . . b1@0",
    "bs1@240 . . . . . . .",
    "bs6@240 . . . . . . .",
    ". . . . . . b5@240 bsb@137",
    "idle",
    "idle",
    "bs0@24 . . . . . . .",
    ". . . . bs0@24 . b0@142 .",
]
STIMULI = {
    "window_overflow": OVERFLOW,
    "window_overflow_short": OVERFLOW[:10] + ["idle"] + OVERFLOW[11:],
}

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
    shutil.copytree(RTL, folder)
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
    command = ["gatesyn", "ref", "--top", top, f"-GFIFO_DEPTH={FIFO_DEPTH}", "--threads", str(threads),
               "-o", target, "--findings", target + ".findings"]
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
    ports = read_ports(gold_rtlil, "\\gold")
    inputs = [(name, width) for name, kind, width in ports if kind == "input" and name != "test_en"]
    outputs = [(name, width) for name, kind, width in ports if kind == "output"]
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
    lines += difference(outputs)
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_ports(rtlil, module):
    ports = []
    current = None
    with open(rtlil) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1]
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
            if match and current == module:
                ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return ports


def difference(outputs):
    """bad, from the gold_ and gate_ wires of every output."""
    names = [name for name, _ in outputs]
    lines = []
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
    lines.append("  assign bad = started & (" + "\n    | ".join(terms) + ");")
    return lines


def partner_name(name):
    """The original's register for a register of the mutant, None for others."""
    dotted = "." + name
    for mine, theirs in ((".gate.", ".gold."), (".gate_", ".gold_")):
        if mine in dotted:
            return dotted.replace(mine, theirs)[1:]
    return None


def share_start_values(aag, amap, target, kept=None):
    """Give each register of the mutant the start value of the register of the
    same name in the original, and write binary AIGER for ABC with the outputs
    numbered in kept (all by default)."""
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
        partner = start.get((partner_name(name), bit))
        if partner is not None and partner != index:
            swap[inputs[index]] = inputs[partner]

    def fix(literal):
        base = literal & ~1
        return swap[base] | (literal & 1) if base in swap else literal

    rows = [line.split() for line in lines[1:] if line.split() and line.split()[0].isdigit()]
    kept = range(outputs_n) if kept is None else kept
    with open(target, "wb") as handle:
        handle.write(f"aig {count} {inputs_n} {latches_n} {len(kept)} {ands_n}\n".encode())
        for row in rows[inputs_n:inputs_n + latches_n]:
            handle.write(f"{fix(int(row[1]))}\n".encode())
        for number in kept:
            handle.write(f"{fix(int(rows[inputs_n + latches_n + number][0]))}\n".encode())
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


def first_differences(work, swap, start, ywmap="proof.ywmap", rtlil="formal.il"):
    """Replays ABC's trace in Yosys and names the outputs that part first."""
    lines = [line for line in open(os.path.join(work, "cex.aiw")).read().split("\n")
             if line and not line.startswith("#")]
    frame = list(lines[1])
    for (name, bit), index in start.items():
        partner = start.get((partner_name(name), bit))
        if partner is not None:
            frame[index] = frame[partner]
    lines[1] = "".join(frame)
    with open(os.path.join(work, "cex_shared.aiw"), "w") as handle:
        handle.write("1\nb0\n" + "\n".join(lines) + "\n.\n")
    run(["yosys-witness", "aiw2yw", "cex_shared.aiw", ywmap, "cex.yw"],
        os.path.join(work, "witness.log"), cwd=work)
    run(["yosys", "-q", "-p", f"read_rtlil {rtlil}; sim -r cex.yw -vcd difference.vcd -hdlname"],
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
        if "." in name or name in ("bad", "broken", "clk", "count", "started", "trigger"):
            continue
        if name.startswith(("gold_", "gate_")) and "_probe_" not in name:
            continue
        changes = [f"{step}:{at(name, moment)}" for step, moment in enumerate(times)
                   if at(name, moment) and set(at(name, moment)) != {"0"}]
        if changes:
            inputs.append(f"{name} " + " ".join(changes))
    with open(os.path.join(work, "difference.txt"), "w") as handle:
        handle.write("outputs that part\n" + "\n".join(found) + "\n\ninputs and probes not at 0, by cycle\n"
                     + "\n".join(inputs) + "\n")
    return found


def read_designs(mutant, folder, work, probes=None):
    """gold.il and gate.il in work, each with the wires of probes as extra outputs."""
    top = mutant["level"]
    models = os.path.join(work, "formal_cells.v")
    formal_models(models)
    extra = ""
    for name, (wire, width) in (probes or {}).items():
        extra += f"add -output probe_{name} {width}\nconnect -set probe_{name} {wire}\n"
    for side, source in (("gold", RTL), ("gate", os.path.join(folder, "rtl"))):
        files = " ".join(os.path.join(source, name) for name in rtl_files())
        script = os.path.join(work, f"read_{side}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_verilog -sv {models}\n"
                         f"read_slang --top {top} -G FIFO_DEPTH={FIFO_DEPTH} -j 1 --single-unit --ignore-timing "
                         f"--ignore-assertions {files}\n"
                         f"hierarchy -top {top}\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n"
                         f"{extra}rename {top} {side}\nwrite_rtlil {work}/{side}.il\n")
        code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, f"read_{side}.log"))
        if code != 0:
            sys.exit(f"mutant_equiv: reading {side} of {mutant['name']} failed, see {work}/read_{side}.log")


def open_proof(mutant, folder, args):
    work = os.path.join(folder, "open")
    os.makedirs(work)
    read_designs(mutant, folder, work)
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


# Explicit induction on the AIGER model. A relation pairs every register of the
# mutant with the original's register of the same name, equal where its guard
# (always, never, or any of some register bits of the original) is 1, and adds
# facts about the original's registers. The base checks the relation and the
# facts one edge after the shared start. The step starts from any state after
# the first edge (count not 0) that meets the relation, the facts and the
# invariant proved before, and checks that the outputs agree and that the
# relation and the facts hold after the next edge. Both are combinational SAT
# problems, and the shared registers let ABC merge most of the two designs.

def read_aag(aag, amap):
    lines = open(aag).read().split("\n")
    _, inputs_n, latches_n, outputs_n, ands_n = map(int, lines[0].split()[1:6])
    rows = [list(map(int, line.split())) for line in lines[1:1 + inputs_n + latches_n + outputs_n + ands_n]]
    model = {"inputs": [row[0] for row in rows[:inputs_n]],
             "latches": [(row[0], row[1]) for row in rows[inputs_n:inputs_n + latches_n]],
             "outputs": [row[0] for row in rows[inputs_n + latches_n:inputs_n + latches_n + outputs_n]],
             "ands": [tuple(row) for row in rows[inputs_n + latches_n + outputs_n:]],
             "latch_names": {}, "init_inputs": {}, "output_names": {}, "first": None}
    for line in open(amap):
        fields = line.split()
        if fields[0] == "latch":
            model["latch_names"][(fields[3], int(fields[2]))] = int(fields[1])
        elif fields[0] == "init":
            model["init_inputs"][(fields[3], int(fields[2]))] = int(fields[1])
        elif fields[0] == "output":
            model["output_names"][fields[3]] = int(fields[1])
        elif fields[0] == "ninitff":
            model["first"] = int(fields[1])
    if model["first"] is None or len(model["ands"]) != ands_n:
        sys.exit(f"mutant_equiv: {aag} is not the AIGER model that the proof expects")
    return model


class Circuit:
    """A combinational AIG under construction, binary AIGER on writing."""

    def __init__(self, inputs):
        self.inputs = inputs
        self.ands = []
        self.cache = {}

    def conj(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (max(left, right), min(left, right))
        if key not in self.cache:
            self.ands.append(key)
            self.cache[key] = 2 * (self.inputs + len(self.ands))
        return self.cache[key]

    def disj(self, left, right):
        return self.conj(left ^ 1, right ^ 1) ^ 1

    def xor(self, left, right):
        return self.disj(self.conj(left, right ^ 1), self.conj(left ^ 1, right))

    def mux(self, select, high, low):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def any(self, literals):
        result = 0
        for literal in literals:
            result = self.disj(result, literal)
        return result

    def write(self, path, outputs):
        with open(path, "wb") as handle:
            handle.write(f"aig {self.inputs + len(self.ands)} {self.inputs} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for number, (high, low) in enumerate(self.ands):
                lhs = 2 * (self.inputs + 1 + number)
                for delta in (lhs - high, high - low):
                    data = bytearray()
                    while delta & ~0x7f:
                        data.append((delta & 0x7f) | 0x80)
                        delta >>= 7
                    data.append(delta)
                    handle.write(data)


def relation_pairs(model, relation):
    """(gold latch, gate latch, guard) for each register bit of the mutant."""
    guards = {}
    partners = {}
    unpaired = []
    for (name, bit), gate_latch in model["latch_names"].items():
        if not name.startswith("gate."):
            continue
        gold_latch = model["latch_names"].get((partner_name(name), bit))
        if gold_latch is None:
            unpaired.append(f"{name}[{bit}]")
            continue
        guard = None
        for rule_name, bits, rule_guard in relation["pairs"]:
            if name == "gate." + rule_name and bit in bits:
                guard = rule_guard(bit)
        # A register bit may have several names. One rule for any of them
        # counts, two different ones are an error, and so are two partners.
        if partners.setdefault(gate_latch, gold_latch) != gold_latch:
            sys.exit(f"mutant_equiv: {name}[{bit}] has two partners under its names")
        if guard is not None:
            if guards.get(gate_latch, guard) != guard:
                sys.exit(f"mutant_equiv: {name}[{bit}] has two rules under its names")
            guards[gate_latch] = guard
    pairs = [(partners[latch], latch, guards.get(latch, "always")) for latch in sorted(partners)]
    return pairs, unpaired


def induction_check(model, relation, base):
    """The circuit, its output (1 where the base or the step fails), and what
    the step assumes."""
    inputs_n = len(model["inputs"])
    latch_vars = [literal // 2 for literal, _ in model["latches"]]
    circuit = Circuit(inputs_n + len(latch_vars))
    value = {0: 0}
    for number, literal in enumerate(model["inputs"]):
        value[literal // 2] = 2 * (number + 1)
    for number, var in enumerate(latch_vars):
        value[var] = 2 * (inputs_n + number + 1)

    def current(literal):
        return value[literal // 2] ^ (literal & 1)

    pairs, unpaired = relation_pairs(model, relation)

    def bit_of(name, bit, state):
        if ("gold." + name, bit) not in model["latch_names"]:
            sys.exit(f"mutant_equiv: the relation names {name}[{bit}], which is no register of the model")
        return state(model["latch_names"][("gold." + name, bit)])

    def guard_literal(guard, state):
        if guard in ("always", "never"):
            return 1 if guard == "always" else 0
        return circuit.any(bit_of(name, bit, state) for name, bit in guard)

    def facts(state):
        # each fact is a set of register bits and values that implies another
        result = []
        for premises, (name, bit, wanted) in relation.get("facts", []):
            met = 1
            for premise, premise_bit, premise_value in premises:
                met = circuit.conj(met, bit_of(premise, premise_bit, state) ^ (1 - premise_value))
            result.append(circuit.disj(met ^ 1, bit_of(name, bit, state) ^ (1 - wanted)))
        return result

    if base:
        # the start of AIGER, every latch 0, with the mutant's start values
        # taken from the original's registers of the same name
        for var in latch_vars:
            value[var] = 0
        for (name, bit), index in model["init_inputs"].items():
            partner = model["init_inputs"].get((partner_name(name), bit))
            if partner is not None:
                value[model["inputs"][index] // 2] = value[model["inputs"][partner] // 2]
    else:
        value[latch_vars[model["first"]]] = 1
        for gold_latch, gate_latch, guard in pairs:
            select = guard_literal(guard, lambda index: value[latch_vars[index]])
            value[latch_vars[gate_latch]] = circuit.mux(select, value[latch_vars[gold_latch]],
                                                        value[latch_vars[gate_latch]])
        assumed = circuit.any(fact ^ 1 for fact in facts(lambda index: value[latch_vars[index]])) ^ 1

    for lhs, left, right in model["ands"]:
        value[lhs // 2] = circuit.conj(current(left), current(right))

    following = [current(next_literal) for _, next_literal in model["latches"]]
    broken_after = [circuit.conj(guard_literal(guard, lambda index: following[index]),
                                 circuit.xor(following[gold_latch], following[gate_latch]))
                    for gold_latch, gate_latch, guard in pairs]
    facts_after = facts(lambda index: following[index])
    failure = circuit.disj(circuit.any(broken_after), circuit.any(fact ^ 1 for fact in facts_after))
    holds = 1
    outputs = model["outputs"]
    bad = current(outputs[model["output_names"]["bad"]])
    if base:
        failure = circuit.disj(failure, bad)
    else:
        count = [value[latch_vars[model["latch_names"][("count", bit)]]] for bit in range(4)]
        holds = circuit.conj(circuit.conj(current(outputs[model["output_names"]["broken"]]) ^ 1,
                                          circuit.any(count)), assumed)
        failure = circuit.conj(holds, circuit.disj(failure, bad))
    return circuit, failure, holds, pairs, unpaired, (broken_after, facts_after, bad)


def explain(circuit, work, stem, model, relation, pairs, parts, base):
    """Names the register bits whose relation fails in the assignment of ABC."""
    bits = [0] * (circuit.inputs + len(circuit.ands) + 1)
    for line in open(os.path.join(work, f"{stem}.cex")):
        match = re.match(r"pi(\d+)@0=([01])", line.strip())
        if match:
            bits[int(match.group(1)) + 1] = int(match.group(2))
    for number, (high, low) in enumerate(circuit.ands):
        bits[circuit.inputs + 1 + number] = (bits[high // 2] ^ (high & 1)) & (bits[low // 2] ^ (low & 1))
    names = {}
    for (name, bit), index in model["latch_names"].items():
        if index not in names or "probe_" in names[index]:
            names[index] = f"{name}[{bit}]"
    found = []
    after, facts_after, bad = parts
    for (gold_latch, _, _), literal in zip(pairs, after):
        if bits[literal // 2] ^ (literal & 1):
            found.append(names[gold_latch][len("gold."):])
    for number, literal in enumerate(facts_after):
        if not bits[literal // 2] ^ (literal & 1):
            premises, conclusion = relation["facts"][number]
            found.append("fact " + ", ".join(f"{name}[{bit}]={wanted}" for name, bit, wanted in premises)
                         + " gives " + "{}[{}]={}".format(*conclusion))
    if bits[bad // 2] ^ (bad & 1):
        found.append("the outputs (bad)")
    with open(os.path.join(work, f"{stem}_failure.txt"), "w") as handle:
        handle.write(("after the first edge" if base else "after the step") + ", the relation fails at\n"
                     + "\n".join(found) + "\n")
    return found


def sat_check(circuit, failure, work, stem, seconds):
    circuit.write(os.path.join(work, f"{stem}.aig"), [failure])
    abc = f"read_aiger {stem}.aig; print_stats; iprove; write_cex -n {stem}.cex"
    code, elapsed = run(["yosys-abc", "-c", abc], os.path.join(work, f"{stem}.log"), cwd=work, timeout=seconds)
    log = open(os.path.join(work, f"{stem}.log")).read()
    if code == 0 and re.search(r"^UNSATISFIABLE", log, re.M):
        return "proved", elapsed
    if code == 0 and re.search(r"^SATISFIABLE", log, re.M):
        return "fails", elapsed
    return "undecided" if code in (0, "timeout") else f"failed ({code})", elapsed


# proof with invariants of reachable states
#
# Step 1 proves the invariant of both designs on the miter itself (the same
# start, reset and inputs) with pdr. Step 2 is the induction above, which
# assumes that invariant in the state before each edge. Where step 2 fails,
# bmc3 looks for a trace of the miter as it is.

def stimulus_lines(cycles):
    """The inputs that a stimulus drives, as Verilog, and their names."""
    lines = ["  reg [7:0] cycle = 8'd0;",
             "  always @(posedge clk) if (cycle != 8'd255) cycle <= cycle + 8'd1;",
             "  wire rst = 1'b0;", "  wire flush = 1'b0;", "  wire [6:0] read_ptr = 7'd0;",
             "  reg rx_valid;", "  reg [7:0] rx_ctrl;", "  reg [511:0] rx_data;",
             "  always @* begin", "    rx_valid = 1'b0;", "    rx_ctrl = 8'h00;", "    rx_data = rx_free;",
             "    case (cycle)"]
    for number, text in enumerate(cycles):
        if text == "idle":
            continue
        words = text.split()
        if len(words) != 8:
            sys.exit(f"mutant_equiv: cycle {number} of the stimulus has {len(words)} words")
        control, mask, value = 0, 0, 0
        for word, token in enumerate(words):
            if token == ".":
                continue
            match = re.fullmatch(r"([bi])(s?)([0-9a-f])@(\d+)", token)
            if not match or int(match.group(4)) > 255:
                sys.exit(f"mutant_equiv: cycle {number} of the stimulus has the word {token}")
            control |= 1 << word
            fields = ((62, 1, int(match.group(1) == "b")), (61, 1, int(bool(match.group(2)))),
                      (57, 4, int(match.group(3), 16)), (32, 8, int(match.group(4))))
            for low, width, field in fields:
                mask |= ((1 << width) - 1) << (64 * word + low)
                value |= field << (64 * word + low)
        lines.append(f"      8'd{number}: begin rx_valid = 1'b1; rx_ctrl = 8'h{control:02x}; "
                     f"rx_data = (rx_free & ~512'h{mask:x}) | 512'h{value:x}; end")
    lines += ["      default: ;", "    endcase", "  end"]
    return {"rst", "flush", "read_ptr", "rx_valid", "rx_ctrl", "rx_data"}, lines


def invariant_wrapper(gold_rtlil, path, reset_cycles, invariant, stimulus=None):
    ports = read_ports(gold_rtlil, "\\gold")
    inputs = [(name, width) for name, kind, width in ports if kind == "input" and name != "test_en"]
    outputs = [(name, width) for name, kind, width in ports if kind == "output" and not name.startswith("probe_")]
    driven, driving = stimulus_lines(stimulus) if stimulus else (set(), [])
    if driven - {name for name, _ in inputs}:
        sys.exit(f"mutant_equiv: the stimulus drives inputs that {gold_rtlil} lacks")
    lines = ["module invariant_proof("]
    lines += [f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{name}," for name, width in inputs
              if name not in driven]
    lines += ["  input [511:0] rx_free,"] if stimulus else []
    lines += ["  output bad,", "  output broken", ");",
              "  reg [3:0] count = 4'd0;",
              f"  wire started = count == 4'd{reset_cycles};",
              "  always @(posedge clk) if (!started) count <= count + 4'd1;"]
    lines += driving
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] gold_{name}, gate_{name};")
    for name, (_, width) in invariant["probes"].items():
        lines.append(f"  wire [{width - 1}:0] gold_probe_{name}, gate_probe_{name};")
    for side in ("gold", "gate"):
        connections = []
        for name, kind, _ in ports:
            if kind == "output":
                connections.append(f"    .{name}({side}_{name})")
            elif name == "test_en":
                connections.append(f"    .{name}(1'b0)")
            elif name == "rst":
                connections.append(f"    .{name}({name} | !started)")
            else:
                connections.append(f"    .{name}({name})")
        lines += [f"  {side} {side} (", ",\n".join(connections), "  );"]
    lines += difference(outputs)
    for side in ("gold", "gate"):
        rule = invariant["rule"]
        for name in invariant["probes"]:
            rule = re.sub(rf"\b{name}\b", f"{side}_probe_{name}", rule)
        lines.append(f"  wire {side}_holds = {rule};")
    lines += [f"  assign broken = count > 4'd{reset_cycles} || (count != 4'd0 && !(gold_holds && gate_holds));",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def abc_verdict(log):
    if "Property proved" in log:
        return "proved"
    if "was asserted in frame" in log:
        return "fails"
    return "undecided"


def invariant_proof(mutant, folder, args):
    """Returns (verdict, seconds, log, steps), steps being (name, answer, seconds)."""
    work = os.path.join(folder, "invariant")
    os.makedirs(work)
    invariant = INVARIANTS[mutant["invariant"]]
    read_designs(mutant, folder, work, invariant["probes"])
    stimulus = STIMULI[mutant["stimulus"]] if "stimulus" in mutant else None
    invariant_wrapper(os.path.join(work, "gold.il"), os.path.join(work, "invariant_proof.v"),
                      args.reset_cycles, invariant, stimulus)

    # one model, and a copy of it that keeps only the invariant
    script = os.path.join(work, "build.ys")
    lower = "techmap\naigmap\nsetundef -zero\nopt_clean\n"
    with open(script, "w") as handle:
        handle.write("read_rtlil gold.il\nread_rtlil gate.il\nread_verilog -sv invariant_proof.v\n"
                     "hierarchy -top invariant_proof\nproc\nflatten\nopt_clean\n"
                     "formalff -declockgate\nopt_clean\n"
                     "select -assert-none t:$dlatch t:$adlatch t:$sr t:$dlatchsr\n"
                     "write_rtlil declocked.il\n"
                     "formalff -clk2ff\nsetundef -undriven -zero\nsetundef -zero\nopt -fast\n"
                     "write_rtlil formal.il\n" + lower +
                     "write_aiger -zinit -ascii -map proof.map -ywmap proof.ywmap proof.aag\n"
                     "design -reset\nread_rtlil formal.il\ndelete -port invariant_proof/bad\nopt_clean\n"
                     "write_rtlil holds.il\n" + lower +
                     "write_aiger -zinit -ascii -map holds.map -ywmap holds.ywmap holds.aag\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, "build.log"), cwd=work)
    if code != 0:
        sys.exit(f"mutant_equiv: the model of {mutant['name']} failed, see {work}/build.log")
    clocks = set(re.findall(r"connect \\CLK (\S+)", open(os.path.join(work, "declocked.il")).read()))
    if clocks != {"\\clk"}:
        sys.exit(f"mutant_equiv: flops of {mutant['name']} stay on other clocks: {sorted(clocks)}")
    outputs = [line.split()[3] for line in open(os.path.join(work, "proof.map")) if line.startswith("output ")]
    if outputs != ["bad", "broken"] or [line.split()[3] for line in open(os.path.join(work, "holds.map"))
                                        if line.startswith("output ")] != ["broken"]:
        sys.exit(f"mutant_equiv: unexpected outputs of the model of {mutant['name']}: {outputs}")
    if stimulus:
        return stimulus_trace(work, len(stimulus), args)
    steps = []

    # step 1, the invariant of both designs
    first_step = os.path.join(work, "holds")
    os.makedirs(first_step)
    for name in ("holds.il", "holds.ywmap"):
        shutil.copy(os.path.join(work, name), first_step)
    swap, start = share_start_values(os.path.join(work, "holds.aag"), os.path.join(work, "holds.map"),
                                     os.path.join(first_step, "holds.aig"))
    abc = f"read_aiger holds.aig; print_stats; pdr -T {args.invariant_seconds}; write_cex -a cex.aiw"
    code, seconds = run(["yosys-abc", "-c", abc], os.path.join(first_step, "abc.log"), cwd=first_step,
                        timeout=args.invariant_seconds + 300)
    answer = abc_verdict(open(os.path.join(first_step, "abc.log")).read()) if code == 0 else f"failed ({code})"
    steps.append(("invariant", answer, seconds))
    if answer == "fails":
        first_differences(first_step, swap, start, "holds.ywmap", "holds.il")
    if answer != "proved":
        verdict = "invariant refuted" if answer == "fails" else "undecided"
        return verdict, seconds, os.path.join(first_step, "abc.log"), steps

    # step 2, the relation after the first edge and over every later edge
    model = read_aag(os.path.join(work, "proof.aag"), os.path.join(work, "proof.map"))
    # a register may carry the name of its probe instead of its own
    aliases = {f"{side}.probe_{name}": f"{side}.{wire}" for name, (wire, _) in invariant["probes"].items()
               for side in ("gold", "gate")}
    for table in ("latch_names", "init_inputs"):
        model[table] = {(aliases.get(name, name), bit): index for (name, bit), index in model[table].items()}
    relation = RELATIONS[mutant.get("relation", "same")]
    verdict = "equal"
    for stem in ("base", "step"):
        circuit, failure, holds, pairs, unpaired, parts = induction_check(model, relation, stem == "base")
        if unpaired:
            sys.exit(f"mutant_equiv: registers of {mutant['name']} without a partner: {unpaired[:5]}")
        if stem == "step":
            # an assumption that no state meets would prove anything
            answer, seconds = sat_check(circuit, holds, work, "assumed", args.pdr_seconds)
            steps.append(("assumptions met", {"fails": "yes", "proved": "no"}.get(answer, answer), seconds))
            if answer != "fails":
                verdict = "undecided"
                break
        answer, seconds = sat_check(circuit, failure, work, stem, args.pdr_seconds)
        steps.append((stem, answer, seconds))
        if answer == "fails":
            explain(circuit, work, stem, model, relation, pairs, parts, stem == "base")
        if answer != "proved":
            verdict = "undecided"
            break
    if verdict == "equal":
        return verdict, sum(seconds for _, _, seconds in steps), os.path.join(work, "step.log"), steps

    # A failed induction only says that the relation is too weak, so look for a
    # trace of the miter as it is.
    swap, start = share_start_values(os.path.join(work, "proof.aag"), os.path.join(work, "proof.map"),
                                     os.path.join(work, "proof.aig"))
    abc = (f"read_aiger proof.aig; print_stats; "
           f"bmc3 -F {args.bmc_frames} -T {args.pdr_seconds}; write_cex -a cex.aiw")
    code, seconds = run(["yosys-abc", "-c", abc], os.path.join(work, "trace.log"), cwd=work,
                        timeout=args.pdr_seconds + 300)
    log = open(os.path.join(work, "trace.log")).read()
    steps.append(("trace", abc_verdict(log) if code == 0 else f"failed ({code})", seconds))
    if code == 0 and re.search(r"Output 0 of miter .* was asserted in frame", log):
        first_differences(work, swap, start)
        return "differ", seconds, os.path.join(work, "trace.log"), steps
    return "undecided", seconds, os.path.join(work, "trace.log"), steps


def stimulus_trace(work, length, args):
    """bmc3 under the stimulus, first for a failure of the invariant, then for
    a difference at the outputs. Only the second decides, and no trace within
    the frames is no answer."""
    frames = length + 10
    steps = []
    searches = (("invariant trace", os.path.join(work, "holds"), "holds", [0]),
                ("trace", work, "proof", [0]))
    for part, place, stem, kept in searches:
        os.makedirs(place, exist_ok=True)
        if place != work:
            for name in (f"{stem}.il", f"{stem}.ywmap"):
                shutil.copy(os.path.join(work, name), place)
        swap, start = share_start_values(os.path.join(work, f"{stem}.aag"), os.path.join(work, f"{stem}.map"),
                                         os.path.join(place, f"{stem}.aig"), kept)
        abc = f"read_aiger {stem}.aig; print_stats; bmc3 -F {frames} -T {args.pdr_seconds}; write_cex -a cex.aiw"
        code, seconds = run(["yosys-abc", "-c", abc], os.path.join(place, "trace.log"), cwd=place,
                            timeout=args.pdr_seconds + 300)
        log = open(os.path.join(place, "trace.log")).read()
        answer = abc_verdict(log) if code == 0 else f"failed ({code})"
        steps.append((part, answer, seconds))
        if answer == "fails":
            if place == work:
                first_differences(place, swap, start)
            else:
                first_differences(place, swap, start, f"{stem}.ywmap", f"{stem}.il")
    verdict = "differ" if steps[-1][1] == "fails" else "undecided"
    return verdict, sum(seconds for _, _, seconds in steps), os.path.join(work, "trace.log"), steps


def main():
    global RTL, FIFO_DEPTH
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "build", "mutant_equiv"))
    parser.add_argument("--only", nargs="*", help="names from the table, all by default")
    parser.add_argument("--steps", nargs="*", default=STEPS, choices=STEPS, help="proofs to run, all by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="eqcheck budget in seconds")
    parser.add_argument("--pdr-seconds", type=int, default=900)
    parser.add_argument("--invariant-seconds", type=int, default=300, help="pdr budget of the invariant")
    parser.add_argument("--bmc-frames", type=int, default=16, help="depth of the search for a trace")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--rtl", default=RTL, help="RTL folder with the files of design.json, rtl/ by default")
    parser.add_argument("--depth", type=int, default=FIFO_DEPTH, help="FIFO_DEPTH of rx_pipeline, in entries")
    args = parser.parse_args()

    FIFO_DEPTH = args.depth

    RTL = os.path.realpath(args.rtl)
    missing = [name for name in rtl_files() if not os.path.isfile(os.path.join(RTL, name))]
    if missing:
        sys.exit(f"mutant_equiv: {RTL} lacks {', '.join(missing)}")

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
        steps = [step for step in args.steps if step in mutant.get("steps", STEPS)]
        answers = []
        if "checker" in steps:
            top = mutant["level"]
            if top not in goldens:
                golden = os.path.join(folder, f"golden_{top}.v")
                reference(RTL, top, golden, golden + ".log", args.threads)
                goldens[top] = golden
            checker, checker_seconds, checker_log = eqcheck(mutant, work, goldens[top], args)
            print(f"{mutant['name']}: equivalence checker {checker} in {checker_seconds:.0f} s ({checker_log})",
                  flush=True)
            answers.append(("checker", checker))
        if "open" in steps and (not answers or answers[0][1] not in ("equal", "differ")
                                or mutant["expect"] == "differ"):
            opened, open_seconds, open_log = open_proof(mutant, work, args)
            print(f"{mutant['name']}: open tools {opened} in {open_seconds:.0f} s ({open_log})", flush=True)
            answers.append(("open tools", opened))
        if "invariant" in steps and "invariant" in mutant:
            proved, _, proved_log, parts = invariant_proof(mutant, work, args)
            for part, answer, seconds in parts:
                print(f"{mutant['name']}: {mutant['invariant']} {part} {answer} in {seconds:.0f} s", flush=True)
            print(f"{mutant['name']}: with invariant {proved} ({proved_log})", flush=True)
            answers.append(("with invariant", proved))
        if not answers:
            sys.exit(f"mutant_equiv: no proof of {mutant['name']} among the steps {args.steps}")

        # A caught mutant must be found by every proof that ran. For the others
        # the decided answers must agree, and no answer at all is undecided.
        decided = {answer for _, answer in answers if answer in ("equal", "differ", "invariant refuted")}
        if len(answers) == 1 or len({answer for _, answer in answers}) == 1:
            verdict = answers[0][1]
        elif mutant["expect"] == "equal" and len(decided) == 1:
            verdict = decided.pop()
        elif mutant["expect"] == "equal" and not decided:
            verdict = "undecided"
        elif "stimulus" in mutant and decided == {"differ"}:
            # a trace of the miter itself, which no answer elsewhere contradicts
            verdict = "differ"
        else:
            verdict = ", ".join(f"{step} {answer}" for step, answer in answers)
        results.append((mutant, verdict))

    failed = False
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        print(f"RTL: {RTL}")
        handle.write(f"RTL: {RTL}\n")
        for mutant, verdict in results:
            good = verdict == mutant["expect"]
            failed |= not good
            line = f"{mutant['name']:10} expected {mutant['expect']:6} got {verdict}{'' if good else '  FAIL'}"
            handle.write(line + "\n")
            print(line)
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
