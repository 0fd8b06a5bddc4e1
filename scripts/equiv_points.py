#!/usr/bin/env python3
# ==============================================================================
# equiv_points.py : opened registers and the verdict of a proof
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def read_points(path):
    points = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            points.append(line)
    return points


def name_pattern(text):
    return re.compile("".join("[^.]*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text)))


def read_registers(path):
    opened, kept = set(), set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "register":
            (opened if fields[2] == "opened" else kept).add(fields[1])
    if not opened | kept:
        raise ValueError(f"no registers in {path}")
    return opened, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="report of the gate rewrite, with every flip-flop")
    parser.add_argument("--expected", required=True, help="registers of the opened gates, one name pattern a line")
    parser.add_argument("--report", help="equivalence report (JSON) of the proof, which must be equivalent unless --fails-at is given")
    parser.add_argument("--status", type=int, help="exit status of the proof")
    parser.add_argument("--fails-at", action="append", default=[],
                        help="bad case: the proof must fail, at a point under one of these names")
    arguments = parser.parse_args()

    try:
        opened, kept = read_registers(arguments.gates)
        points = read_points(arguments.expected)
    except (OSError, ValueError) as error:
        print(f"equiv_points: cannot read the registers or the points: {error}")
        print("equiv_points: 0 passed, 1 failed")
        return 1

    # Points against the opened registers
    covered = set()
    extra = []
    for point in points:
        pattern = name_pattern(point)
        matched = {name for name in opened | kept if pattern.fullmatch(name)}
        if not matched or matched & kept:
            extra.append(f"{point} ({len(matched & opened)} opened, {len(matched & kept)} kept)")
        covered |= matched & opened
    missing = sorted(opened - covered)
    checks = [
        (bool(opened), f"opened {len(opened)} registers, {len(points)} points"),
        (not missing, f"missing {len(missing)} opened registers that no point names"),
        (not extra, f"extra {len(extra)} points that name no opened register or a kept one"),
    ]

    # Verdict of the proof
    if arguments.report is not None:
        try:
            report = json.loads(Path(arguments.report).read_text())
            verdict = report["verdict"]
            comparison = report["comparison"]
            differences = comparison["differences"]
            compared = comparison["compare_points_compared"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            verdict, differences, compared = f"unreadable ({error})", [], 0
        points_failed = [str(difference.get("golden")) for difference in differences]
        for difference in differences:
            print(f"differs: {difference.get('golden')} in frame {difference.get('frames')}")
        if arguments.fails_at:
            patterns = [name_pattern(text) for text in arguments.fails_at]
            stray = [name for name in points_failed if not any(pattern.fullmatch(name) for pattern in patterns)]
            checks += [
                (arguments.status == 1, f"status {arguments.status} of the proof, a difference expected"),
                (verdict == "NOT-EQUIVALENT", f"verdict {verdict}, {compared} points compared"),
                (bool(points_failed) and not stray, f"failing points {len(points_failed)}, "
                 f"{len(stray)} outside {' '.join(arguments.fails_at)}"),
            ]
        else:
            checks += [
                (arguments.status == 0, f"status {arguments.status} of the proof"),
                (verdict == "EQUIVALENT", f"verdict {verdict}, {compared} points compared"),
                (not differences, f"differences {len(differences)} reported"),
            ]

    failed = 0
    for good, text in checks:
        print(f"{text}  {'pass' if good else 'FAIL'}")
        failed += 0 if good else 1
    for name in missing[:20]:
        print(f"  missing: {name}")
    for point in extra:
        print(f"  extra: {point}")
    print(f"equiv_points: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
