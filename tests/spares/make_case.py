#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Test DEFs and spares lists for the spare report
# ============================================================================
# The spares are added to a copy of a final DEF that has none. Their cells
# may overlap placed cells, which the report does not look at.

import argparse
import math
import re
import sys

import numpy as np

KIT = "sky130_fd_sc_hd__"
SITE = 0.46
ROW_HEIGHT = 2.72
ROW_WIDTH = 24.0
EDGE = 150.0
PITCH = 250.0
COVER = 300.0
AXI_PIECE = 150.0
STRAY = 100.0

CORE_CLUSTER = [("conb_1", "-")] + [("sdfxtp_1", "clk_core")] * 4 + [
    ("inv_2", "-"), ("inv_2", "-"), ("nand2_2", "-"), ("nand2_2", "-"), ("nor2_2", "-"), ("nor2_2", "-"),
    ("a21oi_2", "-"), ("o21ai_2", "-"), ("mux2i_2", "-"), ("diode_2", "-"), ("diode_2", "-")]
AXI_CLUSTER = [("conb_1", "-")] + [("sdfxtp_1", "clk_core")] * 2 + [("sdfxtp_1", "clk_axi")] * 4 + [
    ("inv_2", "-"), ("inv_2", "-"), ("nand2_2", "-"), ("nand2_2", "-"), ("nor2_2", "-"), ("nor2_2", "-"),
    ("a21oi_2", "-"), ("o21ai_2", "-"), ("mux2i_2", "-"), ("a22oi_2", "-"), ("o22ai_2", "-"),
    ("a221oi_2", "-"), ("xor2_2", "-"), ("diode_2", "-"), ("diode_2", "-")]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--scan-chains", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# Inputs
# ============================================================================
sizes = {}
classes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words and words[0] == "CLASS":
            classes.setdefault(macro, words[1])

axi_registers = set()
for line in open(args.scan_chains):
    words = line.split()
    if len(words) == 4 and not words[0].startswith("#") and words[2] == "clk_axi":
        axi_registers.add(words[3])

dbu = None
die = None
row_origin = None
macros = []
axi_points = []
logic_points = []
in_components = False
for line in open(args.def_file):
    if line.startswith("UNITS"):
        dbu = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif line.startswith("ROW") and row_origin is None:
        words = line.split()
        row_origin = (float(words[3]) / dbu, float(words[4]) / dbu, words[5])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        words = line.split()
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not words or words[0] != "-" or not found:
            continue
        x, y = float(found.group(1)) / dbu, float(found.group(2)) / dbu
        if classes.get(words[2]) == "BLOCK":
            width, height = sizes[words[2]]
            macros.append((x, y, x + width, y + height))
        if words[1] in axi_registers:
            axi_points.append((x, y))
        skipped = re.search(r"tapvpwrvgnd|fill|decap|conb", words[2]) or words[1].startswith(("input", "output"))
        if not skipped and classes.get(words[2]) != "BLOCK":
            width, height = sizes[words[2]]
            logic_points.append((x + width / 2, y + height / 2))
if dbu is None or die is None or row_origin is None or not macros or not axi_points:
    sys.exit(f"make_case: units, die, rows, SRAMs or clk_axi registers missing in {args.def_file}")


def inside_macro(x, y, margin):
    return any(x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin for x1, y1, x2, y2 in macros)


# ============================================================================
# Cluster positions
# ============================================================================
# A checkerboard lattice, so that the Manhattan balls of the clusters tile
# the die, without the points on SRAMs. Clusters are then added at the cell
# farthest from all of them until every cell is within COVER.
centres = []
columns = math.ceil((die[2] - die[0] - 2 * EDGE) / PITCH)
rows = math.ceil((die[3] - die[1] - 2 * EDGE) / PITCH)
step_x = (die[2] - die[0] - 2 * EDGE) / columns
step_y = (die[3] - die[1] - 2 * EDGE) / rows
for column in range(columns + 1):
    for row in range(rows + 1):
        x = die[0] + EDGE + column * step_x
        y = die[1] + EDGE + row * step_y
        if (column + row) % 2 == 0 and not inside_macro(x, y, 20):
            centres.append((x, y, CORE_CLUSTER))

logic = np.array(logic_points)
while True:
    points = np.array([centre[:2] for centre in centres])
    reach = np.abs(logic[:, None, :] - points[None, :, :]).sum(axis=2).min(axis=1)
    if reach.max() <= COVER:
        break
    x, y = logic[int(reach.argmax())]
    centres.append((min(max(x, die[0] + 30), die[2] - 30), min(max(y, die[1] + 10), die[3] - 10), CORE_CLUSTER))

