#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : worst setup and hold paths by class
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--paths", nargs="+", required=True, metavar="MODE=REPORT")
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

PORT_NAMES = ("pix_", "rec_", "apb_", "irq", "scan_", "test_mode", "rst_n", "presetn")
STAGE = re.compile(r"^\s*(?:(\d+)\s+)?([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def read_paths(path):
    paths = []
    for block in Path(path).read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        kind = re.search(r"Path Type: (max|min)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        arrival = block.split("data arrival time")[0]
        if not slack:
            sys.exit(f"worst_paths: a path to {end} in {path} has no slack")
        stages = []
        launched = start.startswith(PORT_NAMES)
        for line in arrival.splitlines():
            if not launched:
                launched = bool(re.search(r"[\^v] \S+/(A_)?CLK \(", line))
                continue
            match = STAGE.match(line)
            if match and match.group(7) not in ("in", "out"):
                fanout, cap, slew, delay, _, pin, cell = match.groups()
                stages.append((float(delay), float(cap), pin.rsplit("/", 1)[0], cell))
        pins = re.findall(r"[\^v] (\S+) \(", arrival)
        end_pin = pins[-1] if pins else end
        paths.append({"start": start, "end": end, "end_pin": end_pin, "kind": kind, "slack": float(slack.group(1)),
                      "stages": stages})
    return paths


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(path):
    start, end, stages = path["start"], path["end"], path["stages"]
    chain = sum(1 for stage in stages if re.match(r"(rebuffer|hold|fanout|load_slew)\d+", stage[2]))
    weak_long = [stage for stage in stages if stage[1] > 100 and re.search(r"_[12]$", stage[3])]
    if start.startswith("scan_in") or path["end_pin"].endswith("/SCD"):
        name = "scan shift"
    elif "u_macro" in start:
        name = "SRAM read capture"
    elif end.endswith("u_macro") or "u_macro/" in end:
        name = "SRAM address and write data" if path["kind"] == "max" else "SRAM input hold"
    elif "u_filter" in start and "u_filter" in end:
        name = "band filter arithmetic"
    elif "g_divider" in end:
        name = "tile statistics divider"
    elif "u_tile_accumulator" in end:
        name = "tile accumulator"
    elif start.startswith(PORT_NAMES) or end.startswith(PORT_NAMES):
        name = "port"
    elif "commit_payload" in start or ".base_" in start:
        name = "configuration handshake"
    elif start.startswith("u_pixel_input") and end.startswith("u_window"):
        name = "pixel input to window"
    else:
        name = "other logic"
    if chain >= 4:
        name += ", repair chain"
    if weak_long:
        name += ", weak driver on long net"
    return name


# ------------------------------------------------------------------------------
# Excerpt
# ------------------------------------------------------------------------------

lines = [arguments.title, "=" * len(arguments.title), ""]
for entry in arguments.paths:
    mode, report = entry.split("=", 1)
    paths = read_paths(report)
    for kind, check, corner in (("max", "setup", "slow"), ("min", "hold", "fast")):
        chosen = sorted((path for path in paths if path["kind"] == kind), key=lambda path: path["slack"])
        chosen = chosen[:arguments.count]
        if not chosen:
            sys.exit(f"worst_paths: {report} has no {check} paths")
        rows = []
        for path in chosen:
            largest = sorted(path["stages"], reverse=True)[:2]
            shown = ", ".join(f"{cell} {delay:.3f}" for delay, _, _, cell in largest)
            rows.append((path["start"], path["end"], classify(path), f"{path['slack']:.3f}", shown))
        head = ("Start", "End", "Class", "Slack (ns)", "Largest stages (ns)")
        widths = [max(len(row[i]) for row in rows + [head]) for i in range(5)]
        rule = " ".join("=" * width for width in widths)
        title = f"{mode}, {check} at the {corner} corner"
        lines += [title, "-" * len(title), "",
                  f"The {len(rows)} worst {check} paths of the {mode} mode, one a group of endpoints, are listed below.", "",
                  rule, " ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
Path(arguments.out).write_text("\n".join(lines))
print(f"worst_paths: written to {arguments.out}")
