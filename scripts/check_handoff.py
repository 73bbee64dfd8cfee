#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off views held to the routed block's ports
# ============================================================================
"""Usage: check_handoff.py --revision NAME DEF DIR [...] [--expect-moved REGEX] [--self-test]

Every view of each revision must exist, be non-empty and name exactly the
ports of its DEF, with the LEF pins where the DEF places them. The SDC
files of one mode must hold the same port budgets at every corner, each
with a reference pin. Pins that differ in edge, layer or place from the
first revision are listed, and with --expect-moved they must be exactly the
ports that the pattern matches. With --self-test each view is also
emptied, and has one port renamed, in memory, and both changes must be
caught, as must one budget changed at one corner.
"""

import argparse
import os
import re
import sys

DESIGN = "jialing_aoa"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_LABEL, GDS_PIN, GDS_DRAWING = 5, 16, 20

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
TEXT_VIEWS = {
    "lef": [f"{DESIGN}.lef"],
    "liberty": [f"{DESIGN}_ss_100C_1v60.lib", f"{DESIGN}_tt_025C_1v80.lib",
                f"{DESIGN}_ff_n40C_1v95.lib"],
    "verilog": [f"{DESIGN}.v", f"{DESIGN}_power.v"],
    "spef": [f"{DESIGN}_max.spef", f"{DESIGN}_nom.spef", f"{DESIGN}_min.spef"],
    "sdc": [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS],
}
GDS_VIEW = f"{DESIGN}.gds"


class ViewError(Exception):
    pass


# ============================================================================
# Ports of the routed block
# ============================================================================
class Port(tuple):
    """Direction, layer, edge and centre (um) of one DEF pin."""

    direction = property(lambda self: self[0])
    layer = property(lambda self: self[1])
    edge = property(lambda self: self[2])
    centre = property(lambda self: self[3])


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def read_def_ports(path):
    """Name to Port for every pin of the DEF."""
    ports = {}
    shapes = {}
    name = None
    units = die = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("PINS"):
                break
        else:
            raise ViewError(f"{path}: no PINS section")
        if not units or not die:
            raise ViewError(f"{path}: no units or die area ahead of PINS")
        for line in stream:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
            if match:
                name = match.group(1)
                ports[name] = [match.group(2), None, None, None]
                continue
            match = re.match(r"\s*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and name and ports[name][1] is None:
                ports[name][1] = match.group(1)
                shapes[name] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match and name and ports[name][3] is None and name in shapes:
                x0, y0, x1, y1 = shapes[name]
                x = int(match.group(1)) + (x0 + x1) / 2
                y = int(match.group(2)) + (y0 + y1) / 2
                ports[name][2] = edge_of(x - die[0], y - die[1], die[2] - die[0], die[3] - die[1])
                ports[name][3] = (round(x / units, 3), round(y / units, 3))
        else:
            raise ViewError(f"{path}: PINS section does not end")
    if not ports:
        raise ViewError(f"{path}: no pins")
    for name, value in ports.items():
        if name not in SUPPLIES and value[3] is None:
            raise ViewError(f"{path}: pin {name} has no place")
    return {name: Port(value) for name, value in ports.items()}


def compare(view, found, ports):
    missing = sorted(set(ports) - set(found))
    unknown = sorted(set(found) - set(ports))
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports missing ({', '.join(missing[:5])})")
    if unknown:
        problems.append(f"{len(unknown)} unknown ports ({', '.join(unknown[:5])})")
    if problems:
        raise ViewError(f"{view}: " + "; ".join(problems))


# ============================================================================
# Text views
# ============================================================================
def check_lef(text, ports):
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"no MACRO {DESIGN}")
    body = macro.group(1)
    found = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        layers = set(re.findall(r"^\s+LAYER (\w+) ;", block, re.M))
        rect = re.search(r"^\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block, re.M)
        centre = None
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        found[name] = (direction.group(1) if direction else None,
                       use.group(1) if use else None, layers, centre)
    compare("pins", found, ports)
    for name, (direction, use, layers, centre) in found.items():
        if direction != ports[name][0]:
            raise ViewError(f"pin {name} is {direction}, the layout has {ports[name][0]}")
        if ports[name][1] not in layers:
            raise ViewError(f"pin {name} is not on {ports[name][1]}")
        if name not in SUPPLIES:
            if centre is None:
                raise ViewError(f"pin {name} has no RECT")
            if max(abs(centre[0] - ports[name].centre[0]), abs(centre[1] - ports[name].centre[1])) > 0.01:
                raise ViewError(f"pin {name} stands at {centre[0]:.3f} {centre[1]:.3f} um, "
                                f"the layout has it at {ports[name].centre[0]:.3f} {ports[name].centre[1]:.3f} um")
        expected = SUPPLIES.get(name, "SIGNAL")
        if use not in (expected, "CLOCK" if expected == "SIGNAL" else expected):
            raise ViewError(f"pin {name} has USE {use}, not {expected}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\w+) ;", obstruction.group(1))) if obstruction else set()
    if not SIGNAL_LAYERS <= blocked:
        raise ViewError(f"no obstruction on {', '.join(sorted(SIGNAL_LAYERS - blocked))}")


