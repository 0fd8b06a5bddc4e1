#!/usr/bin/env python3
# ==============================================================================
# scan_bad.py : broken scan netlists and the verdicts they need
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import trace_chains  # noqa: E402

SWAPPED = (3, 4)
CUT_CHAIN = 7

# Lines that each variant's log must hold: the trace's own fault and the flush
# test's failing chains, with every other chain passing.
EXPECTED = {
    "swap": [
        f"chain {SWAPPED[0]}: scan_out[{SWAPPED[0]}] is fed from scan_in[{SWAPPED[1]}]",
        f"chain {SWAPPED[1]}: scan_out[{SWAPPED[1]}] is fed from scan_in[{SWAPPED[0]}]",
        f"chain {SWAPPED[0]}: expected the sequence",
        f"chain {SWAPPED[1]}: expected the sequence",
        "scan shift: 2 of 16 chains failed",
    ],
    "cut": [
        f"chain {CUT_CHAIN}: broken after",
        f"chain {CUT_CHAIN}: expected the sequence",
        "scan shift: 1 of 16 chains failed",
    ],
}


# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

def swap_inputs(text):
    # The two scan inputs trade places where they enter the netlist.
    first, second = (f"(scan_in[{index}])" for index in SWAPPED)
    for port in (first, second):
        if text.count(port) != 1:
            raise SystemExit(f"scan_bad: {port} is read {text.count(port)} times, expected once")
    return text.replace(first, "@FIRST@").replace(second, first).replace("@FIRST@", second)


def cut_chain(text, netlist, liberty):
    # The middle flop of one chain takes a constant in place of its scan data.
    chains, faults, count = trace_chains(netlist, liberty, 16, ["clk", "pclk"])
    flops = chains[CUT_CHAIN]["flops"]
    if len(flops) < 3:
        raise SystemExit(f"scan_bad: chain {CUT_CHAIN} has {len(flops)} flops, too few to cut")
    victim = flops[len(flops) // 2]
    start = text.find(" " + victim + " ")
    if start < 0:
        raise SystemExit(f"scan_bad: flop {victim} not found")
    end = text.find(";", start)
    statement, replaced = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if replaced != 1:
        raise SystemExit(f"scan_bad: flop {victim} has {replaced} SCD connections")
    print(f"scan_bad: cut chain {CUT_CHAIN} at flop {len(flops) // 2} of {len(flops)}, {victim}")
    return text[:start] + statement + text[end:]


def write_variants(arguments):
    text = Path(arguments.netlist).read_text()
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    (output / "swap.v").write_text(swap_inputs(text))
    print(f"scan_bad: swapped scan_in[{SWAPPED[0]}] and scan_in[{SWAPPED[1]}]")
    (output / "cut.v").write_text(cut_chain(text, arguments.netlist, arguments.liberty))
    return 0


# ------------------------------------------------------------------------------
# Verdict on one variant's log
# ------------------------------------------------------------------------------

def judge(arguments):
    log = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
    missing = [line for line in EXPECTED[arguments.variant] if line not in log]
    if arguments.status == 0:
        print(f"{arguments.variant}: accepted a bad netlist")
        return 1
    if missing:
        print(f"{arguments.variant}: refused, but without the expected verdict:")
        for line in missing:
            print(f"    {line}")
        return 1
    print(f"{arguments.variant}: refused by the trace and by the flush test")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--netlist", required=True)
    write.add_argument("--liberty", nargs="+", required=True)
    write.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--variant", choices=sorted(EXPECTED), required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    return write_variants(arguments) if arguments.command == "write" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
