#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chains traced from a netlist, and flush checks
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gate_out_pin|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)


def section(title):
    print()
    print("# " + "-" * 76)
    print("# " + title)
    print("# " + "-" * 76)


# ------------------------------------------------------------------------------
# Liberty: pin directions and simple functions
# ------------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            pin_starts = list(PIN.finditer(body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                attributes = dict(ATTRIBUTE.findall(body[pin.end():pin_end]))
                pins[pin.group(1)] = attributes
            sequential = re.search(r"^\s*ff\s*\(", body, re.M) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def classify(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if cell["sequential"] and "SCD" in inputs and "SCE" in inputs:
        return "scan_flop"
    if cell["sequential"]:
        return "flop"
    if any(pin.get("clock_gate_out_pin") == "true" for pin in pins.values()):
        return "clock_gate"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# ------------------------------------------------------------------------------
# Netlist: drivers of every net
# ------------------------------------------------------------------------------

def normalize(net):
    return net.strip().replace(" ", "")


def read_netlist(path, cells):
    text = Path(path).read_text()
    module = text.find("module ")
    text = text[module:]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell_name, instance, body = match.groups()
        if cell_name in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: normalize(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cell = cells.get(cell_name)
        kind = classify(cell) if cell else "macro"
        instances[instance] = (cell_name, kind, connections)
        if cell is None:
            continue
        for pin, net in connections.items():
            if cell["pins"].get(pin, {}).get("direction") == "output":
                drivers.setdefault(net, []).append((instance, pin))
    for target, source in ASSIGN.findall(text):
        drivers.setdefault(normalize(target), []).append(("assign", normalize(source)))
    return instances, drivers


# ------------------------------------------------------------------------------
# Chain trace from each scan output back to its scan input
# ------------------------------------------------------------------------------

def trace_back(net, instances, drivers, stop):
    # Walk through buffers, inverters and assigns to the first other driver.
    inversions = 0
    seen = set()
    while True:
        if net in stop:
            return ("port", net, inversions)
        if net in seen:
            return ("loop", net, inversions)
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "multiple", net, inversions)
        instance, pin = found[0]
        if instance == "assign":
            net = pin
            continue
        cell_name, kind, connections = instances[instance]
        if kind in ("buffer", "inverter"):
            inputs = [connection for name, connection in connections.items() if name != pin]
            if len(inputs) != 1:
                return ("logic", instance, inversions)
            inversions += kind == "inverter"
            net = inputs[0]
            continue
        if kind == "scan_flop" and pin == "Q":
            return ("flop", instance, inversions)
        return ("logic", instance, inversions)


def clock_root(net, instances, drivers, roots):
    # Returns the clock port and whether a clock gate lies on the way.
    gated = False
    for _ in range(64):
        if net in roots:
            return net, gated
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, gated
        instance, pin = found[0]
        if instance == "assign":
            net = pin
            continue
        cell_name, kind, connections = instances[instance]
        if kind in ("buffer", "inverter"):
            net = next(connection for name, connection in connections.items() if name != pin)
        elif kind == "clock_gate":
            gated = True
            net = connections.get("CLK")
        else:
            return None, gated
    return None, gated


SPARE_FLOP = re.compile(r"spare_c\d+_sdfr_\d+$")
SPARE_TIE = re.compile(r"spare_c\d+_tie_\d+$")


def unused_spare(name, instances, drivers):
    cell, kind, connections = instances[name]
    if kind != "scan_flop" or not SPARE_FLOP.match(name):
        return False
    for pin, net in connections.items():
        if pin in ("Q", "Q_N"):
            return False
        sources = drivers.get(net, [])
        if len(sources) != 1 or not SPARE_TIE.match(sources[0][0]):
            return False
    return True


def trace_chains(netlist, liberty, chain_count, clock_ports):
    cells = read_liberty(liberty)
    instances, drivers = read_netlist(netlist, cells)
    scan_inputs = {f"scan_in[{index}]": index for index in range(chain_count)}
    roots = set(clock_ports)
    chains = []
    faults = []
    on_chain = set()

    for index in range(chain_count):
        flops = []
        steps = []
        inversions = 0
        clocks = set()
        gated = 0
        net = f"scan_out[{index}]"
        end = None
        while True:
            kind, where, step_inversions = trace_back(net, instances, drivers, scan_inputs)
            inversions += step_inversions
            steps.append(step_inversions)
            if kind == "port":
                end = scan_inputs[where]
                break
            if kind != "flop":
                faults.append(f"chain {index}: broken after {len(flops)} flops, {net} reaches {kind} {where}")
                break
            if where in on_chain:
                faults.append(f"chain {index}: flop {where} is on a chain already")
                break
            on_chain.add(where)
            flops.append(where)
            connections = instances[where][2]
            clock, behind_gate = clock_root(connections.get("CLK", ""), instances, drivers, roots)
            clocks.add(clock)
            gated += behind_gate
            net = connections.get("SCD", "")
        # Inversions from each flop's Q to scan_out, and from scan_in to its Q
        to_output = [sum(steps[:position + 1]) for position in range(len(flops))]
        from_input = [inversions - count for count in to_output]
        flops.reverse()
        to_output.reverse()
        from_input.reverse()
        chains.append({"index": index, "length": len(flops), "source": end, "inversions": inversions, "gated": gated,
                       "clocks": sorted(str(clock) for clock in clocks), "flops": flops,
                       "from_input": from_input, "to_output": to_output})
        if end is not None and end != index:
            faults.append(f"chain {index}: scan_out[{index}] is fed from scan_in[{end}]")
        if inversions % 2:
            faults.append(f"chain {index}: the path inverts the data")
        expected = clock_ports[-1] if index == chain_count - 1 else clock_ports[0]
        if clocks and clocks != {expected}:
            faults.append(f"chain {index}: clocks {sorted(str(clock) for clock in clocks)}, expected {expected}")

    # A spare flop that no change has taken stays off the chains, held in
    # reset by its ties. One that has any pin off its ties must be on a chain.
    spares = {name for name in instances if unused_spare(name, instances, drivers)}
    scan_flops = [name for name, (cell, kind, connections) in instances.items()
                  if kind == "scan_flop" and name not in spares]
    plain_flops = [name for name, (cell, kind, connections) in instances.items() if kind == "flop"]
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, first {sorted(plain_flops)[0]}")
    spares_on_chain = sorted(spares & on_chain)
    if spares_on_chain:
        faults.append(f"{len(spares_on_chain)} unused spare flops on a chain, first {spares_on_chain[0]}")
    return chains, faults, len(scan_flops), len(spares)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def write_order(chains, path):
    # Inversion counts are taken modulo 2, since only their parity matters.
    lines = ["# chain position from_scan_in to_scan_out flop"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"{chain['index']} {position} {chain['from_input'][position] % 2} "
                         f"{chain['to_output'][position] % 2} {flop.lstrip(chr(92))}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def trace_command(arguments):
    chains, faults, scan_flop_count, spare_count = trace_chains(arguments.netlist, arguments.liberty,
                                                                arguments.chains, arguments.clocks)

    section("Chains traced from scan_out back to scan_in")
    print(f"{'chain':>5} {'flops':>6} {'gated':>6} {'from':>8} {'clock':<8} first flop")
    for chain in chains:
        source = "-" if chain["source"] is None else f"in[{chain['source']}]"
        first = chain["flops"][0] if chain["flops"] else "-"
        print(f"{chain['index']:>5} {chain['length']:>6} {chain['gated']:>6} {source:>8} {','.join(chain['clocks']):<8} {first}")
    print(f"scan flops in the netlist: {scan_flop_count}, on chains: {sum(chain['length'] for chain in chains)}, "
          f"unused spares left out: {spare_count}")

    if arguments.plusargs:
        lengths = [chain["length"] for chain in chains]
        output = Path(arguments.plusargs)
        output.parent.mkdir(parents=True, exist_ok=True)
        words = [f"+length{index}={length}" for index, length in enumerate(lengths)]
        output.write_text("\n".join(words) + "\n")
    if arguments.order:
        write_order(chains, Path(arguments.order))

    section("Trace faults")
    for fault in faults:
        print(fault)
    print(f"trace: {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"],
                        help="the first clocks chains 0 to N-2, the last clocks chain N-1")
    parser.add_argument("--plusargs", help="file that receives the traced lengths")
    parser.add_argument("--order", help="file that receives the flops of each chain from scan_in to scan_out")
    arguments = parser.parse_args()
    for path in [arguments.netlist] + arguments.liberty:
        if not Path(path).is_file():
            print(f"scan_shift: missing input {path}")
            return 1
    return trace_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