def check_liberty(text, ports):
    cell = re.search(r'^\s*cell\s*\(\s*"?' + DESIGN + r'"?\s*\)', text, re.M)
    if not cell:
        raise ViewError(f"no cell {DESIGN}")
    found = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)',
                           text, re.M):
        found[pin.group(1)] = pin.group(2).upper()
    for supply in re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M):
        found[supply] = "INOUT"
    compare("pins", found, ports)
    for name, direction in found.items():
        if direction != ports[name][0]:
            raise ViewError(f"pin {name} is {direction}, the layout has {ports[name][0]}")
    if "timing ()" not in text and "timing()" not in text:
        raise ViewError("no timing arcs")


def check_verilog(text, ports, powered):
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise ViewError(f"no module {DESIGN}")
    found = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    found[f"{name}[{bit}]"] = direction.upper()
            else:
                found[name] = direction.upper()
    expected = ports if powered else {name: value for name, value in ports.items()
                                      if name not in SUPPLIES}
    compare("ports", found, expected)
    for name, direction in found.items():
        if direction != expected[name][0]:
            raise ViewError(f"port {name} is {direction}, the layout has {expected[name][0]}")


def check_spef(text, ports):
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))
    section = re.search(r"^\*PORTS\n(.*?)\n\s*\n", text, re.S | re.M)
    if not section:
        raise ViewError("no *PORTS section")
    found = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) < 2:
            raise ViewError(f"unread port line: {line}")
        found[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
    compare("ports", found, {name: value for name, value in ports.items() if name not in SUPPLIES})
    if "*D_NET" not in text:
        raise ViewError("no nets")


def check_sdc(text, ports):
    found = {}
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        for name in group.strip("{}").split():
            found[name.replace("\\", "")] = True
    compare("ports", found, {name: value for name, value in ports.items() if name not in SUPPLIES})
    if not re.search(r"^create_clock ", text, re.M):
        raise ViewError("no clock")
    if not re.search(r"^set_timing_derate -early -cell_delay 0\.90* \$sram_cell", text, re.M) or \
            not re.search(r"^set_timing_derate -late\s+-cell_delay 1\.10* \$sram_cell", text, re.M):
        raise ViewError("no SRAM derate of 0.90 and 1.10")
    # A driver bound to one corner's library would drive the top at that
    # corner's speed at every other corner too.
    bound = re.search(r"^set_driving_cell .*-library", text, re.M)
    if bound:
        raise ViewError(f"a driving cell names its library ({bound.group(0)[:60]})")
    port_budgets(text)


def port_budgets(text):
    """The port delays of an SDC, each without its reference pin."""
    budgets = []
    for line in re.findall(r"^set_(?:input|output)_delay .*$", text, re.M):
        if "-reference_pin" not in line:
            raise ViewError(f"a port budget names no reference pin ({line[:60]})")
        budgets.append(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line))
    if not budgets:
        raise ViewError("no port budgets")
    return sorted(budgets)


