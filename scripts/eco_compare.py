#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py : layout before and after a spare-cell change
# ==============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTIONS     = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES")
PLACEMENTS   = ("PLACED", "FIXED", "FIRM", "COVER")
OPTION_BREAK = re.compile(r"\s\+\s")
ANTENNA_LINE = re.compile(r"^eco: (\d+) antenna violations$")
SHOWN        = 10


class InputError(Exception):
    pass


def shorten(text, length=120):
    text = " ".join(text.split())
    return text if len(text) <= length else text[:length] + " ..."


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.header = []
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.others = {}


class Net:
    def __init__(self, connections, use, wiring):
        self.connections = connections
        self.use = use
        self.wiring = wiring


def digest(text):
    return hashlib.sha1(" ".join(text.split()).encode()).hexdigest()


# Yields every statement of a DEF with the section that holds it, or None
# outside sections, and fills declared with the count that each section head
# gives.
def statements(path, declared):
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or (not pending and stripped.startswith("#")):
                continue
            words = stripped.split()
            if not pending and words == ["END", "DESIGN"]:
                break
            if not pending and section is None and words[0] in SECTIONS:
                section = words[0]
                declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if not pending and section is not None and words[:2] == ["END", section]:
                section = None
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending)
                pending = []
    if pending:
        raise InputError(f"{path} ends inside a statement: {shorten(pending[0])}")
    if section is not None:
        raise InputError(f"{path} has no END {section}")


def read_component(statement):
    words = statement.rstrip(";").split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"unparsed component: {shorten(statement)}")
    status, location, orientation = "UNPLACED", None, None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")":
                raise InputError(f"unparsed placement: {shorten(statement)}")
            status, location, orientation = words[index + 1], (point[1], point[2]), point[4]
    return words[1], (words[2], status, location, orientation)


def read_net(statement):
    cut = OPTION_BREAK.search(statement)
    head = (statement[:cut.start()] if cut else statement.rstrip(";")).split()
    options = statement[cut.start():] if cut else ""
    pins = head[2:]
    if (len(head) < 2 or head[0] != "-" or len(pins) % 4
            or pins[0::4].count("(") != len(pins) // 4 or pins[3::4].count(")") != len(pins) // 4):
        raise InputError(f"unparsed net: {shorten(statement)}")
    use = re.search(r"\+ USE (\S+)", options)
    wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", options)
    connections = frozenset(zip(pins[1::4], pins[2::4]))
    return head[1], Net(connections, use.group(1) if use else "SIGNAL",
                        digest(options[wiring.start():]) if wiring else None)


def read_def(path):
    layout = Layout()
    declared = {}
    counts = {}
    for section, statement in statements(path, declared):
        if section is None:
            layout.header.append(" ".join(statement.split()))
            continue
        counts[section] = counts.get(section, 0) + 1
        if section == "COMPONENTS":
            name, component = read_component(statement)
            if name in layout.components:
                raise InputError(f"component {name} is listed twice in {path}")
            layout.components[name] = (component, digest(statement))
        elif section == "NETS":
            name, net = read_net(statement)
            if name in layout.nets:
                raise InputError(f"net {name} is listed twice in {path}")
            layout.nets[name] = net
        elif section in ("PINS", "SPECIALNETS"):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise InputError(f"unparsed {section.lower()} statement: {shorten(statement)}")
            (layout.pins if section == "PINS" else layout.special_nets)[words[1]] = digest(statement)
        else:
            layout.others.setdefault(section, []).append(digest(statement))
    if not layout.components or not layout.nets:
        raise InputError(f"{path} has no components or no nets")
    for section, total in declared.items():
        if total is not None and counts.get(section, 0) != total:
            raise InputError(f"{path}: {section} declares {total}, {counts.get(section, 0)} read")
    return layout


# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------

def read_changes(path):
    edits = []
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            edits.append((number, "connect", words[1], words[2], words[3]))
        elif words[0] == "disconnect" and len(words) == 3:
            edits.append((number, "disconnect", words[1], words[2], None))
        elif words[0] == "reconnect" and len(words) == 4:
            edits.append((number, "disconnect", words[1], words[2], None))
            edits.append((number, "connect", words[1], words[2], words[3]))
        else:
            raise InputError(f"{path} line {number} unparsed: {shorten(line)}")
    if not edits:
        raise InputError(f"{path} holds no change")
    return edits


# Replays the edits on the start layout: the pins that each touched net must
# end with, and the faults of the replay.
def replay(edits, start):
    pin_nets = {}
    for name, net in start.nets.items():
        for pin in net.connections:
            pin_nets[pin] = name
    expected = {}
    faults = []
    for number, command, instance, pin, net in edits:
        key = (instance, pin)
        if instance not in start.components:
            faults.append(f"line {number}: {instance} is no component of the start layout")
        current = pin_nets.get(key)
        if command == "disconnect":
            if current is None:
                faults.append(f"line {number}: {instance}/{pin} is not connected")
            else:
                expected.setdefault(current, set(start.nets[current].connections)).discard(key)
                del pin_nets[key]
            continue
        if net.startswith("new:"):
            net = net[4:]
            if net in start.nets or net in expected:
                faults.append(f"line {number}: new net {net} exists already")
            expected[net] = set()
        elif net not in start.nets and net not in expected:
            faults.append(f"line {number}: {net} is no net of the start layout")
            expected[net] = set()
        if current is not None:
            faults.append(f"line {number}: {instance}/{pin} is still on {current}")
        expected.setdefault(net, set(start.nets[net].connections) if net in start.nets else set()).add(key)
        pin_nets[key] = net
    return expected, faults


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, good, text, details=()):
        print(f"{text}  {'pass' if good else 'FAIL'}")
        details = list(details)
        for detail in details[:SHOWN]:
            print(f"  {detail}")
        if len(details) > SHOWN:
            print(f"  ... {len(details) - SHOWN} more")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def component_text(component):
    master, status, location, orientation = component
    return f"{master} {status}" + (f" ( {location[0]} {location[1]} ) {orientation}" if location else "")


