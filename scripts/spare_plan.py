#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : sites of the spare-cell clusters
# ==============================================================================
"""Chooses the sites of the spare-cell clusters from the placed logic.

The placement stage writes the centres of its logic cells (one "x y" pair in
um per line). The cells are binned, and the clusters start on a
hexagonal lattice whose circles of the planning radius (straight-line
distance) cover the core, one for each lattice
point that serves logic, moved onto that logic. Clusters are then added, by splitting the one
that serves the most logic cells, until the plan holds the wanted number, so
that the clusters are denser where the logic is. The sites are written one
"x y" pair in um per line.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="centres of the logic cells, x y in um")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters wanted")
    parser.add_argument("--reach", type=float, required=True, help="planning radius in um")
    parser.add_argument("--rows", help="row pieces, x0 y0 x1 y1 in um, to be covered whether or not they hold logic yet")
    parser.add_argument("--bin", type=float, nargs=2, default=(18.0, 18.9), help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_points(args.cells)
    if not points:
        sys.exit("spare_plan: no logic cells")
    bins = bin_points(points, *args.bin)

    # Repair, the clock tree and hold buffers add cells later, also where the
    # placement left rows empty, so every row is covered. Bins of rows alone
    # weigh nothing.
    if args.rows:
        occupied = {(int(x // args.bin[0]), int(y // args.bin[1])) for x, y, _ in bins}
        empty = set()
        for x0, y0, x1, y1 in read_boxes(args.rows):
            y = (y0 + y1) / 2
            x = x0 + args.bin[0] / 2
            while x < x1:
                key = (int(x // args.bin[0]), int(y // args.bin[1]))
                if key not in occupied:
                    empty.add(key)
                x += args.bin[0]
        bins += [((i + 0.5) * args.bin[0], (j + 0.5) * args.bin[1], 0) for i, j in sorted(empty)]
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
    with open(args.out, "w") as handle:
        for (x, y), cells in zip(sites, load):
            handle.write(f"{x:.2f} {y:.2f} {cells}\n")
    nearest = nearest_index(sites, args.reach)
    worst = max(nearest(x, y)[1] for x, y in points)
    print(f"spare_plan: {len(points)} logic cells, {covering} clusters to cover, {len(sites)} planned, "
          f"farthest cell {worst:.1f} um, cells per cluster {min(load)} to {max(load)}")


if __name__ == "__main__":
    main()
