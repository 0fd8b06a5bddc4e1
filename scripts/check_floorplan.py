#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys

UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 4.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 10.0
TILE_ZONE_END_UM = 850.0
LINE_ZONE_WIDTH_UM = 1700.0
ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HIGHEST_LAYER = "TopMetal1"
CHAIN_COUNT = 16
CORE_CHAINS = 15
CHAIN_BALANCE = 0.02


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orientation))
    pins = {}
    supply_layers = set()
    for entry in section(text, "PINS").split(";"):
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supply_layers |= set(re.findall(r"\+ LAYER (\w+)", entry))
            continue
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            pins[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    layers = set(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(\w+)\s", section(text, "NETS") + section(text, "SPECIALNETS")))
    layers |= set(re.findall(r"\+ LAYER (\w+)", section(text, "PINS")))
    return die, components, pins, layers, supply_layers


def read_makefile_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s*[:?]?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.misses.append(what)


def check_outline(findings, die):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    findings.expect(abs(aspect - ASPECT_TARGET) <= ASPECT_TARGET * ASPECT_TOLERANCE,
                    f"outline is {width:.1f} x {height:.1f} um, aspect {aspect:.3f} instead of {ASPECT_TARGET}")


def check_utilization(findings, report_path):
    text = open(report_path).read()
    match = re.search(r"utilization at floorplan\s+([\d.]+)", text)
    findings.expect(match is not None, f"{report_path} gives no utilization at floorplan")
    if match:
        value = float(match.group(1))
        findings.expect(abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                        f"utilization at floorplan is {value:.1f}%, target {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE}")


def macro_boxes(components, sizes):
    boxes = []
    for name, master, x, y, orientation in components:
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, orientation, (x, y, x + width, y + height)))
    return boxes


def check_macros(findings, die, components, sizes):
    boxes = macro_boxes(components, sizes)
    findings.expect(len(boxes) == 11, f"{len(boxes)} macros placed instead of 11")
    for name, master, orientation, box in boxes:
        findings.expect(orientation in ALLOWED_ORIENTATIONS, f"macro {name} has orientation {orientation}")
    line_buffers = [entry for entry in boxes if entry[1].endswith("512x64_c2_bm_bist")]
    in_line_zone = [entry for entry in line_buffers if entry[3][0] >= die[2] - LINE_ZONE_WIDTH_UM]
    findings.expect(len(in_line_zone) == 8, f"{len(in_line_zone)} of the 512x64 macros lie in the line-buffer zone instead of 8")
    in_tile_zone = [entry for entry in boxes if entry[3][2] <= TILE_ZONE_END_UM]
    findings.expect(len(in_tile_zone) == 3, f"{len(in_tile_zone)} macros lie in the tile zone instead of 3")

    # Keep-outs: no standard cell within the halo of a macro.
    intruders = []
    for name, master, x, y, orientation in components:
        if master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, _, _, (lx, ly, ux, uy) in boxes:
            if x < ux + HALO_UM and x + width > lx - HALO_UM and y < uy + HALO_UM and y + height > ly - HALO_UM:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    findings.expect(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")


def expected_edge(pin):
    if pin in ("clk", "rst_n"):
        return "north-middle"
    if pin.startswith("pix_"):
        return "north"
    if pin.startswith("rec_"):
        return "south"
    if pin.startswith("scan_out"):
        return "east"
    if pin.startswith(("apb_", "scan_in", "scan_en", "test_mode")) or pin in ("irq", "pclk", "presetn"):
        return "west"
    return None


def check_pins(findings, die, pins):
    width = die[2] - die[0]
    findings.expect(len(pins) == 221, f"{len(pins)} pins placed instead of 221")
    for pin, (x, y) in sorted(pins.items()):
        edges = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                 "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        wanted = expected_edge(pin)
        if wanted is None:
            findings.expect(False, f"pin {pin} belongs to no interface")
        elif wanted == "north-middle":
            findings.expect(edges["north"] and abs(x - width / 2) < 50.0, f"pin {pin} is not at the middle of the north edge")
        elif wanted == "north":
            findings.expect(edges["north"] and x >= die[2] - LINE_ZONE_WIDTH_UM, f"pin {pin} is not on the north edge above the line buffers")
        elif wanted == "south":
            findings.expect(edges["south"] and x <= TILE_ZONE_END_UM, f"pin {pin} is not on the south edge of the tile zone")
        else:
            findings.expect(edges[wanted], f"pin {pin} is not on the {wanted} edge")


def check_layers(findings, layers, supply_layers, settings):
    findings.expect(supply_layers == {HIGHEST_LAYER}, f"supply pins lie on {sorted(supply_layers)}, not on {HIGHEST_LAYER} alone")
    highest = LAYER_ORDER.index(HIGHEST_LAYER)
    above = sorted(layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest)
    findings.expect(not above, f"the layout uses {above}, above {HIGHEST_LAYER}")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER"):
        value = settings.get(key)
        findings.expect(value in LAYER_ORDER[:highest + 1], f"flow setting {key} is {value}, outside Metal1 to {HIGHEST_LAYER}")


def check_chains(findings, report_path):
    rows = []
    for line in open(report_path):
        match = re.match(r"(\d+)\s+(clk|pclk)\s+(\d+)\s", line)
        if match:
            rows.append((int(match.group(1)), match.group(2), int(match.group(3))))
    findings.expect(len(rows) == CHAIN_COUNT, f"{len(rows)} scan chains instead of {CHAIN_COUNT}")
    core = [count for _, clock, count in rows if clock == "clk"]
    apb = [count for _, clock, count in rows if clock == "pclk"]
    findings.expect(len(core) == CORE_CHAINS and len(apb) == 1, f"{len(core)} clk chains and {len(apb)} pclk chains instead of {CORE_CHAINS} and 1")
    if core:
        spread = (max(core) - min(core)) / max(core)
        findings.expect(spread <= CHAIN_BALANCE, f"clk chains range from {min(core)} to {max(core)} flip-flops")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--makefile", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, components, pins, layers, supply_layers = read_def(arguments.def_file)
    findings = Findings()
    check_outline(findings, die)
    check_utilization(findings, arguments.floorplan_report)
    check_macros(findings, die, components, sizes)
    check_pins(findings, die, pins)
    check_layers(findings, layers, supply_layers, read_makefile_settings(arguments.makefile))
    check_chains(findings, arguments.scan_report)

    for miss in findings.misses:
        print(f"MISS: {miss}")
    print(f"floorplan check: {findings.passes} passed, {len(findings.misses)} failed")
    return 1 if findings.misses else 0


if __name__ == "__main__":
    sys.exit(main())
