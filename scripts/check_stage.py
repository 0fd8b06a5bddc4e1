#!/usr/bin/env python3
# ==============================================================================
# check_stage.py : slack and router violations of the last stage
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--design", required=True)
arguments = parser.parse_args()

reports = Path(arguments.reports)
pending = {line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")}

# ------------------------------------------------------------------------------
# Slack of the most advanced stage
# ------------------------------------------------------------------------------

stages = ["7_final", "6_groute", "5_cts", "4_place"]
reached = next((stage for stage in stages if (reports / f"{stage}.summary.rpt").exists()), None)
if reached is None:
    print("check_stage: no stage summary, so the layout did not reach placement")
    sys.exit(1)

text = (reports / f"{reached}.summary.rpt").read_text()
setup = float(re.search(r"wns max (-?[\d.]+)", text).group(1))
hold = float(re.search(r"worst slack min (-?[\d.]+)", text).group(1))
misses = []
if (setup < 0 or hold < 0) and f"{arguments.design}:slack" not in pending:
    misses.append(f"{reached}: setup WNS {setup} ns, hold {hold} ns, and slack is not listed as open")

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

# The final check of the router's rules once the layout is finished, else the
# report that detailed routing left.
drc = next((reports / name for name in ("7_final.drc.rpt", "6_route.drc.rpt") if (reports / name).exists()), None)
violations = 0
if drc is not None:
    violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
    if violations and f"{arguments.design}:routing" not in pending:
        misses.append(f"{violations} router violations, and routing is not listed as open")

print(f"check_stage: reached {reached}, setup WNS {setup} ns, hold {hold} ns, {violations} router violations")
for miss in misses:
    print(f"MISS: {miss}")
sys.exit(1 if misses else 0)
