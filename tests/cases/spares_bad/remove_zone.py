#!/usr/bin/env python3
# ==============================================================================
# remove_zone.py : DEF without the spare clusters of one zone
# ==============================================================================
"""Copies a placed or final DEF without the spare clusters of one zone.

Every cluster whose spare cells have their mean centre in the zone (the
consumers unless told otherwise) is removed with its ties. The ties' nets are
dropped, and any other connection to a removed instance is cut. The logic of
that zone is then left without a spare within reach, so the spare check must
fail its reach items and the item of that zone.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spare_check import (SPARE_NAME, TIE_NAME, ZONES, read_components, read_header, read_lef,  # noqa: E402
                         zones_of_clusters)

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION_BREAK = re.compile(r"\s\+\s")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--zone", default="consumers", choices=[zone for zone, _ in ZONES])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = Path(arguments.def_file).read_text()
units, west = read_header(text, arguments.def_file)
masters = read_lef(arguments.lef)


def span(name):
    header = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", header.end())
    return header.start(), header.end(), end


# ------------------------------------------------------------------------------
# Clusters of the zone
# ------------------------------------------------------------------------------

start, body_start, body_end = span("COMPONENTS")
components = read_components(text[body_start:body_end], units)
spares = {}
for name in components:
    match = SPARE_NAME.match(name)
    if match and not TIE_NAME.match(name):
        spares[name] = (match.group(1), match.group(2))
centres = {name: components[name].centre(masters) for name in spares}
chosen = {cluster for cluster, zone in zones_of_clusters(spares, centres, west).items() if zone == arguments.zone}
if not chosen:
    sys.exit(f"remove_zone: no spare cluster in the {arguments.zone} zone of {arguments.def_file}")
removed = set()
for name in components:
    match = TIE_NAME.match(name) or SPARE_NAME.match(name)
    if match and match.group(1) in chosen:
        removed.add(name)
ties = {name for name in removed if TIE_NAME.match(name)}

# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

kept = []
for statement in text[body_start:body_end].split(";"):
    words = statement.split(None, 2)
    if len(words) >= 2 and words[1] in removed:
        continue
    kept.append(statement)
components_text = f"COMPONENTS {len(components) - len(removed)} ;" + ";".join(kept)

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

nets_start, nets_body, nets_end = span("NETS")
declared = int(text[nets_start:nets_body].split()[1])
kept = []
dropped = cut = 0
for statement in text[nets_body:nets_end].split(";"):
    if "spare_c" not in statement:
        kept.append(statement)
        continue
    option = OPTION_BREAK.search(statement)
    head_end = option.start() if option else len(statement)
    head = statement[:head_end]
    connections = CONNECTION.findall(head)
    if any(instance in ties for instance, _ in connections):
        dropped += 1
        continue
    if any(instance in removed for instance, _ in connections):
        cut += sum(1 for instance, _ in connections if instance in removed)
        head = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
    kept.append(head + statement[head_end:])
nets_text = f"NETS {declared - dropped} ;" + ";".join(kept)

Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text[:start] + components_text + text[body_end:nets_start] + nets_text
                               + text[nets_end:])
print(f"remove_zone: {len(chosen)} clusters of the {arguments.zone} zone removed "
      f"({len(removed) - len(ties)} spares, {len(ties)} ties, {dropped} tie nets, {cut} other connections), "
      f"written to {arguments.out}")
