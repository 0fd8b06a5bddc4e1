#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : pin table of the final layout
# ==============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "width_um"]
EDGE_ORDER = ["north", "east", "south", "west"]

# DEF orientation as a map of a shape point relative to the placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Header and PINS section
# ------------------------------------------------------------------------------

def read_def(path):
    units = None
    die_points = []
    statements = []
    in_pins = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die_points = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            pending += " " + line.strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statements.append(statement.strip())
    if units is None or len(die_points) < 2 or not in_pins:
        sys.exit(f"pin_table: {path} lacks UNITS, DIEAREA or PINS")
    xs = [point[0] for point in die_points]
    ys = [point[1] for point in die_points]
    die = tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
    return units, die, [statement for statement in statements if statement.startswith("-")]


# ------------------------------------------------------------------------------
# One pin statement
# ------------------------------------------------------------------------------

def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1].replace("\\", "")
    direction = ""
    use = "SIGNAL"
    ports = []
    shapes = []
    index = 2

    def numbers(start, count):
        values = [token for token in tokens[start:] if token not in "()"][:count]
        return [int(value) for value in values]

    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "DIRECTION":
            direction = following.lower()
        elif token == "USE":
            use = following
        elif token == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
        elif token == "LAYER" and index > 0 and tokens[index - 1] == "+":
            start = index + 2
            while tokens[start] != "(":
                start += 2 if tokens[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            x1, y1, x2, y2 = numbers(start, 4)
            shapes.append((following, (x1, y1), (x2, y2)))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = numbers(index + 1, 2)
            orientation = tokens[index + 5]
            ports.append((shapes, (x, y, orientation)))
            shapes = []
        index += 1
    if shapes:
        ports.append((shapes, None))
    return name, direction, use, ports


def pin_box(name, ports, units):
    layers = []
    corners = []
    for shapes, placement in ports:
        if placement is None:
            sys.exit(f"pin_table: pin {name} is not placed")
        x, y, orientation = placement
        transform = ORIENTATIONS[orientation]
        for layer, first, second in shapes:
            if layer not in layers:
                layers.append(layer)
            for point in (first, second):
                dx, dy = transform(*point)
                corners.append(((x + dx) / units, (y + dy) / units))
    if not corners:
        sys.exit(f"pin_table: pin {name} has no shape")
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return "/".join(layers), (min(xs), min(ys), max(xs), max(ys))


# ------------------------------------------------------------------------------
# Edge and position
# ------------------------------------------------------------------------------

def nearest_edge(box, die):
    left, bottom, right, top = box
    distances = {
        "north": die[3] - top,
        "east": die[2] - right,
        "south": bottom - die[1],
        "west": left - die[0],
    }
    return min(EDGE_ORDER, key=lambda edge: distances[edge])


def along_edge(row):
    edge, x, y = row[2], row[4], row[5]
    if edge in ("north", "south"):
        return (EDGE_ORDER.index(edge), x)
    return (EDGE_ORDER.index(edge), -y)


units, die, statements = read_def(arguments.def_file)
digits = max(3, math.ceil(math.log10(units)))

rows = []
supplies = []
for statement in statements:
    name, direction, use, ports = parse_pin(statement)
    if use in ("POWER", "GROUND"):
        supplies.append(name)
        continue
    layer, box = pin_box(name, ports, units)
    edge = nearest_edge(box, die)
    width = box[2] - box[0] if edge in ("north", "south") else box[3] - box[1]
    rows.append([name, direction, edge, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width])
rows.sort(key=along_edge)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# The supply pins are left out because their ports are TopMetal1 straps
# across the core, which lie on no edge.
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
with open(arguments.out, "w", newline="") as table:
    table.write("# Generated by scripts/pin_table.py from the final DEF. Do not edit by hand.\n")
    table.write("# die area (um): " + " ".join(f"{value:.{digits}f}" for value in die) + "\n")
    table.write(f"# supply pins left out: {len(supplies)} ({', '.join(supplies) or 'none'})\n")
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow(row[:4] + [f"{value:.{digits}f}" for value in row[4:]])

counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGE_ORDER}
print(f"pin_table: {len(rows)} signal pins ("
      + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER)
      + f"), {len(supplies)} supply pins left out, written to {arguments.out}")