def same_budgets(texts):
    """The corners' SDC files of one mode may differ in reference pins only."""
    first_corner, first = texts[0][0], port_budgets(texts[0][1])
    for corner, text in texts[1:]:
        budgets = port_budgets(text)
        if budgets != first:
            differing = sorted(set(budgets) ^ set(first))
            raise ViewError(f"{corner} and {first_corner} differ in {len(differing)} port budgets "
                            f"({differing[0][:80]})")


def check_text(kind, name, text, ports):
    if not text.strip():
        raise ViewError("empty")
    if kind == "lef":
        check_lef(text, ports)
    elif kind == "liberty":
        check_liberty(text, ports)
    elif kind == "verilog":
        check_verilog(text, ports, powered=name.endswith("_power.v"))
    elif kind == "spef":
        check_spef(text, ports)
    elif kind == "sdc":
        check_sdc(text, ports)


# ============================================================================
# GDS
# ============================================================================
def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    return layout


def check_gds(layout, ports, renamed=None):
    import klayout.db as kdb
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise ViewError(f"top cells {tops}, not {DESIGN}")
    top = layout.top_cell()
    found = {}
    for metal, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            name = renamed.get(text.string, text.string) if renamed else text.string
            found[name] = (metal, text.x, text.y)
    compare("labels", found, ports)
    for name, (metal, x, y) in found.items():
        if metal != ports[name][1]:
            raise ViewError(f"label {name} is on {metal}, the layout has {ports[name][1]}")
        point = kdb.Box(x - 1, y - 1, x + 1, y + 1)
        for datatype in (GDS_PIN, GDS_DRAWING):
            index = layout.find_layer(GDS_METALS[metal], datatype)
            if index is None or not any(True for _ in top.shapes(index).each_touching(point)):
                raise ViewError(f"no {metal} shape of datatype {datatype} under label {name}")


# ============================================================================
# Runs
# ============================================================================
def check_views(views, ports, self_test):
    failures = []
    # A scalar port, because a netlist declares a bus by its name alone.
    victim = sorted(name for name in ports if name not in SUPPLIES and "[" not in name)[0]
    stand_in = victim + "_renamed"

    constraints = {}
    for kind, names in TEXT_VIEWS.items():
        for name in names:
            path = os.path.join(views, name)
            try:
                if not os.path.isfile(path):
                    raise ViewError("missing")
                with open(path, errors="replace") as stream:
                    text = stream.read()
                check_text(kind, name, text, ports)
                print(f"HANDOFF PASS: {name} ({os.path.getsize(path)} bytes)")
                if kind == "sdc":
                    constraints[name] = text
            except ViewError as error:
                failures.append(f"{name}: {error}")
                continue
            if self_test:
                for change, bad in (("emptied", ""), ("one port renamed", text.replace(victim, stand_in))):
                    try:
                        check_text(kind, name, bad, ports)
                        failures.append(f"{name}: self-test, {change}, was not caught")
                    except ViewError as error:
                        print(f"HANDOFF SELF-TEST: {name} {change}: caught ({error})")

    # Budgets of one mode at every corner
    for mode in MODES:
        texts = [(corner, constraints.get(f"{DESIGN}_{mode}_{corner}.sdc")) for corner in CORNERS]
        if any(text is None for _, text in texts):
            continue
        try:
            same_budgets(texts)
            print(f"HANDOFF PASS: {mode} port budgets alike at {', '.join(CORNERS)}")
        except ViewError as error:
            failures.append(f"{mode} SDC: {error}")
            continue
        if self_test:
            corner, text = texts[-1]
            line = re.search(r"^(set_(?:input|output)_delay) ([-0-9.]+) (.*)$", text, re.M)
            changed = f"{line.group(1)} {float(line.group(2)) + 0.01:.6f} {line.group(3)}"
            try:
                same_budgets(texts[:-1] + [(corner, text.replace(line.group(0), changed, 1))])
                failures.append(f"{mode} SDC: self-test, one budget changed at {corner}, was not caught")
            except ViewError as error:
                print(f"HANDOFF SELF-TEST: {mode} SDC one budget changed at {corner}: caught ({error})")

    path = os.path.join(views, GDS_VIEW)
    try:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ViewError("missing or empty")
        layout = read_gds(path)
        check_gds(layout, ports)
        print(f"HANDOFF PASS: {GDS_VIEW} ({os.path.getsize(path)} bytes)")
        if self_test:
            try:
                check_gds(layout, ports, renamed={victim: stand_in})
                failures.append(f"{GDS_VIEW}: self-test, one label renamed, was not caught")
            except ViewError as error:
                print(f"HANDOFF SELF-TEST: {GDS_VIEW} one label renamed: caught ({error})")
    except ViewError as error:
        failures.append(f"{GDS_VIEW}: {error}")
    return failures