# The clk_axi registers are cut into pieces along their longer side.
xs = sorted(point[0] for point in axi_points)
ys = sorted(point[1] for point in axi_points)
vertical = ys[-1] - ys[0] >= xs[-1] - xs[0]
along = sorted(axi_points, key=lambda point: point[1] if vertical else point[0])
low = along[0][1] if vertical else along[0][0]
high = along[-1][1] if vertical else along[-1][0]
pieces = max(1, math.ceil((high - low) / AXI_PIECE))
for piece in range(pieces):
    start = low + piece * (high - low) / pieces
    end = low + (piece + 1) * (high - low) / pieces
    members = [point for point in along if start <= (point[1] if vertical else point[0]) <= end]
    if not members:
        continue
    x = sorted(point[0] for point in members)[len(members) // 2]
    y = sorted(point[1] for point in members)[len(members) // 2]
    centres.append((x, y, AXI_CLUSTER))

# ============================================================================
# Cells
# ============================================================================
spares = []
for number, (x, y, content) in enumerate(centres):
    base_x = row_origin[0] + round((x - ROW_WIDTH / 2 - row_origin[0]) / SITE) * SITE
    row_index = round((y - row_origin[1]) / ROW_HEIGHT)
    cursor = 0.0
    for index, (cell, clock) in enumerate(content):
        master = KIT + cell
        width = sizes[master][0]
        if cursor + width > ROW_WIDTH and cursor > 0:
            row_index += 1
            cursor = 0.0
        cell_x = base_x + cursor
        cell_y = row_origin[1] + row_index * ROW_HEIGHT
        orient = row_origin[2] if row_index % 2 == 0 else ("FS" if row_origin[2] == "N" else "N")
        spares.append((number, f"spare_{number:02d}_{index}", master, clock, cell_x, cell_y, orient))
        cursor += width

# The cluster whose removal leaves a cell farthest from the others
points = np.array([centre[:2] for centre in centres])
distance = np.abs(logic[:, None, :] - points[None, :, :]).sum(axis=2)
order = np.argsort(distance, axis=1)
nearest, second = distance[np.arange(len(logic)), order[:, 0]], distance[np.arange(len(logic)), order[:, 1]]
core_numbers = [number for number, centre in enumerate(centres) if centre[2] is CORE_CLUSTER]
removed = max(core_numbers, key=lambda number: second[order[:, 0] == number].max(initial=0.0))
removed_reach = float(np.where(order[:, 0] == removed, second, nearest).max())
missing = next(name for number, name, master, clock, *rest in spares if number == 1 and "nand2" in master)
stray = [name for number, name, *rest in spares if number == 2][-1]

# ============================================================================
# Outputs
# ============================================================================
def write_list(path, skip_cluster):
    with open(path, "w") as listing:
        listing.write("# cluster instance master clock\n")
        for number, name, master, clock, *rest in spares:
            if number != skip_cluster:
                listing.write(f"{number}\t{name}\t{master}\t{clock}\n")


def component(name, master, x, y, orient):
    return f"    - {name} {master} + PLACED ( {round(x * dbu)} {round(y * dbu)} ) {orient} ;\n"


# Lists
write_list(f"{args.out}/spares.tsv", None)
write_list(f"{args.out}/removed.tsv", removed)

# DEF copies: all spares, one missing, one cluster removed, one cell astray
removed_count = sum(1 for spare in spares if spare[0] == removed)
outputs = {"good": (open(f"{args.out}/good.def", "w"), len(spares)),
           "missing": (open(f"{args.out}/missing.def", "w"), len(spares) - 1),
           "removed": (open(f"{args.out}/removed.def", "w"), len(spares) - removed_count),
           "stray": (open(f"{args.out}/stray.def", "w"), len(spares))}
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        count = int(line.split()[1])
        for output, added in outputs.values():
            output.write(f"COMPONENTS {count + added} ;\n")
        continue
    if line.startswith("END COMPONENTS"):
        for number, name, master, clock, x, y, orient in spares:
            text = component(name, master, x, y, orient)
            outputs["good"][0].write(text)
            if name != missing:
                outputs["missing"][0].write(text)
            if number != removed:
                outputs["removed"][0].write(text)
            if name == stray:
                text = component(name, master, x + STRAY, y, orient)
            outputs["stray"][0].write(text)
    for output, added in outputs.values():
        output.write(line)
for output, added in outputs.values():
    output.close()

# Names for the test script
far_flop = next(name for number, name, master, clock, *rest in spares
                if number == 0 and clock == "clk_core")
with open(f"{args.out}/case.txt", "w") as case:
    case.write(f"clusters {len(centres)}\n")
    case.write(f"spares {len(spares)}\n")
    case.write(f"removed_cluster {removed:02d}\n")
    case.write(f"missing_spare {missing}\n")
    case.write(f"far_flop {far_flop}\n")
    case.write(f"stray_spare {stray}\n")
print(f"make_case: {len(centres)} clusters ({pieces} with clk_axi flip-flops), {len(spares)} spares; "
      f"removed cluster {removed:02d} (D_core {removed_reach:.1f} um without it), missing spare {missing}")
