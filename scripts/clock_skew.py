#!/usr/bin/env python3
# ==============================================================================
# clock_skew.py : core skew and insertion delay at each corner
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_arrivals.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--sdc", required=True)
parser.add_argument("--slow-spef", default="")
parser.add_argument("--fast-spef", default="")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--limit-ns", type=float, default=0.6)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# One timer session a corner
# ------------------------------------------------------------------------------

def arrivals(libraries, spef, work):
    out = Path(work) / "arrivals.tsv"
    environment = dict(os.environ, LIBS=" ".join(libraries), NETLIST=arguments.netlist, TOP=arguments.top,
                       SDC=arguments.sdc, SPEF=spef, OUT=str(out), CLOCK=arguments.clock,
                       FLOP_PATTERN="sg13g2_*df*", MACRO_PATTERN="RM_IHPSG13_*")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not out.exists():
        sys.exit(f"clock_skew: the timer failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    rows = [line.split("\t") for line in out.read_text().splitlines()[1:]]
    if any(len(row) != 4 for row in rows):
        sys.exit("clock_skew: unreadable arrivals")
    return [(name, float(late), float(early), capture == "1") for name, late, early, capture in rows]


# ------------------------------------------------------------------------------
# Skew against the limit
# ------------------------------------------------------------------------------

lines = [f"{'corner':8s} {'flops':>7s} {'min (ns)':>9s} {'mean (ns)':>9s} {'max (ns)':>9s} "
         f"{'spread (ns)':>11s} {'skew (ns)':>9s}  result"]
failed = 0
with tempfile.TemporaryDirectory() as work:
    for corner, libraries, spef in (("slow", arguments.slow_libs, arguments.slow_spef),
                                    ("fast", arguments.fast_libs, arguments.fast_spef)):
        pins = arrivals(libraries, spef, work)
        if not pins:
            sys.exit(f"clock_skew: no {arguments.clock} flip-flop found at the {corner} corner")
        late = [row[1] for row in pins]
        early = [row[2] for row in pins]
        # The skew takes the latest late arrival against the earliest early
        # one, derates included and no common path credited.
        skew = max(late) - min(early)
        spread = max(late) - min(late)
        verdict = "pass" if skew <= arguments.limit_ns else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{corner:8s} {len(pins):7d} {min(late):9.3f} {sum(late) / len(late):9.3f} {max(late):9.3f} "
                     f"{spread:11.3f} {skew:9.3f}  {verdict}")
        latest = max(pins, key=lambda row: row[1])
        earliest = min(pins, key=lambda row: row[2])
        lines.append(f"         latest {latest[0]} ({latest[1]:.3f}), earliest {earliest[0]} ({earliest[2]:.3f} early)")

        # The skew splits into the tree's own spread, the SRAM capture lead on
        # top of it, and the early and late derates.
        tree = [row for row in pins if not row[3]] or pins
        captures = len(pins) - len(tree)
        tree_spread = max(row[1] for row in tree) - min(row[1] for row in tree)
        tree_latest = max(tree, key=lambda row: row[1])
        lead = max(late) - max(row[1] for row in tree)
        lines.append(f"         tree {tree_spread:.3f} over {len(tree)} flops (latest {tree_latest[0]}), "
                     f"capture lead +{lead:.3f} over {captures}, derates +{skew - spread:.3f}")

lines.append(f"limit {arguments.limit_ns:.3f} ns")
text = "\n".join(lines) + "\n"
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text(text)
print(text, end="")
print(f"clock_skew: {2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
