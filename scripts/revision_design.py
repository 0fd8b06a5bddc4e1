#!/usr/bin/env python3
# ==============================================================================
# revision_design.py : design file of a patched copy of the sources
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path


def moved(path, root):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True, help="folder that holds the patched copy")
    parser.add_argument("--sources-root", help="folder of the RTL, if not the copy's (such as . for the checkout's)")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every bench run, such as +cases=DIR")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    root = arguments.root

    # Sources, bench and data of the copy
    design["files"] = [moved(path, arguments.sources_root or root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["data"] = [moved(path, root) for path in bench.get("data", [])]
    bench["plusargs"] = [" ".join([run] + arguments.plusarg) for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if key in design and (Path(root) / design[key]).exists():
            design[key] = moved(design[key], root)

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not Path(path).exists()]
    if missing:
        print("revision_design: missing in the copy: " + " ".join(missing))
        return 1
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision_design: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