def pin_text(pin):
    instance, name = pin
    return f"port {name}" if instance == "PIN" else f"{instance}/{name}"


def compare_layouts(start, eco, edits, verdicts):
    verdicts.judge(start.header == eco.header, f"header  die, rows and tracks ({len(start.header)} statements)")

    # Components
    verdicts.judge(len(start.components) == len(eco.components),
                   f"components  {len(eco.components)} after, {len(start.components)} before")
    differences = []
    for name in sorted(set(start.components) | set(eco.components)):
        before, after = start.components.get(name), eco.components.get(name)
        if before is None:
            differences.append(f"{name} added ({after[0][0]})")
        elif after is None:
            differences.append(f"{name} removed ({before[0][0]})")
        elif before[1] != after[1]:
            differences.append(f"{name}: {component_text(before[0])} before, {component_text(after[0])} after")
    verdicts.judge(not differences, f"components  {len(differences)} differ in name, master, location, "
                   "orientation or status", differences)

    # Ports and supplies
    differences = sorted(name for name in set(start.pins) | set(eco.pins) if start.pins.get(name) != eco.pins.get(name))
    verdicts.judge(not differences, f"ports  {len(differences)} of {len(start.pins)} differ", differences)
    differences = sorted(name for name in set(start.special_nets) | set(eco.special_nets)
                         if start.special_nets.get(name) != eco.special_nets.get(name))
    verdicts.judge(not differences, f"special nets  {len(differences)} of {len(start.special_nets)} differ",
                   differences)
    differences = sorted(section for section in set(start.others) | set(eco.others)
                         if start.others.get(section) != eco.others.get(section))
    verdicts.judge(not differences, f"other sections  {len(differences)} differ", differences)

    # Nets
    expected, faults = replay(edits, start)
    touched = set(expected)
    verdicts.judge(not faults, f"change file  {len(edits)} edits replayed on the start layout", faults)
    seen = {}
    doubled = set()
    for name, net in eco.nets.items():
        for pin in net.connections:
            if pin in seen:
                doubled.add(f"{pin_text(pin)} on {seen[pin]} and {name}")
            seen[pin] = name
    verdicts.judge(not doubled, f"connections  {len(doubled)} pins on two nets", sorted(doubled))

    changed = {}
    for name in set(start.nets) | set(eco.nets):
        before, after = start.nets.get(name), eco.nets.get(name)
        if before is None:
            changed[name] = [f"new net: {', '.join(sorted(pin_text(pin) for pin in after.connections))}"]
        elif after is None:
            changed[name] = ["removed"]
        elif before.connections != after.connections or before.use != after.use:
            changes = [f"+ {pin_text(pin)}" for pin in sorted(after.connections - before.connections)]
            changes += [f"- {pin_text(pin)}" for pin in sorted(before.connections - after.connections)]
            if before.use != after.use:
                changes.append(f"use {before.use} to {after.use}")
            changed[name] = changes
    for name in sorted(touched):
        after = eco.nets[name].connections if name in eco.nets else None
        good = name in changed and after == expected[name]
        details = []
        if after is None:
            details.append("missing from the changed layout")
        elif not good:
            details += [f"{pin_text(pin)} expected" for pin in sorted(expected[name] - after)]
            details += [f"{pin_text(pin)} not expected" for pin in sorted(after - expected[name])]
            if name not in changed:
                details.append("unchanged")
        verdicts.judge(good, f"net {name}  named, {'; '.join(changed.get(name, ['unchanged']))}", details)
    others = sorted(set(changed) - touched)
    verdicts.judge(not others, f"nets  {len(others)} changed outside the {len(touched)} named, "
                   f"{len(set(start.nets) - touched)} compared",
                   [f"{name}: {'; '.join(changed[name])}" for name in others])

    # Wiring
    unrouted = sorted(name for name in touched
                      if name in eco.nets and len(eco.nets[name].connections) > 1 and eco.nets[name].wiring is None)
    verdicts.judge(not unrouted, f"wiring  {len(unrouted)} of the named nets with two or more pins unrouted",
                   unrouted)
    # Wires of other nets may move to make way, which is no fault.
    rewired = sorted(name for name in (set(start.nets) & set(eco.nets)) - touched
                     if start.nets[name].wiring != eco.nets[name].wiring)
    print(f"note: the router moved the wires of {len(rewired)} other nets")
    for name in rewired[:SHOWN]:
        print(f"  {name}")


