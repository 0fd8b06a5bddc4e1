#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : sites of the spare-cell clusters
# ==============================================================================
"""Chooses the sites of the spare-cell clusters from the placed logic.

The route stage writes the centres of its logic cells (one "x y" pair in um
per line). The cells are binned, and the clusters start on a hexagonal
lattice whose circles of the planning radius (straight-line distance) cover
the core, one for each lattice point that serves logic, moved onto that
logic. Clusters are then added, by splitting the one that serves the most
logic cells, until the plan holds the wanted number, so that the clusters are
denser where the logic is. The sites are written one "x y" pair in um per
line.

Given the legal spares (one "x y kind" line each), the script plans nothing
new but audits them: every logic cell and every row bin must have a spare of
each kind within the aim, and a site is written for each group of cells out
of it.
"""

import argparse
import math
import sys


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                points.append((float(fields[0]), float(fields[1])))
    return points


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4:
                boxes.append(tuple(float(field) for field in fields[:4]))
    return boxes


def bin_points(points, size_x, size_y):
    bins = {}
    for x, y in points:
        key = (int(x // size_x), int(y // size_y))
        bins[key] = bins.get(key, 0) + 1
    # Bin centres weighted by the cells they hold.
    return [((i + 0.5) * size_x, (j + 0.5) * size_y, count) for (i, j), count in sorted(bins.items())]


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest_index(points, cell):
    """A lookup of the nearest of points, through a grid of
    cells of the given size."""
    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // cell), int(y // cell)), []).append(index)

    def nearest(x, y):
        gx, gy = int(x // cell), int(y // cell)
        best, best_distance = None, None
        ring = 1
        while best is None or ring <= 2:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    for index in grid.get((gx + dx, gy + dy), ()):
                        d = math.hypot(points[index][0] - x, points[index][1] - y)
                        if best_distance is None or d < best_distance:
                            best, best_distance = index, d
            ring += 1
            if ring > 64:
                break
        return best, best_distance

    return nearest


def lattice_cover(bins, reach):
    """Sites on a hexagonal lattice whose circles of radius reach cover the
    plane: rows 1.5 reach apart, sites sqrt(3) reach apart in a row, every
    other row shifted by half of that. Of a few offsets of the lattice, the
    one that serves the bins with the fewest sites is kept. A site with no
    logic within 20 um (on a macro, say) is moved onto the nearest bin that
    it serves."""
    step_x = math.sqrt(3) * reach
    step_y = 1.5 * reach
    pitch = 2 * reach
    x_low = min(b[0] for b in bins)
    y_low = min(b[1] for b in bins)
    x_high = max(b[0] for b in bins)
    y_high = max(b[1] for b in bins)
    best = None
    steps = 3
    for ox in range(steps):
        for oy in range(steps):
            x0 = x_low - step_x / 2 + ox * step_x / steps
            y0 = y_low - step_y / 2 + oy * step_y / steps
            lattice = []
            j = 0
            while y0 + j * step_y <= y_high + step_y:
                i = 0
                while x0 + i * step_x <= x_high + step_x:
                    lattice.append((x0 + i * step_x + (step_x / 2 if j % 2 else 0), y0 + j * step_y))
                    i += 1
                j += 1
            nearest = nearest_index(lattice, pitch)
            served = {}
            for b in bins:
                served.setdefault(nearest(b[0], b[1])[0], []).append(b)
            if best is None or len(served) < len(best[1]):
                best = (lattice, served)
    lattice, served = best
    sites = []
    for site, members in sorted(served.items()):
        home = lattice[site]
        closest = min(members, key=lambda b: distance(b, home))
        if distance(closest, home) > 20.0:
            home = (closest[0], closest[1])
        sites.append(home)
    return sites


def add_missing(bins, sites, reach):
    """A site for bins out of reach, each at the missing bin that reaches the
    most missing cells."""
    while True:
        nearest = nearest_index(sites, reach)
        missing = [b for b in bins if nearest(b[0], b[1])[1] > reach]
        if not missing:
            return sites
        best = max(missing, key=lambda b: sum(m[2] + 1 for m in missing if distance(b, m) <= reach))
        sites.append((best[0], best[1]))


def assign(bins, sites, reach):
    nearest = nearest_index(sites, reach)
    return [nearest(x, y)[0] for x, y, _ in bins]


def weighted_median(values):
    values = sorted(values)
    total = sum(weight for _, weight in values)
    running = 0
    for value, weight in values:
        running += weight
        if running * 2 >= total:
            return value
    return values[-1][0]


def split(members, site):
    """Two sites for one cluster's bins: a weighted 2-median, coordinate by coordinate."""
    far = max(members, key=lambda b: distance(b, site))
    centres = [site, (far[0], far[1])]
    for _ in range(8):
        groups = [[], []]
        for b in members:
            groups[0 if distance(b, centres[0]) <= distance(b, centres[1]) else 1].append(b)
        if not groups[1]:
            break
        centres = [(weighted_median([(b[0], b[2]) for b in group]),
                    weighted_median([(b[1], b[2]) for b in group])) for group in groups]
    # Medians taken coordinate by coordinate can fall on a macro, so each
    # centre goes onto the nearest bin of its cluster's logic.
    return [min(((b[0], b[1]) for b in members), key=lambda b: distance(b, centre)) for centre in centres]


def crowded_windows(boxes, cells, width, missing, reach, small=5.0, site=0.48):
    """Places for a cell of the given width in the row pieces within reach of
    the missing bins that overlap only movable cells narrower than small.
    Each starts at a row start or at a cell's right edge, and is given as its
    centre, the width of logic that it covers and its lower left corner."""
    rows = {}
    for x0, y0, x1, _ in boxes:
        if x1 - x0 >= width and any(math.hypot(max(x0 - m[0], 0, m[0] - x1), y0 - m[1]) <= reach for m in missing):
            rows.setdefault(round(y0, 2), []).append((x0, x1))
    taken = {}
    for x0, y0, x1, movable in cells:
        if round(y0, 2) in rows:
            taken.setdefault(round(y0, 2), []).append((x0, x1, movable))
    windows = []
    for y, pieces in rows.items():
        occupied = sorted(taken.get(y, ()))
        for x0, x1 in pieces:
            starts = [x0] + [end for _, end, _ in occupied if x0 <= end <= x1 - width]
            for left in starts:
                left = x0 + math.ceil((left - x0) / site - 1e-6) * site
                if left + width > x1:
                    continue
                cover = [(start, end, movable) for start, end, movable in occupied
                         if end > left and start < left + width]
                if any(end - start > small or not movable for start, end, movable in cover):
                    continue
                centre = (left + width / 2, y + 1.89)
                if any(distance(centre, m) <= reach for m in missing):
                    windows.append((*centre, sum(end - start for start, end, _ in cover), left, y))
    return windows


def read_cell_boxes(path):
    """Boxes of the placed cells, x0 y0 x1 in um and 1 where the legalizer
    may move the cell aside."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4:
                boxes.append((float(fields[0]), float(fields[1]), float(fields[2]), fields[3] == "1"))
    return boxes


def read_spares(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                kinds.setdefault(fields[2], []).append((float(fields[0]), float(fields[1])))
    return kinds


def row_bins(boxes, bins, size):
    """Bins of the row pieces that hold no logic, with no weight."""
    occupied = {(int(x // size[0]), int(y // size[1])) for x, y, _ in bins}
    empty = set()
    for x0, y0, x1, y1 in boxes:
        y = (y0 + y1) / 2
        x = x0 + size[0] / 2
        while x < x1:
            key = (int(x // size[0]), int(y // size[1]))
            if key not in occupied:
                empty.add(key)
            x += size[0]
    return [((i + 0.5) * size[0], (j + 0.5) * size[1], 0) for i, j in sorted(empty)]


def free_gaps(boxes, cells, width, site=0.48):
    """Free stretches of the row pieces at least width long. Each is given as
    the site-aligned lower left corner of a cell of that width and the
    stretch's length."""
    taken = {}
    for x0, y0, x1, _ in cells:
        taken.setdefault(round(y0, 2), []).append((x0, x1))
    gaps = []
    for x0, y0, x1, _ in boxes:
        cursor = x0
        for start, end in sorted(b for b in taken.get(round(y0, 2), ()) if b[1] > x0 and b[0] < x1) + [(x1, x1)]:
            left = x0 + math.ceil((cursor - x0) / site - 1e-6) * site
            if start - left >= width:
                gaps.append((left, y0, start - left))
            cursor = max(cursor, end)
    return gaps


def audit(points, bins, kinds, args):
    """Sites for the cells and empty row bins that have some kind of spare
    farther than the aim. Each site is the free stretch, or else the window
    over the fewest small cells, that reaches the most of them."""
    if not kinds:
        sys.exit("spare_plan: no spare cells to audit")
    half_diagonal = math.hypot(*args.bin) / 2
    empty = [(x, y) for x, y, cells in bins if not cells]
    missing_cells = set()
    missing_rows = set()
    worst = []
    for kind, sites in sorted(kinds.items()):
        nearest = nearest_index(sites, args.aim)
        farthest = (0.0, None)
        for point in points:
            d = nearest(*point)[1]
            if d > farthest[0]:
                farthest = (d, point)
            if d > args.aim:
                missing_cells.add(point)
        # A row bin stands for cells that may still come anywhere inside it.
        for point in empty:
            if nearest(*point)[1] + half_diagonal > args.aim:
                missing_rows.add(point)
        worst.append((farthest[0], kind, farthest[1]))
    far, kind, point = max(worst)
    missing = bin_points(missing_cells | missing_rows, *args.bin)

    # The flip-flop is the widest spare and the legalizer carries it far from
    # rows that logic fills, so each added cluster is centred on a free
    # stretch where the flip-flop is placed as it stands.
    width = args.flop_width
    gaps = free_gaps(read_boxes(args.rows), read_cell_boxes(args.boxes), width)
    candidates = [(x + width / 2, y + 1.89, length, x, y) for x, y, length in gaps]
    reach = args.aim - half_diagonal
    sites = []
    while missing:
        near = [c for c in candidates if any(distance(c, m) <= reach for m in missing)]
        if not near:
            break
        best = max(near, key=lambda c: (sum(m[2] for m in missing if distance(c, m) <= reach), c[2]))
        sites.append(best)
        candidates.remove(best)
        missing = [m for m in missing if distance(best, m) > reach]

    # Where no stretch is free, the flip-flop goes where it covers the fewest
    # small logic cells, which the legalizer then moves aside.
    windows = crowded_windows(read_boxes(args.rows), read_cell_boxes(args.boxes), width, missing, reach)
    while missing and windows:
        best = max(windows, key=lambda c: (sum(m[2] for m in missing if distance(c, m) <= reach), -c[2]))
        if not any(distance(best, m) <= reach for m in missing):
            break
        sites.append(best)
        windows = [c for c in windows if distance(c, best) > width]
        missing = [m for m in missing if distance(best, m) > reach]

    with open(args.out, "w") as handle:
        for x, y, _, flop_x, flop_y in sites:
            handle.write(f"{x:.2f} {y:.2f} 0 {flop_x:.2f} {flop_y:.2f}\n")
    kinds_text = " ".join(f"{name} {d:.1f}" for d, name, _ in sorted(worst, key=lambda entry: entry[1]))
    print(f"spare_plan: audit at {args.aim:.1f} um of {sum(len(s) for s in kinds.values())} spares, "
          f"farthest cell {far:.1f} um ({kind} at {point[0]:.1f} {point[1]:.1f}), {len(missing_cells)} cells "
          f"and {len(missing_rows)} row bins beyond, {len(sites)} clusters added"
          + (f", {sum(m[2] for m in missing)} left with no place for the flip-flop in reach" if missing else ""))
    print(f"spare_plan: farthest cell per kind (um): {kinds_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="centres of the logic cells, x y in um")
    parser.add_argument("--clusters", type=int, default=0, help="number of clusters wanted")
    parser.add_argument("--reach", type=float, required=True, help="planning radius in um")
    parser.add_argument("--rows", help="row pieces, x0 y0 x1 y1 in um, to be covered whether or not they hold logic yet")
    parser.add_argument("--bin", type=float, nargs=2, default=(18.0, 18.9), help="bin size in um")
    parser.add_argument("--spares", help="legal spares, x y kind in um, to audit instead of planning")
    parser.add_argument("--boxes", help="every placed cell, x0 y0 x1 in um and 1 if movable, for the audit's free stretches")
    parser.add_argument("--flop-width", type=float, default=16.8, help="width of the spare flip-flop in um")
    parser.add_argument("--aim", type=float, default=190.0, help="reach of every kind that the audit asks for, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_points(args.cells)
    if not points:
        sys.exit("spare_plan: no logic cells")
    bins = bin_points(points, *args.bin)

    # Repair on global and routed wires adds a few cells later, also where
    # the logic left rows empty, so every row is covered. Bins of rows alone
    # weigh nothing.
    if args.rows:
        bins += row_bins(read_boxes(args.rows), bins, args.bin)
    if args.spares:
        if not args.rows or not args.boxes:
            sys.exit("spare_plan: an audit needs the rows and the cell boxes")
        audit(points, bins, read_spares(args.spares), args)
        return
    if args.clusters <= 0:
        sys.exit("spare_plan: give the clusters wanted, or spares to audit")

    # A bin's cells lie up to half its diagonal from its centre.
    reach = args.reach - math.hypot(*args.bin) / 2
    sites = add_missing(bins, lattice_cover(bins, reach), reach)
    covering = len(sites)

    while len(sites) < args.clusters:
        owner = assign(bins, sites, reach)
        load = [0] * len(sites)
        for index, site in enumerate(owner):
            load[site] += bins[index][2]
        busiest = max(range(len(sites)), key=lambda s: load[s])
        members = [bins[index] for index in range(len(bins)) if owner[index] == busiest and bins[index][2]]
        first, second = split(members, sites[busiest])
        sites[busiest] = first
        sites.append(second)

    # Moved and split sites may leave bins out of reach.
    sites = add_missing(bins, sites, reach)

    owner = assign(bins, sites, reach)
    load = [0] * len(sites)
    for index, site in enumerate(owner):
        load[site] += bins[index][2]

    # Each cluster's flip-flop takes the nearest free stretch within 40 um
    # where there is one, so that the legalizer keeps the cluster together.
    flops = [""] * len(sites)
    if args.boxes:
        gaps = free_gaps(read_boxes(args.rows), read_cell_boxes(args.boxes), args.flop_width)
        for index, (x, y) in enumerate(sites):
            fits = [gap for gap in gaps if math.hypot(gap[0] + args.flop_width / 2 - x, gap[1] + 1.89 - y) <= 40.0]
            if fits:
                gap = min(fits, key=lambda g: math.hypot(g[0] + args.flop_width / 2 - x, g[1] + 1.89 - y))
                gaps.remove(gap)
                flops[index] = f" {gap[0]:.2f} {gap[1]:.2f}"
    with open(args.out, "w") as handle:
        for (x, y), cells, flop in zip(sites, load, flops):
            handle.write(f"{x:.2f} {y:.2f} {cells}{flop}\n")
    nearest = nearest_index(sites, args.reach)
    worst = max(nearest(x, y)[1] for x, y in points)
    print(f"spare_plan: {len(points)} logic cells, {covering} clusters to cover, {len(sites)} planned, "
          f"farthest cell {worst:.1f} um, cells per cluster {min(load)} to {max(load)}, "
          f"{sum(1 for flop in flops if flop)} flip-flops on free stretches")


if __name__ == "__main__":
    main()
