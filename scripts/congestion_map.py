#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Congestion map from the global router's route guides
# ============================================================================
# Usage is counted, capacity is estimated. Every guide box of a net that spans
# more than one gcell along its layer's preferred direction uses one track on
# each gcell edge inside it, once per net. Capacity is the count of the
# layer's tracks (technology LEF pitch and offset) in the gcell, less the
# tracks that a power wire, a power via or an SRAM obstruction covers between
# the two gcell centres, widened by the layer's spacing and half its width,
# and then reduced by the flow's layer adjustment and rounded down. The router
# has a capacity model of its own, so capacity, the ratios and the overflow
# here are estimates. SRAM pins are not taken off, and the router's
# congestion report is read back to compare.

import argparse
import math
import re
import sys

import numpy as np

# ============================================================================
# Inputs
# ============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--ppm", required=True)
parser.add_argument("--scale", type=int, default=2)
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


# Routing layers
config_text = open(args.config).read()
layer_range = []
for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    found = re.search(rf"^export\s+{key}\s*=\s*(\S+)", config_text, re.M)
    if not found:
        fail(f"{key} not found in {args.config}")
    layer_range.append(found.group(1))

# Layer adjustments
adjustment = {}
for name, value in re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)",
                              open(args.settings).read()):
    adjustment[name] = float(value)

# Technology LEF
tech = {}
order = []
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2:
        layer = words[1]
        tech[layer] = {}
        order.append(layer)
    elif words[0] == "END" and len(words) == 2 and words[1] == layer:
        layer = None
    elif layer and words[0] in ("TYPE", "DIRECTION") and len(words) >= 2:
        tech[layer][words[0]] = words[1]
    elif layer and words[0] == "WIDTH" and len(words) >= 3 and words[1] == "0":
        tech[layer].setdefault("SPACING", float(words[2]))
    elif layer and words[0] in ("PITCH", "OFFSET", "WIDTH", "SPACING") and len(words) >= 2:
        tech[layer].setdefault(words[0], float(words[1]))

routing = [name for name in order if tech[name].get("TYPE") == "ROUTING"]
first, last = routing.index(layer_range[0]), routing.index(layer_range[1])
layers = routing[first:last + 1]
for name in layers:
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        if key not in tech[name]:
            fail(f"{key} of {name} missing in {args.tech_lef}")
    if name not in adjustment:
        fail(f"no layer adjustment for {name} in {args.settings}")
horizontal = {name: tech[name]["DIRECTION"] == "HORIZONTAL" for name in layers}

# ============================================================================
# DEF: die, gcell grid, SRAMs and power wiring
# ============================================================================
macro_name = None
macro_size = None
obstruction = {}
in_obs = False
obs_layer = None
for line in open(args.macro_lef):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro_name = words[1]
    elif words[0] == "SIZE":
        macro_size = (float(words[1]), float(words[3]))
    elif words[0] == "OBS":
        in_obs = True
    elif in_obs and words[0] == "LAYER":
        obs_layer = words[1]
    elif in_obs and words[0] == "RECT":
        obstruction.setdefault(obs_layer, []).append([float(value) for value in words[1:5]])
    elif in_obs and words[0] == "END" and len(words) == 1:
        in_obs = False
if macro_name is None or macro_size is None:
    fail(f"no macro in {args.macro_lef}")

dbu = None
die = None
grid = {}
vias = {}
macros = []
power = {name: [] for name in layers}
section = None
wire_layer = None
wire_width = 0
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def add_via(name, x, y):
    if name not in vias:
        fail(f"via {name} has no definition in the DEF VIAS section")
    for via_layer, rect in vias[name]:
        if via_layer in power:
            power[via_layer].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))


def add_path(points):
    half = wire_width / 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        power[wire_layer].append((min(x1, x2) - half, min(y1, y2) - half,
                                  max(x1, x2) + half, max(y1, y2) + half))


