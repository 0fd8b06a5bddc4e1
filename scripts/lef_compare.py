#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py : pins and outline of two abstracts of the block
# ==============================================================================

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_compare: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.group(1).split())))
        antenna = sorted(re.findall(r"(ANTENNA\w+)\s+(\S+)\s+LAYER\s+(\S+)", body))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "",
                      "shapes": sorted(shapes), "antenna": antenna}
    if not pins:
        sys.exit(f"lef_compare: no PIN in {path}")
    return (size.group(1), size.group(2)), pins


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="abstract of the earlier release")
parser.add_argument("--new", required=True)
arguments = parser.parse_args()

base_size, base_pins = read_abstract(arguments.base)
new_size, new_pins = read_abstract(arguments.new)
differences = []
if base_size != new_size:
    differences.append(f"outline {base_size[0]} x {base_size[1]} against {new_size[0]} x {new_size[1]}")
for name in sorted(set(base_pins) | set(new_pins)):
    if name not in new_pins:
        differences.append(f"pin {name} only in the base")
    elif name not in base_pins:
        differences.append(f"pin {name} only in the new abstract")
    else:
        for key in ("direction", "use", "shapes"):
            if base_pins[name][key] != new_pins[name][key]:
                differences.append(f"pin {name} differs in {key}")
antenna = sum(1 for name in base_pins if name in new_pins and base_pins[name]["antenna"] != new_pins[name]["antenna"])

print(f"lef_compare: {len(new_pins)} pins, outline {new_size[0]} x {new_size[1]} um")
print(f"lef_compare: antenna areas differ on {antenna} pins (they follow the routing inside)")
for difference in differences:
    print(f"differs: {difference}")
print(f"lef_compare: {len(new_pins) - len(differences)} passed, {len(differences)} failed")
sys.exit(1 if differences else 0)
