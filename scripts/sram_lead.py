#!/usr/bin/env python3
# ==============================================================================
# sram_lead.py : SRAM clock lead over the read capture flip-flops
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("sram_lead.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--sdc", required=True)
parser.add_argument("--slow-spef", default="")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--macro-pattern", default="RM_IHPSG13_*")
parser.add_argument("--lead-ns", type=float, nargs=2, default=[0.2, 0.3], metavar=("LEAST", "MOST"))
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Arrivals at the slow corner
# ------------------------------------------------------------------------------

with tempfile.TemporaryDirectory() as work:
    out = Path(work) / "arrivals.tsv"
    environment = dict(os.environ, LIBS=" ".join(arguments.slow_libs), NETLIST=arguments.netlist,
                       TOP=arguments.top, SDC=arguments.sdc, SPEF=arguments.slow_spef, OUT=str(out),
                       MACRO_PATTERN=arguments.macro_pattern)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not out.exists():
        sys.exit(f"sram_lead: the timer failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    rows = [line.split("\t") for line in out.read_text().splitlines()[1:]]

macros = {}
for row in rows:
    if len(row) != 4:
        sys.exit(f"sram_lead: unreadable line {row}")
    macro, sram, capture, capture_ns = row
    entry = macros.setdefault(macro, (float(sram), []))
    if capture != "-":
        entry[1].append(float(capture_ns))
if not macros:
    sys.exit(f"sram_lead: no macro matches {arguments.macro_pattern}")


# ------------------------------------------------------------------------------
# Lead against the limits
# ------------------------------------------------------------------------------

# The lead is the mean late arrival of a macro's capture flip-flops less the
# late arrival at its clock pin. The spread over single flip-flops is shown.
least, most = arguments.lead_ns
lines = [f"{'macro':44s} {'flops':>5s} {'SRAM (ns)':>9s} {'capture (ns)':>12s} {'lead (ns)':>9s} "
         f"{'least (ns)':>10s} {'most (ns)':>9s}  result"]
failed = 0
for macro, (sram, captures) in sorted(macros.items()):
    if not captures:
        failed += 1
        lines.append(f"{macro:44s} {0:5d} {sram:9.3f} {'-':>12s} {'-':>9s} {'-':>10s} {'-':>9s}  FAIL, no capture")
        continue
    mean = sum(captures) / len(captures)
    lead = mean - sram
    verdict = "pass" if least <= lead <= most else "FAIL"
    failed += verdict == "FAIL"
    lines.append(f"{macro:44s} {len(captures):5d} {sram:9.3f} {mean:12.3f} {lead:9.3f} "
                 f"{min(captures) - sram:10.3f} {max(captures) - sram:9.3f}  {verdict}")
lines.append(f"lead {least:.3f} to {most:.3f} ns, slow corner")
text = "\n".join(lines) + "\n"
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text(text)
print(text, end="")
print(f"sram_lead: {len(macros) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
