#!/usr/bin/env python3
# ==============================================================================
# em_check.py : supply grid currents and static drop against limits
# ==============================================================================

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--current", nargs="+", required=True)
parser.add_argument("--voltage", nargs="*", default=[], metavar="NET=FILE")
parser.add_argument("--ground", nargs="*", default=["VSS"])
parser.add_argument("--liberty", help="Liberty file whose nom_voltage is the supply")
parser.add_argument("--limits", help="sign-off limits with [limits] ir_drop_pct")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
if arguments.voltage and not (arguments.liberty and arguments.limits):
    parser.error("--voltage needs --liberty and --limits")


# ------------------------------------------------------------------------------
# Limits: mA per um of width on metals, mA per cut on vias
# ------------------------------------------------------------------------------

limits = {}
cut_above = {}
layer = None
layer_type = None
previous_routing = None
for line in open(arguments.tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER" and words[1] != "END":
        layer = words[1]
    elif layer and len(words) >= 2 and words[0] == "TYPE":
        layer_type = words[1].rstrip(";")
        if layer_type == "ROUTING":
            previous_routing = layer
        elif layer_type == "CUT" and previous_routing:
            cut_above[previous_routing] = layer
    elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(words[2].rstrip(";"))
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
        layer = None
if not limits:
    sys.exit(f"em_check: {arguments.tech_lef} has no DCCURRENTDENSITY")


# ------------------------------------------------------------------------------
# Supply wires and vias of the layout
# ------------------------------------------------------------------------------

text = Path(arguments.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
via_cuts = {}
if vias_section:
    for entry in vias_section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            via_cuts[name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

# Wires and via arrays are kept as boxes in 10 um buckets, so that each piece
# of the current report finds the strap, rail or array that carries it.
BUCKET = 10.0
wires = {}
arrays = {}
narrowest = {}


def buckets(box):
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            yield bx, by


for statement in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)([^\n]*)", special):
    wire_layer, width, rest = statement.group(1), int(statement.group(2)) / units, statement.group(3)
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
    coordinates = []
    for x, y in points:
        x = coordinates[-1][0] if x == "*" else int(x) / units
        y = coordinates[-1][1] if y == "*" else int(y) / units
        coordinates.append((x, y))
    half = width / 2
    for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]) if width > 0 else ():
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width)
        for key in buckets(box):
            wires.setdefault((wire_layer, key), []).append(box)
    if width > 0:
        narrowest[wire_layer] = min(narrowest.get(wire_layer, width), width)
    via = re.search(r"\) (\S+)\s*$", rest.strip().rstrip(";").strip())
    if via and via.group(1) in via_cuts and coordinates:
        x, y = coordinates[-1]
        # The array lies where the strap crosses the rail below it, so a box of
        # the wire's width around the via point holds all its pieces.
        box = (x - max(half, 2.5), y - max(half, 2.5), x + max(half, 2.5), y + max(half, 2.5),
               (wire_layer, round(x, 3), round(y, 3), via_cuts[via.group(1)]))
        for key in buckets(box):
            arrays.setdefault((wire_layer, key), []).append(box)


