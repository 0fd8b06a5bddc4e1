#!/usr/bin/env python3
# ==============================================================================
# spare_check.py : spare-cell reach, mix, zones and ties
# ==============================================================================

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_MIX = [
    ("inv",   "sg13g2_inv_2",     2),
    ("buf",   "sg13g2_buf_2",     1),
    ("nand2", "sg13g2_nand2_1",   1),
    ("nor2",  "sg13g2_nor2_1",    1),
    ("aoi21", "sg13g2_a21oi_1",   1),
    ("oai21", "sg13g2_o21ai_1",   1),
    ("xor2",  "sg13g2_xor2_1",    1),
    ("mux2",  "sg13g2_mux2_1",    1),
    ("sdfr",  "sg13g2_sdfrbpq_1", 1),
]
TIE_CELL   = "sg13g2_tielo"
TIE_FANOUT = 8

# Zones by the x of the cell centre from the west edge of the die (um)
ZONES = [("tile", 0.0), ("consumers", 850.0), ("line", 2730.0)]

SPARE_NAME   = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NAME     = re.compile(r"spare_c(\d{3})_tie_(\d+)$")
TIE_NET      = re.compile(r"spare_c\d{3}_tie_\d+_lo$")
PHYSICAL     = re.compile(r"sg13g2_(fill|decap)_|sg13g2_antennanp$")
OPTION_BREAK = re.compile(r"\s\+\s")
PLACEMENTS   = ("PLACED", "FIXED", "FIRM", "COVER")
SHOWN        = 10


class InputError(Exception):
    pass


def shorten(text, length=120):
    text = " ".join(text.split())
    return text if len(text) <= length else text[:length] + " ..."


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

class Master:
    def __init__(self):
        self.macro_class = ""
        self.size = None
        self.directions = {}
        self.uses = {}

    def signal_pins(self, direction):
        return [pin for pin, value in self.directions.items()
                if value.startswith(direction) and self.uses.get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                masters[macro] = Master()
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                masters[macro].macro_class = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                masters[macro].size = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                masters[macro].directions[pin] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) >= 2:
                masters[macro].uses[pin] = words[1]
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    unsized = sorted(name for name, master in masters.items() if master.size is None)
    if unsized:
        raise InputError(f"no SIZE for {', '.join(unsized[:5])}")
    return masters


# ------------------------------------------------------------------------------
# Change files
# ------------------------------------------------------------------------------

CHANGE_WORDS = {"connect": 4, "disconnect": 3, "reconnect": 4}


class Edit:
    def __init__(self, place, command, instance, pin, net):
        self.place = place
        self.command = command
        self.instance = instance
        self.pin = pin
        self.net = net


# Words are split on blanks alone, so escaped names keep their backslashes as
# the database and the DEF hold them.
def read_changes(paths):
    edits = []
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        count = len(edits)
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if CHANGE_WORDS.get(words[0]) != len(words):
                raise InputError(f"{path} line {number} unparsed: {shorten(line)}")
            edits.append(Edit(f"{path} line {number}", *words, *([None] * (4 - len(words)))))
        if len(edits) == count:
            raise InputError(f"{path} holds no change")
    return edits


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, master, status, x, y, orientation):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation

    def centre(self, masters):
        width, height = masters[self.master].size
        if self.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x + width / 2, self.y + height / 2


