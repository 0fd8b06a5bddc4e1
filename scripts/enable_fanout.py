#!/usr/bin/env python3
# ==============================================================================
# enable_fanout.py : report of the advance-enable paths at both corners
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

SCRIPT = Path(__file__).with_name("enable_paths.tcl")
KINDS = ["clock gate enable", "SRAM enable", "accumulator"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--sdc", required=True)
parser.add_argument("--slow-spef", default="")
parser.add_argument("--fast-spef", default="")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--source", default="u_pixel_input.adv_copy_q*")
parser.add_argument("--layout", default="the routed layout")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# One timer session a corner
# ------------------------------------------------------------------------------

def worst_paths(libraries, spef, work):
    out = Path(work) / "enable_paths.tsv"
    environment = dict(os.environ, LIBS=" ".join(libraries), NETLIST=arguments.netlist, TOP=arguments.top,
                       SDC=arguments.sdc, SPEF=spef, OUT=str(out), SOURCE_PATTERN=arguments.source)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not out.exists():
        sys.exit(f"enable_fanout: the timer failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    found = {}
    for line in out.read_text().splitlines()[1:]:
        kind, check, count, slack, endpoint = line.split("\t")
        found[(kind, check)] = (int(count), None if slack == "-" else float(slack), endpoint)
    return found


results = {}
with tempfile.TemporaryDirectory() as work:
    results["slow"] = worst_paths(arguments.slow_libs, arguments.slow_spef, work)
    results["fast"] = worst_paths(arguments.fast_libs, arguments.fast_spef, work)

# ------------------------------------------------------------------------------
# Verdict and report
# ------------------------------------------------------------------------------

rows = []
misses = []
for kind in KINDS:
    for corner in ("slow", "fast"):
        for check, label in (("max", "setup"), ("min", "hold")):
            count, slack, endpoint = results[corner][(kind, check)]
            if count == 0 or slack is None:
                misses.append(f"no {label} path reaches a {kind} at the {corner} corner")
                shown = "none"
            else:
                shown = f"{slack:+.3f}"
                if slack < 0:
                    misses.append(f"{kind} {label} at the {corner} corner misses by {-slack:.3f} ns at {endpoint}")
            rows.append((kind, corner, label, str(count), shown, endpoint))

widths = [max(len(row[index]) for row in rows + [("End point", "Corner", "Check", "Ends", "Slack (ns)",
                                                   "Worst end point")]) for index in range(6)]
rule = " ".join("=" * width for width in widths)
header = ("End point", "Corner", "Check", "Ends", "Slack (ns)", "Worst end point")


def table_line(values):
    return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


title = "Advance-enable fan-out"
text = [
    ".. " + "=" * 76,
    ".. enable_fanout.rst : timing of the advance-enable copies",
    ".. " + "=" * 76,
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "1 Paths",
    "=======",
    "",
    textwrap.fill(f"The registered ``pix_valid`` leaves the input stage as the copies "
    f"``{arguments.source}``, which must reach every clock-gate enable, SRAM "
    f"enable and tile-accumulator register in the next cycle. The paths from "
    f"the copies were timed on {arguments.layout} with sign-off's extraction, "
    f"the maximum RC at the slow corner and the minimum at the fast one, in "
    f"one timer session a corner with the functional constraints.", 78),
    "",
    textwrap.fill("This file is written by scripts/enable_fanout.py (make check-enable); "
                  "the run table names the run that wrote the committed copy.", 78),
    "",
    "The worst slack of each kind of end point is given in the following table.",
    "",
    rule,
    table_line(header),
    rule,
]
text += [table_line(row) for row in rows]
text += [rule, "", "2 Outcome", "=========", ""]
if misses:
    text.append("The following paths fail:")
    text.append("")
    text += [f"- {miss}" for miss in misses]
else:
    text.append(textwrap.fill("Every kind of end point is reached, and every path meets setup and hold "
                              "at both corners.", 78))
text.append("")

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(text))
for row in rows:
    print(table_line(row))
for miss in misses:
    print(f"MISS: {miss}")
print(f"enable_fanout: {len(rows) - len(misses)} passed, {len(misses)} failed")
sys.exit(1 if misses else 0)
