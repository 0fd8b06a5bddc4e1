#!/usr/bin/env python3
# ==============================================================================
# correlation.py : flow slack against sign-off's on the worst endpoints
# ==============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--flow", nargs="+", required=True, metavar="MODE=REPORT")
parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
parser.add_argument("--slow", default="slow_1p08V_125C")
parser.add_argument("--fast", default="fast_1p32V_m40C")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--aim-ps", type=float, default=20.0)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Flow endpoints
# ------------------------------------------------------------------------------

def flow_slacks(path):
    found = {"max": {}, "min": {}}
    side = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^(max|min)_delay/", line)
        endpoint = re.match(r"^(\S+)\s+\([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?\d+\.\d+)", line)
        if header:
            side = header.group(1)
        elif side and endpoint:
            name, slack = endpoint.group(1).replace("\\", ""), float(endpoint.group(2))
            found[side][name] = min(slack, found[side].get(name, slack))
    if not found["max"] or not found["min"]:
        sys.exit(f"correlation: {path} has no setup or no hold endpoints")
    return found


# ------------------------------------------------------------------------------
# Sign-off endpoints
# ------------------------------------------------------------------------------

def signoff_worst(path, side, check):
    worst = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == side and fields[2] == check:
            endpoint, slack = fields[5].replace("\\", ""), float(fields[4])
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        sys.exit(f"correlation: {path} has no {check} slack")
    return sorted(worst.items(), key=lambda item: item[1])[:arguments.count]


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

rows = []
differences = []
for entry in arguments.flow:
    mode, report = entry.split("=", 1)
    flow = flow_slacks(report)
    for side, check, corner in (("max", "setup", arguments.slow), ("min", "hold", arguments.fast)):
        tsv = Path(arguments.signoff) / mode / corner / "sta.tsv"
        if not tsv.exists():
            sys.exit(f"correlation: {tsv} is missing")
        floor = max(flow[side].values())
        for endpoint, signoff_slack in signoff_worst(tsv, side, check):
            if endpoint in flow[side]:
                flow_slack = flow[side][endpoint]
                difference = (flow_slack - signoff_slack) * 1000
                differences.append(abs(difference))
                shown = (f"{flow_slack:.3f}", f"{difference:+.0f}")
            else:
                shown = (f">{floor:.3f}", "n/a")
            rows.append((mode, check, corner.split("_")[0], endpoint, shown[0], f"{signoff_slack:.3f}", shown[1]))

if not differences:
    sys.exit("correlation: no endpoint was found in both")
within = sum(1 for value in differences if value <= arguments.aim_ps)
widths = [max(len(row[i]) for row in rows + [("Mode", "Check", "Corner", "Endpoint", "Flow (ns)", "Sign-off (ns)", "Diff (ps)")]) for i in range(7)]
rule = " ".join("=" * width for width in widths)
head = ("Mode", "Check", "Corner", "Endpoint", "Flow (ns)", "Sign-off (ns)", "Diff (ps)")
lines = [arguments.title, "=" * len(arguments.title), "",
         textwrap.fill(f"The flow's slack on sign-off's {arguments.count} worst setup endpoints at the slow corner and "
                       f"{arguments.count} worst hold endpoints at the fast corner, in each mode. Of "
                       f"{len(differences)} endpoints found in both, {within} lie within {arguments.aim_ps:.0f} ps; the "
                       f"largest difference is {max(differences):.0f} ps and the mean {sum(differences) / len(differences):.1f} ps.", 78),
         "", rule, " ".join(text.ljust(width) for text, width in zip(head, widths)), rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, ""]
Path(arguments.out).write_text("\n".join(lines))
print(f"correlation: {len(differences)} endpoints, {within} within {arguments.aim_ps:.0f} ps, "
      f"largest {max(differences):.0f} ps, written to {arguments.out}")
