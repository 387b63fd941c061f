#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy as np

CELLS_HEADER = "name cluster kind master x y orientation region chain position gate"
ROWS_HEADER = "row x y site_width site_height sites"

parser = argparse.ArgumentParser()
parser.add_argument("--cells", type=Path, required=True)
parser.add_argument("--rows", type=Path, required=True)
parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
parser.add_argument("--used", type=Path)
args = parser.parse_args()


def stop(reason):
    print(f"FAIL spares_distance {reason}")
    sys.exit(1)


def read_table(path, header):
    if not path.is_file():
        stop(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != header:
        stop(f"{path} does not begin with the line '{header}'")
    if len(lines) < 2:
        stop(f"{path} holds no entries")
    return list(enumerate(lines[1:], start=2))


# recipe
if not args.settings.is_file():
    stop(f"no settings {args.settings}")
settings = args.settings.read_text()
bound = re.search(r"^set spare_distance_bound ([\d.]+)\s*$", settings, re.MULTILINE)
logic = re.search(r"^set spare_logic \{\n(.*?)^\}", settings, re.MULTILINE | re.DOTALL)
if not bound or not logic or len(logic[1].split()) % 4:
    stop(f"no spare_distance_bound or spare_logic in {args.settings}")
bound = float(bound[1])
recipe = logic[1].split()
polarities = {recipe[k]: recipe[k + 3] for k in range(0, len(recipe), 4)}
kinds = ["gate", "flop", *polarities, "tielow"]
if "high" in polarities.values():
    kinds.append("tiehigh")

# spare cells
cells = []
for number, line in read_table(args.cells, CELLS_HEADER):
    fields = line.split()
    try:
        name, cluster, kind, master, x, y, orientation, region, chain, position, gate = fields
        place = (float(x), float(y))
        if not all(map(math.isfinite, place)) or kind not in kinds or (chain == "-") != (position == "-"):
            raise ValueError
        chain = None if chain == "-" else (int(chain), int(position))
    except ValueError:
        stop(f"can't read line {number} of {args.cells}: {line}")
    cells.append((name, cluster, kind, place, region, chain))

# Spares that a metal-only change uses are no longer at hand for the next one, so each kind's
# distance counts the free spares alone. The idle flops of a used gate stay free.
USED_HEADER = ["instance", "cluster", "kind", "use"]
used = set()
if args.used:
    if not args.used.is_file():
        stop(f"no list of used spares {args.used}")
    listing = args.used.read_text().splitlines()
    while listing and listing[0].startswith("#"):
        listing.pop(0)
    try:
        entries = list(csv.reader(listing, strict=True))
    except csv.Error as error:
        stop(f"can't read {args.used}: {error}")
    if not entries or entries[0] != USED_HEADER:
        stop(f"{args.used} does not have the header '{','.join(USED_HEADER)}'")
    names = {cell[0] for cell in cells}
    for row in entries[1:]:
        if len(row) != len(USED_HEADER) or not row[0] or not row[3]:
            stop(f"can't read the line '{','.join(row)}' of {args.used}")
        if row[0] not in names:
            stop(f"{args.used} lists {row[0]}, which is no spare")
        if row[0] in used:
            stop(f"{args.used} lists {row[0]} again")
        used.add(row[0])

# rows of sites
rows = []
for number, line in read_table(args.rows, ROWS_HEADER):
    fields = line.split()
    try:
        name, x, y, site_width, site_height, sites = fields
        row = (float(x), float(y), float(site_width), float(site_height), int(sites))
        if not all(map(math.isfinite, row)) or row[2] <= 0 or row[4] <= 0:
            raise ValueError
    except ValueError:
        stop(f"can't read line {number} of {args.rows}: {line}")
    rows.append(row)


# Manhattan distance from each site of a row to the nearest of the given points: with the
# points sorted by x, the nearest on the left is min(w - px) + x and on the right
# min(w + px) - x, where w is a point's vertical distance to the row.
def row_distances(sites_x, row_y, points_x, points_y):
    order = np.argsort(points_x)
    px = points_x[order]
    weight = np.abs(points_y[order] - row_y)
    left = np.minimum.accumulate(weight - px)
    right = np.minimum.accumulate((weight + px)[::-1])[::-1]
    index = np.searchsorted(px, sites_x, side="right")
    distance = np.full(sites_x.shape, np.inf)
    has_left = index > 0
    distance[has_left] = left[index[has_left] - 1] + sites_x[has_left]
    has_right = index < len(px)
    distance[has_right] = np.minimum(distance[has_right], right[index[has_right]] - sites_x[has_right])
    return distance


# the largest distance from a site to the nearest of the points, and that site
def largest_distance(points):
    worst, where = -1.0, None
    for x, y, site_width, site_height, sites in rows:
        sites_x = x + (np.arange(sites) + 0.5) * site_width
        centre_y = y + site_height / 2
        distance = row_distances(sites_x, centre_y, points[:, 0], points[:, 1])
        k = int(np.argmax(distance))
        if distance[k] > worst:
            worst, where = float(distance[k]), (float(sites_x[k]), centre_y)
    return worst, where


failed = False
for kind in kinds:
    names = [name for name, _, other, _, _, _ in cells if other == kind and name not in used]
    points = np.array([place for name, _, other, place, _, _ in cells if other == kind and name not in used])
    points = points.reshape(-1, 2)
    total = sum(1 for _, _, other, _, _, _ in cells if other == kind)
    counted = f"{len(points)} free cells of {total}" if args.used else f"{len(points)} cells"
    if not len(points):
        print(f"FAIL spares_distance {kind}: no {'free ' if args.used else ''}spare cells of this kind")
        failed = True
        continue
    worst, where = largest_distance(points)
    verdict = "pass" if worst <= bound else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} spares_distance {kind}: {worst:.2f} um at the site ({where[0]:.2f}, {where[1]:.2f}), "
          f"{counted}, bound {bound:g} um")

    # The next change may take one gate of any cluster whose gates are both free, so the bound
    # must hold over the rest as well. A cluster that has given a gate to a change keeps its last.
    if kind != "gate":
        continue
    cluster_of = {name: cluster for name, cluster, _, _, _, _ in cells}
    giving = {cluster for name, cluster, other, _, _, _ in cells if other == "gate" and name in used}
    candidates = [k for k, name in enumerate(names) if cluster_of[name] not in giving]
    if not candidates:
        print("FAIL spares_distance gate, one taken: no cluster has all its gates free")
        failed = True
        continue
    worst, where, taken = -1.0, None, None
    for k in candidates:
        distance, site = largest_distance(np.delete(points, k, axis=0))
        if distance > worst:
            worst, where, taken = distance, site, names[k]
    kept = f", the last free gate of {', '.join(sorted(giving))} kept" if giving else ""
    verdict = "pass" if worst <= bound else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} spares_distance gate, one taken: {worst:.2f} um at the site ({where[0]:.2f}, {where[1]:.2f}) "
          f"with {taken} taken, {len(points) - 1} {'free ' if args.used else ''}gates left of {total}{kept}, "
          f"bound {bound:g} um")

# clusters, centred between their outermost cells
clusters = {}
for name, cluster, kind, place, region, chain in cells:
    clusters.setdefault(cluster, []).append((kind, place, region))
heading = ["cluster", "x", "y", "region"] + kinds
print()
print(" ".join(f"{text:>8}" for text in heading))
for cluster in sorted(clusters, key=lambda text: (text[0], [int(part) for part in re.findall(r"\d+", text)])):
    members = clusters[cluster]
    xs = [place[0] for _, place, _ in members]
    ys = [place[1] for _, place, _ in members]
    regions = sorted({region for _, _, region in members})
    counts = [sum(1 for other, _, _ in members if other == kind) for kind in kinds]
    fields = [cluster, f"{(min(xs) + max(xs)) / 2:.1f}", f"{(min(ys) + max(ys)) / 2:.1f}", ",".join(regions)]
    print(" ".join(f"{text:>8}" for text in fields + [str(count) for count in counts]))

sys.exit(1 if failed else 0)
