#!/usr/bin/env python3
# ==============================================================================
# equiv_points.py : compare points where two netlists differ
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path


def read_points(path):
    points = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            points.add(line)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="equivalence report (JSON) of a failed proof")
    parser.add_argument("--expected", required=True, help="points that must differ, one a line")
    parser.add_argument("--status", type=int, help="exit status of the proof, 0 or 1 for a verdict")
    arguments = parser.parse_args()

    failed = 0
    try:
        report = json.loads(Path(arguments.report).read_text())
        expected = read_points(arguments.expected)
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        truncated = comparison["differences_truncated"]
        compared = comparison["compare_points_compared"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equiv_points: cannot read the report or the points: {error}")
        print("equiv_points: 0 passed, 1 failed")
        return 1

    # Points of the report
    found = set()
    renamed = []
    for difference in differences:
        golden, candidate = difference.get("golden"), difference.get("candidate")
        found.add(golden)
        if golden != candidate:
            renamed.append(f"{golden} against {candidate}")
        print(f"differs: {golden}")

    # A proof with no expected point must pass outright.
    if not expected:
        checks = [
            (arguments.status in (None, 0), f"status {arguments.status} of the proof"),
            (verdict == "EQUIVALENT", f"verdict {verdict}, {compared} points compared, none expected to differ"),
            (not found, f"unexpected {len(found)} points differ beyond the 0 expected"),
        ]
        for good, text in checks:
            print(f"{text}  {'pass' if good else 'FAIL'}")
            failed += 0 if good else 1
        print(f"equiv_points: {len(checks) - failed} passed, {failed} failed")
        return 1 if failed else 0

    checks = [
        (arguments.status in (None, 1), f"status {arguments.status} of the proof"),
        (verdict == "NOT-EQUIVALENT", f"verdict {verdict}, {compared} points compared"),
        (not truncated, f"list {len(differences)} differences, {'truncated' if truncated else 'complete'}"),
        (not renamed, f"names {len(renamed)} differences between points of other names"),
        (not found - expected, f"unexpected {len(found - expected)} points differ beyond the {len(expected)} expected"),
        (not expected - found, f"missing {len(expected - found)} expected points do not differ"),
    ]
    for good, text in checks:
        print(f"{text}  {'pass' if good else 'FAIL'}")
        failed += 0 if good else 1
    for point in sorted(found - expected) + sorted(expected - found):
        print(f"  {point}")
    print(f"equiv_points: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
