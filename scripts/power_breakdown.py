#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : sign-off power of the block by unit and by group
# ==============================================================================
"""Splits the sign-off command's per-instance power (power/instances.tsv) by
unit and by group, with the workload's activity (activity/activity.tcl) and
the final netlist.

Groups: flip-flops with a load enable (a multiplexer in front, `$_DFFE_` or
`$_SDFFE_` in the name) and without, each behind a clock gate or clocked in
every cycle; clock-tree buffers by branch (the root of clk, of pclk, or the
clock gate that feeds them); clock gates; the SRAMs; other logic; fill, tap
and tie cells. For each register group (the flip-flops of one register name
in one unit) it gives the fraction of clock cycles in which its clock pin
toggles and in which its output changes, from the activity.

    power_breakdown.py --instances power/instances.tsv --activity activity/activity.tcl \
        --netlist views/fescue_dfm.v [--clock-mhz 127.5] [--json out.json] [--registers N]
"""

import argparse
import collections
import json
import re
import sys

FLOP_CELLS = re.compile(r"^sg13g2_(sdfrbp|dfrbp|sdfbbp|dfrbpq|sdfrbpq)")
GATE_CELLS = re.compile(r"^sg13g2_(slgcp|lgcp)")
BUFFER_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")


def parse_netlist(path):
    """Returns {instance: (cell, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    statement = re.compile(
        r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
    for part in body.split(";\n"):
        part = part.strip()
        if not part or part.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = statement.match(part + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        if not cell.startswith("sg13g2_") and not cell.startswith("RM_"):
            continue
        name = name.lstrip("\\").strip()
        conns = {}
        for p, net in pin.findall(pins):
            if net:
                conns[p] = net.strip().lstrip("\\")
        instances[name] = (cell, conns)
    if not instances:
        sys.exit(f"power_breakdown: no instance read from {path}")
    return instances


def parse_activity(path):
    """Returns {pin or port: (transitions per second, duty)}."""
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = line_re.match(line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity read from {path}")
    return activity


def parse_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("spare_"):
        return "spares"
    if not head.startswith("u_"):
        return "top (flow-added)"
    return re.sub(r"\[\d+\]$", "[i]", head)


def register_of(name):
    """u_band[0].u_filter.sum_q[3]$_DFFE_PP0P_ -> u_band[i].u_filter.sum_q"""
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"^(u_\w+)\[\d+\]", r"\1[i]", base)
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-mhz", type=float, default=127.5)
    parser.add_argument("--registers", type=int, default=40, help="register groups listed")
    parser.add_argument("--json")
    parser.add_argument("--before", help="JSON of an earlier run, to compare by group and unit")
    args = parser.parse_args()

    netlist = parse_netlist(args.netlist)
    activity = parse_activity(args.activity)
    power = parse_power(args.instances)
    clock_rate = 2e6 * args.clock_mhz  # transitions per second of an ungated clock

    # Driver of each net
    driver = {}
    for name, (cell, conns) in netlist.items():
        for p, net in conns.items():
            if p in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                driver[net] = (name, cell, p)

    def clock_root(net, depth=0):
        """The clock gate instance or port that a clock net comes from."""
        while depth < 64:
            if net not in driver:
                return net  # a port
            name, cell, _ = driver[net]
            if GATE_CELLS.match(cell):
                return name
            if not BUFFER_CELLS.match(cell):
                return f"logic {name}"
            net = netlist[name][1].get("A")
            depth += 1
        return "unknown"

    gate_root = {}
    for name, (cell, conns) in netlist.items():
        if GATE_CELLS.match(cell):
            gate_root[name] = clock_root(conns.get("CLK", ""))

    def port_of(root):
        seen = 0
        while root in gate_root and seen < 8:
            root = gate_root[root]
            seen += 1
        return root

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    branches = collections.defaultdict(lambda: [0, 0.0, 0])
    registers = collections.defaultdict(lambda: {"count": 0, "mw": 0.0, "clock": 0.0, "change": 0.0,
                                                 "enable": False, "gated": False, "unit": ""})
    missing = 0
    total = 0.0
    for name, (cell, watts) in power.items():
        mw = watts * 1e3
        total += mw
        unit = unit_of(name)
        if cell.startswith("RM_"):
            group = "SRAM macros"
        elif FILL_CELLS.match(cell):
            group = "fill, antenna and tie cells"
        elif GATE_CELLS.match(cell):
            group = "clock gates"
        elif FLOP_CELLS.match(cell):
            conns = netlist.get(name, (cell, {}))[1]
            root = clock_root(conns.get("CLK", "")) if conns else "unknown"
            gated = root in gate_root
            enable = "$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name or "$_SDFFCE_" in name
            if unit == "spares":
                group = "spare flip-flops"
            else:
                group = "flip-flops, {}, {}".format("load enable" if enable else "no load enable",
                                                   "behind a clock gate" if gated else "clocked every cycle")
            if unit != "spares":
                reg = registers[register_of(name)]
                reg["count"] += 1
                reg["mw"] += mw
                reg["unit"] = unit
                reg["enable"] |= enable
                reg["gated"] |= gated
                clk = activity.get(f"{name}.CLK")
                q = activity.get(f"{name}.Q")
                if clk is None or q is None:
                    missing += 1
                else:
                    reg["clock"] += clk[0] / clock_rate
                    reg["change"] += q[0] / clock_rate
        elif name.startswith(("clkbuf_", "clkload", "clone")) or (BUFFER_CELLS.match(cell) and "clk" in name):
            conns = netlist.get(name, (cell, {}))[1]
            root = clock_root(conns.get("A", "")) if conns else "unknown"
            branch = root if root in gate_root else root
            group = "clock-tree buffers"
            branches[branch][0] += 1
            branches[branch][1] += mw
        else:
            group = "other logic"
        groups[group][0] += 1
        groups[group][1] += mw
        units[unit][group] += mw
    if missing:
        print(f"power_breakdown: {missing} flip-flops without CLK or Q activity", file=sys.stderr)

    # Flip-flops per gate, to name the branches
    sinks = collections.Counter()
    for name, (cell, conns) in netlist.items():
        if FLOP_CELLS.match(cell) and not name.startswith("spare_"):
            sinks[clock_root(conns.get("CLK", ""))] += 1

    out = {"total_mw": total, "groups": {}, "units": {}, "branches": {}, "registers": {}}
    print(f"total {total:.2f} mW over {len(power)} instances")
    print("\nBy group")
    for group, (count, mw) in sorted(groups.items(), key=lambda kv: -kv[1][1]):
        print(f"  {group:58s} {count:7d} {mw:8.2f} mW {100 * mw / total:5.1f}%")
        out["groups"][group] = {"count": count, "mw": mw}
    print("\nBy unit (mW)")
    names = sorted(groups, key=lambda g: -groups[g][1])
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        row = units[unit]
        print(f"  {unit:22s} {sum(row.values()):8.2f}  " +
              "  ".join(f"{g.split(',')[0][:10]}{'/' + g.split(',')[1].strip()[:4] if ',' in g else ''}"
                        f"{'/' + g.split(',')[2].strip()[:5] if g.count(',') > 1 else ''}={row[g]:.2f}"
                        for g in names if row.get(g)))
        out["units"][unit] = dict(row)
    print("\nClock-tree buffers by branch (branch, buffers, mW, flip-flops under the branch)")
    for branch, (count, mw, _) in sorted(branches.items(), key=lambda kv: -kv[1][1]):
        print(f"  {branch:50s} {count:5d} {mw:7.2f} mW  {sinks.get(branch, 0):6d} flip-flops")
        out["branches"][branch] = {"buffers": count, "mw": mw, "flops": sinks.get(branch, 0)}
    print("\nRegister groups (name, flops, mW, enable, gated, clock-toggle fraction, change fraction)")
    for reg, row in sorted(registers.items(), key=lambda kv: -kv[1]["mw"])[:args.registers]:
        n = row["count"]
        print(f"  {reg:55s} {n:5d} {row['mw']:7.2f} {'EN' if row['enable'] else '--'} "
              f"{'G' if row['gated'] else '-'} {row['clock'] / n:5.3f} {row['change'] / n:6.4f}")
    for reg, row in registers.items():
        n = row["count"]
        out["registers"][reg] = {"flops": n, "mw": row["mw"], "enable": row["enable"], "gated": row["gated"],
                                 "unit": row["unit"], "clock_fraction": row["clock"] / n,
                                 "change_fraction": row["change"] / n}
    if args.json:
        json.dump(out, open(args.json, "w"), indent=1)
    if args.before:
        compare(json.load(open(args.before)), out)


def compare(before, after):
    """Prints power by group and by unit of an earlier run beside this one."""
    print(f"\nAgainst {before['total_mw']:.2f} mW before, {after['total_mw']:.2f} mW now")
    print("\nBy group (before, now, change, mW)")
    for group in sorted(set(before["groups"]) | set(after["groups"]),
                        key=lambda g: -before["groups"].get(g, {"mw": 0})["mw"]):
        old = before["groups"].get(group, {"mw": 0.0})["mw"]
        new = after["groups"].get(group, {"mw": 0.0})["mw"]
        print(f"  {group:58s} {old:8.2f} {new:8.2f} {new - old:+8.2f}")
    print("\nFlip-flops by unit (before, now, change, mW)")
    for unit in sorted(set(before["units"]) | set(after["units"])):
        flops = lambda row: sum(mw for group, mw in row.items() if group.startswith("flip-flops"))
        old = flops(before["units"].get(unit, {}))
        new = flops(after["units"].get(unit, {}))
        print(f"  {unit:22s} {old:8.2f} {new:8.2f} {new - old:+8.2f}")
    print("\nClock-tree buffers (before, now, change, mW)")
    old = sum(row["mw"] for row in before["branches"].values())
    new = sum(row["mw"] for row in after["branches"].values())
    print(f"  {'all branches':22s} {old:8.2f} {new:8.2f} {new - old:+8.2f}")


if __name__ == "__main__":
    main()
