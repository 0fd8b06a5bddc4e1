#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : the kit's slow extra DRC parts over windows
# ==============================================================================

import argparse
import concurrent.futures
import math
import multiprocessing
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

import drc_rule_deck

MACRO_PREFIX = "RM_IHPSG13_1P_"
OUTLINE_LAYER = (189, 4)
SRAM_LAYER = (25, 0)
PARTS = ("devices", "latchup")
WINDOW_TOP = "window"
FINISHED = "KLayout DRC run for maximum ruleSet completed"
MARKERS_FOUND = 1
CHECK_FAILED = 2

# The border must cover the longest reach of any rule in the two parts. That
# is Pad.a1, which finds Passiv wider than 150 um by shrinking and growing it
# by 75 um, so its result at a point depends on shapes up to 150 um away. The
# longest spacing is LBE.e (50 um), and LU.c reaches 6 um along Activ.
BORDER_UM = 150.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--width", type=float, default=300.0, help="core width of a window (um)")
parser.add_argument("--height", type=float, default=0.0, help="core height of a window (um), 0 for all of it")
parser.add_argument("--border", type=float, default=BORDER_UM)
parser.add_argument("--timeout", type=float, default=3600.0, help="limit of one run (s)")
parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
arguments = parser.parse_args()


def say(text):
    print(text, flush=True)


def give_up(text):
    say(f"drc windows: {text}")
    sys.exit(CHECK_FAILED)


