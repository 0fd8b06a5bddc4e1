#!/usr/bin/env python3
# ==============================================================================
# scan_capture.py : scan capture stimulus, reference and verdict
# ==============================================================================

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_liberty, read_netlist, unused_spare  # noqa: E402

CHAINS = 16
REFERENCE_FLOP = "sg13g2_dfrbpq_1"
REFERENCE_MODEL = "scan_capture_flop"
SRAM_PREFIX = "RM_IHPSG13_"
ALL_ONES = "ones"
MAX_MEMORIES = 64
STEP_WORDS = {"0": "pass", "2": "not run"}
CLOCK_SELECT = {"clk": 0, "pclk": 1}

# The kit's behavioural SRAM keeps its read data in this register.
SRAM_STATE = "i_SRAM_1P_behavioral_bm_bist.dr_r"

# Functional inputs in the order of the setup word, from bit 1 upward. Bit 0
# selects the capture clock (0 clk, 1 pclk).
FUNCTIONAL_INPUTS = [
    ("pix_valid",   1),
    ("pix_sof",     1),
    ("pix_sol",     1),
    ("pix_data",    32),
    ("rec_ready",   1),
    ("apb_psel",    1),
    ("apb_penable", 1),
    ("apb_pwrite",  1),
    ("apb_paddr",   12),
    ("apb_pwdata",  32),
]
OTHER_INPUTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in"}
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class InputError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


def escaped(name):
    return "\\" + name + " "


# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

def read_order(path):
    if not Path(path).is_file():
        raise InputError(f"missing chain order {path}")
    chains = [[] for _ in range(CHAINS)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:4]):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        chain, position, from_input, to_output = (int(field) for field in fields[:4])
        if chain >= CHAINS or position != len(chains[chain]) or from_input > 1 or to_output > 1:
            raise InputError(f"{path}:{number}: chain {chain} position {position} out of sequence")
        chains[chain].append((fields[4], from_input, to_output))
    if any(not chain for chain in chains):
        raise InputError(f"{path}: chains without flops: {[index for index, chain in enumerate(chains) if not chain]}")
    return chains


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

spares = set()


def netlist_parts(path, cells):
    if not Path(path).is_file():
        raise InputError(f"missing netlist {path}")
    instances, drivers = read_netlist(path, cells)
    flops = {}
    macros = {}
    for name, (cell, kind, connections) in instances.items():
        # Unused spares are held in reset off the chains.
        if unused_spare(name, instances, drivers):
            spares.add(plain(name))
        elif kind in ("flop", "scan_flop"):
            flops[plain(name)] = cell
        elif cell.startswith(SRAM_PREFIX):
            macros[plain(name)] = cell
        elif kind == "macro":
            raise InputError(f"{path}: instance {plain(name)} of unknown cell {cell}")
    return flops, macros


def check_inputs(path):
    header = Path(path).read_text()[:200000]
    widths = {name: int(high) - int(low) + 1 if high else 1 for high, low, name in PORT.findall(header)}
    expected = dict(FUNCTIONAL_INPUTS)
    extra = sorted(set(widths) - set(expected) - OTHER_INPUTS)
    changed = sorted(name for name, width in expected.items() if widths.get(name) != width)
    if extra or changed:
        raise InputError(f"{path}: inputs not in the setup word: {extra}, missing or resized: {changed}")


def memory_width(cell):
    match = re.search(r"_(\d+)x(\d+)_", cell)
    if not match:
        raise InputError(f"no word size in macro name {cell}")
    if int(match.group(2)) > 64:
        raise InputError(f"macro {cell} has words wider than the testbenches hold (64 bits)")
    return int(match.group(2))


# ------------------------------------------------------------------------------
# Captures and their stimulus
# ------------------------------------------------------------------------------

def make_captures(clocks, seeds):
    patterns = [(str(seed), seed) for seed in seeds] + [(ALL_ONES, max(seeds) + 1)]
    return [(clock, label, seed) for clock in clocks for label, seed in patterns]


def draw_pattern(label, seed, flop_names, macros):
    # Values are drawn by name, so that a changed chain order keeps them.
    rng = random.Random(seed)
    values = {name: rng.getrandbits(1) for name in sorted(flop_names)}
    if label == ALL_ONES:
        values = dict.fromkeys(values, 1)
    inputs = {name: rng.getrandbits(width) for name, width in FUNCTIONAL_INPUTS}
    memories = [rng.getrandbits(memory_width(macros[name])) for name in sorted(macros)]
    return values, inputs, memories


