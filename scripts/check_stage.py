#!/usr/bin/env python3
# ==============================================================================
# check_stage.py : slack, routing and supply faults of the final layout
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--design", required=True)
arguments = parser.parse_args()

reports = Path(arguments.reports)
design = arguments.design
pending = [line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")]


class Unreadable(Exception):
    pass


# Keys follow the pending list's form NAME:CHECK:ITEM, and a row of the whole
# check (NAME:CHECK) covers each of its items. A row may hold *.
def listed(key):
    check = key.rsplit(":", 1)[0]
    return any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(check, row) for row in pending)


verdicts = {"pass": 0, "listed": 0, "FAIL": 0}


# A report that is missing or not understood fails its items, listed or not.
def judge(item, passed, figures, read=True):
    key = f"{design}:{item}"
    verdict = "pass" if passed else "listed" if read and listed(key) else "FAIL"
    verdicts[verdict] += 1
    print(f"check_stage: {verdict:<6}  {key:<30}  {figures}")


def read_report(name):
    path = reports / name
    if not path.exists():
        raise Unreadable(f"{name} is missing")
    return path.read_text()


def judged(item, reading):
    try:
        passed, figures = reading()
    except Unreadable as fault:
        judge(item, False, f"not judged: {fault}", read=False)
        return
    judge(item, passed, figures)


# ------------------------------------------------------------------------------
# Slack of each mode
# ------------------------------------------------------------------------------

# The stage summary gives the worst setup and hold slack over both corners,
# and the endpoint report the worst endpoints of every path group, setup at
# the slow corner and hold at the fast one. Both must be read in full.
def summary_slack(name):
    text = read_report(name)
    setup = re.search(r"^worst slack max (-?\d+\.\d+)$", text, re.M)
    hold = re.search(r"^worst slack min (-?\d+\.\d+)$", text, re.M)
    if not setup or not hold:
        raise Unreadable(f"{name} has no worst setup or hold slack")
    return float(setup.group(1)), float(hold.group(1))


HEADING = re.compile(r"^(max|min)_delay/(\S+) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \([^)]*\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
TABLE_HEAD = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)\s*$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


def endpoint_slack(name):
    worst = {}
    side = None
    for number, line in enumerate(read_report(name).splitlines(), 1):
        heading = HEADING.match(line)
        endpoint = ENDPOINT.match(line)
        if heading:
            side = heading.group(1)
            group = heading.group(3)
        elif side and endpoint:
            slack = float(endpoint.group(2))
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, endpoint.group(1), group)
        elif line.strip() and not TABLE_HEAD.match(line) and not MESSAGE.match(line):
            raise Unreadable(f"{name} line {number} is not understood: {line[:60]}")
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"{name} has no {'setup' if 'max' not in worst else 'hold'} endpoints")
    return worst


def mode_slack(mode):
    summary = "7_final.summary.rpt" if mode == "func" else f"7_final_{mode}.summary.rpt"
    endpoints = f"7_final_{mode}.endpoints.rpt"
    setup, hold = summary_slack(summary)
    worst = endpoint_slack(endpoints)
    setup = min(setup, worst["max"][0])
    hold = min(hold, worst["min"][0])
    figures = f"setup WNS {setup:.3f} ns, hold WNS {hold:.3f} ns"
    for side, check in (("max", "setup"), ("min", "hold")):
        slack, pin, group = worst[side]
        if slack < 0:
            kind = {"max": "recovery", "min": "removal"}[side] if group == "asynchronous" else check
            figures += f"; {kind} {slack:.3f} ns at {pin} (group {group})"
    return setup >= 0 and hold >= 0, figures


# The summaries of earlier stages only say how far a layout got that has no
# final summary.
if not (reports / "7_final.summary.rpt").exists():
    reached = next((stage for stage in ("6_groute", "5_cts", "4_place")
                    if (reports / f"{stage}.summary.rpt").exists()), "no stage")
    print(f"check_stage: the layout has no final summary, and reached {reached}")

for mode in ("func", "shift", "capture"):
    judged(f"slack:{mode}", lambda: mode_slack(mode))

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# The router's own check of its rules on the finished layout. The file is
# empty where it finds nothing.
def markers():
    text = read_report("7_final.drc.rpt")
    count = 0
    for line in text.splitlines():
        if line.startswith("violation type:"):
            count += 1
        elif line.strip() and not line[0].isspace():
            raise Unreadable(f"7_final.drc.rpt holds a line that is not a marker: {line[:60]}")
    return count == 0, f"{count} router violations"


judged("routing:markers", markers)

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# Faults of the metal alone, a row each under their count. Opens are judged
# on their own, and dead ends, rings and joints together.
def wiring():
    text = read_report("7_final.wiring.rpt")
    count = re.match(r"faults (\d+)\n", text)
    faults = [line.split()[1] for line in text.splitlines()[1:] if re.match(r"fault \S+ \S+ \S+ \S+ \S+$", line)]
    if not count or len(faults) != len(text.splitlines()) - 1:
        raise Unreadable("7_final.wiring.rpt is not a count and a row for each fault")
    if int(count.group(1)) != len(faults):
        raise Unreadable(f"7_final.wiring.rpt gives {count.group(1)} faults and lists {len(faults)}")
    return faults


