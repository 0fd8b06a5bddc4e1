#!/usr/bin/env python3
# ==============================================================================
# gate_enables.py : clock gates rewritten as load enables
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|;", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|\S")
REFERENCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")

# ------------------------------------------------------------------------------
# Cells of the kit and of the word-level reference
# ------------------------------------------------------------------------------

CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GATE", "SCE", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GATE", None, "GCLK")}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# Flip-flops taken behind a gate, all with pins CLK, D and Q. Cells with a
# synchronous reset are left out, because a hold on D alone would still let
# their reset through while the gate is closed.
GATE_FLOPS = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
WORD_FLOPS = {"\\$dff", "\\$adff", "\\$dffe", "\\$adffe", "\\$dffsr", "\\$dffsre", "\\$aldff", "\\$aldffe"}


def flop_kind(cell_type):
    if GATE_FLOPS.match(cell_type):
        return "gate"
    if cell_type in WORD_FLOPS:
        return "word"
    return None


class Refusal(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def split_statements(text):
    statements = []
    start = 0
    for match in STATEMENT.finditer(text):
        if match.group(0) == ";":
            statements.append(text[start:match.end()])
            start = match.end()
    statements.append(text[start:])
    return statements


def matching_paren(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Refusal(f"unbalanced parentheses in: {text[:120]}")


class Instance:
    def __init__(self, index, cell_type, name, parameters, pins):
        self.index = index
        self.cell_type = cell_type
        self.name = name
        self.parameters = parameters
        self.pins = pins


def parse_instance(index, statement):
    body = statement.strip().rstrip(";").strip()
    match = IDENTIFIER.match(body)
    if not match:
        raise Refusal(f"cannot read the statement: {body[:120]}")
    cell_type = match.group(0)
    if cell_type in ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter",
                     "localparam", "supply0", "supply1", "tri"):
        return None
    rest = body[match.end():].lstrip()
    parameters = ""
    if rest.startswith("#"):
        open_paren = rest.index("(")
        close_paren = matching_paren(rest, open_paren)
        parameters = rest[open_paren + 1:close_paren]
        rest = rest[close_paren + 1:].lstrip()
    match = IDENTIFIER.match(rest)
    if not match:
        raise Refusal(f"cannot read the instance: {body[:120]}")
    name = match.group(0)
    rest = rest[match.end():].lstrip()
    if not rest.startswith("(") or matching_paren(rest, 0) != len(rest) - 1:
        raise Refusal(f"cannot read the connections of {name}")
    pins = {}
    inner = rest[1:-1]
    position = 0
    while True:
        dot = inner.find(".", position)
        if dot < 0:
            break
        pin_match = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(").match(inner, dot)
        if not pin_match:
            if inner[position:].strip(" \n\t,"):
                raise Refusal(f"only named connections are read, at {name}")
            break
        close_paren = matching_paren(inner, pin_match.end() - 1)
        pins[pin_match.group(1)] = inner[pin_match.end():close_paren].strip()
        position = close_paren + 1
    return Instance(index, cell_type, name, parameters, pins)


def uncommented(statement):
    return re.sub(r"/\*.*?\*/|//[^\n]*", "", statement, flags=re.S).strip()


def single_bit(expression):
    """A plain reference to one net or one bit, else None."""
    match = REFERENCE.fullmatch(expression.strip())
    if not match or match.group(1) in ("1", "0"):
        return None
    select = match.group(2)
    return (match.group(1), select.replace(" ", "") if select else None)


def references(expression):
    found = []
    for token in TOKEN.finditer(expression):
        text = token.group(0)
        if text.startswith("\\") or re.match(r"[A-Za-z_]", text):
            found.append(text)
    return found


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, text):
        self.statements = split_statements(text)
        modules = [i for i, s in enumerate(self.statements) if re.match(r"module\b", uncommented(s))]
        if len(modules) != 1:
            raise Refusal(f"exactly one module is read, found {len(modules)}")
        self.instances = []
        self.aliases = {}
        self.alias_statements = {}
        self.outputs = set()
        self.names = set(IDENTIFIER.findall(text))
        self.counters = {}
        self.wires = []
        self.sinks = defaultdict(list)
        for index, statement in enumerate(self.statements):
            stripped = uncommented(statement)
            if stripped.startswith("output"):
                for name in IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", "", stripped[6:])):
                    if name not in ("wire", "reg", "logic"):
                        self.outputs.add(name)
                continue
            if stripped.startswith("assign"):
                left, _, right = stripped[6:].rstrip(";").partition("=")
                target, source = single_bit(left), single_bit(right)
                if target and source:
                    self.aliases[target] = source
                    self.alias_statements[target] = index
                for name in references(right):
                    self.sinks[name].append(("assign", index, left.strip()))
                continue
            if stripped.startswith(("module", "input", "wire", "reg", "endmodule")) or not stripped:
                continue
            instance = parse_instance(index, stripped)
            if instance is None:
                continue
            self.instances.append(instance)
            for pin, expression in instance.pins.items():
                for name in references(expression):
                    self.sinks[name].append(("pin", instance, pin))
        self.drivers = {}
        for instance in self.instances:
            output = None
            if instance.cell_type in CLOCK_GATES:
                output = CLOCK_GATES[instance.cell_type][3]
            elif BUFFER.match(instance.cell_type):
                output = "X"
            elif INVERTER.match(instance.cell_type):
                output = "Y"
            if output and output in instance.pins:
                net = single_bit(instance.pins[output])
                if net:
                    self.drivers[net] = (instance, output)

    def fresh(self, stem):
        count = self.counters.get(stem, 0)
        while f"{stem}_{count}_" in self.names:
            count += 1
        self.counters[stem] = count + 1
        name = f"{stem}_{count}_"
        self.names.add(name)
        return name


def same_net(first, second):
    if first[0] != second[0]:
        return False
    return first[1] is None or second[1] is None or first[1] == second[1] or ":" in first[1] + second[1]


# ------------------------------------------------------------------------------
# Gated clock trees
# ------------------------------------------------------------------------------

def trace_back(design, net):
    """Walk from a clock net toward its source. Returns the first clock gate
    met (or None) and the number of inversions on the way."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in design.aliases:
            net = design.aliases[net]
            continue
        driver = design.drivers.get(net)
        if not driver:
            return None, inversions
        instance, pin = driver
        if instance.cell_type in CLOCK_GATES:
            return instance, inversions
        if INVERTER.match(instance.cell_type):
            inversions += 1
        source = single_bit(instance.pins.get("A", ""))
        if not source:
            return None, inversions
        net = source
    raise Refusal(f"clock loop at {net[0]}")


def gated_tree(design, gate):
    """Every net fed by a clock gate's output, with the buffers, inverters and
    aliases between them. Any other reader of those nets is refused."""
    output = single_bit(gate.pins[CLOCK_GATES[gate.cell_type][3]])
    if not output:
        raise Refusal(f"{gate.name}: its output is not one net")
    nets = [output]
    drivers = []
    flops = []
    gates = []
    stack = [output]
    while stack:
        net = stack.pop()
        for kind, where, pin in sink_list(design, net):
            if kind == "assign":
                target = next((t for t, s in design.aliases.items() if design.alias_statements[t] == where), None)
                if target is None or target[0] in design.outputs:
                    raise Refusal(f"{gate.name}: its clock reaches an assignment that is not a plain copy")
                drivers.append(("assign", where))
                nets.append(target)
                stack.append(target)
                continue
            instance = where
            if (BUFFER.match(instance.cell_type) or INVERTER.match(instance.cell_type)) and pin == "A":
                target = single_bit(instance.pins.get("X" if BUFFER.match(instance.cell_type) else "Y", ""))
                if target is None or target[0] in design.outputs:
                    raise Refusal(f"{gate.name}: its clock leaves through {instance.name}")
                drivers.append(("cell", instance.index))
                nets.append(target)
                stack.append(target)
            elif instance.cell_type in CLOCK_GATES and pin == CLOCK_GATES[instance.cell_type][0]:
                gates.append(instance)
            elif flop_kind(instance.cell_type) and pin == "CLK":
                flops.append(instance)
            else:
                raise Refusal(f"{gate.name}: its clock reaches {instance.name}/{pin} ({instance.cell_type}), "
                              "which is neither a flip-flop's clock, a buffer, an inverter nor a clock gate")
    return nets, drivers, flops, gates


def sink_list(design, net):
    found = []
    driver = design.drivers.get(net)
    for kind, where, pin in design.sinks.get(net[0], []):
        if driver and kind == "pin" and driver[0] is where and driver[1] == pin:
            continue
        if kind == "assign":
            right = design.statements[where].partition("=")[2].rstrip().rstrip(";")
            matches = [single_bit(m.group(0)) for m in REFERENCE.finditer(right) if m.group(1) == net[0]]
        else:
            matches = [single_bit(m.group(0)) for m in REFERENCE.finditer(where.pins[pin]) if m.group(1) == net[0]]
        if any(m is None or same_net(m, net) for m in matches):
            found.append((kind, where, pin))
    return found


# ------------------------------------------------------------------------------
# Narrowed loads
# ------------------------------------------------------------------------------

def name_pattern(text):
    """A gate or register name in which '*' stands for any text within one
    level of the hierarchy."""
    return re.compile("".join("[^.]*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text)))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_narrowed(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) > 2:
            raise Refusal(f"{path}:{number}: a gate pattern and at most one gate whose enable it takes")
        entries.append((fields[0], fields[1] if len(fields) == 2 else None))
    if not entries:
        raise Refusal(f"{path}: no gates listed")
    return entries


def match_narrowed(entries, gates):
    """Each listed gate with the gate whose enable it takes, or None."""
    by_name = {plain(gate.name): gate for gate in gates}
    narrowed = {}
    for pattern, widened in entries:
        matched = [gate for name, gate in by_name.items() if name_pattern(pattern).fullmatch(name)]
        if not matched:
            raise Refusal(f"narrowed gate {pattern} matches no clock gate")
        if widened is not None and widened not in by_name:
            raise Refusal(f"narrowed gate {pattern} takes the enable of {widened}, which is no clock gate")
        for gate in matched:
            if gate.name in narrowed:
                raise Refusal(f"{plain(gate.name)} is listed twice")
            narrowed[gate.name] = by_name[widened] if widened else None
    return narrowed


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(instance.name))


# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

def combine(design, kind, operator, first, second, cells):
    """One bit of OR or AND, as a kit cell in a netlist and as a word cell in a
    reference."""
    output = design.fresh(f"gate_{operator}")
    if kind == "gate":
        design.wires.append(f"  wire {output};\n")
        cells.append(f"  sg13g2_{operator}2_1 {design.fresh('gate_cell')} "
                     f"(.A({first} ), .B({second} ), .X({output}));\n")
    else:
        design.wires.append(f"  wire {output};\n")
        cells.append(f"  \\${operator}  #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .B_SIGNED(32'd0), "
                     f".B_WIDTH(32'd1), .Y_WIDTH(32'd1)) {design.fresh('gate_cell')} "
                     f"(.A({first} ), .B({second} ), .Y({output}));\n")
    return output


def flop_width(instance):
    match = re.search(r"\.WIDTH\(\s*(?:\d+'[dD])?(\d+)\s*\)", instance.parameters)
    if not match:
        raise Refusal(f"{instance.name}: no WIDTH parameter")
    return int(match.group(1))


def rewrite(text, fault=None, fault_gate=None, narrowed_entries=None):
    design = Design(text)
    gates = [instance for instance in design.instances if instance.cell_type in CLOCK_GATES]
    narrowed = match_narrowed(narrowed_entries, gates) if narrowed_entries else {}
    kinds = {flop_kind(instance.cell_type) for instance in design.instances} - {None}
    kind = "word" if "word" in kinds else "gate"

    # Gate chains
    parent = {}
    trees = {}
    for gate in gates:
        clock_pin, _, _, _ = CLOCK_GATES[gate.cell_type]
        clock = single_bit(gate.pins.get(clock_pin, ""))
        if clock is None:
            raise Refusal(f"{gate.name}: its clock is not one net")
        upper, inversions = trace_back(design, clock)
        if upper is not None and inversions % 2:
            raise Refusal(f"{gate.name}: an odd number of inverters after {upper.name}")
        parent[gate.name] = upper
        trees[gate.name] = gated_tree(design, gate)

    def chain(gate):
        gates_in_chain = [gate]
        while parent[gates_in_chain[-1].name] is not None:
            gates_in_chain.append(parent[gates_in_chain[-1].name])
            if len(gates_in_chain) > len(gates):
                raise Refusal(f"{gate.name}: clock gates in a loop")
        return gates_in_chain

    # Enable of each gate
    cells = []
    enable = {}
    for gate in gates:
        _, gate_pin, scan_pin, _ = CLOCK_GATES[gate.cell_type]
        functional = gate.pins.get(gate_pin, "").strip() or ("1'b0" if kind == "gate" else "1'h0")
        scan = gate.pins.get(scan_pin, "").strip() if scan_pin else ""
        enable[gate.name] = combine(design, kind, "or", functional, scan, cells) if scan else functional
    if fault_gate is None and gates:
        fault_gate = max(gates, key=lambda gate: len(trees[gate.name][2])).name
    if fault_gate and not fault_gate.startswith("\\") and "\\" + fault_gate in enable:
        fault_gate = "\\" + fault_gate
    if fault and fault_gate not in enable:
        raise Refusal(f"no clock gate {fault_gate} for the fault")
    if fault and fault_gate in narrowed:
        raise Refusal(f"{plain(fault_gate)} is a narrowed gate, so a fault there proves nothing")
    if fault == "high":
        enable[fault_gate] = "1'b1" if kind == "gate" else "1'h1"

    # A narrowed gate adds no term to the select, or the enable of the gate
    # named with it. That gate must sit on the same clock, with no gate above.
    for gate, widened in narrowed.items():
        if widened is None:
            continue
        listed = next(instance for instance in gates if instance.name == gate)
        if widened.name in narrowed or parent[gate] is not None or parent[widened.name] is not None:
            raise Refusal(f"{plain(gate)} can take the enable only of an unlisted gate, both on the root clock")
        sources = [single_bit(instance.pins[CLOCK_GATES[instance.cell_type][0]]) for instance in (listed, widened)]
        if sources[0] != sources[1]:
            raise Refusal(f"{plain(gate)} and {plain(widened.name)} are on different clocks")
        enable[gate] = enable[widened.name]

    selects = {}
    for gate in gates:
        gates_in_chain = chain(gate)
        terms = [enable[link.name] for link in gates_in_chain if link.name not in narrowed or narrowed[link.name]]
        select = terms[0] if terms else None
        for term in terms[1:]:
            select = combine(design, kind, "and", select, term, cells)
        outermost = gates_in_chain[-1]
        root = outermost.pins[CLOCK_GATES[outermost.cell_type][0]].strip()
        selects[gate.name] = (select, root, len(gates_in_chain))

    # Flip-flops
    replaced = {}
    removed = set()
    counts = []
    opened = {}
    for gate in gates:
        nets, drivers, flops, _ = trees[gate.name]
        select, root, depth = selects[gate.name]
        is_opened = any(link.name in narrowed for link in chain(gate))
        bits = 0
        for flop in flops:
            upper, inversions = trace_back(design, single_bit(flop.pins["CLK"]))
            if upper is not gate:
                raise Refusal(f"{flop.name}: traced to {upper.name if upper else 'no gate'}, not {gate.name}")
            negative = re.search(r"\.CLK_POLARITY\(\s*1'[bh]0\s*\)", flop.parameters)
            if (inversions + (1 if negative else 0)) % 2:
                raise Refusal(f"{flop.name}: it takes the falling edge of {gate.name}'s clock")
            statement = design.statements[flop.index]
            if select is None:
                opened[register_name(flop)] = gate.name
                bits += flop_width(flop) if kind == "word" else 1
                replaced[flop.index] = replace_pin(statement, "CLK", root)
                continue
            data = flop.pins.get("D", "").strip()
            output = flop.pins.get("Q", "").strip()
            if not output:
                output = design.fresh("gate_hold_q")
                design.wires.append(f"  wire {output if kind == 'gate' else f'[{flop_width(flop) - 1}:0] ' + output};\n")
                statement = re.sub(r"\)\s*;\s*$", f", .Q({output}));", statement.rstrip())
            if is_opened:
                opened[register_name(flop)] = gate.name
            hold = design.fresh("gate_hold_d")
            arms = (data, output) if fault == "swap" and gate.name == fault_gate else (output, data)
            if kind == "gate":
                bits += 1
                design.wires.append(f"  wire {hold};\n")
                cells.append(f"  sg13g2_mux2_1 {design.fresh('gate_hold')} "
                             f"(.A0({arms[0]} ), .A1({arms[1]} ), .S({select} ), .X({hold}));\n")
            else:
                width = flop_width(flop)
                bits += width
                design.wires.append(f"  wire [{width - 1}:0] {hold};\n")
                cells.append(f"  \\$mux  #(.WIDTH(32'd{width})) "
                             f"{design.fresh('gate_hold')} (.A({arms[0]} ), .B({arms[1]} ), .S({select} ), .Y({hold}));\n")
            statement = replace_pin(statement, "D", hold)
            statement = replace_pin(statement, "CLK", root)
            replaced[flop.index] = statement
        for driver_kind, where in drivers:
            removed.add(where)
        removed.add(gate.index)
        counts.append((gate.name, len(flops), bits, depth, "opened" if gate.name in narrowed else "enable"))

    # Output, with the new wires ahead of their first use
    out = []
    declared = False
    for index, statement in enumerate(design.statements):
        bare = uncommented(statement)
        if not declared and index and not re.match(r"(module|input|output|inout|wire|reg)\b", bare):
            out.append("\n" + "".join(design.wires))
            declared = True
        if index in removed:
            continue
        if index in replaced:
            out.append(replaced[index])
            continue
        if re.match(r"\s*endmodule", statement):
            out.append("\n" + "".join(cells))
        out.append(statement)
    registers = {register_name(instance): opened.get(register_name(instance))
                 for instance in design.instances if flop_kind(instance.cell_type)}
    return "".join(out), counts, kind, registers


def replace_pin(statement, pin, expression):
    match = re.search(rf"\.{pin}\s*\(", statement)
    if not match:
        raise Refusal(f"no pin {pin} in: {statement[:120]}")
    close_paren = matching_paren(statement, match.end() - 1)
    return statement[:match.end()] + expression + " " + statement[close_paren:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", choices=("high", "swap"), help="bad case: one gate's select tied high, "
                        "or its hold multiplexer's arms swapped")
    parser.add_argument("--fault-gate", help="the gate of the bad case; the one with most flip-flops by default")
    parser.add_argument("--narrowed", help="clock gates of narrowed loads, whose flip-flops are reclocked "
                        "without their own enable")
    parser.add_argument("--report", help="table of the gates, and every flip-flop with the gate that opened it")
    arguments = parser.parse_args()

    try:
        entries = read_narrowed(arguments.narrowed) if arguments.narrowed else None
        text, counts, kind, registers = rewrite(Path(arguments.source).read_text(), arguments.fault,
                                                arguments.fault_gate, entries)
    except (Refusal, OSError) as refusal:
        print(f"gate_enables: refused: {refusal}")
        print("gate_enables: 0 passed, 1 failed")
        return 1
    Path(arguments.target).write_text(text)

    # Gates
    lines = [f"{'gate':<60} {'cells':>7} {'bits':>7} {'depth':>5}  load"]
    for name, flops, bits, depth, load in sorted(counts):
        lines.append(f"{name:<60} {flops:>7} {bits:>7} {depth:>5}  {load}")
    opened_gates = [count for count in counts if count[4] == "opened"]
    opened = sorted(name for name, gate in registers.items() if gate)
    lines.append(f"gate_enables: {len(counts)} clock gates, {sum(c[2] for c in counts if c[4] == 'enable')} "
                 f"register bits held by multiplexers ({kind} cells), {len(opened_gates)} narrowed gates opened "
                 f"on {len(opened)} flip-flops" + (f", fault {arguments.fault}" if arguments.fault else ""))
    print("\n".join(lines))

    # Flip-flops
    if arguments.report:
        lines.append("")
        for name, gate in sorted(registers.items()):
            lines.append(f"register {name} opened {plain(gate)}" if gate else f"register {name} kept")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