# ============================================================================
# Pins moved between revisions
# ============================================================================
def bus_ranges(names):
    """adc_out[0] ... adc_out[191] as adc_out[0:191]."""
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if not bits:
            parts.append(bus)
            continue
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


def moved_pins(first, second):
    """Signal pins of both revisions that changed edge, layer or place."""
    changed = {}
    for name in sorted(set(first) & set(second)):
        if name in SUPPLIES:
            continue
        before, after = first[name], second[name]
        if (before.edge, before.layer, before.centre) != (after.edge, after.layer, after.centre):
            changed[name] = (before, after)
    return changed


def report_moves(names, revisions, expected):
    failures = []
    base_name, base_ports = names[0], revisions[0]
    for other_name, other_ports in zip(names[1:], revisions[1:]):
        changed = moved_pins(base_ports, other_ports)
        groups = {}
        for name, (before, after) in changed.items():
            groups.setdefault((before.edge, before.layer, after.edge, after.layer), []).append(name)
        for (edge0, layer0, edge1, layer1), group in sorted(groups.items()):
            xs = [changed[name][1].centre[0] for name in group]
            print(f"HANDOFF MOVED {base_name} -> {other_name}: {bus_ranges(group)} ({len(group)} pins), "
                  f"{edge0} {layer0} -> {edge1} {layer1}, x {min(xs):.2f} to {max(xs):.2f} um")
        if not changed:
            print(f"HANDOFF MOVED {base_name} -> {other_name}: none")
        if expected is not None:
            wanted = {name for name in base_ports if name not in SUPPLIES and re.fullmatch(expected, name)}
            if set(changed) != wanted:
                unexpected = sorted(set(changed) - wanted)
                stayed = sorted(wanted - set(changed))
                failures.append(f"{other_name}: moved pins differ from '{expected}': "
                                f"{len(unexpected)} moved unexpectedly ({bus_ranges(unexpected)}), "
                                f"{len(stayed)} expected moves missing ({bus_ranges(stayed)})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "DEF", "DIR"))
    parser.add_argument("--expect-moved", metavar="REGEX")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    failures = []
    names, revisions = [], []
    for name, def_file, views in args.revision:
        try:
            ports = read_def_ports(def_file)
        except (OSError, ViewError) as error:
            print(f"HANDOFF FAIL: {name}: cannot read the ports: {error}")
            return 1
        print(f"HANDOFF REVISION {name}: {def_file}, views in {views}")
        try:
            failures += [f"{name}: {failure}" for failure in check_views(views, ports, args.self_test)]
        except Exception as error:
            print(f"HANDOFF FAIL: {name}: the check stopped: {type(error).__name__}: {error}")
            return 1
        names.append(name)
        revisions.append(ports)

    failures += report_moves(names, revisions, args.expect_moved)
    for failure in failures:
        print(f"HANDOFF FAIL: {failure}")
    if failures:
        return 1
    counts = ", ".join(f"{name} {len(ports)}" for name, ports in zip(names, revisions))
    print(f"HANDOFF PASS: every view names the ports of {DESIGN} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
