#!/usr/bin/env python3
# ==============================================================================
# scan_enable.py : scan_en timing to every scan-enable pin
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("scan_enable_pins.tcl")
INFINITE = 1e20

# An unused spare flop has its scan enable on its cluster's tie, low.
SPARE_PIN = re.compile(r"spare_c\d+_sdfr_\d+/SCE$")
SPARE_TIE = re.compile(r"spare_c\d+_tie_\d+_lo$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--sdc", required=True, help="the capture mode's constraints")
parser.add_argument("--slow-spef", default="")
parser.add_argument("--fast-spef", default="")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# One timer session a corner
# ------------------------------------------------------------------------------

def corner_slacks(libraries, spef, work, corner):
    out = Path(work) / f"{corner}.tsv"
    environment = dict(os.environ, LIBS=" ".join(libraries), NETLIST=arguments.netlist, TOP=arguments.top,
                       SDC=arguments.sdc, SPEF=spef, OUT=str(out))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(SCRIPT)],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not out.exists() or "Error" in run.stdout + run.stderr:
        sys.exit(f"scan_enable: the timer failed at {corner}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    pins = {}
    for line in out.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"scan_enable: unparsed line in {out}: {line}")
        pin, master, net, slack_max, slack_min, source = fields
        if SPARE_PIN.match(pin) and SPARE_TIE.match(net):
            spares.add(pin)
            continue
        sources[pin] = source
        try:
            pins[pin] = (master, float(slack_max), float(slack_min))
        except ValueError:
            sys.exit(f"scan_enable: unparsed slack in {out}: {line}")
    points = re.findall(r"^\s*(-?\d+\.\d+)\s+data arrival time", run.stdout, re.M)
    if len(points) < 2:
        sys.exit(f"scan_enable: no worst path through scan_en at {corner}")
    return pins


def kind(master):
    return "clock gate" if "lgcp" in master else "flip-flop"


spares = set()
sources = {}
with tempfile.TemporaryDirectory() as work:
    slow = corner_slacks(arguments.slow_libs, arguments.slow_spef, work, "slow")
    fast = corner_slacks(arguments.fast_libs, arguments.fast_spef, work, "fast")

if not slow or set(slow) != set(fast):
    sys.exit("scan_enable: the corners list different scan-enable pins")

# ------------------------------------------------------------------------------
# Verdict and report
# ------------------------------------------------------------------------------

rows = []
misses = []
failed_kinds = 0
for name in ("flip-flop", "clock gate"):
    before = len(misses)
    chosen = [pin for pin, (master, _, _) in slow.items() if kind(master) == name]
    if not chosen:
        misses.append(f"no {name} scan-enable pin found")
        failed_kinds += 1
        continue
    untimed = [pin for pin in chosen if abs(slow[pin][1]) >= INFINITE or abs(fast[pin][2]) >= INFINITE]
    setup = min(slow[pin][1] for pin in chosen)
    hold = min(fast[pin][2] for pin in chosen)
    setup_pin = min(chosen, key=lambda pin: slow[pin][1])
    hold_pin = min(chosen, key=lambda pin: fast[pin][2])
    rows.append((name, len(chosen), len(chosen) - len(untimed), setup, setup_pin, hold, hold_pin))
    for pin in untimed[:10]:
        misses.append(f"{pin} is not timed from scan_en")
    if len(untimed) > 10:
        misses.append(f"{len(untimed) - 10} more untimed {name} pins")

    # Shift must open every clock gate, so its SCE takes scan_en through
    # buffers and inverter pairs alone: a timed path through other logic is
    # not enough.
    if name == "clock gate":
        closed = sorted(pin for pin in chosen if sources.get(pin) != "scan_en")
        for pin in closed[:10]:
            misses.append(f"{pin} is driven from {sources.get(pin)}, not from scan_en through buffers and inverter pairs")
        if len(closed) > 10:
            misses.append(f"{len(closed) - 10} more clock gates not driven from scan_en")
    if setup < 0:
        misses.append(f"setup {setup:.3f} ns at {setup_pin}")
    if hold < 0:
        misses.append(f"hold {hold:.3f} ns at {hold_pin}")
    failed_kinds += len(misses) > before


def cell(value):
    return "untimed" if abs(value) >= INFINITE else f"{value:.3f}"


lines = [
    "scan_en to every scan-enable pin, capture mode",
    "",
    "kind        pins    timed   setup_slow_ns  hold_fast_ns  worst setup pin",
]
for name, count, timed, setup, setup_pin, hold, hold_pin in rows:
    lines.append(f"{name:<11} {count:>6}  {timed:>6}  {cell(setup):>13}  {cell(hold):>12}  {setup_pin}")
lines.append(f"unused spare flip-flops left out, scan enable tied low: {len(spares)}")
lines.append("")
lines.append("verdict: " + ("pass" if not misses else "fail"))
lines.extend("miss: " + miss for miss in misses)
lines.append(f"scan_enable: {2 - failed_kinds} passed, {failed_kinds} failed")
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
