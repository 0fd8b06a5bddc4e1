#!/usr/bin/env python3
# ==============================================================================
# check_pins.py : layout pin table against the documented pin order
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SECTION_TITLE = "Pin order"
PORT_SECTION_TITLE = "Ports"
EDGES = ("north", "east", "south", "west")
BUS_PATTERN = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\.\.(\d+)\]$")
NAME_PATTERN = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")
DIRECTION_PATTERN = re.compile(r"\b(north|south|east|west) to (north|south|east|west)\b")
MIDDLE_NOTE = "middle of the edge"

# Position along the edge that grows in the stated direction.
DIRECTION_KEYS = {
    ("west", "east"): lambda pin: pin["x"],
    ("east", "west"): lambda pin: -pin["x"],
    ("south", "north"): lambda pin: pin["y"],
    ("north", "south"): lambda pin: -pin["y"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--doc", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

def read_table(path):
    lines = Path(path).read_text().splitlines()
    die = None
    for line in lines:
        match = re.match(r"#\s*die area \(um\):\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            die = tuple(float(value) for value in match.groups())
    if die is None:
        sys.exit(f"check_pins: {path} has no die area line")

    pins = {}
    duplicates = []
    reader = csv.DictReader(line for line in lines if line.strip() and not line.startswith("#"))
    missing_columns = {"name", "edge", "x_um", "y_um"} - set(reader.fieldnames or [])
    if missing_columns:
        sys.exit(f"check_pins: {path} has no column {', '.join(sorted(missing_columns))}")
    for row in reader:
        name = row["name"].strip()
        if name in pins:
            duplicates.append(name)
        pins[name] = {"edge": row["edge"].strip(), "x": float(row["x_um"]), "y": float(row["y_um"])}
    return die, pins, duplicates


# ------------------------------------------------------------------------------
# Document sections and simple tables
# ------------------------------------------------------------------------------

def find_section(lines, title):
    heading = re.compile(rf"^(\d+(?:\.\d+)*)\s+{re.escape(title)}\s*$")
    for index, line in enumerate(lines[:-1]):
        match = heading.match(line)
        if match and re.fullmatch(r"=+", lines[index + 1].strip()):
            end = index + 2
            while end < len(lines):
                underline = lines[end + 1].strip() if end + 1 < len(lines) else ""
                if re.match(r"^\d+\s+\S", lines[end]) and re.fullmatch(r"=+", underline):
                    break
                end += 1
            return match.group(1), lines[index + 2:end]
    sys.exit(f"check_pins: {arguments.doc} has no section titled {title}")


def first_table(lines, where):
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [index for index, line in enumerate(lines) if border.match(line)]
    if len(borders) < 3:
        sys.exit(f"check_pins: {where} holds no complete simple table")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    header = cells(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] or not rows:
            rows.append(values)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], values)]
    return header, rows


def column(header, prefix, where):
    for index, name in enumerate(header):
        if name.lower().startswith(prefix.lower()):
            return index
    sys.exit(f"check_pins: the table of {where} has no column {prefix}")


# ------------------------------------------------------------------------------
# Documented pin order
# ------------------------------------------------------------------------------

def read_ports(lines):
    number, body = find_section(lines, PORT_SECTION_TITLE)
    header, rows = first_table(body, f"section {number}")
    return {row[column(header, "Port", f"section {number}")] for row in rows}


# Each comma-separated item starts with a pin or a bus. Words after it, or an
# item that starts with no port name, are a note on the row.
def expand_pins(text, ports):
    pins = []
    notes = []
    for item in (part.strip() for part in text.split(",")):
        if not item:
            continue
        first, _, rest = item.partition(" ")
        bus = BUS_PATTERN.match(first)
        if bus:
            name, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if high >= low else -1
            pins += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        elif first in ports or (NAME_PATTERN.match(first) and not rest):
            pins.append(first)
        else:
            rest = item
        if rest:
            notes.append(rest.strip())
    return pins, " ".join(notes)


