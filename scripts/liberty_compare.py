#!/usr/bin/env python3
# ==============================================================================
# liberty_compare.py : port timing of two timing models of the block
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_model(path):
    """Returns {(pin, related_pin, timing_type): (least, most)} over every table."""
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            values = [float(value) for table in re.findall(r'values\(([^)]*)\)', block)
                      for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if not values:
                continue
            key = (re.sub(r"\[\d+\]$", "[*]", pin), related.group(1) if related else "",
                   kind.group(1) if kind else "combinational")
            least, most = arcs.get(key, (min(values), max(values)))
            arcs[key] = (min(least, min(values)), max(most, max(values)))
    if not arcs:
        sys.exit(f"liberty_compare: no timing arc read from {path}")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
arguments = parser.parse_args()

base = read_model(arguments.base)
new = read_model(arguments.new)
missing = sorted(set(base) ^ set(new))
print(f"{'pin':16s} {'related':8s} {'arc':22s} {'base (ns)':>17s} {'new (ns)':>17s} {'change (ns)':>11s}")
for key in sorted(set(base) & set(new)):
    (old_low, old_high), (new_low, new_high) = base[key], new[key]
    change = new_high - old_high
    print(f"{key[0]:16s} {key[1]:8s} {key[2]:22s} {old_low:8.3f}{old_high:9.3f} {new_low:8.3f}{new_high:9.3f} "
          f"{change:+11.3f}")
for key in missing:
    print(f"only in {'the base' if key in base else 'the new model'}: {key[0]} {key[1]} {key[2]}")
print(f"liberty_compare: {len(set(base) & set(new))} arcs compared, {len(missing)} in one model only")