def opens():
    faults = wiring()
    return faults.count("open") == 0, f"{faults.count('open')} opens"


def other_wiring():
    faults = wiring()
    other = {kind: faults.count(kind) for kind in sorted(set(faults)) if kind != "open"}
    shown = ", ".join(f"{kind.replace('_', ' ')} {number}" for kind, number in other.items()) or "none"
    return not other, f"{sum(other.values())} other wiring faults ({shown})"


judged("routing:opens", opens)
judged("routing:wiring", other_wiring)

# ------------------------------------------------------------------------------
# Supply pins and nets
# ------------------------------------------------------------------------------

COUNTS = ("instances", "supply_pins", "off_net_pins", "unpowered_instances", "signal_nets", "routed_nets",
          "unrouted_nets", "open_output_nets", "undriven_nets", "empty_nets", "open_output_pins", "floating_inputs")
ROWS = {"off_net": "off_net_pins", "unpowered": "unpowered_instances", "unrouted": "unrouted_nets",
        "open_output": "open_output_nets", "undriven": "undriven_nets", "empty": "empty_nets",
        "floating_input": "floating_inputs", "cut_pin": None}
connectivity = None


def read_connectivity():
    global connectivity
    if connectivity is not None:
        return connectivity
    lines = read_report("7_final.connectivity.rpt").splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable("7_final.connectivity.rpt is cut short")
    counts, grids, rows = {}, {}, {kind: [] for kind in ROWS}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 2 and fields[0] in COUNTS and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 6 and fields[0] == "grid" and fields[2] in ("pass", "fail") \
                and all(field.isdigit() for field in fields[3:]):
            grids[fields[1]] = (fields[2], *map(int, fields[3:]))
        elif fields and fields[0] in ROWS:
            rows[fields[0]].append(fields[1:])
        else:
            raise Unreadable(f"7_final.connectivity.rpt line is not understood: {line[:60]}")
    missing = [name for name in COUNTS if name not in counts] + [net for net in ("VDD", "VSS") if net not in grids]
    if missing:
        raise Unreadable(f"7_final.connectivity.rpt gives no {', '.join(missing)}")
    listed_counts = {count: len(rows[kind]) for kind, count in ROWS.items() if count}
    for net in grids:
        listed_counts[f"pins cut off {net}"] = sum(1 for row in rows["cut_pin"] if row[0] == net)
        counts[f"pins cut off {net}"] = grids[net][1]
    for count, number in listed_counts.items():
        if number != counts[count]:
            raise Unreadable(f"7_final.connectivity.rpt counts {counts[count]} {count} and lists {number}")
    connectivity = counts, grids, rows
    return connectivity


# Every supply pin on its own net, and every instance with a power and a
# ground pin.
def supply_pins():
    counts, _, rows = read_connectivity()
    figures = (f"{counts['supply_pins']} supply pins of {counts['instances']} instances, "
               f"{counts['off_net_pins']} off VDD and VSS, {counts['unpowered_instances']} instances unpowered")
    for pin, net in rows["off_net"][:5]:
        figures += f"; {pin} on {net}"
    return counts["off_net_pins"] == 0 and counts["unpowered_instances"] == 0, figures


# Each supply net reaches every pin on it, in one piece with its straps.
def grid(net):
    _, grid_rows, _ = read_connectivity()
    status, cut_pins, cut_shapes, other = grid_rows[net]
    figures = f"grid check {status}, {cut_pins} pins and {cut_shapes} shapes cut off, {other} other faults"
    return status == "pass" and cut_pins + cut_shapes + other == 0, figures


# Nets of two or more pins without wire, and pins that nothing drives.
def unrouted():
    counts, _, rows = read_connectivity()
    figures = (f"{counts['unrouted_nets']} of {counts['routed_nets'] + counts['unrouted_nets']} nets of two or more "
               f"pins have no wire")
    for net, pins in rows["unrouted"][:5]:
        figures += f"; {net} ({pins} pins)"
    return counts["unrouted_nets"] == 0, figures


def undriven():
    counts, _, rows = read_connectivity()
    figures = f"{counts['undriven_nets']} nets of one load pin, {counts['floating_inputs']} input pins on no net"
    return counts["undriven_nets"] == 0 and counts["floating_inputs"] == 0, figures


judged("grid:pins", supply_pins)
judged("grid:VDD", lambda: grid("VDD"))
judged("grid:VSS", lambda: grid("VSS"))
judged("routing:unrouted", unrouted)
judged("routing:undriven", undriven)

# Nets and pins that need no wire, given so that none goes unseen.
try:
    counts, _, _ = read_connectivity()
    print(f"check_stage: no wire needed: {counts['open_output_nets']} nets of one driving pin, "
          f"{counts['empty_nets']} nets of no pin, {counts['open_output_pins']} output pins on no net")
except Unreadable:
    pass

print(f"check_stage: {verdicts['pass']} passed, {verdicts['listed']} listed, {verdicts['FAIL']} failed")
sys.exit(1 if verdicts["FAIL"] else 0)
