#!/usr/bin/env python3
# ==============================================================================
# gate_timing.py : clock-gating checks of every gate by mode and corner
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("gate_timing.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--mode", nargs="+", required=True, help="NAME=SDC")
parser.add_argument("--slow-spef", default="")
parser.add_argument("--fast-spef", default="")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# One timer session for each mode and corner
# ------------------------------------------------------------------------------

def gate_slacks(sdc, libraries, spef, work):
    out = Path(work) / "gates.tsv"
    environment = dict(os.environ, LIBS=" ".join(libraries), NETLIST=arguments.netlist, TOP=arguments.top,
                       SDC=sdc, SPEF=spef, OUT=str(out))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not out.exists() or "GATES" not in run.stdout:
        sys.exit(f"gate_timing: the timer failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    found = {}
    for line in out.read_text().splitlines()[1:]:
        gate, setup, hold, start = line.split("\t")
        found[gate] = (setup, hold, start)
    out.unlink()
    return found


def slack(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e20 else value


results = {}
with tempfile.TemporaryDirectory() as work:
    for mode in arguments.mode:
        name, sdc = mode.split("=", 1)
        results[(name, "slow")] = gate_slacks(sdc, arguments.slow_libs, arguments.slow_spef, work)
        results[(name, "fast")] = gate_slacks(sdc, arguments.fast_libs, arguments.fast_spef, work)

gates = sorted(next(iter(results.values())))
if not gates:
    sys.exit("gate_timing: the netlist holds no clock gate")

# ------------------------------------------------------------------------------
# Worst setup and hold of each gate
# ------------------------------------------------------------------------------

misses = []
rows = []
for gate in gates:
    worst = {"setup": (None, "", ""), "hold": (None, "", "")}
    for (mode, corner), found in results.items():
        if gate not in found:
            misses.append(f"{gate} missing in {mode} at the {corner} corner")
            continue
        setup, hold, start = found[gate]
        for check, text in (("setup", setup), ("hold", hold)):
            value = slack(text)
            if value is None:
                if mode == "func":
                    misses.append(f"{gate} has no {check} path in func at the {corner} corner")
                continue
            if worst[check][0] is None or value < worst[check][0]:
                worst[check] = (value, f"{mode} {corner}", start if check == "setup" else "")
    for check in ("setup", "hold"):
        value = worst[check][0]
        if value is not None and value < 0:
            misses.append(f"{gate} {check} misses by {-value:.3f} ns in {worst[check][1]}")
    rows.append((gate, worst["setup"], worst["hold"]))

report = Path(arguments.report)
report.parent.mkdir(parents=True, exist_ok=True)
with report.open("w") as out:
    out.write("gate\tsetup_ns\tsetup_at\tsetup_from\thold_ns\thold_at\n")
    for gate, setup, hold in rows:
        show = lambda value: "-" if value is None else f"{value:+.3f}"
        out.write(f"{gate}\t{show(setup[0])}\t{setup[1]}\t{setup[2]}\t{show(hold[0])}\t{hold[1]}\n")

setups = [row[1][0] for row in rows if row[1][0] is not None]
holds = [row[2][0] for row in rows if row[2][0] is not None]
print(f"gate_timing: {len(gates)} gates, {len(arguments.mode)} modes, 2 corners")
if setups and holds:
    print(f"worst setup {min(setups):+.3f} ns, worst hold {min(holds):+.3f} ns")
for miss in misses:
    print(f"miss: {miss}")
failed = len({miss.split()[0] for miss in misses})
print(f"gate_timing: {len(gates) - failed} passed, {failed} failed")
sys.exit(1 if misses else 0)
