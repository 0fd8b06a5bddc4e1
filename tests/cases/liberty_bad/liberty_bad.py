#!/usr/bin/env python3
# ==============================================================================
# liberty_bad.py : block model with one port's checks tightened
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--port", default="pix_valid")
parser.add_argument("--shift-ns", type=float, default=0.1)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"liberty_bad: unbalanced group at offset {start} of {arguments.model}")


def shifted(match):
    numbers = [float(value) + arguments.shift_ns for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1))]
    rows = [row for row in match.group(1).split('"') if re.search(r"\d", row)]
    width = len(numbers) // len(rows)
    text = ",\\\n ".join('"' + ",".join(f"{value:.5f}" for value in numbers[row * width:(row + 1) * width]) + '"'
                         for row in range(len(rows)))
    return f"values({text})"


# ------------------------------------------------------------------------------
# Setup and hold tables of one pin
# ------------------------------------------------------------------------------

# Raising both checks of the pin by the same amount lowers its setup slack and
# its hold slack by that amount, and leaves every other port as it was.
text = Path(arguments.model).read_text()
head = re.search(r'^\s*pin\("' + re.escape(arguments.port) + r'"\)\s*\{', text, re.MULTILINE)
if not head:
    sys.exit(f"liberty_bad: no pin {arguments.port} in {arguments.model}")
end = group_end(text, head.start())
pin = text[head.start():end]

edited = ""
position = 0
tables = 0
for timing in re.finditer(r"timing\(\)\s*\{", pin):
    stop = group_end(pin, timing.start())
    group = pin[timing.start():stop]
    if re.search(r"timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;", group):
        group, count = re.subn(r"values\(([^)]*)\)", shifted, group)
        tables += count
    edited += pin[position:timing.start()] + group
    position = stop
edited += pin[position:]
if not tables:
    sys.exit(f"liberty_bad: pin {arguments.port} has no setup or hold table in {arguments.model}")

Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text[:head.start()] + edited + text[end:])
print(f"liberty_bad: {tables} check tables of {arguments.port} raised by {arguments.shift_ns:.3f} ns")