def containing(index, wire_layer, x, y):
    found = index.get((wire_layer, (int(x // BUCKET), int(y // BUCKET))), [])
    return [box for box in found if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


# ------------------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------------------

worst = {}
unmatched = 0
over = []
array_current = {}


def judge(checked, density, where, x, y):
    limit = limits.get(checked)
    if limit is None:
        return
    ratio = density / limit
    if checked not in worst or ratio > worst[checked][0]:
        worst[checked] = (ratio, density, limit, where)
    if ratio > 1.0:
        over.append((checked, ratio, x, y))


for path in arguments.current:
    for row in csv.DictReader(open(path)):
        first, second = row["Node0 Layer"], row["Node1 Layer"]
        x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
        x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
        milliamps = abs(float(row["Current"])) * 1000.0
        where = f"{Path(path).name} ({x0:.2f}, {y0:.2f})"
        if first == second:
            boxes = containing(wires, first, (x0 + x1) / 2, (y0 + y1) / 2)
            if boxes:
                width = min(box[4] for box in boxes)
            else:
                # Supply pins inside a macro are not the grid's wires: the
                # narrowest supply wire of the layer stands in.
                unmatched += 1
                width = narrowest.get(first, 0.2)
            judge(first, milliamps / width, where, x0, y0)
        else:
            lower = first if first in cut_above else second
            cut = cut_above.get(lower)
            if cut is None:
                continue
            # The report splits an array into several pieces: their currents
            # are summed per array and shared by its cuts.
            found = containing(arrays, lower, x0, y0) or containing(arrays, first if lower == second else second, x0, y0)
            if found:
                array = found[0][4]
                total, _ = array_current.get((cut, array), (0.0, where))
                array_current[(cut, array)] = (total + milliamps, where)
            else:
                unmatched += 1
                judge(cut, milliamps, where, x0, y0)

for (cut, array), (total, where) in array_current.items():
    judge(cut, total / array[3], where, array[1], array[2])

lines = [f"{'layer':10s} {'worst':>10s} {'limit':>8s} {'share':>6s}  where"]
for checked in sorted(worst, key=lambda name: list(limits).index(name)):
    ratio, density, limit, where = worst[checked]
    unit = "mA/cut" if checked in cut_above.values() else "mA/um"
    lines.append(f"{checked:10s} {density:10.4f} {limit:8.2f} {100 * ratio:5.1f}%  {where} {unit}")
lines.append(f"{unmatched} pieces without a matching wire or via, taken at the narrowest wire or one cut")
lines.append(f"{len(over)} pieces over their limit")
for checked, ratio, x, y in sorted(over, key=lambda item: -item[1])[:20]:
    lines.append(f"  {checked} at ({x:.2f}, {y:.2f}): {100 * ratio:.0f}% of the limit")
if not worst:
    sys.exit("em_check: no current was read")
failed = 1 if over else 0
passed = 1 - failed


# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# The drop of a supply net is taken from its lowest cell pin, and that of a
# ground net from its highest, against the supply of the Liberty corner that
# the grid analysis ran at.
if arguments.voltage:
    nominal = re.search(r"nom_voltage\s*:\s*([0-9.]+)", Path(arguments.liberty).read_text())
    if not nominal:
        sys.exit(f"em_check: {arguments.liberty} has no nom_voltage")
    supply = float(nominal.group(1))
    limit_pct = tomllib.loads(Path(arguments.limits).read_text())["limits"]["ir_drop_pct"]
    lines.append("")
    lines.append(f"{'net':6s} {'pins':>8s} {'worst (V)':>10s} {'drop (mV)':>10s} {'drop':>7s} {'limit':>7s}  "
                 f"{'result':6s}  where")
    for entry in arguments.voltage:
        net, _, path = entry.partition("=")
        if not path:
            sys.exit(f"em_check: --voltage {entry} is not NET=FILE")
        ground = net in arguments.ground
        pins = 0
        worst = None
        for row in csv.DictReader(open(path)):
            try:
                volts = float(row["Voltage"])
                place = f"{row['Instance']} ({float(row['X location']):.2f}, {float(row['Y location']):.2f})"
            except (KeyError, TypeError, ValueError):
                sys.exit(f"em_check: unreadable row in {path}: {row}")
            pins += 1
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, volts, place)
        if worst is None:
            sys.exit(f"em_check: {path} holds no pin voltage")
        drop_pct = 100 * worst[0] / supply
        verdict = "pass" if drop_pct <= limit_pct else "FAIL"
        passed += verdict == "pass"
        failed += verdict == "FAIL"
        lines.append(f"{net:6s} {pins:8d} {worst[1]:10.4f} {1000 * worst[0]:10.1f} {drop_pct:6.2f}% "
                     f"{limit_pct:6.2f}%  {verdict:6s}  {worst[2]}")
    lines.append(f"supply {supply:.2f} V from {Path(arguments.liberty).name}")

report = "\n".join(lines) + "\n"
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text(report)
print(report, end="")
print(f"em_check: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
