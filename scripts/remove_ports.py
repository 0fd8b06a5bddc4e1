#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py : netlist copy without the named output ports
# ==============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--port", action="append", required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

text = open(arguments.source).read()
for port in arguments.port:
    name = re.escape(port)
    # The port leaves the module's port list and stays as an internal wire.
    text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\s*,?\s*\b{name}\b\s*(,?)", lambda match: match.group(1) + match.group(2), text, count=1, flags=re.S)
    declaration = rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{name}\s*;)\n"
    # A reference that declares the port's wire as well only loses the output line.
    if re.search(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{name}\s*;", text, flags=re.M):
        text = re.sub(declaration, "", text, flags=re.M)
    else:
        text = re.sub(declaration, r"\1wire\2\n", text, flags=re.M)
text = re.sub(r"\(\s*,", "(", text)
text = re.sub(r",\s*\)\s*;", ");", text, count=1)
open(arguments.target, "w").write(text)
