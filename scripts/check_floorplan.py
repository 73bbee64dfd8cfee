#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py --def DEF --config flow/config.mk [--floorplan FLOORPLAN_DEF] [--self-test]

With --floorplan the starting utilization of the floorplan (the netlist's
cells after the scan swap, taps and macros over the core) must lie within
half a percent of CORE_UTILIZATION.

With --self-test the DEF is also changed in memory in ways that break the
floorplan (a macro flipped, a pin moved to the edge kept free, a plain
flip-flop left in), and each change must be caught.
"""

import argparse
import copy
import math
import os
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ============================================================================
# Targets
# ============================================================================
PAIR_GAP_UM = 60.0
EAST_STRIP_UM = 240.0
EDGE_STRIP_UM = 40.0
GRID_STEP_UM = 6.9
GRID_LIFT_UM = 0.8
REGION_DENSITY_LIMIT = 0.60
UTILIZATION_GROWTH = 7.0
STARTING_TOLERANCE = 0.5
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
REGION_UNITS = {
    "solver": ["u_first_path", "u_covariance", "u_jacobi_solver", "u_music_scan",
               "u_solver_sequencer"],
    "cir": ["u_cir_input"],
    "registers": ["u_axi_regs", "u_result_queue", "u_cross_abort", "u_cross_overrun",
                  "u_cross_clip", "u_cross_result"],
    "east_stage": ["u_adc_east"],
    "west_stage": ["u_adc_west"],
}
CHAIN_CLOCKS = {chain: "clk_core" for chain in range(9)}
CHAIN_CLOCKS[9] = "clk_axi"
PLAIN_FLOP = re.compile(r"__e?df")
FILLER = re.compile(r"__fill_\d+$")
SCAN_FLOP = re.compile(r"__s(e?df)")


class CheckError(Exception):
    """A check that cannot run."""


# ============================================================================
# Readers
# ============================================================================
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("CORE_UTILIZATION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PLACE_DENSITY"):
        if key not in settings:
            raise CheckError(f"{path} does not set {key}")
    return settings


def read_lef(paths):
    """Size in um and output pins of every macro."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: {match.group(1)} has no SIZE")
            inputs, outputs = set(), set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
                elif re.search(r"DIRECTION INPUT", pin.group(2)):
                    inputs.add(pin.group(1))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), outputs, inputs)
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    layout = {}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout["die"] = [int(value) / dbu for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        raise CheckError("DEF has no rows")
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"unread component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu,
                                place.group(4))
        else:
            components[name] = (master, None, None, None)
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"unread pin: {entry[:80]}")
        name, _, rest = match.groups()
        layers = set(re.findall(r"\+ LAYER (\S+)", rest))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "layers": layers,
            "special": "+ SPECIAL" in rest,
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
        }
    layout["pins"] = pins

    layout["soft_blockages"] = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for entry in section(text, "BLOCKAGES"):
            match = re.match(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                layout["soft_blockages"].append([int(value) / dbu for value in match.groups()])

    regions = {}
    for entry in section(text, "REGIONS"):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not match:
            raise CheckError(f"unread region: {entry[:80]}")
        regions[match.group(1)] = [int(value) / dbu for value in match.groups()[1:]]
    layout["regions"] = regions

    groups = {}
    for entry in section(text, "GROUPS"):
        words = entry.split()
        if words[0] != "-" or "REGION" not in words:
            raise CheckError(f"unread group: {entry[:80]}")
        groups[words[1]] = (words[2:words.index("+")], words[words.index("REGION") + 1])
    layout["groups"] = groups

    nets = {}
    signal_layers = set()
    for entry in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"unread net: {entry[:80]}")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        signal_layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
    layout["nets"] = nets
    layout["signal_layers"] = signal_layers

    # Via stacks and their fill patches stand on the layers in between, so
    # only wires with a width count.
    supply_layers = set()
    for entry in section(text, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", entry):
            if int(width) > 0 and shape != "DRCFILL":
                supply_layers.add(layer)
    layout["supply_layers"] = supply_layers
    return layout


# ============================================================================
# Geometry
# ============================================================================
def footprint(masters, component):
    master, x, y, orient = component
    if master not in masters:
        raise CheckError(f"no LEF for {master}")
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def unit_of(name):
    return name.replace("\\", "").split(".")[0]


# ============================================================================
# Checks
# ============================================================================
def check(layout, masters, settings):
    failures = []
    notes = []

    def fail(text):
        failures.append(text)

    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + 2.72)
    components = layout["components"]

    # ---------------------------------------------------------------- settings
    if settings["MIN_ROUTING_LAYER"] != "met1" or settings["MAX_ROUTING_LAYER"] != "met4":
        fail(f"signal layers are {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not met1 to met4")
    if float(settings["PLACE_DENSITY"]) > REGION_DENSITY_LIMIT:
        fail(f"PLACE_DENSITY {settings['PLACE_DENSITY']} is above {REGION_DENSITY_LIMIT}")
    if abs((die_x1 - die_x0) - 2 * (die_y1 - die_y0)) > 0.01:
        fail(f"die of {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um is not 2:1")

    # ---------------------------------------------------------------- utilization
    unplaced = [name for name, component in components.items() if component[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    # Filler cells of the routed layout take no part in utilization.
    area = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values()
               if c[0] in masters and not FILLER.search(c[0]))
    missing = {c[0] for c in components.values() if c[0] not in masters}
    if missing:
        raise CheckError(f"no LEF for {sorted(missing)[0]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    notes.append(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
    if not target - 1.0 <= utilization <= target + UTILIZATION_GROWTH:
        fail(f"utilization {utilization:.1f}% is outside {target - 1:.0f} to {target + UTILIZATION_GROWTH:.0f}%")

    # ---------------------------------------------------------------- macros
    srams = {}
    for name, component in components.items():
        if component[0] != SRAM:
            continue
        match = re.match(r"g_antenna\[(\d)\]\.u_antenna_buffer\..*g_bank\[(\d)\]", name.replace("\\", ""))
        if not match:
            fail(f"macro {name} is no bank of an antenna buffer")
            continue
        srams[(int(match.group(1)), int(match.group(2)))] = component
    if sorted(srams) != [(antenna, bank) for antenna in range(4) for bank in range(2)]:
        fail(f"SRAMs found for {sorted(srams)}, not two banks of four antennas")
        return failures, notes

    boxes = {key: footprint(masters, component) for key, component in srams.items()}
    for (antenna, bank), component in srams.items():
        wanted = "N" if bank == 0 else "FS"
        if component[3] != wanted:
            fail(f"antenna {antenna} bank {bank} is oriented {component[3]}, not {wanted}")
        top = boxes[(antenna, bank)][3]
        lift = top - GRID_STEP_UM * math.floor(top / GRID_STEP_UM)
        if abs(lift - GRID_LIFT_UM) > 0.006:
            fail(f"antenna {antenna} bank {bank} has its top edge {lift:.3f} um above the 6.9 um grid")
    for bank in range(2):
        columns = [boxes[(antenna, bank)] for antenna in range(4)]
        if len({box[1] for box in columns}) != 1:
            fail(f"bank {bank} macros do not stand in one row")
        if [box[0] for box in columns] != sorted(box[0] for box in columns):
            fail(f"bank {bank} columns are not in antenna order from the west")
        if abs(columns[0][0] - core[0]) > 0.01:
            fail(f"column 0 of bank {bank} is not flush with the west core edge")
        for left in (0, 2):
            gap = columns[left + 1][0] - columns[left][2]
            if abs(gap - PAIR_GAP_UM) > 0.5:
                fail(f"gap between columns {left} and {left + 1} is {gap:.1f} um")
        if core[2] - columns[3][2] < EAST_STRIP_UM - 0.5:
            fail(f"east strip is {core[2] - columns[3][2]:.1f} um")
    north_strip = core[3] - max(box[3] for key, box in boxes.items() if key[1] == 0)
    south_strip = min(box[1] for key, box in boxes.items() if key[1] == 1) - core[1]
    if min(north_strip, south_strip) < EDGE_STRIP_UM:
        fail(f"edge strips of {north_strip:.1f} and {south_strip:.1f} um are under {EDGE_STRIP_UM} um")

    channel = (core[0], boxes[(0, 1)][3], core[2], boxes[(0, 0)][1])
    spine = (boxes[(1, 0)][2], boxes[(2, 0)][0])
    centre = (die_x0 + die_x1) / 2
    notes.append(f"channel {channel[3] - channel[1]:.1f} um, spine {spine[1] - spine[0]:.1f} um")

    # ---------------------------------------------------------------- keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = 0
    for name, component in components.items():
        if component[0] == SRAM or component[1] is None:
            continue
        cell = footprint(masters, component)
        if any(overlap(cell, keep_out) for keep_out in keep_outs):
            intruders += 1
            if intruders == 1:
                fail(f"{name} stands in a macro keep-out")
    if intruders > 1:
        fail(f"{intruders} cells stand in macro keep-outs")
    for bank in range(2):
        for left in (0, 2):
            gap = (boxes[(left, bank)][2], boxes[(left, bank)][1], boxes[(left + 1, bank)][0], boxes[(left, bank)][3])
            if not any(inside(gap, blockage) for blockage in layout["soft_blockages"]):
                fail(f"no soft blockage covers the gap right of column {left}, bank {bank}")

    # ---------------------------------------------------------------- pins
    def edge_of(at):
        x, y = at
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(distances, key=distances.get)

    per_edge = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            if pin["layers"] != {"met5"}:
                fail(f"supply pin {name} is on {sorted(pin['layers'])}, not met5")
            continue
        if pin["at"] is None:
            fail(f"pin {name} is not placed")
            continue
        if not pin["layers"] <= SIGNAL_LAYERS:
            fail(f"pin {name} is on {sorted(pin['layers'])}")
        edge = edge_of(pin["at"])
        per_edge[edge] += 1
        x, y = pin["at"]
        base = re.sub(r"\[\d+\]$", "", name)
        if base == "adc_in":
            wanted, within = "west", channel[1] <= y <= channel[3]
        elif base == "adc_out":
            wanted, within = "east", channel[1] <= y <= channel[3]
        elif base.startswith("cir_"):
            wanted, within = "north", spine[0] <= x <= centre
        else:
            wanted, within = "south", spine[0] <= x <= spine[1]
        if edge != wanted or not within:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not on its stretch of the {wanted} edge")
        if edge == "north" and x > centre:
            fail(f"pin {name} stands in the east half of the north edge, kept free for the ECO")
    notes.append("pins west {west}, east {east}, north {north}, south {south}".format(**per_edge))

    # ---------------------------------------------------------------- regions
    for region, units in REGION_UNITS.items():
        if region not in layout["regions"] or region not in layout["groups"]:
            fail(f"no region {region}")
            continue
        box = layout["regions"][region]
        members, bound = layout["groups"][region]
        if bound != region:
            fail(f"group {region} is bound to region {bound}")
        cell_area = 0.0
        outside = 0
        for name in members:
            if name not in components:
                raise CheckError(f"group {region} names {name}, which is no component")
            component = components[name]
            cell_area += masters[component[0]][0] * masters[component[0]][1]
            if component[1] is not None and not inside(footprint(masters, component), box):
                outside += 1
        member_set = set(members)
        strays = [name for name in components if unit_of(name) in units and name not in member_set]
        density = cell_area / ((box[2] - box[0]) * (box[3] - box[1]))
        notes.append(f"region {region}: {len(members)} cells, density {100 * density:.0f}%")
        if density > REGION_DENSITY_LIMIT:
            fail(f"region {region} is {100 * density:.0f}% dense")
        if outside:
            fail(f"{outside} cells of region {region} lie outside it")
        if strays:
            fail(f"{len(strays)} cells of region {region} are not in its group, such as {strays[0]}")

    # ---------------------------------------------------------------- scan
    plain = [name for name, component in components.items() if PLAIN_FLOP.search(component[0])]
    scan = {name for name, component in components.items() if SCAN_FLOP.search(component[0])}
    if plain:
        fail(f"{len(plain)} flip-flops have no scan, such as {plain[0]}")
    if not scan:
        fail("no scan flip-flops")
    pin_net = {(owner, pin): net for net, connections in layout["nets"].items() for owner, pin in connections}
    scan_input = {name: pin_net.get((name, "SCD")) for name in scan}
    outputs = {name: pin_net.get((name, "Q")) for name in scan}
    # The router reaches cell pins on li1, the cells' own pin layer, with short
    # patches, so li1 counts as a pin layer and not as a routing layer.
    if not layout["signal_layers"] <= SIGNAL_LAYERS | {"li1"}:
        fail(f"signal wires on {sorted(layout['signal_layers'] - SIGNAL_LAYERS - {'li1'})}")
    # Repair may buffer a Q net, so its SCD pin is followed back through
    # buffers and inverters before it counts as the flop's own output.
    driver_of = driver_map(layout, masters)
    loops = sum(1 for name in scan if source_of(layout, masters, driver_of, pin_net, scan_input[name])[0] == name)
    if loops == len(scan):
        notes.append(f"{len(scan)} scan flip-flops, chains not stitched yet")
    else:
        failures.extend(check_chains(layout, masters, driver_of, scan, pin_net, notes))
        notes.append(f"{len(scan)} scan flip-flops, {len(scan) - loops} of them in chains")

    # ---------------------------------------------------------------- supply layers
    if not layout["supply_layers"] <= SUPPLY_LAYERS:
        fail(f"supply wires on {sorted(layout['supply_layers'] - SUPPLY_LAYERS)}")
    return failures, notes


def driver_map(layout, masters):
    driver_of = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            master = layout["components"].get(owner, ("",))[0]
            if owner == "PIN" or pin in masters.get(master, (0, 0, set(), set()))[2]:
                driver_of[net] = (owner, pin)
    return driver_of


def is_repeater(layout, masters, name):
    """A buffer or inverter: one input, one output."""
    master = masters.get(layout["components"].get(name, ("",))[0])
    return master is not None and len(master[2]) == 1 and len(master[3]) == 1


def source_of(layout, masters, driver_of, pin_net, net):
    """The driver of a net, looked for behind buffers and inverters."""
    for _ in range(64):
        owner, pin = driver_of.get(net, (None, None))
        if owner is None or owner == "PIN" or not is_repeater(layout, masters, owner):
            return owner, pin
        (input_pin,) = masters[layout["components"][owner][0]][3]
        net = pin_net.get((owner, input_pin))
    return None, None


def check_chains(layout, masters, driver_of, scan, pin_net, notes=None):
    """Ten chains from scan_in to scan_out, each within one clock domain."""
    failures = []
    lengths = {}

    def clock_root(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            owner, pin = driver_of.get(net, (None, None))
            if owner in (None, "PIN"):
                return pin
            net = pin_net.get((owner, "CLK"), pin_net.get((owner, "A")))
        return None

    # Flops by the flop or scan input that feeds their SCD pin
    next_flop = {}
    for name in scan:
        owner, pin = source_of(layout, masters, driver_of, pin_net, pin_net.get((name, "SCD")))
        next_flop.setdefault(("PIN", pin) if owner == "PIN" else owner, []).append(name)
    ends = {chain: source_of(layout, masters, driver_of, pin_net, pin_net.get(("PIN", f"scan_out[{chain}]")))[0]
            for chain in range(10)}

    chained = set()
    for chain in range(10):
        starts = next_flop.get(("PIN", f"scan_in[{chain}]"), [])
        if len(starts) != 1:
            failures.append(f"chain {chain} has {len(starts)} first flip-flops")
            continue
        flop, last, domains = starts[0], None, set()
        lengths[chain] = 0
        while flop is not None:
            if flop in chained:
                failures.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            lengths[chain] += 1
            domains.add(clock_root(flop))
            last = flop
            following = next_flop.get(flop, [])
            if len(following) > 1:
                failures.append(f"chain {chain} forks after {flop}")
            flop = following[0] if following else None
        if ends[chain] != last:
            failures.append(f"chain {chain} does not end at scan_out[{chain}]")
        if len(domains) > 1:
            failures.append(f"chain {chain} crosses clock domains {sorted(map(str, domains))}")
        elif domains != {CHAIN_CLOCKS[chain]}:
            failures.append(f"chain {chain} is clocked by {sorted(map(str, domains))}, not {CHAIN_CLOCKS[chain]}")
        if last is not None and unit_of(last).startswith("u_cross_"):
            failures.append(f"chain {chain} ends on {last}, the clk_axi copy of a crossing")
    core_lengths = [lengths[chain] for chain in range(9) if chain in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.01 * max(core_lengths)):
        failures.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    if notes is not None:
        notes.append("chain lengths " + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    if chained != scan:
        failures.append(f"{len(scan - chained)} scan flip-flops are in no chain")
    return failures


# ============================================================================
# Starting utilization
# ============================================================================
def read_floorplan(path):
    """Die, core and component masters of the floorplan DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    rows = [(int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")
    masters = []
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise CheckError(f"unread component: {entry[:80]}")
        masters.append(match.group(2))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 2.72)
    return {"die": [int(value) / dbu for value in die.groups()], "core": core, "masters": masters}


def check_starting(floorplan, masters, settings, scale=1.0):
    """Cells, taps and macros of the floorplan over its core, against the target."""
    missing = {master for master in floorplan["masters"] if master not in masters}
    if missing:
        raise CheckError(f"no LEF for {sorted(missing)[0]}")
    area = scale * sum(masters[master][0] * masters[master][1] for master in floorplan["masters"])
    core = floorplan["core"]
    utilization = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = float(settings["CORE_UTILIZATION"])
    die = floorplan["die"]
    note = (f"starting utilization {utilization:.2f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um"
            f" core, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    failures = []
    if abs(utilization - target) > STARTING_TOLERANCE:
        failures.append(f"starting utilization {utilization:.2f}% is not within {STARTING_TOLERANCE}% of {target:.0f}%")
    return failures, note


# ============================================================================
# Self-test
# ============================================================================
def self_test(layout, masters, settings, floorplan=None):
    """Each broken copy of the layout must fail the check."""
    broken = []

    flipped = copy.deepcopy(layout)
    name = next(n for n, c in flipped["components"].items() if c[0] == SRAM and "bank\\[0\\]" in n)
    master, x, y, _ = flipped["components"][name]
    flipped["components"][name] = (master, x, y, "FS")
    broken.append(("a north-row macro flipped", flipped))

    moved = copy.deepcopy(layout)
    die = moved["die"]
    moved["pins"]["adc_out[0]"]["at"] = ((die[0] + 3 * die[2]) / 4, die[3])
    broken.append(("adc_out[0] moved to the east half of the north edge", moved))

    plain = copy.deepcopy(layout)
    name = next(n for n, c in plain["components"].items() if SCAN_FLOP.search(c[0]))
    master, x, y, orient = plain["components"][name]
    plain["components"][name] = (SCAN_FLOP.sub(r"__\1", master), x, y, orient)
    broken.append(("a flip-flop without scan", plain))

    mixed = copy.deepcopy(layout)
    flop = next((n for n, c in mixed["components"].items()
                 if SCAN_FLOP.search(c[0]) and n.startswith("u_jacobi_solver")), None)
    axi_root = next((net for net, pins in mixed["nets"].items() if ("PIN", "clk_axi") in pins), None)
    if flop and axi_root:
        for pins in mixed["nets"].values():
            if (flop, "CLK") in pins:
                pins.remove((flop, "CLK"))
        mixed["nets"][axi_root].append((flop, "CLK"))
        broken.append(("a clk_core chain flop clocked by clk_axi", mixed))

    known, _ = check(layout, masters, settings)
    caught = True
    if floorplan is not None:
        start_known, _ = check_starting(floorplan, masters, settings)
        start_new, _ = check_starting(floorplan, masters, settings, scale=1.02)
        start_new = [failure for failure in start_new if failure not in start_known]
        print("self-test: a netlist 2% larger than the core was sized for: "
              + (f"caught ({start_new[0]})" if start_new else "NOT CAUGHT"))
        caught &= bool(start_new)
    for text, variant in broken:
        failures, _ = check(variant, masters, settings)
        new = [failure for failure in failures if failure not in known]
        print(f"self-test: {text}: " + (f"caught ({new[0]})" if new else "NOT CAUGHT"))
        caught &= bool(new)
    return caught


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", dest="floorplan_def")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if variable not in os.environ:
                raise CheckError(f"{variable} is not set")
        masters = read_lef([
            os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
            os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"),
        ])
        layout = read_def(args.def_file)
        failures, notes = check(layout, masters, settings)
        floorplan = None
        if args.floorplan_def:
            floorplan = read_floorplan(args.floorplan_def)
            start_failures, start_note = check_starting(floorplan, masters, settings)
            failures += start_failures
            notes.append(start_note)
        if args.self_test and not self_test(layout, masters, settings, floorplan):
            failures.append("the self-test let a broken layout pass")
    except CheckError as error:
        print(f"check_floorplan: cannot run: {error}")
        return 1

    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