def section(text, name, path):
    header = re.search(rf"^{name} (\d+) ;", text, re.M)
    if header is None:
        raise InputError(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", header.end())
    if end < 0:
        raise InputError(f"{path} has no END {name}")
    return int(header.group(1)), text[header.end():end]


def read_components(body, units):
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {shorten(statement)}")
        status = orientation = None
        x = y = 0.0
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise InputError(f"unparsed component: {shorten(statement)}")
            key = words[index + 1]
            if key in PLACEMENTS:
                point = words[index + 2:index + 7]
                if len(point) != 5 or point[0] != "(" or point[3] != ")":
                    raise InputError(f"unparsed placement: {shorten(statement)}")
                try:
                    x, y = int(point[1]) / units, int(point[2]) / units
                except ValueError:
                    raise InputError(f"unparsed placement: {shorten(statement)}")
                status, orientation = key, point[4]
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        if words[1] in components:
            raise InputError(f"component {words[1]} is listed twice")
        components[words[1]] = Component(words[2], status, x, y, orientation)
    return components


# Only the connections ahead of the first option are read, and only the nets
# that touch a spare or a spare tie are kept.
def read_nets(body, spare_names):
    count = 0
    nets = {}
    for statement in body.split(";"):
        cut = OPTION_BREAK.search(statement)
        words = (statement[:cut.start()] if cut else statement).split()
        if not words:
            if statement.strip():
                raise InputError(f"unparsed net: {shorten(statement)}")
            continue
        pins = words[2:]
        if (words[0] != "-" or len(words) < 2 or len(pins) % 4
                or pins[0::4].count("(") != len(pins) // 4 or pins[3::4].count(")") != len(pins) // 4):
            raise InputError(f"unparsed net: {shorten(statement)}")
        count += 1
        instances = pins[1::4]
        if any(instance in spare_names for instance in instances) or TIE_NET.match(words[1]):
            nets[words[1]] = list(zip(instances, pins[2::4]))
    return count, nets


def read_header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    units = int(units.group(1))
    west = min(int(x) for x in re.findall(r"\( (-?\d+) -?\d+ \)", die.group(1))) / units
    return units, west


def read_def(path, masters):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    units, west = read_header(text, path)

    declared, body = section(text, "COMPONENTS", path)
    components = read_components(body, units)
    if len(components) != declared:
        raise InputError(f"COMPONENTS declares {declared}, {len(components)} read")
    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    if unknown:
        raise InputError(f"no LEF macro for {', '.join(unknown[:5])}")
    unplaced = sorted(name for name, component in components.items() if component.status is None)
    if unplaced:
        raise InputError(f"{len(unplaced)} components are not placed, first {unplaced[0]}")

    spare_names = {name for name in components if name.startswith("spare_c")}
    declared, body = section(text, "NETS", path)
    count, nets = read_nets(body, spare_names)
    if count != declared:
        raise InputError(f"NETS declares {declared}, {count} read")
    return west, components, nets


def zone_of(x, west):
    name = ZONES[0][0]
    for zone, start in ZONES:
        if x - west >= start:
            name = zone
    return name


# A cluster lies in the zone of the mean centre of its spare cells.
def zones_of_clusters(spares, centres, west):
    members = defaultdict(list)
    for name, (cluster, _) in spares.items():
        members[cluster].append(centres[name][0])
    return {cluster: zone_of(sum(positions) / len(positions), west) for cluster, positions in members.items()}


# ------------------------------------------------------------------------------
# Nearest spare of a kind
# ------------------------------------------------------------------------------

# The logic is binned, and each bin keeps only the spares that can be nearest
# to some point in it: those no farther from the bin than the best spare's
# distance to the bin's far corner, for either distance.
BIN_UM = 50.0


def box_distances(x, y, left, bottom):
    dx = max(left - x, 0.0, x - left - BIN_UM)
    dy = max(bottom - y, 0.0, y - bottom - BIN_UM)
    far_x = max(abs(x - left), abs(x - left - BIN_UM))
    far_y = max(abs(y - bottom), abs(y - bottom - BIN_UM))
    return math.hypot(dx, dy), dx + dy, math.hypot(far_x, far_y), far_x + far_y


def nearest_spares(logic, spares):
    bins = defaultdict(list)
    for name, x, y in logic:
        bins[(math.floor(x / BIN_UM), math.floor(y / BIN_UM))].append((name, x, y))
    result = []
    for (column, row), cells in bins.items():
        left, bottom = column * BIN_UM, row * BIN_UM
        distances = [box_distances(x, y, left, bottom) for _, x, y in spares]
        bound_straight = min(far for _, _, far, _ in distances)
        bound_manhattan = min(far for _, _, _, far in distances)
        candidates = [spare for spare, (near, near_manhattan, _, _) in zip(spares, distances)
                      if near <= bound_straight or near_manhattan <= bound_manhattan]
        for name, x, y in cells:
            straight = min(math.hypot(x - spare_x, y - spare_y) for _, spare_x, spare_y in candidates)
            manhattan = min(abs(x - spare_x) + abs(y - spare_y) for _, spare_x, spare_y in candidates)
            result.append((straight, manhattan, name, x))
    return result


# ------------------------------------------------------------------------------
# Spares taken by a change
# ------------------------------------------------------------------------------

# The change must already be in the layout, so each pin that the change files
# name must sit where the last line on it put it. A reconnected pin can only
# be compared on a net that the check reads, which is a tie net or a net on a
# spare. A logic input reconnected to a tie net takes that tie as well.
def taken_by(edits, spares, ties, components, nets, pin_net, tie_drivers):
    taken = set()
    faults = []
    last = {}
    for edit in edits:
        if edit.instance not in components:
            faults.append(f"{edit.place}: {edit.instance} is not in the DEF")
        elif edit.command == "reconnect":
            if edit.instance in spares or edit.instance in ties:
                faults.append(f"{edit.place}: {edit.instance} is a spare, and reconnect moves logic pins only")
            else:
                last[(edit.instance, edit.pin)] = edit
        elif edit.instance not in spares:
            faults.append(f"{edit.place}: {edit.instance} ({components[edit.instance].master}) is not a spare cell")
        else:
            taken.add(edit.instance)
            last[(edit.instance, edit.pin)] = edit

    reconnected = set()
    for edit in edits:
        instance, pin = edit.instance, edit.pin
        if last.get((instance, pin)) is not edit:
            continue
        actual = pin_net.get((instance, pin))
        if edit.command == "disconnect":
            if actual is not None:
                faults.append(f"{edit.place}: {instance}/{pin} is on {actual}, not disconnected")
            continue
        expected = edit.net.removeprefix("new:") if edit.command == "connect" else edit.net
        if edit.command == "connect" and actual != expected:
            faults.append(f"{edit.place}: {instance}/{pin} is on {actual or 'no net'}, not {expected}")
        elif edit.command == "reconnect" and TIE_NET.match(expected) and expected not in nets:
            faults.append(f"{edit.place}: {expected} is not in the DEF")
        elif edit.command == "reconnect" and expected in nets and actual != expected:
            faults.append(f"{edit.place}: {instance}/{pin} is not on {expected} in the DEF")
        elif edit.command == "reconnect" and TIE_NET.match(expected):
            reconnected.add((instance, pin, expected))
            taken.update(tie for tie, _ in tie_drivers(expected))
    return taken, reconnected, faults


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def judge(self, good, text, details=()):
        self.lines.append(f"{text}  {'pass' if good else 'FAIL'}")
        details = list(details)
        self.lines.extend(f"  {detail}" for detail in details[:SHOWN])
        if len(details) > SHOWN:
            self.lines.append(f"  ... {len(details) - SHOWN} more")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def check(arguments, masters, west, components, nets, edits, verdicts):
    spares = {}
    ties = {}
    misnamed = set()
    for name, component in components.items():
        tie = TIE_NAME.match(name)
        spare = SPARE_NAME.match(name)
        if tie:
            ties[name] = tie.group(1)
        elif spare:
            spares[name] = (spare.group(1), spare.group(2))
        elif name.startswith("spare_c"):
            misnamed.add(name)
    logic = []
    for name, component in components.items():
        master = masters[component.master]
        if name in spares or name in ties or name in misnamed or master.macro_class == "BLOCK":
            continue
        if PHYSICAL.match(component.master):
            continue
        x, y = component.centre(masters)
        logic.append((name, x, y))
    centres = {name: components[name].centre(masters) for name in list(spares) + list(ties)}

    # Pins by net
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def is_tie_output(instance, pin):
        return instance in ties and pin in masters[components[instance].master].signal_pins("OUTPUT")

    def drivers(net):
        return [(instance, pin) for instance, pin in nets.get(net, []) if is_tie_output(instance, pin)]

    # Taken spares
    taken = set()
    reconnected = set()
    if edits is not None:
        taken, reconnected, faults = taken_by(edits, spares, ties, components, nets, pin_net, drivers)
        kinds = Counter(spares[name][1] if name in spares else "tie" for name in taken)
        counts = " ".join(f"{kind} {kinds[kind]}" for kind in [kind for kind, _, _ in SPARE_MIX] + ["tie"]
                          if kinds[kind])
        listed = [f"{name} ({zone_of(centres[name][0], west)})" for name in sorted(taken)]
        verdicts.judge(not faults, f"taken {len(taken & spares.keys())} of {len(spares)} spares, "
                       f"{len(taken & ties.keys())} of {len(ties)} ties: {counts or 'none'}", faults + listed)

    # Reach per kind, to the free spares alone
    table = []
    for kind, cell, _ in SPARE_MIX:
        names = [name for name, (_, spare_kind) in spares.items() if spare_kind == kind]
        points = [(name, *centres[name]) for name in names if name not in taken]
        left = "" if edits is None else f", {len(points)} of {len(names)} free"
        if not points or not logic:
            verdicts.judge(False, f"reach {kind:6s} no {'spare of this kind' if logic else 'logic cell'} to measure"
                           + left)
            table.append((kind, cell, len(names), len(names) - len(points), None, None, "-", "-"))
            continue
        distances = nearest_spares(logic, points)
        straight, _, worst_cell, worst_x = max(distances)
        manhattan = max(distances, key=lambda entry: entry[1])[1]
        zone = zone_of(worst_x, west)
        verdicts.judge(straight <= arguments.reach,
                       f"reach {kind:6s} {straight:6.1f} um at {worst_cell} ({zone}), "
                       f"Manhattan {manhattan:.1f} um, limit {arguments.reach:.1f} um" + left)
        table.append((kind, cell, len(names), len(names) - len(points), straight, manhattan, worst_cell, zone))

    # Share and mix
    share = len(spares) / len(logic) if logic else 0.0
    verdicts.judge(share >= arguments.share_min,
                   f"share {100 * share:.3f}% ({len(spares)} spares for {len(logic)} logic cells), "
                   f"minimum {100 * arguments.share_min:.3f}%")

    mix_cells = {kind: cell for kind, cell, _ in SPARE_MIX}
    mix_counts = {kind: count for kind, _, count in SPARE_MIX}
    clusters = defaultdict(Counter)
    faults = [f"{name} does not follow spare_cNNN_KIND_I" for name in sorted(misnamed)]
    for name, (cluster, kind) in sorted(spares.items()):
        clusters[cluster][kind] += 1
        if kind not in mix_cells:
            faults.append(f"{name} is of no spare kind")
        elif components[name].master != mix_cells[kind]:
            faults.append(f"{name} is {components[name].master}, not {mix_cells[kind]}")
    for name, cluster in sorted(ties.items()):
        if components[name].master != TIE_CELL:
            faults.append(f"{name} is {components[name].master}, not {TIE_CELL}")
        if cluster not in clusters:
            faults.append(f"{name} belongs to no cluster")
    for cluster, kinds in sorted(clusters.items()):
        if dict(kinds) != mix_counts:
            missing = [f"{kind} {kinds[kind]}/{count}" for kind, count in mix_counts.items() if kinds[kind] != count]
            faults.append(f"cluster c{cluster} holds {', '.join(missing)}")
    totals = Counter(kind for _, kind in spares.values())
    expected = " ".join(f"{kind} {len(clusters) * count}" for kind, _, count in SPARE_MIX)
    verdicts.judge(not faults and bool(clusters),
                   f"mix {len(clusters)} clusters, {len(spares)} spares, {len(ties)} ties: "
                   + " ".join(f"{kind} {totals[kind]}" for kind, _, _ in SPARE_MIX)
                   + ("" if not faults else f" (expected {expected})"), faults)

    # Zones
    cluster_zones = zones_of_clusters(spares, centres, west)
    zone_counts = Counter(cluster_zones.values())
    for zone, _ in ZONES:
        verdicts.judge(zone_counts[zone] > 0, f"zone {zone:9s} {zone_counts[zone]:4d} clusters")

    # Placement status
    loose = [f"{name} is {components[name].status}" for name in sorted(list(spares) + list(ties))
             if components[name].status != "FIXED"]
    verdicts.judge(not loose, f"fixed {len(spares) + len(ties) - len(loose)} of {len(spares) + len(ties)} "
                   "spares and ties are FIXED", loose)

    # Pins of the free spares
    free = "spare" if edits is None else "free spare"
    faults = []
    inputs = 0
    for name in sorted(spares.keys() - taken):
        for pin in sorted(masters[components[name].master].signal_pins("INPUT")):
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is on no net")
            elif not TIE_NET.match(net):
                faults.append(f"{name}/{pin} is on {net}, not a spare tie net")
            elif len(drivers(net)) != 1:
                faults.append(f"{name}/{pin} is on {net}, driven by {len(drivers(net))} spare ties")
    verdicts.judge(not faults, f"inputs {inputs - len(faults)} of {inputs} {free} inputs on spare tie nets", faults)

    faults = []
    outputs = 0
    for name in sorted(spares.keys() - taken):
        for pin in sorted(masters[components[name].master].signal_pins("OUTPUT")):
            outputs += 1
            if (name, pin) in pin_net:
                faults.append(f"{name}/{pin} is on {pin_net[(name, pin)]}")
    verdicts.judge(not faults, f"outputs {len(faults)} of {outputs} {free} outputs on a net", faults)

    faults = []
    most = 0
    tie_nets = sorted(net for net in nets if TIE_NET.match(net) or drivers(net))
    for net in tie_nets:
        loads = [(instance, pin) for instance, pin in nets[net] if not is_tie_output(instance, pin)]
        most = max(most, len(loads))
        if len(drivers(net)) != 1:
            faults.append(f"{net} is driven by {len(drivers(net))} spare ties")
        if len(loads) > TIE_FANOUT:
            faults.append(f"{net} has {len(loads)} loads")
        for instance, pin in loads:
            if (instance, pin, net) in reconnected:
                continue
            if instance not in spares or pin not in masters[components[instance].master].signal_pins("INPUT"):
                faults.append(f"{net} reaches {instance}/{pin}, not a spare input")
    held = "" if edits is None else f", logic loads {len(reconnected)}"
    verdicts.judge(not faults and bool(tie_nets),
                   f"ties {len(tie_nets)} tie nets, at most {most} loads, limit {TIE_FANOUT}{held}", faults)

    return spares, ties, centres, table, cluster_zones, logic, taken


# ------------------------------------------------------------------------------
# Report and hand-off table
# ------------------------------------------------------------------------------

def columns(rows, right):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


# The taken column and the taken instances are shown only with change files,
# so that the report of an unchanged layout stays as it was.
def report_tables(table, cluster_zones, logic, west, taken, components, centres):
    extra = () if taken is None else ("taken",)
    rows = [("kind", "cell", "count") + extra + ("worst (um)", "Manhattan (um)", "worst cell", "zone")]
    for kind, cell, count, used, straight, manhattan, worst_cell, zone in table:
        extra = () if taken is None else (used,)
        rows.append((kind, cell, count) + extra + ("-" if straight is None else f"{straight:.1f}",
                     "-" if manhattan is None else f"{manhattan:.1f}", worst_cell, zone))
    lines = columns(rows, set(range(2, len(rows[0]) - 2))) + [""]
    logic_counts = Counter(zone_of(x, west) for _, x, _ in logic)
    cluster_counts = Counter(cluster_zones.values())
    bounds = [start for _, start in ZONES[1:]] + [None]
    rows = [("zone", "x (um)", "clusters", "logic cells")]
    for (zone, start), end in zip(ZONES, bounds):
        span = f"{start:.0f} to {end:.0f}" if end is not None else f"{start:.0f} to east edge"
        rows.append((zone, span, cluster_counts[zone], logic_counts[zone]))
    lines += columns(rows, {2, 3}) + [""]
    if taken:
        rows = [("taken", "cell", "x (um)", "y (um)", "zone")]
        for name in sorted(taken):
            component = components[name]
            rows.append((name, component.master, f"{component.x:.3f}", f"{component.y:.3f}",
                         zone_of(centres[name][0], west)))
        lines += columns(rows, {2, 3}) + [""]
    return lines


def write_table(path, spares, ties, components, centres, west, taken):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "zone"] + ([] if taken is None else ["taken"]))
        for name in sorted(list(spares) + list(ties)):
            component = components[name]
            extra = [] if taken is None else ["yes" if name in taken else "no"]
            writer.writerow([name, component.master, f"{component.x:.3f}", f"{component.y:.3f}",
                             zone_of(centres[name][0], west)] + extra)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--share-min", type=float, default=0.009)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table")
    parser.add_argument("--taken", action="append", metavar="CHANGES_FILE",
                        help="change file of a metal-only change already in the DEF; the spares that it connects "
                             "or disconnects, and the ties that its reconnect lines load, count as taken. Give it "
                             "once for each change in the order they were made. The table then gains a column "
                             "taken (yes or no).")
    arguments = parser.parse_args()

    verdicts = Verdicts()
    lines = [f"Spare cells of {arguments.def_file}"]
    if arguments.taken:
        lines.append(f"Taken by {' '.join(arguments.taken)}")
    lines.append("")
    status = 0
    if arguments.table:
        Path(arguments.table).unlink(missing_ok=True)
    try:
        edits = read_changes(arguments.taken) if arguments.taken else None
        masters = read_lef(arguments.lef)
        west, components, nets = read_def(arguments.def_file, masters)
        spares, ties, centres, table, cluster_zones, logic, taken = check(arguments, masters, west, components,
                                                                         nets, edits, verdicts)
        if edits is None:
            taken = None
        lines += report_tables(table, cluster_zones, logic, west, taken, components, centres)
        if arguments.table:
            write_table(arguments.table, spares, ties, components, centres, west, taken)
    except (InputError, OSError) as error:
        verdicts.judge(False, f"input {error}")
        status = 2

    summary = f"spare_check: {verdicts.passed} passed, {verdicts.failed} failed"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines + verdicts.lines + ["", summary]) + "\n")
    print("\n".join(verdicts.lines))
    print(summary)
    return status or (1 if verdicts.failed else 0)


if __name__ == "__main__":
    sys.exit(main())