for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif words[0] == "GCELLGRID":
        grid[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
    elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section == "VIAS" and words[0] == "-":
        fields = dict()
        tokens = line.replace(";", " ").split()
        for index, token in enumerate(tokens):
            if token == "+":
                fields[tokens[index + 1]] = tokens[index + 2:index + 8]
        if "VIARULE" not in fields:
            fail(f"via {words[1]} is not a generated via")
        cut_x, cut_y = (float(value) for value in fields["CUTSIZE"][:2])
        space_x, space_y = (float(value) for value in fields["CUTSPACING"][:2])
        bottom, top = fields["LAYERS"][0], fields["LAYERS"][2]
        enclosure = [float(value) for value in fields["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for via_layer, enclose_x, enclose_y in ((bottom, enclosure[0], enclosure[1]),
                                                (top, enclosure[2], enclosure[3])):
            half_x, half_y = array_x / 2 + enclose_x, array_y / 2 + enclose_y
            shapes.append((via_layer, (-half_x, -half_y, half_x, half_y)))
        vias[words[1]] = shapes
    elif section == "COMPONENTS" and len(words) > 2 and words[2] == macro_name:
        found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
        macros.append((float(found.group(1)), float(found.group(2)), found.group(3)))
    elif section == "SPECIALNETS":
        tokens = words
        layer_word = None
        if tokens[0] == "NEW":
            layer_word = 1
        elif tokens[0] == "+" and len(tokens) > 1 and tokens[1] == "ROUTED":
            layer_word = 2
        if layer_word is None:
            continue
        wire_layer = tokens[layer_word]
        wire_width = float(tokens[layer_word + 1])
        points = []
        previous = (None, None)
        for x_text, y_text in point_pattern.findall(line):
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            points.append((x, y))
            previous = (x, y)
        via_name = re.search(r"\)\s*([A-Za-z_]\S*)\s*;?\s*$", line)
        if via_name and len(points) >= 1:
            add_via(via_name.group(1), *points[-1])
            points = points[:-1]
        # The fill patches between stacked power vias are left out. Counted,
        # they take one more met2 track in every strap column than the
        # capacities that the router's congestion reports give.
        if wire_layer in power and len(points) >= 2 and "DRCFILL" not in line:
            add_path(points)

if dbu is None or die is None or "X" not in grid or "Y" not in grid:
    fail(f"die or gcell grid missing in {args.def_file}")
if len(macros) == 0:
    fail(f"no {macro_name} in {args.def_file}")

# The last gcell of each axis runs to the die edge.
step = grid["X"][2]
if grid["Y"][2] != step or grid["X"][0] != 0 or grid["Y"][0] != 0:
    fail("the gcell grid is not square from the origin")
columns, rows = grid["X"][1], grid["Y"][1]
column_edges = np.array([i * step for i in range(columns)] + [die[2]])
row_edges = np.array([j * step for j in range(rows)] + [die[3]])
column_centres = (column_edges[:-1] + column_edges[1:]) / 2
row_centres = (row_edges[:-1] + row_edges[1:]) / 2

# SRAM obstructions in DEF units
macro_boxes = []
width, height = (value * dbu for value in macro_size)
for x, y, orient in macros:
    macro_boxes.append((x, y, x + width, y + height))
    for obs_layer, rects in obstruction.items():
        if obs_layer not in power:
            continue
        for rect in rects:
            x1, y1, x2, y2 = (value * dbu for value in rect)
            if orient in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orient in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            elif orient not in ("N", "FN"):
                fail(f"SRAM orientation {orient} not handled")
            power[obs_layer].append((x + x1, y + y1, x + x2, y + y2))

# ============================================================================
# Capacity
# ============================================================================
capacity = {}
free_tracks = {}
for name in layers:
    pitch = tech[name]["PITCH"] * dbu
    offset = tech[name].get("OFFSET", tech[name]["PITCH"] / 2) * dbu
    margin = (tech[name]["SPACING"] + tech[name]["WIDTH"] / 2) * dbu
    across_size = die[3] if horizontal[name] else die[2]
    tracks = int((across_size - offset) // pitch) + 1
    centres = column_centres if horizontal[name] else row_centres
    blocked = np.zeros((tracks, len(centres) - 1), dtype=bool)
    for x1, y1, x2, y2 in power[name]:
        if not horizontal[name]:
            x1, y1, x2, y2 = y1, x1, y2, x2
        first_track = max(0, math.ceil((y1 - margin - offset) / pitch))
        last_track = min(tracks - 1, math.floor((y2 + margin - offset) / pitch))
        first_edge = max(0, int(np.searchsorted(centres, x1 - margin, side="right")) - 1)
        last_edge = min(len(centres) - 2, int(np.searchsorted(centres, x2 + margin, side="left")) - 1)
        if first_track <= last_track and first_edge <= last_edge:
            blocked[first_track:last_track + 1, first_edge:last_edge + 1] = True
    positions = offset + pitch * np.arange(tracks)
    bands = row_edges if horizontal[name] else column_edges
    band = np.clip(np.searchsorted(bands, positions, side="right") - 1, 0, len(bands) - 2)
    free = np.zeros((len(bands) - 1, len(centres) - 1))
    np.add.at(free, band, ~blocked)
    # Arrays are indexed [column, row]; the last edge of each line is empty.
    if horizontal[name]:
        free = np.vstack([free.T, np.zeros((1, rows))])
    else:
        free = np.hstack([free, np.zeros((columns, 1))])
    free_tracks[name] = free
    capacity[name] = np.floor(free * (1.0 - adjustment[name]) + 1e-9)

# ============================================================================
# Usage from the route guides
# ============================================================================
usage = {name: np.zeros((columns, rows)) for name in layers}
net_edges = None


def flush_net():
    for name, edges in net_edges.items():
        if edges:
            cells = np.array(list(edges))
            np.add.at(usage[name], (cells[:, 0], cells[:, 1]), 1)


for line in open(args.guide):
    words = line.split()
    if len(words) == 1 and words[0] not in ("(", ")"):
        if net_edges is not None:
            flush_net()
        net_edges = {name: set() for name in layers}
        continue
    if len(words) != 5 or words[4] not in usage:
        continue
    x1, y1, x2, y2 = (int(value) for value in words[:4])
    first_column = min(x1 // step, columns - 1)
    last_column = min((x2 - 1) // step, columns - 1)
    first_row = min(y1 // step, rows - 1)
    last_row = min((y2 - 1) // step, rows - 1)
    edges = net_edges[words[4]]
    if horizontal[words[4]]:
        for i in range(first_column, last_column):
            for j in range(first_row, last_row + 1):
                edges.add((i, j))
    else:
        for j in range(first_row, last_row):
            for i in range(first_column, last_column + 1):
                edges.add((i, j))
if net_edges is None:
    fail(f"no guides in {args.guide}")
flush_net()

# ============================================================================
# Ratios and figures
# ============================================================================
ratio = {}
for name in layers:
    with np.errstate(divide="ignore", invalid="ignore"):
        value = usage[name] / capacity[name]
    value[capacity[name] == 0] = np.nan
    ratio[name] = value
stack = np.stack([ratio[name] for name in layers])
open_edges = ~np.all(np.isnan(stack), axis=0)
worst = np.full((columns, rows), np.nan)
worst[open_edges] = np.nanmax(stack[:, open_edges], axis=0)

# Edges that the estimate closes but a guide crosses are pin access at the
# SRAM edges. They are counted apart and left out of the ratios.
print(f"Guides {args.guide}")
print(f"Power wiring, SRAMs and gcell grid from {args.def_file}")
print("Layer  Tracks free  Capacity  Usage    Usage %  Max %   Edges over  Closed, used")
for name in layers:
    total_capacity = capacity[name].sum()
    total_usage = usage[name].sum()
    over = int(np.sum((usage[name] > capacity[name]) & (capacity[name] > 0)))
    closed = int(np.sum((capacity[name] == 0) & (usage[name] > 0)))
    print(f"{name:6} {free_tracks[name].sum():11.0f} {total_capacity:9.0f} {total_usage:8.0f} "
          f"{100 * total_usage / total_capacity:7.2f}  {100 * np.nanmax(ratio[name]):6.1f}  {over:10d}  {closed:12d}")
all_capacity = sum(capacity[name].sum() for name in layers)
all_usage = sum(usage[name].sum() for name in layers)
print(f"Total                {all_capacity:9.0f} {all_usage:8.0f} {100 * all_usage / all_capacity:7.2f}")
counted = worst[~np.isnan(worst)]
print(f"Worst layer per gcell: max {100 * counted.max():.1f}%, mean {100 * counted.mean():.1f}% "
      f"over {counted.size} gcells with tracks")
print(f"Gcells at 100%: {int(np.sum(counted == 1.0))}, above 100%: {int(np.sum(counted > 1.0))}")

# Router's report
report = []
text = open(args.report).read()
for found in re.finditer(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\)", text, re.S):
    direction, router_capacity, router_usage, x, y = found.groups()
    i = min(int(float(x) * dbu) // step, columns - 1)
    j = min(int(float(y) * dbu) // step, rows - 1)
    report.append((direction, int(router_capacity), int(router_usage), i, j))
if len(report) != text.count("violation type:"):
    fail(f"{args.report}: {len(report)} of {text.count('violation type:')} entries parsed")
print(f"Router's report {args.report}: {len(report)} gcells")
print("Gcell (um)         Dir  Router cap/use  Map cap/use  Map worst layer")
below = 0
for direction, router_capacity, router_usage, i, j in report:
    names = [name for name in layers if horizontal[name] == (direction == "Horizontal")]
    map_capacity = sum(capacity[name][i, j] for name in names)
    map_usage = sum(usage[name][i, j] for name in names)
    layer_ratio = {name: ratio[name][i, j] for name in names}
    top = max(layer_ratio, key=lambda name: np.nan_to_num(layer_ratio[name], nan=-1))
    mark = ""
    if not worst[i, j] >= 1.0:
        below += 1
        mark = "  below 100%"
    print(f"({i * step / dbu:7.1f}, {j * step / dbu:6.1f})  {direction[0]}    {router_capacity:4d} / {router_usage:3d}"
          f"    {map_capacity:4.0f} / {map_usage:3.0f}  {top} {100 * layer_ratio[top]:5.1f}%{mark}")
print(f"Report gcells below 100% in the map: {below} of {len(report)}")

# ============================================================================
# Picture
# ============================================================================
stops = np.array([0.0, 0.3, 0.6, 0.8, 0.9, 1.0, 1.2])
colours = np.array([[16, 24, 64], [24, 80, 160], [32, 160, 120], [200, 200, 40],
                    [240, 140, 20], [220, 20, 20], [255, 60, 255]], dtype=float)
scale = args.scale
values = np.nan_to_num(worst.T[::-1], nan=-1.0)
image = np.zeros(values.shape + (3,))
for channel in range(3):
    image[..., channel] = np.interp(np.clip(values, 0, stops[-1]), stops, colours[:, channel])
image[values < 0] = (70, 70, 70)
image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1).astype(np.uint8)
picture_height = image.shape[0]


def to_pixel(x, y):
    column = int(np.searchsorted(column_edges, x, side="right")) - 1
    row = int(np.searchsorted(row_edges, y, side="right")) - 1
    return column * scale, picture_height - 1 - row * scale


for x1, y1, x2, y2 in macro_boxes:
    left, bottom = to_pixel(x1, y1)
    right, top = to_pixel(x2, y2)
    image[top, left:right + 1] = image[bottom, left:right + 1] = 255
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = 255

for direction, router_capacity, router_usage, i, j in report:
    centre_x = i * scale + scale // 2
    centre_y = picture_height - 1 - (j * scale + scale // 2)
    for dx in range(-4, 5):
        for dy in (-4, 4):
            for px, py in ((centre_x + dx, centre_y + dy), (centre_x + dy, centre_y + dx)):
                if 0 <= px < image.shape[1] and 0 <= py < image.shape[0]:
                    image[py, px] = (0, 255, 255)

with open(args.ppm, "wb") as output:
    output.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
    output.write(image.tobytes())

legend = np.zeros((12, 256, 3), dtype=np.uint8)
for channel in range(3):
    legend[:, :, channel] = np.interp(np.linspace(0, stops[-1], 256), stops, colours[:, channel])
with open(args.ppm.replace(".ppm", "_legend.ppm"), "wb") as output:
    output.write(f"P6 {legend.shape[1]} {legend.shape[0]} 255\n".encode())
    output.write(legend.tobytes())