def setup_word(clock_select, inputs):
    word = clock_select
    offset = 1
    for name, width in FUNCTIONAL_INPUTS:
        word |= inputs[name] << offset
        offset += width
    return word


def scan_words(chains, shift, values):
    # The bit driven in cycle c of a load ends at position shift - 1 - c.
    words = []
    for cycle in range(shift):
        word = 0
        for index, chain in enumerate(chains):
            position = shift - 1 - cycle
            if position < len(chain):
                name, from_input, _ = chain[position]
                word |= (values[name] ^ from_input) << index
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Reference netlist and testbench
# ------------------------------------------------------------------------------

PORT_MAP = """\
  fescue_dfm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_data    (pix_data),
    .rec_valid   (),
    .rec_data    (),
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b0),
    .test_mode   (1'b1),
    .scan_in     (16'h0),
    .scan_out    ()
  );
"""


def write_reference_netlist(source, target, flop_count):
    text = Path(source).read_text()
    text, replaced = re.subn(rf"^(\s*){REFERENCE_FLOP}(\s)", rf"\1{REFERENCE_MODEL}\2", text, flags=re.M)
    if replaced != flop_count:
        raise InputError(f"{source}: {replaced} {REFERENCE_FLOP} instances replaced, {flop_count} flops parsed")
    Path(target).write_text(text)


def write_memory_task(path, macros):
    lines = ["// generated by scripts/scan_capture.py, do not edit", "",
             f"localparam int MEMORIES = {len(macros)};", "",
             "task automatic preset_memories(input int capture);"]
    for index, name in enumerate(sorted(macros)):
        lines.append(f"  dut.{escaped(name)}.{SRAM_STATE} = memory_words[capture * MEMORIES + {index}];")
    lines += ["endtask", ""]
    Path(path).write_text("\n".join(lines))


