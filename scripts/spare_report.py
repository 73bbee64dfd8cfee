#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare cell clusters: content, reach and placement
# ============================================================================
# Positions are in um. A cell's position is the centre of its outline, and a
# cluster's position is the centre of the bounding box of its cells'
# outlines. Distances are Manhattan.

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy as np

CLOCKS = ("clk_core", "clk_axi")
PLACED = ("PLACED", "FIXED")
SPARE_NAME = re.compile(r"spare_(\d{2,})_(\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--scan-chains", required=True)
parser.add_argument("--d-core", type=float, default=400.0)
parser.add_argument("--d-axi", type=float, default=200.0)
parser.add_argument("--span", type=float, default=60.0)
parser.add_argument("--out")
parser.add_argument("--png")
args = parser.parse_args()


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def short(master):
    return master.split("__")[-1]


def kind_of(master):
    base = short(master)
    if "conb" in base:
        return "tie"
    if "diode" in base:
        return "diode"
    if "df" in base:
        return "flop"
    return "gate"


# ============================================================================
# LEF sizes
# ============================================================================
macros = {}
for path in args.lef:
    macro = None
    with open_input(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                macros[macro] = {"class": None, "size": None}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macros[macro]["class"] is None and len(words) >= 2:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed SIZE of {macro}: {line.strip()}")
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
if not any(entry["size"] for entry in macros.values()):
    fail(f"no macro with a SIZE in {', '.join(args.lef)}")

# ============================================================================
# DEF: units, die and components
# ============================================================================
# NETS and everything after the components are never read.
dbu = None
die = None
components = {}
with open_input(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) < 4:
                fail(f"{args.def_file}: unparsed DIEAREA: {line.strip()}")
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "COMPONENTS":
            break
    else:
        fail(f"{args.def_file}: no COMPONENTS section")
    if dbu is None or die is None:
        fail(f"{args.def_file}: UNITS or DIEAREA missing before COMPONENTS")

    statement = ""
    ended = False
    for line in def_file:
        if line.lstrip().startswith("END COMPONENTS"):
            ended = True
            break
        statement += line
        if ";" not in line:
            continue
        tokens = statement.split()
        statement = ""
        try:
            name, master = tokens[1], tokens[2]
            status = next((token for token in tokens if token in PLACED or token in ("COVER", "UNPLACED")), None)
            if status in PLACED or status == "COVER":
                index = tokens.index(status)
                x, y = int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu
                orient = tokens[index + 5]
            else:
                x = y = orient = None
        except (IndexError, ValueError):
            fail(f"{args.def_file}: unparsed component: {' '.join(tokens)}")
        if tokens[0] != "-":
            fail(f"{args.def_file}: unparsed component: {' '.join(tokens)}")
        components[name] = (master, status, x, y, orient)
    if not ended:
        fail(f"{args.def_file}: END COMPONENTS missing")
if not components:
    fail(f"{args.def_file}: no components")
die = tuple(value / dbu for value in die)


def outline(name):
    master, status, x, y, orient = components[name]
    entry = macros.get(master)
    if entry is None or entry["size"] is None:
        fail(f"no LEF size for {master} ({name})")
    width, height = entry["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(name):
    x1, y1, x2, y2 = outline(name)
    return (x1 + x2) / 2, (y1 + y2) / 2


# ============================================================================
# Scan chains
# ============================================================================
chain_clock = {}
with open_input(args.scan_chains) as chains:
    for number, line in enumerate(chains, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[2] not in CLOCKS:
            fail(f"{args.scan_chains}:{number}: unparsed line: {line.strip()}")
        chain_clock[words[3]] = words[2]
if not chain_clock:
    fail(f"{args.scan_chains}: no scan flip-flops")

# ============================================================================
# Spares list
# ============================================================================
spares = {}
with open_input(args.spares) as listing:
    for number, line in enumerate(listing, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{args.spares}:{number}"
        if len(words) != 4 or not words[0].isdigit():
            fail(f"{where}: unparsed line: {line.strip()}")
        cluster, name, master, clock = int(words[0]), words[1], words[2], words[3]
        found = SPARE_NAME.match(name)
        if not found or int(found.group(1)) != cluster or found.group(1) != f"{cluster:02d}":
            fail(f"{where}: {name} does not follow spare_<cluster>_<index> for cluster {cluster}")
        if name in spares:
            fail(f"{where}: {name} is listed twice")
        kind = kind_of(master)
        if kind == "flop" and clock not in CLOCKS:
            fail(f"{where}: flip-flop {name} has clock {clock}, not one of {', '.join(CLOCKS)}")
        if kind != "flop" and clock != "-":
            fail(f"{where}: {name} is a {kind} and must have clock -, not {clock}")
        spares[name] = (cluster, master, clock, kind)
if not spares:
    fail(f"{args.spares}: no spares listed")

# ============================================================================
# Checks of the listed spares
# ============================================================================
misses = []
for name, (cluster, master, clock, kind) in spares.items():
    if name not in components:
        misses.append(f"{name} is listed but not in the DEF")
        continue
    def_master, status = components[name][:2]
    if def_master != master:
        misses.append(f"{name} is {def_master} in the DEF but listed as {master}")
    if status not in PLACED:
        misses.append(f"{name} is {status} in the DEF, not PLACED or FIXED")
    if name in chain_clock and chain_clock[name] != clock:
        misses.append(f"{name} is on {chain_clock[name]} in the scan chains but listed on {clock}")
for name in components:
    if SPARE_NAME.match(name) and name not in spares:
        misses.append(f"{name} is in the DEF but not in the spares list")

clusters = defaultdict(list)
for name, entry in spares.items():
    if name in components and components[name][1] in PLACED:
        clusters[entry[0]].append(name)
if not clusters:
    misses.append("no listed spare is placed")
    for miss in misses:
        print(f"SPARES FAIL: {miss}")
    sys.exit(1)

# ============================================================================
# Clusters
# ============================================================================
masters = sorted({spares[name][1] for names in clusters.values() for name in names},
                 key=lambda master: (("tie", "flop", "gate", "diode").index(kind_of(master)), master))
area = {master: macros[master]["size"][0] * macros[master]["size"][1]
        for master in masters if master in macros and macros[master]["size"]}
rows = []
for cluster in sorted(clusters):
    names = clusters[cluster]
    boxes = np.array([outline(name) for name in names])
    centres = np.array([centre(name) for name in names])
    position = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)
    span = float(np.max(np.abs(centres[:, None, :] - centres[None, :, :]).sum(axis=2)))
    counts = Counter(spares[name][1] for name in names)
    kinds = Counter(spares[name][3] for name in names)
    flops = Counter(spares[name][2] for name in names if spares[name][3] == "flop")
    clocks = "+".join(clock for clock in CLOCKS if flops[clock])
    rows.append({"cluster": cluster, "position": position, "span": span, "counts": counts,
                 "kinds": kinds, "flops": flops, "label": clocks or "no flops",
                 "area": sum(area[master] * count for master, count in counts.items()),
                 "core": flops["clk_core"] > 0 and kinds["gate"] > 0,
                 "axi": flops["clk_axi"] > 0})
    if kinds["tie"] != 1:
        misses.append(f"cluster {cluster:02d} holds {kinds['tie']} tie cells, not 1")
    if span > args.span:
        misses.append(f"cluster {cluster:02d} spans {span:.1f} um, more than {args.span:g} um")

# ============================================================================
# Reach of the clk_core clusters
# ============================================================================
# Port repeaters, taps, fill, decap, ties, macros and spares are left out.
# Antenna diodes stay in and are measured like gates.
logic = []
for name, (master, status, x, y, orient) in components.items():
    base = short(master)
    if name in spares or SPARE_NAME.match(name):
        continue
    if name.startswith(("input", "output", "TAP", "FILLER")):
        continue
    if "tapvpwrvgnd" in base or "fill" in base or "decap" in base or "conb" in base:
        continue
    if master in macros and macros[master]["class"] == "BLOCK":
        continue
    if status not in PLACED:
        misses.append(f"{name} ({master}) is {status}, so its distance cannot be measured")
        continue
    logic.append(name)
logic_centres = np.array([centre(name) for name in logic])
logic_area = np.array([macros[components[name][0]]["size"][0] * macros[components[name][0]]["size"][1]
                       for name in logic])

core_rows = [row for row in rows if row["core"]]
d_core = None
if not core_rows:
    misses.append("no cluster holds a clk_core spare flip-flop and gates")
elif len(logic) == 0:
    misses.append("no register or logic gate found in the DEF")
else:
    points = np.array([row["position"] for row in core_rows])
    distance = np.abs(logic_centres[:, None, :] - points[None, :, :]).sum(axis=2)
    nearest = distance.argmin(axis=1)
    reach = distance[np.arange(len(logic)), nearest]
    worst = int(reach.argmax())
    d_core = (float(reach[worst]), logic[worst], core_rows[nearest[worst]]["cluster"])
    if d_core[0] > args.d_core:
        misses.append(f"D_core {d_core[0]:.1f} um at {d_core[1]} (nearest cluster {d_core[2]:02d}), "
                      f"more than {args.d_core:g} um")

# ============================================================================
# Reach of the clk_axi spare flip-flops
# ============================================================================
axi_registers = [name for name, clock in chain_clock.items()
                 if clock == "clk_axi" and name not in spares and not SPARE_NAME.match(name)]
axi_spares = [name for name in spares if spares[name][2] == "clk_axi" and name in components
              and components[name][1] in PLACED]
to_spare = to_register = None
for name in axi_registers:
    if name not in components or components[name][1] not in PLACED:
        misses.append(f"clk_axi register {name} of the scan chains is not placed in the DEF")
if not axi_registers:
    misses.append("no clk_axi register in the scan chains")
elif not axi_spares:
    misses.append("no placed clk_axi spare flip-flop")
else:
    registers = [name for name in axi_registers if name in components and components[name][1] in PLACED]
    register_points = np.array([centre(name) for name in registers])
    spare_points = np.array([centre(name) for name in axi_spares])
    distance = np.abs(register_points[:, None, :] - spare_points[None, :, :]).sum(axis=2)
    nearest_spare = distance.min(axis=1)
    nearest_register = distance.min(axis=0)
    worst_register = int(nearest_spare.argmax())
    worst_spare = int(nearest_register.argmax())
    to_spare = (float(nearest_spare[worst_register]), registers[worst_register],
                axi_spares[int(distance[worst_register].argmin())])
    to_register = (float(nearest_register[worst_spare]), axi_spares[worst_spare],
                   registers[int(distance[:, worst_spare].argmin())])
    if to_spare[0] > args.d_axi:
        misses.append(f"D_axi {to_spare[0]:.1f} um from clk_axi register {to_spare[1]} to the nearest "
                      f"clk_axi spare flip-flop, more than {args.d_axi:g} um")
    if to_register[0] > args.d_axi:
        misses.append(f"D_axi {to_register[0]:.1f} um from clk_axi spare {to_register[1]} to the nearest "
                      f"clk_axi register, more than {args.d_axi:g} um")

# ============================================================================
# Report
# ============================================================================
kinds_count = Counter(row["label"] for row in rows)
spare_count = sum(len(names) for names in clusters.values())
spare_area = sum(row["area"] for row in rows)
flop_totals = Counter()
flop_area = Counter()
for row in rows:
    for clock in CLOCKS:
        flop_totals[clock] += row["flops"][clock]
for name, (cluster, master, clock, kind) in spares.items():
    if kind == "flop" and name in components and components[name][1] in PLACED:
        flop_area[clock] += area[master]

lines = []
lines.append("Spare cell report")
lines.append("")
lines.append(f"DEF          {args.def_file}")
lines.append(f"Spares list  {args.spares}")
lines.append(f"Scan chains  {args.scan_chains}")
for path in args.lef:
    lines.append(f"LEF          {path}")
lines.append("")
lines.append("A cell is placed at the centre of its outline and a cluster at the centre of the")
lines.append("bounding box of its cells' outlines. Distances are Manhattan, in um. The span of a")
lines.append("cluster is the largest distance between the centres of two of its cells.")

lines.append("")
lines.append("1. Clusters")
lines.append("")
header = f"{'Cluster':>7}  {'Flop clocks':<16} {'x':>8} {'y':>8} {'Span':>6} {'Cells':>5} " \
         f"{'Tie':>3} {'clk_core':>8} {'clk_axi':>7} {'Gates':>5} {'Diodes':>6} {'Area um2':>9}"
lines.append(header)
for row in rows:
    lines.append(f"{row['cluster']:>7}  {row['label']:<16} {row['position'][0]:8.1f} {row['position'][1]:8.1f} "
                 f"{row['span']:6.1f} {sum(row['counts'].values()):5d} {row['kinds']['tie']:3d} "
                 f"{row['flops']['clk_core']:8d} {row['flops']['clk_axi']:7d} {row['kinds']['gate']:5d} "
                 f"{row['kinds']['diode']:6d} {row['area']:9.2f}")

lines.append("")
lines.append("2. Masters per cluster")
lines.append("")
width = max(len(short(master)) for master in masters) + 1
lines.append(f"{'Cluster':>7}" + "".join(f"{short(master):>{width}}" for master in masters))
for row in rows:
    lines.append(f"{row['cluster']:>7}" + "".join(f"{row['counts'][master]:>{width}d}" for master in masters))

lines.append("")
lines.append("3. Totals")
lines.append("")
lines.append(f"{'Master':<28} {'Count':>6} {'Area um2':>10}")
for master in masters:
    count = sum(row["counts"][master] for row in rows)
    lines.append(f"{master:<28} {count:6d} {count * area[master]:10.2f}")
lines.append(f"{'All spares':<28} {spare_count:6d} {spare_area:10.2f}")
lines.append("")
lines.append(f"{'Flip-flops by clock':<28} {'Count':>6} {'Area um2':>10}")
for clock in CLOCKS:
    lines.append(f"{clock:<28} {flop_totals[clock]:6d} {flop_area[clock]:10.2f}")
lines.append("")
lines.append(f"{'Clusters by flop clocks':<28} {'Count':>6}")
for label, count in sorted(kinds_count.items()):
    lines.append(f"{label:<28} {count:6d}")
lines.append(f"{'All clusters':<28} {len(rows):6d}")

lines.append("")
lines.append("4. Reach")
lines.append("")
lines.append(f"Registers and logic gates measured: {len(logic)}; clusters with clk_core flip-flops and gates: "
             f"{len(core_rows)}; clk_axi registers: {len(axi_registers)}; clk_axi spare flip-flops: "
             f"{len(axi_spares)}.")
lines.append("")
lines.append(f"{'Figure':<34} {'um':>8} {'Limit':>6}  Set by")
if d_core:
    lines.append(f"{'D_core, cell to cluster':<34} {d_core[0]:8.1f} {args.d_core:6g}  "
                 f"{d_core[1]} to cluster {d_core[2]:02d}")
else:
    lines.append(f"{'D_core, cell to cluster':<34} {'-':>8} {args.d_core:6g}  not measured")
if to_spare:
    lines.append(f"{'D_axi, register to spare flop':<34} {to_spare[0]:8.1f} {args.d_axi:6g}  "
                 f"{to_spare[1]} to {to_spare[2]}")
    lines.append(f"{'D_axi, spare flop to register':<34} {to_register[0]:8.1f} {args.d_axi:6g}  "
                 f"{to_register[1]} to {to_register[2]}")
else:
    lines.append(f"{'D_axi':<34} {'-':>8} {args.d_axi:6g}  not measured")
lines.append(f"{'Largest cluster span':<34} {max(row['span'] for row in rows):8.1f} {args.span:6g}  "
             f"cluster {max(rows, key=lambda row: row['span'])['cluster']:02d}")

# ============================================================================
# Picture
# ============================================================================
# One pixel is 3 um, which makes the 3,563 um die about 1,190 pixels wide.
if args.png:
    pixel = 3.0
    columns = int(np.ceil((die[2] - die[0]) / pixel))
    rows_px = int(np.ceil((die[3] - die[1]) / pixel))

    def to_pixel(x, y):
        return int((x - die[0]) / pixel), rows_px - 1 - int((y - die[1]) / pixel)

    # Logic density, smoothed over 15 um
    density, _, _ = np.histogram2d(logic_centres[:, 0] - die[0], logic_centres[:, 1] - die[1],
                                   bins=[columns, rows_px], range=[[0, columns * pixel], [0, rows_px * pixel]],
                                   weights=logic_area)
    density = density.T[::-1] / (pixel * pixel)
    padded = np.pad(density, 2)
    smooth = sum(padded[i:i + rows_px, j:j + columns] for i in range(5) for j in range(5)) / 25
    shade = 255 - 110 * np.clip(smooth / 0.8, 0, 1)
    image = np.repeat(shade[:, :, None], 3, axis=2)

    def blend(column, row, colour, alpha):
        if 0 <= column < columns and 0 <= row < rows_px:
            image[row, column] = (1 - alpha) * image[row, column] + alpha * np.array(colour)

    def rectangle(box, colour, thickness):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, columns - 1), min(bottom, rows_px - 1)
        for step in range(thickness):
            image[top + step, left:right + 1] = colour
            image[bottom - step, left:right + 1] = colour
            image[top:bottom + 1, left + step] = colour
            image[top:bottom + 1, right - step] = colour

    # SRAMs and die edge
    for name, (master, status, x, y, orient) in components.items():
        if master in macros and macros[master]["class"] == "BLOCK" and status in PLACED:
            rectangle(outline(name), (90, 90, 90), 2)
    rectangle(die, (0, 0, 0), 1)

    # Manhattan reach of each clk_core cluster
    radius = args.d_core / pixel
    for row in core_rows:
        centre_column, centre_row = to_pixel(*row["position"])
        for offset in np.arange(-radius, radius + 0.5, 0.5):
            rest = radius - abs(offset)
            for sign in (-1, 1):
                blend(int(round(centre_column + offset)), int(round(centre_row + sign * rest)), (40, 90, 200), 0.3)

    # clk_axi registers
    for name in axi_registers:
        if name in components and components[name][1] in PLACED:
            column, row_px = to_pixel(*centre(name))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    blend(column + dx, row_px + dy, (0, 150, 60), 1.0)

    # Clusters
    for row in rows:
        column, row_px = to_pixel(*row["position"])
        colour = (230, 110, 0) if row["axi"] else (30, 70, 200)
        image[max(row_px - 5, 0):row_px + 6, max(column - 5, 0):column + 6] = (255, 255, 255)
        image[max(row_px - 4, 0):row_px + 5, max(column - 4, 0):column + 5] = colour

    # Cell that sets D_core
    if d_core:
        column, row_px = to_pixel(*centre(d_core[1]))
        for step in range(-6, 7):
            for width_px in (-1, 0, 1):
                blend(column + step + width_px, row_px + step, (220, 0, 0), 1.0)
                blend(column + step + width_px, row_px - step, (220, 0, 0), 1.0)

    title = f"Spare clusters of {os.path.basename(args.def_file)}: {len(rows)} clusters, {spare_count} cells"
    if d_core:
        title += f", D_core {d_core[0]:.0f} um"
    if to_spare:
        title += f", D_axi {to_spare[0]:.0f} and {to_register[0]:.0f} um"
    legend = [[("#1e46c8", "\u25a0 cluster with clk_core spares"),
               ("#e66e00", "\u25a0 cluster with clk_axi spares"),
               ("#2864c8", f"\u25c7 {args.d_core:g} um reach of a clk_core cluster")],
              [("#00963c", "\u25aa clk_axi register"),
               ("#dc0000", "\u2715 cell that sets D_core"),
               ("#5a5a5a", "\u25a1 SRAM"),
               ("#8c8c8c", "grey: density of placed logic")]]
    with tempfile.TemporaryDirectory() as work:
        ppm = os.path.join(work, "spares.ppm")
        with open(ppm, "wb") as output:
            output.write(f"P6 {columns} {rows_px} 255\n".encode())
            output.write(np.clip(image, 0, 255).astype(np.uint8).tobytes())
        command = ["convert", ppm, "-bordercolor", "white", "-border", "12",
                   "(", "-background", "white", "-font", "DejaVu-Sans", "-pointsize", "17", "-fill", "black",
                   f"label:{title}", ")", "+swap", "-gravity", "center", "-append"]
        for line in legend:
            command += ["(", "-background", "white", "-font", "DejaVu-Sans", "-pointsize", "14"]
            for colour, text in line:
                command += ["-fill", colour, f"label:{text}    "]
            command += ["+append", ")", "-append"]
        command += ["-bordercolor", "white", "-border", "6", "+repage", "-depth", "8", args.png]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            misses.append(f"picture not written: convert cannot run: {error.strerror}")
        else:
            if result.returncode != 0:
                misses.append(f"picture not written: convert exited {result.returncode}: {result.stderr.strip()}")

# ============================================================================
# Verdict
# ============================================================================
lines.append("")
lines.append("5. Verdict")
lines.append("")
verdicts = [f"SPARES FAIL: {miss}" for miss in misses]
if not misses:
    summary = ", ".join(f"{count} {label}" for label, count in sorted(kinds_count.items()))
    verdicts.append(f"SPARES PASS: {len(rows)} clusters ({summary}), {spare_count} cells, {spare_area:.1f} um2; "
                    f"D_core {d_core[0]:.1f} um (limit {args.d_core:g}); D_axi {to_spare[0]:.1f} um register "
                    f"to spare and {to_register[0]:.1f} um spare to register (limit {args.d_axi:g}); "
                    f"span at most {max(row['span'] for row in rows):.1f} um (limit {args.span:g})")
lines += verdicts
if args.out:
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
for verdict in verdicts:
    print(verdict)
sys.exit(1 if misses else 0)
