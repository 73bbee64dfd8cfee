#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power and area of the final layout by group
# ============================================================================

import argparse
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off power run")
parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--sram-liberty", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--counters", required=True, help="log of tests/power/run_activity.sh")
parser.add_argument("--dump", required=True, help="register dump of the same run")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Cell classes
# ============================================================================
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w*_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
TAP = re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd_\d+$")
FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|fakediode)_\d+$")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
SRAM = re.compile(r"sky130_sram_\w+$")

# Repair classes by the name prefix that the flow gives an inserted cell
REPAIR = [
    ("rebuffer", "timing repair, rebuffer"),
    ("split", "timing repair, split"),
    ("remap", "timing repair, remapped logic"),
    ("load_slew", "slew repair"),
    ("max_cap", "capacitance repair"),
    ("wire", "wire repair"),
    ("hold", "hold repair"),
    ("input", "port buffers, inputs"),
    ("output", "port buffers, outputs"),
    ("antbuf", "antenna repair buffers"),
    ("antload", "antenna repair buffers"),
    ("ANTENNA_", "antenna diodes"),
]
REPAIR_NAME = re.compile(r"^(" + "|".join(prefix for prefix, _ in REPAIR) + r")\d+$")

# ============================================================================
# LEF masters
# ============================================================================
masters = {}
for path in args.lef:
    macro = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"area": None, "pins": {}}
        elif macro and words[0] == "SIZE":
            masters[macro]["area"] = float(words[1]) * float(words[3])
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and words[0] == "DIRECTION":
            masters[macro]["pins"][pin] = words[1]
        elif macro and words[:2] == ["END", macro]:
            if masters[macro]["area"] is None:
                fail(f"{path}: macro {macro} has no SIZE")
            macro = None

# ============================================================================
# Netlist
# ============================================================================
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