def opposite(edge):
    return {"north": "south", "south": "north", "east": "west", "west": "east"}[edge]


def read_order(path):
    lines = Path(path).read_text().splitlines()
    ports = read_ports(lines)
    number, body = find_section(lines, SECTION_TITLE)
    where = f"section {number}"
    header, table = first_table(body, where)
    edge_column = column(header, "Edge", where)
    pins_column = column(header, "Pins", where)
    direction_column = column(header, "Direction", where)

    rows = []
    for values in table:
        edge = values[edge_column].lower()
        direction = DIRECTION_PATTERN.search(values[direction_column].lower())
        if edge not in EDGES or not direction:
            sys.exit(f"check_pins: {where} row '{values[pins_column][:30]}' has no edge or direction")
        sense = direction.groups()
        if sense not in DIRECTION_KEYS or set(sense) & {edge, opposite(edge)}:
            sys.exit(f"check_pins: {where} orders the {edge} edge {' to '.join(sense)}, which is not along it")
        pins, note = expand_pins(values[pins_column], ports)
        rows.append({"edge": edge, "sense": sense, "pins": pins, "note": note})
    return number, rows



# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

die, layout, duplicates = read_table(arguments.table)
number, rows = read_order(arguments.doc)
where = f"section {number} of the interface document"
faults = []

for name in duplicates:
    faults.append(f"DUPLICATE: pin {name} appears more than once in the layout table")

documented = {}
for row in rows:
    for name in row["pins"]:
        if name in documented:
            faults.append(f"DUPLICATE: pin {name} is listed more than once in {where}")
        documented[name] = row

for name in documented:
    if name not in layout:
        faults.append(f"MISSING: pin {name} of {where} is not in the layout")
for name in layout:
    if name not in documented:
        faults.append(f"EXTRA: layout pin {name} is not in {where}")

for name, row in documented.items():
    if name in layout and layout[name]["edge"] != row["edge"]:
        faults.append(f"EDGE: pin {name} is on the {layout[name]['edge']} edge, {where} places it on the {row['edge']}")

# Order within each row alone, so two rows on one edge may interleave.
for row in rows:
    placed = [name for name in row["pins"] if name in layout and layout[name]["edge"] == row["edge"]]
    key = DIRECTION_KEYS[row["sense"]]
    for before, after in zip(placed, placed[1:]):
        if key(layout[before]) >= key(layout[after]):
            faults.append(f"ORDER: pins {before} ({layout[before]['x']:.3f}, {layout[before]['y']:.3f}) and "
                          f"{after} ({layout[after]['x']:.3f}, {layout[after]['y']:.3f}) are not in "
                          f"{' to '.join(row['sense'])} order on the {row['edge']} edge")

# Middle third of the edge, for the rows whose note asks for the middle.
for row in rows:
    if MIDDLE_NOTE not in row["note"]:
        continue
    horizontal = row["edge"] in ("north", "south")
    low, high = (die[0], die[2]) if horizontal else (die[1], die[3])
    third = (high - low) / 3
    for name in row["pins"]:
        if name not in layout or layout[name]["edge"] != row["edge"]:
            continue
        position = layout[name]["x"] if horizontal else layout[name]["y"]
        if not low + third <= position <= high - third:
            faults.append(f"MIDDLE: pin {name} at {position:.3f} um lies outside the middle third "
                          f"({low + third:.3f} to {high - third:.3f} um) of the {row['edge']} edge")


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

for fault in faults:
    print(fault)

shared = [edge for edge in EDGES if sum(1 for row in rows if row["edge"] == edge) > 1]
per_row = f", order checked per row on the {' and '.join(shared)} edge" if shared else ""
print(f"check_pins: {len(layout)} layout pins against {len(documented)} in {len(rows)} rows of {where}"
      f"{per_row}, {len(faults)} failed")
sys.exit(1 if faults else 0)