# ------------------------------------------------------------------------------
# Router and antenna results
# ------------------------------------------------------------------------------

# The router's report holds one "violation type" line per marker, each
# followed by indented lines; an empty report means none.
def router_violations(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    count = 0
    for line in lines:
        if line.startswith("violation type"):
            count += 1
        elif line.strip() and not line[0].isspace():
            raise InputError(f"{path} unparsed: {shorten(line)}")
    return count


def antenna_violations(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    counts = [int(match.group(1)) for match in map(ANTENNA_LINE.match, lines) if match]
    if len(counts) != 1:
        raise InputError(f"{path} holds {len(counts)} antenna counts of the stage, not one")
    return counts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    verdicts = Verdicts()
    print(f"ECO {arguments.eco_def} against {arguments.start_def}, changes {arguments.changes}")
    try:
        edits = read_changes(arguments.changes)
        start = read_def(arguments.start_def)
        eco = read_def(arguments.eco_def)
        compare_layouts(start, eco, edits, verdicts)
    except InputError as error:
        verdicts.judge(False, f"input  {error}")

    try:
        count = router_violations(arguments.drc)
        verdicts.judge(count == 0, f"router  {count} violations in {arguments.drc}")
    except InputError as error:
        verdicts.judge(False, f"router  {error}")
    try:
        count = antenna_violations(arguments.log)
        verdicts.judge(count == 0, f"antennas  {count} violations after the change")
    except InputError as error:
        verdicts.judge(False, f"antennas  {error}")

    print(f"eco_compare: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
