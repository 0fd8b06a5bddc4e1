#!/usr/bin/env python3
# ==============================================================================
# bench_excerpt.py : record comparison lines of the frame runs
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off's output folder")
parser.add_argument("--runs", nargs="+", default=["test=basic", "test=gaps,seed=3"])
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

KEPT = re.compile(r"^(case \S+: \d+ ops|\d+\.\d+ ns: case \S+ done|gaps: |summary: |BENCH (PASS|FAIL))")

# ------------------------------------------------------------------------------
# Logs of the RTL and of both netlists
# ------------------------------------------------------------------------------

folder = Path(arguments.signoff)
sources = [("RTL", folder / "bench", "")]
sources += [(f"{label} netlist", folder / "gatesim" / stage, ".seed1") for label, stage in
            (("synthesized", "synth"), ("final", "final"))]

rows = []
blocks = []
for run in arguments.runs:
    for label, path, suffix in sources:
        log = path / f"run.{run}{suffix}.log"
        if not log.exists():
            sys.exit(f"bench_excerpt: {log} is missing")
        lines = [line for line in log.read_text().splitlines() if KEPT.match(line)]
        mismatched = [int(value) for value in re.findall(r"(\d+) mismatched", "\n".join(lines))]
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        if not mismatched:
            sys.exit(f"bench_excerpt: {log} compares no records")
        rows.append((run, label, str(sum(mismatched)), "pass" if passed else "FAIL"))
        blocks.append((f"{run}, {label} ({log.relative_to(folder)})", lines))

# ------------------------------------------------------------------------------
# Excerpt
# ------------------------------------------------------------------------------

head = ("Run", "Design", "Records mismatched", "Result")
widths = [max(len(row[i]) for row in rows + [head]) for i in range(4)]
rule = " ".join("=" * width for width in widths)
name = Path(arguments.out).name
text = [".. " + "=" * 76, f".. {name} : frame runs' records, written by scripts/bench_excerpt.py", ".. " + "=" * 76, "",
        arguments.title, "=" * len(arguments.title), "",
        "The frame runs compare every record with the reference model's. Their",
        "results on the RTL and on both netlists are given in the following table.", "",
        rule, " ".join(value.ljust(width) for value, width in zip(head, widths)).rstrip(), rule]
text += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
text += [rule, ""]
for title, lines in blocks:
    text += [title, "", "::", ""] + [f"  {line}" for line in lines] + [""]
Path(arguments.out).write_text("\n".join(text))
failed = sum(1 for row in rows if row[3] != "pass" or row[2] != "0")
print(f"bench_excerpt: {len(rows)} runs, {failed} failed, written to {arguments.out}")
sys.exit(1 if failed else 0)