text = re.sub(r"//[^\n]*", "", read(args.netlist))
cells = {}
pins = {}
ports = {}
aliases = []
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*)\)\s*$", re.S)
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or statement == "endmodule":
        continue
    head = statement.split(None, 1)[0]
    if head == "module" or head == "wire":
        continue
    if head in ("input", "output", "inout"):
        match = re.fullmatch(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if not match:
            fail(f"{args.netlist}: unparsed port line '{statement[:80]}'")
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = head
        else:
            ports[name] = head
        continue
    if head == "assign":
        match = re.fullmatch(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*", statement + " ")
        if not match:
            fail(f"{args.netlist}: unparsed assignment '{statement[:80]}'")
        aliases.append((plain(match.group(1)), plain(match.group(2))))
        continue
    match = INSTANCE.fullmatch(statement)
    if not match or match.group(1) not in masters:
        fail(f"{args.netlist}: unparsed statement '{statement[:80]}'")
    cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
    connections = {}
    position = 0
    while position < len(body):
        found = CONNECTION.match(body, position)
        if not found or found.end() == position:
            fail(f"{args.netlist}: unparsed connection of {name} at '{body[position:position + 60]}'")
        pin, net = found.group(1), found.group(2)
        if net.startswith("{"):
            connections[pin] = [plain(item) for item in net[1:-1].split(",")]
        elif net:
            connections[pin] = [plain(net)]
        position = found.end()
    cells[name] = cell
    pins[name] = connections

drivers = {}
loads = defaultdict(list)
for name, connections in pins.items():
    directions = masters[cells[name]]["pins"]
    for pin, nets in connections.items():
        direction = directions.get(pin) or directions.get(f"{pin}[0]")
        if direction is None:
            fail(f"{name}: pin {pin} is not in the LEF of {cells[name]}")
        for net in nets:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
for port, direction in ports.items():
    if direction == "input":
        drivers[port] = (None, port)

# ============================================================================
# DEF components and the power table
# ============================================================================
placed = {}
inside = False
for line in read(args.def_file).splitlines():
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not inside:
        continue
    match = re.match(r"\s*- (\S+) (\S+)", line)
    if match:
        placed[match.group(1).replace("\\", "")] = match.group(2)
    elif not line.strip().startswith("+"):
        fail(f"{args.def_file}: unparsed component line '{line[:80]}'")
if not placed:
    fail(f"{args.def_file}: no COMPONENTS")

power = {}
lines = read(args.instances).splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{args.instances}: unexpected header")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{args.instances}:{number}: {len(fields)} fields")
    try:
        values = [float(value) * 1e3 for value in fields[2:]]
    except ValueError:
        fail(f"{args.instances}:{number}: unparsed figure")
    power[fields[0]] = (fields[1], *values)

for name, cell in placed.items():
    if name not in power:
        fail(f"{name} is placed but has no power figure")
    if power[name][0] != cell:
        fail(f"{name} is {cell} in the DEF and {power[name][0]} in the power table")
    if name not in cells and not (TAP.match(cell) or FILL.match(cell) or DIODE.match(cell)):
        fail(f"{name} ({cell}) is placed but not in the netlist")
    if cell not in masters:
        fail(f"{cell} has no LEF master")
for name in power:
    if name not in placed:
        fail(f"{name} has a power figure but is not placed")
for name, cell in cells.items():
    if placed.get(name) != cell:
        fail(f"{name} ({cell}) is in the netlist but not placed as such")

# ============================================================================
# Sign-off figures and the specification's macro power
# ============================================================================
try:
    report = json.loads(read(args.report))
    figures = report["figures"]
    total_mw = figures["power_mw"]
    workload_ns = figures["workload_ns"]
except (ValueError, KeyError) as error:
    fail(f"{args.report}: no power figures ({error})")
try:
    limits = tomllib.loads(read(args.limits))
    macro_mw = limits["power"]["macro_mw"]
except (tomllib.TOMLDecodeError, KeyError) as error:
    fail(f"{args.limits}: no power.macro_mw ({error})")

added_mw = {name: macro_mw.get(row[0], 0.0) for name, row in power.items() if SRAM.match(row[0])}
table_mw = sum(row[4] for row in power.values()) + sum(added_mw.values())
if abs(table_mw - total_mw) > 0.001 * total_mw:
    fail(f"the power table sums to {table_mw:.3f} mW against {total_mw:.3f} mW in the report")

# ============================================================================
# Activity of the sign-off run
# ============================================================================
activity = {}
for number, line in enumerate(read(args.activity).splitlines(), 1):
    if line.startswith("foreach"):
        break
    match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
    if not match:
        fail(f"{args.activity}:{number}: unparsed line")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail(f"{args.activity}: no activity")


def pin_activity(instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# ============================================================================
# Counters of the workload run on the RTL
# ============================================================================
counter_text = read(args.counters)
if "BENCH PASS" not in counter_text:
    fail(f"{args.counters}: the workload run did not pass")
gate_counts = {}
sram_counts = {}
for line in counter_text.splitlines():
    if not line.startswith("ACTIVITY "):
        continue
    words = line.split()
    if len(words) < 4 or not all(word.isdigit() for word in words[3:]):
        fail(f"{args.counters}: unparsed counter line '{line}'")
    path = re.sub(r"^\w+\.dut\.|\.u_activity$", "", words[2])
    numbers = [int(word) for word in words[3:]]
    if words[1] == "gate" and len(numbers) == 2:
        gate_counts[path] = dict(zip(("open", "cycles"), numbers))
    elif words[1] == "sram" and len(numbers) == 5:
        sram_counts[path] = dict(zip(("port0", "write", "port1", "busy", "cycles"), numbers))
    else:
        fail(f"{args.counters}: unparsed counter line '{line}'")

# ============================================================================
# Clock network
# ============================================================================
# Every cell reached from a clock port through buffers, inverters and gates
# belongs to the tree of that port, and below a gate to that gate.
clock_cell = {}
flop_gate = {}
flop_root = {}
sram_root = {}
gate_root = {}
other_clock_loads = []
for root in ("clk_core", "clk_axi"):
    if root not in ports:
        fail(f"clock port {root} is not in the netlist")
    pending = [(root, None)]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = cells[name]
            outputs = [nets[0] for output, nets in pins[name].items()
                       if masters[cell]["pins"].get(output) == "OUTPUT"]
            if GATE.match(cell) and pin == "CLK":
                gate_root[name] = root
                clock_cell[name] = (root, gate)
                pending += [(output, name) for output in outputs]
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                clock_cell[name] = (root, gate)
                pending += [(output, gate) for output in outputs]
            elif FLOP.match(cell) and pin == "CLK":
                flop_gate[name] = gate
                flop_root[name] = root
            elif SRAM.match(cell) and pin in ("clk0", "clk1"):
                sram_root[name] = root
            else:
                other_clock_loads.append((net, name, pin))

flops = [name for name, cell in cells.items() if FLOP.match(cell)]
missing = [name for name in flops if name not in flop_gate]
if missing:
    fail(f"{len(missing)} flip-flops are not reached from a clock port, such as {missing[0]}")
gates = sorted(name for name, cell in cells.items() if GATE.match(cell))
if set(gates) != set(gate_root):
    fail("a clock gate is not reached from a clock port")
if len(gate_counts) != len(gates):
    fail(f"{len(gate_counts)} gate counters against {len(gates)} gates in the netlist")

# ============================================================================
# Units
# ============================================================================
def path_unit(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def gate_path(name):
    return re.sub(r"\.u_cell$", "", name)


unit = {}


def unit_of(name, depth=0):
    if name in unit:
        return unit[name]
    cell = cells.get(name) or placed[name]
    if name in clock_cell:
        root, gate = clock_cell[name]
        result = path_unit(gate) if gate else f"{root} tree"
    elif TAP.match(cell) or FILL.match(cell) or DIODE.match(cell):
        result = "physical cells"
    elif not REPAIR_NAME.match(name):
        result = path_unit(name)
    else:
        # An inserted cell takes the unit of the logic that drives it, or of
        # its loads where a port drives it.
        result = None
        if depth < 200:
            inputs = [nets[0] for pin, nets in pins[name].items()
                      if masters[cell]["pins"].get(pin) == "INPUT"]
            for net in inputs:
                driver = drivers.get(net)
                if driver and driver[0]:
                    result = unit_of(driver[0], depth + 1)
                    break
            if result is None:
                outputs = [nets[0] for pin, nets in pins[name].items()
                           if masters[cell]["pins"].get(pin) == "OUTPUT"]
                counted = Counter(unit_of(load, depth + 1) for net in outputs for load, _ in loads.get(net, []))
                result = counted.most_common(1)[0][0] if counted else "top"
        else:
            result = "top"
    unit[name] = result
    return result


# ============================================================================
# Groups
# ============================================================================
def group_of(name, cell):
    if SRAM.match(cell):
        return "SRAM macros"
    if GATE.match(cell):
        return "clock gates"
    if name in clock_cell:
        return "clock tree buffers and inverters"
    if FLOP.match(cell):
        return "flip-flops, gated clock" if flop_gate[name] else "flip-flops, ungated clock"
    if TAP.match(cell):
        return "tap cells"
    if FILL.match(cell):
        return "filler cells"
    if TIE.match(cell):
        return "tie cells"
    match = REPAIR_NAME.match(name)
    if match:
        return dict(REPAIR)[match.group(1)]
    return "combinational logic"


GROUP_ORDER = ["clock tree buffers and inverters", "clock gates", "flip-flops, gated clock",
               "flip-flops, ungated clock", "combinational logic"] + \
              list(dict.fromkeys(label for _, label in REPAIR)) + \
              ["tie cells", "tap cells", "filler cells", "SRAM macros"]


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, name):
        cell, internal, switching, leakage, total = power[name]
        self.count += 1
        self.area += masters[cell]["area"]
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total + added_mw.get(name, 0.0)


groups = defaultdict(Sum)
units = defaultdict(Sum)
grand = Sum()
for name, row in power.items():
    groups[group_of(name, row[0])].add(name)
    units[unit_of(name)].add(name)
    grand.add(name)
unknown = set(groups) - set(GROUP_ORDER)
if unknown:
    fail(f"groups without a place in the table: {sorted(unknown)}")

# ============================================================================
# Clock gates
# ============================================================================
behind = defaultdict(list)
for name, gate in flop_gate.items():
    if gate:
        behind[gate].append(name)
tree_behind = defaultdict(list)
for name, (root, gate) in clock_cell.items():
    if gate:
        tree_behind[gate].append(name)

gate_rows = []
for gate in gates:
    path = gate_path(gate)
    if path not in gate_counts:
        fail(f"no counter for the clock gate {path}")
    counts = gate_counts[path]
    clock_density = pin_activity(gate, "CLK")[0]
    netlist_share = pin_activity(gate, "GCLK")[0] / clock_density if clock_density else 0.0
    flop_mw = sum(power[name][4] for name in behind[gate])
    tree_mw = sum(power[name][4] for name in tree_behind[gate]) + power[gate][4]
    gate_rows.append((path, gate_root[gate], len(behind[gate]), len(tree_behind[gate]),
                      counts["open"], counts["cycles"], counts["open"] / counts["cycles"],
                      netlist_share, flop_mw, tree_mw))

# ============================================================================
# Ungated register banks
# ============================================================================
def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", name))


banks = defaultdict(list)
for name in flops:
    if not flop_gate[name]:
        banks[bank_of(name)].append(name)
bank_rows = []
for bank, members in banks.items():
    rates = []
    for name in members:
        clock_density = pin_activity(name, "CLK")[0]
        rates.append(2 * pin_activity(name, "Q")[0] / clock_density if clock_density else 0.0)
    enabled = sum(1 for name in members if re.search(r"\$_S?DFFE_", name))
    load = "enable" if enabled == len(members) else "every cycle" if not enabled else "mixed"
    bank_rows.append((bank, path_unit(bank), flop_root[members[0]], len(members),
                      sum(power[name][4] for name in members), sum(rates) / len(rates), max(rates), load))
bank_rows.sort(key=lambda row: -row[4])

# Cycles in which any bit of a bank changes, from the RTL dump
shown = bank_rows[:25]
wanted = {f"jialing_aoa_tb.dut.{row[0]}": row[0] for row in shown}
bank_ids = defaultdict(set)
scope = []
dump = None
try:
    dump = open(args.dump)
except OSError as error:
    fail(f"cannot read {args.dump}: {error.strerror}")
for line in dump:
    words = line.split()
    if not words:
        continue
    if words[0] == "$enddefinitions":
        break
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        full = ".".join(scope + [words[4]])
        base = re.sub(r"(\[\d+\])+$", "", full)
        if base in wanted:
            bank_ids[words[3]].add(wanted[base])
missing = set(wanted.values()) - set().union(*bank_ids.values())
if missing:
    fail(f"{args.dump}: no register of the banks {sorted(missing)}")

changed_cycles = Counter()
time = 0
changed = set()
for line in dump:
    if not line.strip():
        continue
    if line[0] == "#":
        for bank in changed:
            changed_cycles[bank] += 1
        changed = set()
        time = int(line[1:])
        continue
    if line[0] in "bBrR":
        identifier = line.split()[1]
    elif line[0] in "01xXzZ":
        identifier = line[1:].strip()
    elif line.startswith("$"):
        continue
    else:
        fail(f"{args.dump}: unparsed line '{line.strip()[:60]}'")
    if time == 0:
        continue
    changed.update(bank_ids.get(identifier, ()))
for bank in changed:
    changed_cycles[bank] += 1
dump.close()

# Registers change only at their clock's edges, so each dump time with a
# change is one cycle. Clock changes are not dumped reliably with timing, so
# the cycles come from the gate counters.
edges = {}
for gate in gates:
    root = gate_root[gate]
    edges[root] = max(edges.get(root, 0), gate_counts[gate_path(gate)]["cycles"])

ungated = defaultdict(lambda: [0, 0.0])
gated = defaultdict(lambda: [0, 0.0])
for name in flops:
    side = gated if flop_gate[name] else ungated
    side[path_unit(name)][0] += 1
    side[path_unit(name)][1] += power[name][4]

# ============================================================================
# Rebuffer nets
# ============================================================================
net_rows = []
for net, (driver, pin) in drivers.items():
    if driver and re.match(r"(rebuffer|split)\d+$", driver):
        cell, internal, switching, leakage, total = power[driver]
        net_rows.append((net, driver, cell.replace("sky130_fd_sc_hd__", ""), len(loads.get(net, [])),
                         unit_of(driver), switching, total))
net_rows.sort(key=lambda row: -row[5])
rebuffer_switching = sum(row[5] for row in net_rows)
rebuffer_units = defaultdict(lambda: [0, 0.0, 0.0])
for row in net_rows:
    rebuffer_units[row[4]][0] += 1
    rebuffer_units[row[4]][1] += row[5]
    rebuffer_units[row[4]][2] += row[6]

# ============================================================================
# SRAM clocks
# ============================================================================
liberty = read(args.sram_liberty)
energies = []
for pin in ("clk0", "clk1"):
    block = re.search(r"pin\(" + pin + r"\)\{(.*?)\n    \}", liberty, re.S)
    if not block:
        fail(f"{args.sram_liberty}: no pin {pin}")
    values = {float(value) for value in re.findall(r'(?:rise|fall)_power\(scalar\)\{\s*values\("([^"]+)"\)', block.group(1))}
    if len(values) != 1:
        fail(f"{args.sram_liberty}: pin {pin} has {len(values)} distinct clock energies")
    energies.append(values.pop())
edge_pj = energies[0]
if energies[1] != edge_pj:
    fail(f"{args.sram_liberty}: clk0 and clk1 differ in energy")
if "capacitive_load_unit(1, pF)" not in liberty or 'voltage_unit : "1V"' not in liberty:
    fail(f"{args.sram_liberty}: energy unit is not 1 pJ")

srams = sorted(name for name, cell in cells.items() if SRAM.match(cell))
if len(sram_counts) != len(srams):
    fail(f"{len(sram_counts)} SRAM counters against {len(srams)} macros")
sram_rows = []
for name in srams:
    path = re.sub(r"\.u_macro$", "", name)
    if path not in sram_counts:
        fail(f"no counter for the SRAM {path}")
    counts = sram_counts[path]
    cycles = counts["cycles"]
    period_ns = 2e9 / pin_activity(name, "clk0")[0]
    idle = 1.0 - counts["busy"] / cycles
    saving = 4 * edge_pj * idle / period_ns
    netlist_port0 = 1.0 - pin_activity(name, "csb0")[1]
    netlist_port1 = 1.0 - pin_activity(name, "csb1")[1]
    sram_rows.append((path, counts["port0"] / cycles, counts["write"] / cycles, counts["port1"] / cycles,
                      netlist_port0, netlist_port1, idle, power[name][1], saving))

# ============================================================================
# Tables
# ============================================================================
def table(header, rows, formats):
    cells_text = [header] + [[re.sub(r"^-(0\.0+)$", r"\1", format_.format(value)) for format_, value in zip(formats, row)]
                             for row in rows]
    widths = [max(len(row[column]) for row in cells_text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [".. table::", "", "   " + rule]
    for index, row in enumerate(cells_text):
        out.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            out.append("   " + rule)
    out += ["   " + rule, ""]
    return out


def sum_rows(order, sums):
    rows = []
    for key in order:
        if key in sums:
            item = sums[key]
            rows.append((key, item.count, item.area, item.internal, item.switching, item.leakage, item.total,
                         100 * item.total / grand.total))
    rows.append(("total", grand.count, grand.area, grand.internal, grand.switching, grand.leakage,
                 grand.total, 100.0))
    return rows


SUM_HEADER = ["Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
              "Share (%)"]
SUM_FORMATS = ["{}", "{}", "{:.0f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.1f}"]
sram_added = sum(added_mw.values())
out = [
    ".. ===========================================================================",
    ".. r22_power_tables.rst",
    ".. Generated by scripts/power_breakdown.py from the sign-off power run",
    ".. ===========================================================================",
    "",
]

out += [f"The power run gave {total_mw:.2f} mW over a workload of {workload_ns / 1e3:.1f} us at ss "
        f"({figures['internal_power_mw']:.2f} mW internal, {figures['switching_power_mw']:.2f} mW switching "
        f"and {figures['leakage_power_mw']:.3f} mW leakage, with {sram_added:.1f} mW of SRAM allowance). "
        f"The table below splits it by group of cells. The SRAM row holds the "
        f"{len(added_mw)} macros' Liberty figures and the allowance of the specification, which is "
        f"counted in the total column only.", ""]
out += table(["Group"] + SUM_HEADER, sum_rows(GROUP_ORDER, groups), SUM_FORMATS)

unit_order = sorted(units, key=lambda key: -units[key].total)
out += ["The table below gives the same cells by unit. Clock tree cells below a clock gate count "
        "to the gate's unit, inserted repair cells to the unit of the logic that drives them (or of "
        "their loads behind a port), and the rest of each tree to its clock.", ""]
out += table(["Unit"] + SUM_HEADER, sum_rows(unit_order, units), SUM_FORMATS)

if other_clock_loads:
    out += [f"{len(other_clock_loads)} pins other than clock pins load the clock trees, for example "
            f"{other_clock_loads[0][1]}/{other_clock_loads[0][2]} on {other_clock_loads[0][0]}.", ""]

out += ["The table below gives each clock gate with the flip-flops and tree cells behind it, the share "
        "of its clock's cycles in which it is open in the workload run on the RTL, and the same share "
        "from the gated clock's toggles in the sign-off run on the netlist. The power columns are the "
        "flip-flops behind the gate, and the gate with its tree.", ""]
out += table(["Gate", "Clock", "Flops", "Tree", "Open", "Cycles", "Open (%)", "Netlist (%)", "Flops (mW)",
              "Tree (mW)"],
             [(row[0], *row[1:6], 100 * row[6], 100 * row[7], row[8], row[9]) for row in gate_rows],
             ["``{}``", "{}", "{}", "{}", "{}", "{}", "{:.2f}", "{:.2f}", "{:.3f}", "{:.3f}"])

unit_rows = []
for key in sorted(set(ungated) | set(gated), key=lambda key: -ungated[key][1] if key in ungated else 0):
    unit_rows.append((key, gated[key][0] if key in gated else 0, gated[key][1] if key in gated else 0.0,
                      ungated[key][0] if key in ungated else 0, ungated[key][1] if key in ungated else 0.0))
unit_rows.append(("total", sum(row[1] for row in unit_rows), sum(row[2] for row in unit_rows),
                  sum(row[3] for row in unit_rows), sum(row[4] for row in unit_rows)))
enabled = [name for name in flops if not flop_gate[name] and re.search(r"\$_S?DFFE_", name)]
every = [name for name in flops if not flop_gate[name] and name not in set(enabled)]
out += [f"The table below counts the flip-flops of each unit on a gated clock and on an ungated one "
        f"(directly on the clk_core or clk_axi tree). Of the ungated ones, {len(every)} "
        f"({sum(power[name][4] for name in every):.2f} mW) are loaded on every edge and {len(enabled)} "
        f"({sum(power[name][4] for name in enabled):.2f} mW) behind a load enable.", ""]
out += table(["Unit", "Gated", "Gated (mW)", "Ungated", "Ungated (mW)"], unit_rows,
             ["{}", "{}", "{:.3f}", "{}", "{:.3f}"])

out += [f"The table below gives the {len(shown)} ungated register banks with the most power. The bit "
        f"rate is the share of its clock's cycles in which a flip-flop's output changes in the sign-off "
        f"run, as a mean over the bank and for its busiest bit. The last column is the share of cycles "
        f"in which any register of the bank changes in the workload run on the RTL "
        f"({edges['clk_core']} clk_core cycles). A bank is loaded on every edge of its clock, "
        f"or behind a load enable that synthesis turned into a multiplexer, as the register "
        f"names of synthesis show.", ""]
out += table(["Bank", "Clock", "Load", "Flops", "Power (mW)", "Mean bit (%)", "Busiest bit (%)",
              "Bank changes (%)"],
             [(row[0], row[2], row[7], row[3], row[4], 100 * row[5], 100 * row[6],
               100 * changed_cycles[row[0]] / edges[row[2]]) for row in shown],
             ["``{}``", "{}", "{}", "{}", "{:.3f}", "{:.2f}", "{:.2f}", "{:.2f}"])

out += [f"The table below lists the 20 nets driven by timing-repair rebuffer cells with the most "
        f"switching power, of {len(net_rows)} such nets that switch {rebuffer_switching:.3f} mW in all. "
        f"The driver's total adds its internal power and leakage.", ""]
out += table(["Net", "Driver", "Cell", "Fan-out", "Unit", "Switching (mW)", "Driver (mW)"],
             net_rows[:20], ["``{}``", "``{}``", "{}", "{}", "{}", "{:.4f}", "{:.4f}"])
out += ["The table below sums the rebuffer nets by unit.", ""]
out += table(["Unit", "Nets", "Switching (mW)", "Drivers (mW)"],
             [(key, *rebuffer_units[key]) for key in sorted(rebuffer_units, key=lambda key: -rebuffer_units[key][2])],
             ["{}", "{}", "{:.3f}", "{:.3f}"])

out += [f"The table below gives the port activity of each SRAM in the workload run on the RTL, the "
        f"port shares that the chip-select toggles of the sign-off run give, and what a clock gate "
        f"that stops both clock pins while both ports are idle would save. The Liberty view charges "
        f"{edge_pj:.2f} pJ on each edge of each clock pin, whatever the chip selects, and it is a "
        f"typical view, so the saving is an estimate.", ""]
out += table(["SRAM", "Port 0 (%)", "Writes (%)", "Port 1 (%)", "Netlist 0 (%)", "Netlist 1 (%)",
              "Both idle (%)", "Clock pins (mW)", "Saving (mW)"],
             [(row[0], *(100 * value for value in row[1:7]), row[7], row[8]) for row in sram_rows],
             ["``{}``", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.3f}", "{:.3f}"])
out.append(f"The eight macros would save {sum(row[8] for row in sram_rows):.2f} mW in all.")

text = [textwrap.fill(line, 78, break_on_hyphens=False) if line and not line.startswith((" ", "..")) else line for line in out]
open(args.out, "w").write("\n".join(text) + "\n")
print(f"power_breakdown: {grand.count} cells, {grand.total:.3f} mW, {len(gate_rows)} gates, "
      f"{len(bank_rows)} ungated banks, {len(net_rows)} rebuffer nets, {len(sram_rows)} SRAMs, "
      f"{len(other_clock_loads)} other clock loads")
