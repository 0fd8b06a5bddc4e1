#!/usr/bin/env python3
# ==============================================================================
# capture_bad.py : chain order with two flops swapped, and its verdict
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_capture import InputError, read_captures, read_names, read_order, read_reference  # noqa: E402
from scan_shift import read_liberty, read_netlist  # noqa: E402

CLOCKS = ("clk", "pclk")
STEPS = ("trace", "prepare", "reference", "netlist")


# ------------------------------------------------------------------------------
# Fan-in of a flop's D input
# ------------------------------------------------------------------------------

def fan_in(net, instances, drivers, cells):
    # Flops whose Q reaches the net through logic alone. SRAM read data and
    # ports end the walk.
    flops = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in drivers.get(net, []):
            if instance == "assign":
                pending.append(pin)
                continue
            cell, kind, connections = instances[instance]
            if kind in ("flop", "scan_flop"):
                flops.add(instance.lstrip("\\"))
                continue
            pins = cells[cell]["pins"]
            pending += [connection for name, connection in connections.items()
                        if pins.get(name, {}).get("direction") == "input"]
    return flops


# ------------------------------------------------------------------------------
# Choice of the pair
# ------------------------------------------------------------------------------

def choose_pair(arguments):
    # The two flops must take their clock straight from a port and lie
    # outside each other's fan-in and their own. Each then captures the same
    # value whatever the other was loaded with, so the swap shows as a
    # mismatch on both names wherever their expected values differ.
    data = Path(arguments.data)
    chains = read_order(arguments.order)
    names = read_names(data / "flops.txt")
    captures = read_captures(data / "captures.txt")
    reference = read_reference(data / "reference.txt", len(captures), len(names))
    index = {name: position for position, name in enumerate(names)}

    cells = read_liberty(arguments.liberty)
    instances, drivers = read_netlist(arguments.netlist, cells)
    by_name = {instance.lstrip("\\"): connections for instance, (cell, kind, connections) in instances.items()
               if kind == "flop"}

    for chain_index, chain in enumerate(chains):
        half = len(chain) // 2
        for position in range(half):
            first, second = chain[position][0], chain[position + half][0]
            if first not in by_name or second not in by_name:
                raise InputError(f"flop {first} or {second} is not in {arguments.netlist}")
            clock = by_name[first].get("CLK")
            if clock not in CLOCKS or by_name[second].get("CLK") != clock:
                continue
            differ = [number for number, capture in enumerate(captures)
                      if capture[1] == clock and reference[number][index[first]] != reference[number][index[second]]]
            if not differ:
                continue
            reach = fan_in(by_name[first]["D"], instances, drivers, cells) | \
                fan_in(by_name[second]["D"], instances, drivers, cells)
            if first in reach or second in reach:
                continue
            return chain_index, position, position + half, differ
    raise InputError("no pair of flops fits")


def write_order(arguments):
    chain_index, first, second, differ = choose_pair(arguments)
    lines = Path(arguments.order).read_text().splitlines()
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 5 and fields[0] == str(chain_index) and int(fields[1]) in (first, second):
            rows[int(fields[1])] = (number, fields)
    names = (rows[first][1][4], rows[second][1][4])
    for position, name in ((first, names[1]), (second, names[0])):
        number, fields = rows[position]
        lines[number] = " ".join(fields[:4] + [name])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.out).with_suffix(".pair").write_text("\n".join(names) + "\n")
    print(f"capture_bad: chain {chain_index}, {names[0]} (position {first}) and {names[1]} (position {second}) "
          f"swapped, expected values differ in captures {differ}")
    return 0


# ------------------------------------------------------------------------------
# Verdict on the run with the swapped order
# ------------------------------------------------------------------------------

def judge(arguments):
    pair_file = Path(arguments.order).with_suffix(".pair")
    pair = pair_file.read_text().split() if pair_file.is_file() else []
    log = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
    mismatches = Path(arguments.mismatches).read_text().splitlines() if Path(arguments.mismatches).is_file() else []
    named = {line.split()[5] for line in mismatches if not line.startswith("#")}
    broken = [step for step in STEPS if f"{step:<24} pass" not in log]
    if len(pair) != 2:
        print(f"capture_bad: no swapped pair in {pair_file}")
        return 1
    if arguments.status == 0:
        print("capture_bad: swapped chain order accepted")
        return 1
    if broken:
        print(f"capture_bad: refused, but steps before the comparison failed: {', '.join(broken)}")
        return 1
    missing = [name for name in pair if name not in named]
    if missing:
        print(f"capture_bad: refused, but without a mismatch on {', '.join(missing)}")
        return 1
    print(f"capture_bad: refused with mismatches on both swapped flops and {len(named) - 2} others, "
          f"{len(mismatches) - 1} in all")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--order", required=True, help="traced chain order")
    write.add_argument("--data", required=True, help="folder of a passing capture run")
    write.add_argument("--netlist", required=True, help="netlist before scan insertion")
    write.add_argument("--liberty", nargs="+", required=True)
    write.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--order", required=True, help="swapped chain order")
    verdict.add_argument("--mismatches", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return write_order(arguments) if arguments.command == "write" else judge(arguments)
    except InputError as error:
        print(f"capture_bad: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
