#!/usr/bin/env python3
# ==============================================================================
# manifest.py : hand-off views with their checksums
# ==============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--view", nargs="+", required=True, metavar="FILE:STAGE:CORNER:KEPT")
parser.add_argument("--out")
parser.add_argument("--check", help="manifest whose uncommitted views are checked against the files given")
arguments = parser.parse_args()


# A SPEF header holds the time of its writing, so that line is left out of
# the file's checksum.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        if Path(path).suffix == ".spef":
            for line in file:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
        else:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


views = []
for entry in arguments.view:
    path, stage, corner, kept = entry.split(":")
    if not Path(path).exists():
        sys.exit(f"manifest: {path} is missing")
    views.append((Path(path), stage, corner, kept))


# ------------------------------------------------------------------------------
# Check of the uncommitted views
# ------------------------------------------------------------------------------

# The netlist and the GDS are not committed, so the manifest holds their
# checksums, and a rebuild must reach them.
if arguments.check:
    recorded = {}
    for line in Path(arguments.check).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and len(fields[1]) == 64:
            recorded[fields[0]] = fields[1]
    failed = 0
    for path, stage, corner, kept in views:
        if kept == "committed":
            continue
        if path.name not in recorded:
            print(f"manifest: {path.name} is not in {arguments.check}")
            failed += 1
        elif sha256(path) != recorded[path.name]:
            print(f"manifest: {path} differs from its checksum in {arguments.check}")
            failed += 1
        else:
            print(f"manifest: {path.name} matches")
    checked = sum(1 for view in views if view[3] != "committed")
    print(f"manifest: {checked} uncommitted views checked, {failed} failed")
    sys.exit(1 if failed else 0)


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                        text=True).stdout.strip() or "unknown"
lines = ["# Hand-off views of fescue_dfm, written by scripts/manifest.py (make handoff); not edited by hand.",
         "# The netlist and the GDS are not committed: make views rebuilds them to the checksums below,",
         "# and make check-handoff compares them.",
         f"# {'view':26s} {'sha256':64s} {'stage':10s} {'commit':18s} {'corner':7s} kept"]
for path, stage, corner, kept in views:
    lines.append(f"{path.name:28s} {sha256(path)} {stage:10s} {commit:18s} {corner:7s} {kept}")
Path(arguments.out).write_text("\n".join(lines) + "\n")
print(f"manifest: {len(views)} views written to {arguments.out}")
