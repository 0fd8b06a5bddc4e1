#!/usr/bin/env python3
# ==============================================================================
# em_check.py : supply grid currents against the LEF's DC limits
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--current", nargs="+", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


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
report = "\n".join(lines) + "\n"
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text(report)
print(report, end="")
if not worst:
    sys.exit("em_check: no current was read")
failed = 1 if over else 0
print(f"em_check: {1 - failed} passed, {failed} failed")
sys.exit(failed)