def write_reference_bench(path, names, capture_count):
    declarations = [f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};"
                    for name, width in FUNCTIONAL_INPUTS]
    fields = ", ".join(name for name, _ in reversed(FUNCTIONAL_INPUTS))
    setup_bits = sum(width for _, width in FUNCTIONAL_INPUTS)
    load = [f"    dut.{escaped(name)}.load(load_bits[base + {index}]);" for index, name in enumerate(names)]
    read = [f"    $fdisplay(file, \"%b\", dut.{escaped(name)}.state);" for name in names]
    text = f"""\
// generated by scripts/scan_capture.py, do not edit

`timescale 1ns/1ps

module scan_capture_reference_tb;

  localparam int FLOPS    = {len(names)};
  localparam int CAPTURES = {capture_count};

  logic clk;
  logic pclk;
{chr(10).join(declarations)}

  logic [127:0] setup [CAPTURES];
  logic [63:0]  memory_words [CAPTURES * {MAX_MEMORIES}];
  logic         load_bits [CAPTURES * FLOPS];
  string        data;
  int           file;

{PORT_MAP}
  `include "capture_memories.svh"

  task automatic load_flops(input int base);
{chr(10).join(load)}
  endtask

  task automatic read_flops();
{chr(10).join(read)}
  endtask

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    for (int index = 0; index < CAPTURES; index++) begin
      setup[index] = 'x;
    end
    load_bits[CAPTURES * FLOPS - 1] = 1'bx;
    memory_words[CAPTURES * MEMORIES - 1] = 'x;
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "scan_capture_reference_tb: no +data given");
    end
    $readmemh({{data, "/setup.mem"}}, setup);
    $readmemh({{data, "/memories.mem"}}, memory_words);
    $readmemb({{data, "/loads.mem"}}, load_bits);
    if ($isunknown(setup[CAPTURES - 1]) || $isunknown(memory_words[CAPTURES * MEMORIES - 1])
        || $isunknown(load_bits[CAPTURES * FLOPS - 1])) begin
      $fatal(1, "scan_capture_reference_tb: stimulus files missing or short");
    end
    file = $fopen({{data, "/reference.txt"}}, "w");

    for (int capture = 0; capture < CAPTURES; capture++) begin
      {{{fields}}} = setup[capture][{setup_bits}:1];
      preset_memories(capture);
      load_flops(capture * FLOPS);
      #20;
      if (setup[capture][0]) begin
        pclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #20;
      clk  = 1'b0;
      pclk = 1'b0;
      #5;
      $fdisplay(file, "capture %0d", capture);
      read_flops();
    end

    $fclose(file);
    $display("scan_capture_reference_tb: %0d captures of %0d flops written", CAPTURES, FLOPS);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


# ------------------------------------------------------------------------------
# Prepare
# ------------------------------------------------------------------------------

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.liberty:
        if not Path(path).is_file():
            raise InputError(f"missing Liberty {path}")
    cells = read_liberty(arguments.liberty)
    chains = read_order(arguments.order)
    final_flops, final_macros = netlist_parts(arguments.netlist, cells)
    reference_flops, reference_macros = netlist_parts(arguments.reference, cells)
    check_inputs(arguments.netlist)
    check_inputs(arguments.reference)

    # Names on both sides
    ordered = [name for chain in chains for name, _, _ in chain]
    faults = []
    counts = Counter(ordered)
    faults += [f"flop {name} appears {count} times in the chain order" for name, count in sorted(counts.items())
               if count > 1]
    faults += [f"flop {name} of the chain order is no flop of the final netlist"
               for name in sorted(set(ordered) - set(final_flops))]
    faults += [f"flop {name} of the final netlist is on no chain" for name in sorted(set(final_flops) - set(ordered))]
    faults += [f"flop {name} of the final netlist has no register in the reference"
               for name in sorted(set(final_flops) - set(reference_flops))]
    faults += [f"register {name} of the reference has no flop in the final netlist"
               for name in sorted(set(reference_flops) - set(final_flops))]
    faults += [f"register {name} of the reference is a {cell}, not {REFERENCE_FLOP}"
               for name, cell in sorted(reference_flops.items()) if cell != REFERENCE_FLOP]
    if len(final_macros) > MAX_MEMORIES:
        faults.append(f"{len(final_macros)} SRAM macros, more than the testbenches hold ({MAX_MEMORIES})")
    if sorted(final_macros.items()) != sorted(reference_macros.items()):
        faults.append(f"SRAM macros differ: final {sorted(final_macros)}, reference {sorted(reference_macros)}")
    for fault in faults:
        print(f"scan_capture: {fault}")
    print(f"scan_capture: {len(ordered)} flops on {CHAINS} chains, {len(reference_flops)} registers in the reference, "
          f"{len(final_macros)} SRAM macros, {len(spares)} unused spare flops left out, {len(faults)} name faults")
    if faults:
        return 1

    # Stimulus
    shift = max(len(chain) for chain in chains)
    captures = make_captures(arguments.clocks, arguments.seeds)
    setups, memory_lines, load_lines, scan_lines = [], [], [], []
    for clock, label, seed in captures:
        values, inputs, memories = draw_pattern(label, seed, ordered, final_macros)
        setups.append(f"{setup_word(CLOCK_SELECT[clock], inputs):032x}")
        memory_lines += [f"{value:016x}" for value in memories]
        load_lines += [str(values[name]) for name in ordered]
        scan_lines += [f"{word:04x}" for word in scan_words(chains, shift, values)]
    scan_lines += ["0000"] * shift

    header = "// generated by scripts/scan_capture.py, do not edit"
    for name, lines in (("setup.mem", setups), ("memories.mem", memory_lines), ("loads.mem", load_lines),
                        ("scan.mem", scan_lines)):
        (out / name).write_text("\n".join([header] + lines) + "\n")
    (out / "flops.txt").write_text("\n".join(ordered) + "\n")
    (out / "captures.txt").write_text("".join(f"{index} {clock} {label} {seed}\n"
                                              for index, (clock, label, seed) in enumerate(captures)))

    write_reference_netlist(arguments.reference, out / "reference.v", len(reference_flops))
    write_memory_task(out / "capture_memories.svh", final_macros)
    write_reference_bench(out / "reference_tb.sv", ordered, len(captures))
    (out / "netlist.args").write_text(f"+data={out} +captures={len(captures)} +shift={shift}\n")
    (out / "reference.args").write_text(f"+data={out}\n")
    print(f"scan_capture: {len(captures)} captures, {shift} shift cycles a load")
    return 0


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def read_reference(path, captures, flops):
    if not Path(path).is_file():
        raise InputError(f"missing reference response {path}")
    results = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("capture "):
            results.append([])
        elif results and re.fullmatch(r"[01xz]", line):
            results[-1].append(line)
        else:
            raise InputError(f"{path}: unparsed line: {line}")
    if len(results) != captures or any(len(result) != flops for result in results):
        raise InputError(f"{path}: {len(results)} captures, expected {captures} of {flops} flops")
    return results


def read_captures(path):
    if not Path(path).is_file():
        raise InputError(f"missing capture list {path}")
    captures = [line.split() for line in Path(path).read_text().splitlines()]
    for number, fields in enumerate(captures):
        if len(fields) != 4 or fields[0] != str(number):
            raise InputError(f"{path}: unparsed line: {' '.join(fields)}")
    if not captures:
        raise InputError(f"{path}: no captures")
    return captures


def read_names(path):
    if not Path(path).is_file():
        raise InputError(f"missing flop list {path}")
    return Path(path).read_text().split()


def read_loads(path, captures, flops):
    if not Path(path).is_file():
        raise InputError(f"missing loaded values {path}")
    bits = [line for line in Path(path).read_text().splitlines() if not line.startswith("//")]
    if len(bits) != captures * flops or any(bit not in ("0", "1") for bit in bits):
        raise InputError(f"{path}: {len(bits)} values, expected {captures * flops} bits")
    return [bits[number * flops:(number + 1) * flops] for number in range(captures)]


def read_unload(path, captures, shift):
    if not Path(path).is_file():
        raise InputError(f"missing unloaded response {path}")
    lines = Path(path).read_text().splitlines()
    for line in lines:
        if not re.fullmatch(rf"[01xz]{{{CHAINS}}}", line):
            raise InputError(f"{path}: unparsed line: {line}")
    if len(lines) != captures * shift:
        raise InputError(f"{path}: {len(lines)} cycles, expected {captures * shift}")
    return lines


def judge(arguments):
    out = Path(arguments.out)
    # Step status 0 passed, 2 was not run, anything else failed
    steps = [step.split("=", 1) for step in arguments.steps]
    failed = sum(status != "0" for _, status in steps)
    for name, status in steps:
        print(f"{name:<24} {STEP_WORDS.get(status, 'FAIL')}")

    captures = []
    try:
        chains = read_order(arguments.order)
        captures = read_captures(out / "captures.txt")
        names = read_names(out / "flops.txt")
        shift = max(len(chain) for chain in chains)
        loads = read_loads(out / "loads.mem", len(captures), len(names))
        reference = read_reference(out / "reference.txt", len(captures), len(names))
        unload = read_unload(out / "unload.txt", len(captures), shift)
        if sorted(name for chain in chains for name, _, _ in chain) != sorted(names):
            raise InputError(f"{arguments.order} and {out / 'flops.txt'} name different flops")
    except InputError as error:
        print(f"scan_capture: {error}")
        total = len(steps) + max(len(captures), 1)
        print(f"scan capture: {failed + max(len(captures), 1)} of {total} checks failed")
        return 1

    index = {name: position for position, name in enumerate(names)}
    mismatch_lines = ["# capture clock pattern chain position flop expected unloaded"]
    print()
    print(f"{'clock':<6} {'pattern':<8} {'seed':>4} {'flops':>6} {'changed':>8} {'mismatches':>11} "
          f"{'X in reference':>15}  verdict")
    for number, (_, clock, label, seed) in enumerate(captures):
        compared = mismatches = unknown = 0
        changed = sum(loaded != expected for loaded, expected in zip(loads[number], reference[number]))
        for chain_index, chain in enumerate(chains):
            length = len(chain)
            for cycle in range(length):
                position = length - 1 - cycle
                name, _, to_output = chain[position]
                expected = reference[number][index[name]]
                bit = unload[number * shift + cycle][CHAINS - 1 - chain_index]
                if bit in "01" and to_output:
                    bit = "1" if bit == "0" else "0"
                compared += 1
                if expected not in "01":
                    unknown += 1
                elif bit != expected:
                    mismatches += 1
                    mismatch_lines.append(f"{number} {clock} {label} {chain_index} {position} {name} {expected} {bit}")
                    if mismatches <= arguments.show:
                        print(f"  mismatch: {clock} pattern {label}, chain {chain_index} position {position}, "
                              f"{name}: expected {expected}, unloaded {bit}")
        # A capture that changed no flop shows that no edge was given.
        verdict = "pass" if mismatches == 0 and unknown == 0 and changed and compared == len(names) else "FAIL"
        failed += verdict != "pass"
        print(f"{clock:<6} {label:<8} {seed:>4} {compared:>6} {changed:>8} {mismatches:>11} {unknown:>15}  {verdict}")

    (out / "mismatches.txt").write_text("\n".join(mismatch_lines) + "\n")
    print(f"scan capture: {failed} of {len(steps) + len(captures)} checks failed")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True, help="netlist with the stitched chains")
    setup.add_argument("--reference", required=True, help="netlist before scan insertion")
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--order", required=True)
    setup.add_argument("--clocks", nargs="+", choices=sorted(CLOCK_SELECT), default=["clk", "pclk"])
    setup.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--order", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--steps", nargs="*", default=[], help="NAME=STATUS of the steps before the verdict")
    verdict.add_argument("--show", type=int, default=10, help="mismatches printed for each capture")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except InputError as error:
        print(f"scan_capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