# Python ends with 1 on an uncaught error, which would read as markers.
def unexpected_error(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    sys.stderr.flush()
    os._exit(CHECK_FAILED)


sys.excepthook = unexpected_error

if arguments.border < BORDER_UM:
    give_up(f"a border of {arguments.border} um is below the rules' reach of {BORDER_UM} um")

started = time.time()
out = Path(arguments.out).resolve()
(out / "windows").mkdir(parents=True, exist_ok=True)
(out / "runs").mkdir(exist_ok=True)

# ------------------------------------------------------------------------------
# Windows of the layout, SRAM macros as black boxes
# ------------------------------------------------------------------------------


def cut_windows():
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        give_up(f"no cell {arguments.top} in {arguments.gds}")

    # Each kit SRAM keeps its outline and its SRAM marker, which the rules use
    # to leave the bit cells out. Its devices, wells and metal are removed. The
    # kit checks the macros themselves, and no rule of these two parts reaches
    # into metal without a Cont, a via, a seal ring, a pad or a MIM beside it.
    outline_layer = layout.layer(*OUTLINE_LAYER)
    sram_layer = layout.layer(*SRAM_LAYER)
    macros = [instance for instance in top.each_inst() if instance.cell.name.startswith(MACRO_PREFIX)]
    for instance in macros:
        top.shapes(outline_layer).insert(instance.bbox())
        marker = db.Region(instance.cell.begin_shapes_rec(sram_layer)).merged()
        top.shapes(sram_layer).insert(marker.transformed(instance.cplx_trans))
        instance.delete()
    say(f"drc windows: {len(macros)} SRAM macros as black boxes")

    extent = top.dbbox()
    columns = max(1, math.ceil(extent.width() / arguments.width))
    rows = max(1, math.ceil(extent.height() / arguments.height)) if arguments.height > 0 else 1
    step_x = extent.width() / columns
    step_y = extent.height() / rows

    # Cores tile the layout without gaps. The outer cores reach to infinity,
    # so a marker just outside the layout's box is still counted once.
    windows = []
    for row in range(rows):
        for column in range(columns):
            name = f"w{row:02d}_{column:02d}"
            core = [extent.left + column * step_x, extent.bottom + row * step_y,
                    extent.left + (column + 1) * step_x, extent.bottom + (row + 1) * step_y]
            cut = db.DBox(core[0] - arguments.border, core[1] - arguments.border,
                          core[2] + arguments.border, core[3] + arguments.border)
            if column == 0:
                core[0] = -math.inf
            if column == columns - 1:
                core[2] = math.inf
            if row == 0:
                core[1] = -math.inf
            if row == rows - 1:
                core[3] = math.inf
            clipped = layout.clip(top.cell_index(), cut)
            layout.rename_cell(clipped, WINDOW_TOP)
            options = db.SaveLayoutOptions()
            options.format = "GDS2"
            options.select_cell(clipped)
            layout.write(str(out / "windows" / f"{name}.gds"), options)
            layout.rename_cell(clipped, f"{name}_clip")
            windows.append((name, core))
    say(f"drc windows: {len(windows)} windows of {step_x:.1f} x {step_y:.1f} um with a border of "
        f"{arguments.border:.1f} um, written in {time.time() - started:.0f} s")
    return windows


# The layout is read in a forked process of its own, so that its memory is
# returned before the runs start.
fork = multiprocessing.get_context("fork")
with concurrent.futures.ProcessPoolExecutor(max_workers=1, mp_context=fork) as reader:
    windows = reader.submit(cut_windows).result()

# ------------------------------------------------------------------------------
# Part decks
# ------------------------------------------------------------------------------

decks = {}
for part in arguments.parts:
    text, rules = drc_rule_deck.build(part)
    decks[part] = out / f"{part}.drc"
    decks[part].write_text(text)
    say(f"drc windows: part {part}, {len(rules)} rules of {drc_rule_deck.KIT_DECK}")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------


def run(name, part):
    stem = out / "runs" / f"{name}_{part}"
    report = Path(f"{stem}.lyrdb")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(decks[part]),
               "-rd", f"input={out / 'windows' / name}.gds", "-rd", f"report={report}",
               "-rd", f"topcell={WINDOW_TOP}", "-rd", "threads=1", "-rd", "run_mode=flat",
               "-rd", f"log={stem}.klog", "-rd", "no_recommended=false"]
    begin = time.time()
    with open(f"{stem}.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - begin
    if status == "timeout":
        return name, part, seconds, f"stopped after {arguments.timeout:.0f} s", None
    if status != 0:
        return name, part, seconds, f"exit {status}", None
    if FINISHED not in Path(f"{stem}.log").read_text(errors="replace"):
        return name, part, seconds, "no end line in the log", None
    if not report.is_file():
        return name, part, seconds, "no report", None
    return name, part, seconds, "", report


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
        else:
            raise ValueError(f"value without a shape: {value}")
    if box.empty():
        raise ValueError("marker without a value")
    return box


def read_markers(report, core):
    """Markers of one report whose box centre lies in the window's own core."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    kept = []
    total = 0
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell is None or cell.name() != WINDOW_TOP:
            raise ValueError(f"marker in cell {cell.name() if cell else item.cell_id()}")
        rule = database.category_by_id(item.category_id()).name()
        box = marker_box(item)
        total += 1
        centre = box.center()
        if core[0] <= centre.x < core[2] and core[1] <= centre.y < core[3]:
            kept.append((rule, [value.dup() for value in item.each_value()]))
    return total, kept


jobs = [(name, part) for name, _ in windows for part in arguments.parts]
cores = dict(windows)
failures = []
merged = rdb.ReportDatabase("drc windows")
merged_top = merged.create_cell(arguments.top)
categories = {}
counts = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = [pool.submit(run, name, part) for name, part in jobs]
    for future in concurrent.futures.as_completed(futures):
        name, part, seconds, problem, report = future.result()
        if problem:
            failures.append(f"{name} {part}: {problem}")
            say(f"window {name} {part}: FAILED, {problem} ({seconds:.0f} s)")
            continue
        try:
            total, kept = read_markers(report, cores[name])
        except Exception as error:
            failures.append(f"{name} {part}: unreadable report ({error})")
            say(f"window {name} {part}: FAILED, unreadable report {report} ({error})")
            continue
        for rule, values in kept:
            if rule not in categories:
                categories[rule] = merged.create_category(rule)
            item = merged.create_item(merged_top.rdb_id(), categories[rule].rdb_id())
            for value in values:
                item.add_value(value)
            counts[rule] = counts.get(rule, 0) + 1
        say(f"window {name} {part}: {seconds:.0f} s, {total} markers, {len(kept)} in the core")

# ------------------------------------------------------------------------------
# Merged markers and summary
# ------------------------------------------------------------------------------

merged.save(str(out / "markers.lyrdb"))
with open(out / "rules.txt", "w") as table:
    for rule in sorted(counts):
        table.write(f"{rule} {counts[rule]}\n")
for rule in sorted(counts):
    say(f"  {rule:<24} {counts[rule]:>8}")
for failure in failures:
    say(f"  failed: {failure}")

markers = sum(counts.values())
minutes = (time.time() - started) / 60.0
say(f"drc windows: {markers} markers, {len(windows)} windows, {minutes:.1f} min")
if failures:
    say(f"drc windows: {len(failures)} of {len(jobs)} runs failed")
    sys.exit(CHECK_FAILED)
sys.exit(MARKERS_FOUND if markers else 0)
