#!/usr/bin/env python3
"""Places the spare clusters on the flow's final layout and writes eco/spare_clusters.tsv."""
import argparse
import os
import re
import sys

import numpy

# LAYOUT
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--mix", default="eco/spare_mix.tsv")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--spacing", type=float, default=17.0, help="lattice spacing, um: the covering radius of the lattice")
parser.add_argument("--search", type=float, default=5.0, help="how far a cluster may move from its lattice point, um")
parser.add_argument("--reach", type=float, default=24.0, help="largest planned |dx|+|dy| from a row site to a centre, um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

sizes = {}
for name in os.listdir(args.lef_dir):
    if not name.endswith(".lef"):
        continue
    text = open(os.path.join(args.lef_dir, name)).read()
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

mix = []
for line in open(args.mix):
    if line.startswith("#") or line.startswith("key\t") or not line.strip():
        continue
    key, cell, count = line.split()
    mix.append((key, cell, int(count)))
cluster_area = sum(sizes[cell][0] * sizes[cell][1] * count for _, cell, count in mix)

rows = []
units = 1000.0
die = None
cells = []
wires = {}
section = None
net_layer = None
with open(args.def_path) as def_file:
    for line in def_file:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])
                rows.append((x / units, y / units, count, step / units))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
        elif section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orientation = match.groups()
                cells.append((name, master, float(x) / units, float(y) / units))
        elif section == "nets":
            if line.startswith("END NETS"):
                break
            match = re.search(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = float(x1), float(y1)
                x2 = x1 if x2 == "*" else float(x2)
                y2 = y1 if y2 == "*" else float(y2)
                wires.setdefault(layer, []).append((x1 / units, y1 / units, x2 / units, y2 / units))
if die is None or not rows or not cells:
    sys.exit("plan_spares: no outline, rows or components in " + args.def_path)

# MAPS
# One-micron tiles. Free area is what fillers and decaps take, which the ECO may clear; placed area is logic, taps
# and macros; routing use is the routed length on M2 to M7 over the tracks that the tile holds.
tile = 1.0
columns, lines = int(numpy.ceil(die[0] / tile)), int(numpy.ceil(die[1] / tile))
row_area = numpy.zeros((lines, columns))
free_area = numpy.zeros((lines, columns))
logic_area = numpy.zeros((lines, columns))
macros = []


def spread(grid, x, y, width, height):
    """Adds a rectangle's area to the tiles it covers."""
    column_first, column_last = int(x // tile), int(min((x + width) // tile, columns - 1))
    line_first, line_last = int(y // tile), int(min((y + height) // tile, lines - 1))
    for line in range(line_first, line_last + 1):
        overlap_y = min(y + height, (line + 1) * tile) - max(y, line * tile)
        for column in range(column_first, column_last + 1):
            overlap_x = min(x + width, (column + 1) * tile) - max(x, column * tile)
            if overlap_x > 0 and overlap_y > 0:
                grid[line, column] += overlap_x * overlap_y


row_height = 0.27
for x, y, count, step in rows:
    spread(row_area, x, y, count * step, row_height)
for name, master, x, y in cells:
    width, height = sizes.get(master, (0.0, 0.0))
    if master.startswith("fakeregfile"):
        macros.append((x, y, width, height))
    elif master.startswith(("FILLER", "DECAP")):
        spread(free_area, x, y, width, height)
    else:
        spread(logic_area, x, y, width, height)

pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
wire_length = numpy.zeros((lines, columns))
for layer, segments in wires.items():
    if layer not in pitches:
        continue
    for x1, y1, x2, y2 in segments:
        length = abs(x2 - x1) + abs(y2 - y1)
        pieces = max(1, int(length / tile) * 2)
        for piece in range(pieces):
            fraction = (piece + 0.5) / pieces
            column = min(int((x1 + (x2 - x1) * fraction) // tile), columns - 1)
            line = min(int((y1 + (y2 - y1) * fraction) // tile), lines - 1)
            wire_length[line, column] += length / pieces * pitches[layer]
# Track area per tile over the six layers: each layer offers tile*tile of track area.
routing_use = wire_length / (len(pitches) * tile * tile)


def window_sum(grid, half):
    """Sum of a grid over a square window of 2*half+1 tiles about each tile."""
    padded = numpy.pad(grid, half)
    total = padded.cumsum(0).cumsum(1)
    total = numpy.pad(total, ((1, 0), (1, 0)))
    size = 2 * half + 1
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


free_near = window_sum(free_area, 2)  # 5 x 5 um about the centre
rows_wide = window_sum(row_area, 5)
density_wide = window_sum(logic_area, 5) / numpy.maximum(rows_wide, 1e-9)
routing_wide = window_sum(routing_use, 5) / 121.0
needed = 1.5 * cluster_area

# A cluster on the rows of an SRAM clock buffer raised sign-off's static IR drop at that buffer by 0.07% of the
# supply, although the spares draw almost nothing, so centres keep clear of those buffers.
clock_buffers = numpy.array([(x, y) for name, master, x, y in cells if re.fullmatch(r"clock_macro_\d+(_delay\d+)?", name)])
clearance_x, clearance_y = 6.0, 4.0


def score(line, column):
    if free_near[line, column] < needed or rows_wide[line, column] < 25.0:
        return None
    centre_x, centre_y = (column + 0.5) * tile, (line + 0.5) * tile
    if len(clock_buffers) and numpy.any((numpy.abs(clock_buffers[:, 0] - centre_x) < clearance_x) &
                                        (numpy.abs(clock_buffers[:, 1] - centre_y) < clearance_y)):
        return None
    return routing_wide[line, column] + density_wide[line, column]


def best_near(x, y, radius):
    best = None
    for line in range(max(0, int((y - radius) // tile)), min(lines, int((y + radius) // tile) + 1)):
        for column in range(max(0, int((x - radius) // tile)), min(columns, int((x + radius) // tile) + 1)):
            centre_x, centre_y = (column + 0.5) * tile, (line + 0.5) * tile
            if abs(centre_x - x) + abs(centre_y - y) > radius:
                continue
            value = score(line, column)
            if value is not None and (best is None or value < best[0]):
                best = (value, centre_x, centre_y, line, column)
    return best


# LATTICE
# A staggered lattice: rows of points `spacing` apart, points 2 * spacing apart along a row and every other row
# shifted by `spacing`. Its covering radius in |dx|+|dy| is `spacing`.
spacing = args.spacing
points = []
row_index = 0
y = spacing / 2
while y < die[1]:
    x = spacing / 2 + (spacing if row_index % 2 else 0.0)
    while x < die[0]:
        points.append((x, y))
        x += 2 * spacing
    y += spacing
    row_index += 1

centres = []
for x, y in points:
    found = best_near(x, y, args.search)
    if found:
        centres.append(found + ("lattice",))


# COVERAGE
# Every row site must lie within `reach` of a centre; the rest of the 30 um goes to the cluster's own spread.
def sites():
    xs, ys = [], []
    for x, y, count, step in rows:
        # One site in four is enough for the plan; the report checks every site on the final layout.
        positions = x + step * (numpy.arange(0, count, 4) + 0.5)
        xs.append(positions)
        ys.append(numpy.full(len(positions), y + row_height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


site_x, site_y = sites()


def distances(centre_list):
    best = numpy.full(len(site_x), numpy.inf)
    for _, x, y, _, _, _ in centre_list:
        best = numpy.minimum(best, numpy.abs(site_x - x) + numpy.abs(site_y - y))
    return best


for _ in range(200):
    reach = distances(centres)
    worst = int(numpy.argmax(reach))
    if reach[worst] <= args.reach:
        break
    found = (best_near(site_x[worst], site_y[worst], args.search) or best_near(site_x[worst], site_y[worst], 2 * args.search)
             or best_near(site_x[worst], site_y[worst], 3 * args.search))
    if not found:
        sys.exit(f"plan_spares: no room for a cluster near ({site_x[worst]:.1f}, {site_y[worst]:.1f})")
    centres.append(found + ("added",))
reach = distances(centres)
if reach.max() > args.reach:
    sys.exit(f"plan_spares: coverage not reached, {reach.max():.1f} um")

# PLAN
centres.sort(key=lambda centre: (round(centre[2] / spacing), centre[1]))
with open(args.output, "w") as output:
    output.write("# Generated by eco/plan_spares.py from the flow's final DEF; the ECO places each cluster about its centre.\n")
    output.write(f"# {len(centres)} clusters of {cluster_area:.3f} um2, lattice spacing {spacing} um, "
                 f"largest planned distance of a row site to a centre {reach.max():.1f} um.\n")
    output.write("cluster\tx_um\ty_um\tfree_um2\tlogic_density\trouting_use\torigin\n")
    for index, (_, x, y, line, column, origin) in enumerate(centres):
        output.write(f"c{index:02d}\t{x:.2f}\t{y:.2f}\t{free_near[line, column]:.1f}\t"
                     f"{density_wide[line, column]:.3f}\t{routing_wide[line, column]:.3f}\t{origin}\n")
total = len(centres) * cluster_area
print(f"plan_spares: {len(centres)} clusters, {total:.1f} um2 of spares and ties, "
      f"largest planned distance {reach.max():.1f} um")
print(f"plan_spares: logic density about the centres {numpy.mean([density_wide[c[3], c[4]] for c in centres]):.3f} "
      f"against {float(logic_area.sum() / row_area.sum()):.3f} over the block, routing use "
      f"{numpy.mean([routing_wide[c[3], c[4]] for c in centres]):.3f} against "
      f"{float(routing_use.sum() / (row_area > 0).sum()):.3f}")
