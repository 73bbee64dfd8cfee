# ============================================================================
# fix.py
# Metal-only fix of STATUS and IRQ_EN bit 4 on spare cells
# ============================================================================
"""Builds the fix revision from the ECO revision's final DEF in one OpenROAD
session (openroad -python). Spare cells of the registers region are joined to
the base logic, and only the nets whose connections change are routed, in
met1 to met3, with every other net held as special wiring. Their routes are
then spliced into the patched DEF, so that every other wire stays as it was.

Environment: FIX_DEF (ECO revision's final DEF), FIX_LEFS (technology LEF
first), FIX_SPARES (the base's spare list), FIX_OUT (results folder),
FIX_THREADS, and FIX_EXTRA, the amendments of earlier rounds. A round that
leaves routing or antenna violations writes the amendments that mend them to
FIX_OUT/amend.txt: a held net in a violation is routed again with the patch's
nets ('reroute NET'), and a net over the antenna ratio takes a spare diode
beside the gate that it fails at ('diode NET INSTANCE').
"""

import itertools
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$")
LAYERS = ("met1", "met3")
MARGIN_UM = 40


def fail(message):
    print(f"FIX FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Session
# ============================================================================
started = time.time()
out = os.environ["FIX_OUT"]
threads = os.environ.get("FIX_THREADS", "4")
tech = Tech()
for lef in os.environ["FIX_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["FIX_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def net_at(inst, name):
    net = pin(inst, name).getNet()
    if net is None:
        fail(f"{inst.getName()}/{name} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Repair puts buffers between gates of the synthesized netlist, so a gate's
# logical driver is found by stepping back through them.
def logic_driver(net, cell):
    inst = driver(net)
    while inst is not None and BUFFERS.search(inst.getMaster().getName()):
        inst = driver(net_at(inst, "A"))
    if inst is None or not re.search(rf"__{cell}_\d+$", inst.getMaster().getName()):
        found = inst.getMaster().getName() if inst else "a port"
        fail(f"the logic driving {net.getName()} is {found}, not {cell}")
    return inst


# Layers above met3 in a net's routing: the fix may not change them, so a
# net that has them is neither rerouted nor amended.
UPPER = ("met4", "met5")


def upper_layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    while walker.getNextPath(path_item):
        while walker.getNextShape(shape_item):
            item = shape_item.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                name = via.getTopLayer().getName()
            else:
                name = item.getTechLayer().getName()
            if name in UPPER:
                found.add(name)
    return found


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def register(name):
    matches = [inst for inst in block.getInsts() if inst.getName().startswith(escaped(name) + "$")]
    if len(matches) != 1:
        fail(f"{len(matches)} registers match {name}")
    return matches[0]


# ============================================================================
# Base signals
# ============================================================================
# Registers, ports and the instantiated clock gates keep their names and
# function in every build. The result counter's gate is enabled while the
# result count is nonzero or in reset, and STATUS bit 4 is cleared in reset
# anyway, so its enable serves as the count. The clear of STATUS, the write of
# IRQ_EN and the read selects are taken from the logic of bit 3, whose form
# repair may change, so each is checked against the gate it is expected on.
count = net_at(instance("u_axi_regs.g_counter[0].u_counter_gate.u_cell"), "GATE")
no_path = net_at(register("u_first_path.no_path"), "Q")


# A port's net as the logic sees it, behind the port's repeaters
def port_data(port):
    net = block.findBTerm(port).getNet()
    while True:
        buffered = [i for i in loads(net) if BUFFERS.search(i.getInst().getMaster().getName())]
        if len(buffered) != len(loads(net)) or len(buffered) != 1:
            return net
        net = net_at(buffered[0].getInst(), "X")


write_data = port_data("axi_wdata[4]")
reset_pin = block.findBTerm("rst_axi_n").getNet()


# A net and the nets behind the buffers that it drives, which carry the same
# value: repair split the reset and the reset pin over such trees.
def copies(net):
    found = [net]
    for current in found:
        for iterm in loads(current):
            inst = iterm.getInst()
            if BUFFERS.search(inst.getMaster().getName()) and not re.search(r"clkbuf|clkdlybuf|dlygate", inst.getMaster().getName()):
                output = net_at(inst, "X")
                # A copy that leaves through a port (the reset's copy to
                # scan_out[9]) is not tapped: its branch was read as open
                # by the extractor in run r36g.
                if not list(output.getBTerms()):
                    found.append(output)
    return found


# The copy with a pin nearest to a cell, so that the new branch is short and
# the loads spread over the tree. A copy driven by a register or by a buffer
# of drive under 4 counts WEAK_UM farther: the reset register's own output
# took four loads to 0.88 ns of slew in run r36e.
WEAK_UM = 200


def drive(net):
    source = driver(net)
    kind = re.search(r"__(buf|clkbuf|inv|clkinv)_(\d+)$", source.getMaster().getName()) if source else None
    return int(kind.group(2)) if kind else 0


def nearest_copy(nets, inst):
    box = inst.getBBox()
    best = None
    for net in nets:
        weak = 0 if drive(net) >= 4 else WEAK_UM * dbu
        for iterm in net.getITerms():
            other = iterm.getInst().getBBox()
            distance = abs(other.xMin() - box.xMin()) + abs(other.yMin() - box.yMin()) + weak
            if best is None or distance < best[0]:
                best = (distance, net)
    return best[1]


reset_q = net_at(register("axi_reset"), "Q")

status3 = register("u_axi_regs.status[3]")
status3_next = logic_driver(net_at(status3, "D"), "a21oi")
hold3 = logic_driver(net_at(status3_next, "A2"), "o21ai")
clear_off = net_at(hold3, "A2")

enable3 = register("u_axi_regs.irq_enable[3]")
enable3_next = logic_driver(net_at(enable3, "D"), "o21ai")
write_off = net_at(enable3_next, "A2")

irq = register("u_axi_regs.irq")
rdata4 = register("u_axi_regs.axi_rdata[4]")


def select(register_name, gate, data_pin, select_pin):
    q = net_at(register(register_name), "Q")
    for iterm in loads(q):
        inst = iterm.getInst()
        if re.search(rf"__{gate}_\d+$", inst.getMaster().getName()) and iterm.getMTerm().getName() == data_pin:
            return net_at(inst, select_pin)
    fail(f"no {gate} reads {register_name} on {data_pin}")


select_status = select("u_axi_regs.status[3]", "a22oi", "A2", "A1")
select_enable = select("u_axi_regs.irq_enable[3]", "a22o", "B2", "B1")

# ============================================================================
# Spares
# ============================================================================
# Cells come from the cluster with clk_axi flops nearest to STATUS bit 3, and
# from the next nearest where that one runs short.
clusters = {}
with open(os.environ["FIX_SPARES"]) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        cluster, name, master, clock = line.split()
        clusters.setdefault(int(cluster), []).append((name, master, clock))


def centre(members):
    boxes = [instance(name).getBBox() for name, _, _ in members]
    return (sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes),
            sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes))


anchor = status3.getBBox()
anchor = ((anchor.xMin() + anchor.xMax()) / 2, (anchor.yMin() + anchor.yMax()) / 2)
order = sorted((c for c, members in clusters.items() if any(k == "clk_axi" for _, _, k in members)),
               key=lambda c: abs(centre(clusters[c])[0] - anchor[0]) + abs(centre(clusters[c])[1] - anchor[1]))
if not order:
    fail("no cluster holds clk_axi spares")
taken = set()


def spare_near(cell, inst):
    box = inst.getBBox()
    best = None
    for members in clusters.values():
        for name, master, _ in members:
            if name in taken or not master.endswith("__" + cell):
                continue
            other = instance(name).getBBox()
            distance = abs(other.xMin() - box.xMin()) + abs(other.yMin() - box.yMin())
            if best is None or distance < best[0]:
                best = (distance, name)
    if best is None:
        fail(f"no spare {cell} left")
    taken.add(best[1])
    return instance(best[1])


def spare_at(cell, x, y):
    best = None
    for members in clusters.values():
        for name, master, kind in members:
            if name in taken or not master.endswith("__" + cell) or kind != "-":
                continue
            box = instance(name).getBBox()
            distance = abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y)
            if best is None or distance < best[0]:
                best = (distance, name)
    if best is None:
        fail(f"no spare {cell} left")
    taken.add(best[1])
    return instance(best[1])


def spare(cell, clock="-"):
    for cluster in order:
        for name, master, kind in clusters[cluster]:
            if name not in taken and master.endswith("__" + cell) and kind == clock:
                taken.add(name)
                return instance(name)
    fail(f"no spare {cell} left near the registers")


# ============================================================================
# Patch
# ============================================================================
patch_nets = {}
added = {}
removed = set()
created = set()


def touch(net):
    patch_nets[net.getName()] = net


def connect(inst, name, net):
    iterm = pin(inst, name)
    old = iterm.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        touch(old)
        removed.add(old.getName())
        iterm.disconnect()
    net.setDoNotTouch(False)
    iterm.connect(net)
    added.setdefault(net.getName(), []).append(iterm)
    touch(net)


def gate(cell, inputs, output=None, inst=None):
    if inst is None:
        inst = spare(cell)
    inst.setDoNotTouch(False)
    for name, net in inputs.items():
        if isinstance(net, list):
            net = nearest_copy(net, inst)
        connect(inst, name, net)
    out_pin = "X" if cell in ("a21o_1", "and2_1") else "Y"
    if output is None:
        output = odb.dbNet.create(block, f"{inst.getName()}_fix")
        created.add(output.getName())
    connect(inst, out_pin, output)
    return output


status4 = spare("sdfxtp_1", "clk_axi")
enable4 = spare("sdfxtp_1", "clk_axi")
status4_q = net_at(status4, "Q")
enable4_q = net_at(enable4, "Q")

# The NO_PATH flag stands in the solver region, about 800 um from the
# registers, and its register cannot drive that wire alone (178 fF and
# 2.6 ns of slew in run r35l), nor can one spare inverter (1.08 ns against
# 0.75 ns in run r36c). Spare inverters repeat it, chosen so that the
# longest hop is shortest.
target_at = centre(clusters[order[0]])


# Repair already carries the flag toward the result queue, through a strong
# buffer and inverter pairs. The chain starts from the copy of the flag, of
# its own polarity and driven by the flag's register or a buffer of drive 4
# or more, with a pin nearest the target: the register itself (a flop of
# drive 1) took 116 fF against 102.5 in run r36c.
def polar_copies(net):
    found = [(net, False)]
    for current, inverted in found:
        for iterm in loads(current):
            master = iterm.getInst().getMaster().getName()
            kind = re.search(r"__(buf|clkbuf|inv|clkinv)_(\d+)$", master)
            if kind is None:
                continue
            output = iterm.getInst().findITerm("Y" if "inv" in kind.group(1) else "X").getNet()
            if output is not None and all(output.getName() != other.getName() for other, _ in found):
                found.append((output, inverted != ("inv" in kind.group(1))))
    return found


def strong(net):
    source = driver(net)
    drive = re.search(r"__(buf|clkbuf)_(\d+)$", source.getMaster().getName()) if source else None
    return net.getName() == no_path.getName() or (drive is not None and int(drive.group(2)) >= 4)


flag_at = None
for copy, inverted in polar_copies(no_path):
    if inverted or not strong(copy):
        continue
    for iterm in copy.getITerms():
        box = iterm.getInst().getBBox()
        at = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        distance = abs(at[0] - target_at[0]) + abs(at[1] - target_at[1])
        if flag_at is None or distance < flag_at[0]:
            flag_at = (distance, at, copy)
flag_source = flag_at[2]
flag_at = flag_at[1]
print(f"Repeat: NO_PATH taken from {flag_source.getName()} at ({flag_at[0] / dbu:.0f}, {flag_at[1] / dbu:.0f}) um")


# Chains of two inverters are tried first, and of four when a hop of the
# best pair is longer than CHAIN_HOP_UM; the four come from the spares
# within 150 um of the box between the flag and the target.
CHAIN_HOP_UM = 350


def inverter_chain(start, end):
    spares = []
    for members in clusters.values():
        for name, master, kind in members:
            if name not in taken and master.endswith("__inv_2"):
                box = instance(name).getBBox()
                spares.append((name, ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)))

    def score(chain):
        points = [start] + [at for _, at in chain] + [end]
        hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        return (max(hops), sum(hops))

    best = None
    for first in spares:
        for second in spares:
            if first[0] != second[0]:
                key = score([first, second])
                if best is None or key < best[0]:
                    best = (key, [first, second])
    if best is None:
        fail("no two spare inverters left")
    if best[0][0] > CHAIN_HOP_UM * dbu:
        margin = 150 * dbu
        x0, x1 = min(start[0], end[0]) - margin, max(start[0], end[0]) + margin
        y0, y1 = min(start[1], end[1]) - margin, max(start[1], end[1]) + margin
        near = [spare for spare in spares if x0 <= spare[1][0] <= x1 and y0 <= spare[1][1] <= y1]
        for chain in itertools.permutations(near, 4):
            key = score(chain)
            if key < best[0]:
                best = (key, list(chain))
    names = [name for name, _ in best[1]]
    print(f"Repeat: NO_PATH through {', '.join(names)}, longest hop {best[0][0] / dbu:.0f} um")
    taken.update(names)
    return [instance(name) for name in names]


chain_net = flag_source
for inverter in inverter_chain(flag_at, target_at):
    chain_net = gate("inv_2", {"A": chain_net}, inst=inverter)
no_path_far = chain_net


# The reset: its register, a flop of drive 1, took the patch's four reset
# loads to 0.88 ns of slew in run r36h, and its strong copy leaves through
# scan_out[9]. The base logic reads it inverted, from drivers of drive 4;
# a spare inverter beside the patch's gates turns the nearest of those
# copies back and drives the four loads alone.
reset_n = [copy for copy, inverted in polar_copies(reset_q) if inverted and drive(copy) >= 4]
if not reset_n:
    fail("no inverted copy of the reset is driven with drive 4 or more")
reset_tree = gate("inv_2", {"A": reset_n}, inst=spare_near("inv_2", status3))

# STATUS bit 4: set by a counted result with the NO_PATH flag, held unless
# cleared, and cleared in reset, in the form synthesis gave bit 3
set4_n = gate("nand2_1", {"A": count, "B": no_path_far})
write_data_n = gate("inv_2", {"A": write_data})
hold4_n = gate("o21ai_0", {"A1": write_data_n, "A2": clear_off, "B1": status4_q})
status4_d = gate("a21oi_1", {"A1": set4_n, "A2": hold4_n, "B1": reset_tree})
connect(status4, "D", status4_d)

# IRQ_EN bit 4: the write data while IRQ_EN is written, else held, and zero
# in reset
enable4_n = gate("mux2i_1", {"A0": write_data, "A1": enable4_q, "S": write_off})
enable4_d = gate("nor2_1", {"A": enable4_n, "B": reset_tree})
connect(enable4, "D", enable4_d)

# irq: the bit 4 term joins the register's old next state
irq_old = net_at(irq, "D")
both_n = gate("nand2_1", {"A": status4_q, "B": enable4_q})
both = gate("nor2_1", {"A": both_n, "B": reset_tree})
connect(irq, "D", gate("a21o_1", {"A1": both, "A2": copies(reset_pin), "B1": irq_old},
                       inst=spare_near("a21o_1", irq)))

# Read data bit 4: the STATUS and IRQ_EN terms join the old next state
rdata4_old = net_at(rdata4, "D")
read_n = gate("a22oi_1", {"A1": select_status, "A2": status4_q, "B1": select_enable, "B2": enable4_q})
read = gate("nor2_1", {"A": read_n, "B": reset_tree})
connect(rdata4, "D", gate("a21o_1", {"A1": read, "A2": read, "B1": rdata4_old},
                          inst=spare_near("a21o_1", rdata4)))

# Amendments of earlier rounds
amendments = []
if os.environ.get("FIX_EXTRA"):
    with open(os.environ["FIX_EXTRA"]) as handle:
        amendments = [line.split() for line in handle if line.strip() and not line.startswith("#")]
rerouted = set()
avoid = {}
for words in amendments:
    if words[0] == "reroute":
        net = block.findNet(words[1])
        if net is None:
            fail(f"amendment names no net {words[1]}")
        touch(net)
        rerouted.add(net.getName())
    elif words[0] == "avoid":
        avoid.setdefault(words[1], []).append((float(words[2]) * dbu, float(words[3]) * dbu))
    elif words[0] == "diode":
        net = block.findNet(words[1])
        diode = spare_near("diode_2", instance(words[2].replace("\\", "")))
        diode.setDoNotTouch(False)
        connect(diode, "DIODE", net)
    else:
        fail(f"unknown amendment {' '.join(words)}")

# A base net with wiring on met4 that only gains loads keeps its wiring, and
# the router adds a branch from the new loads to it ('extended'). Any other
# net of the patch is routed again whole, which the fix allows only below
# met4. Extending every net that only gains loads left two of eleven read as
# open by the extractor in run r36d, so only nets that must keep met4 are
# extended.
extended = sorted(name for name in added
                  if name not in removed and name not in created and name not in rerouted
                  and patch_nets[name].getWire() is not None and upper_layers(patch_nets[name]))
upper = {name: sorted(upper_layers(net)) for name, net in patch_nets.items() if name not in extended}
upper = {name: layers for name, layers in upper.items() if layers}
if upper:
    fail("nets of the patch to be routed again whole are routed above met3 in the base: "
         + ", ".join(f"{name} ({' '.join(layers)})" for name, layers in sorted(upper.items())))
for name, net in patch_nets.items():
    wire = net.getWire()
    if wire is not None and name not in extended:
        odb.dbWire.destroy(wire)

patched_def = os.path.join(out, "patched.def")
odb.write_def(block, patched_def)
design.evalTclString(f"write_verilog {out}/6_final.v")
with open(os.path.join(out, "patch_nets.txt"), "w") as handle:
    handle.write("# nets whose connections the fix changes: routed again, or 'extended' by a branch\n")
    for name in sorted(patch_nets):
        handle.write(name + (" extended\n" if name in extended else "\n"))
with open(os.path.join(out, "patch_cells.txt"), "w") as handle:
    handle.write("# spare cells that the fix uses\n")
    for name in sorted(taken):
        handle.write(f"{name} {instance(name).getMaster().getName()}\n")
print(f"Patch: {len(taken)} spare cells, {len(patch_nets)} nets, {len(extended)} of them extended "
      f"({time.time() - started:.0f} s)")


# ============================================================================
# Extended nets
# ============================================================================
# In the routing session an extended net loses its old pins and wiring and
# gains a pin on that wiring, on met1 to met3, where it comes nearest to the
# new loads. The router then joins only the new loads to that pin; the
# splice adds the branch to the net's old routing. The global router skips a
# net with special wiring of its own, so the old wiring is held on a special
# net of its own, with a gap of ATTACH_GAP around the pin, which would else
# short it. The pin stands on a segment at least ATTACH_END from its ends,
# with no via and no other wire of its layer within ATTACH_CLEAR, so that
# the branch meets only that segment (a via beside the pin left a notch in
# run r36c). No other net may be routed over the gap,
# which is checked after routing.
ATTACH_GAP = 0.3
ATTACH_END = 1.5
ATTACH_CLEAR = 1.0
# A pin whose branch met a held net that may not be routed again moves at
# least AVOID_UM from the violation in the next round ('avoid NET X Y').
AVOID_UM = 10.0
GRID = 10
MET1_UM = 50
TIER_UM = (0, 5, 50)
cleared = []


def copy_to_special(net, target, pieces=None):
    swire = odb.dbSWire.create(target, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    while walker.getNextPath(path_item):
        while walker.getNextShape(shape_item):
            item = shape_item.shape
            if pieces is not None:
                parts = pieces(item)
                if parts is not None:
                    for layer, x0, y0, x1, y1 in parts:
                        odb.dbSBox.create(swire, layer, x0, y0, x1, y1, "NONE")
                    continue
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia()
                if via is not None:
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), "NONE")


attach_boxes = []
holders = {}
for index, name in enumerate(extended):
    net = patch_nets[name]
    new_pins = added[name]
    boxes = [iterm.getInst().getBBox() for iterm in new_pins]
    cx = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
    cy = sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes)
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    while walker.getNextPath(path_item):
        while walker.getNextShape(shape_item):
            item = shape_item.shape
            layer = None if item.isVia() else item.getTechLayer()
            shapes.append((layer, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    # Places nearer the ends or to vias count TIER_UM farther, so that a
    # short segment of met2 or met3 beside the loads may win over a long
    # one of met1 (run r37a: every place on net17864's met1 run, which has
    # a neighbour on the next track, met it when routed). The place taken
    # is said when it is not in the clearest tier.
    best = None
    for tier, (end_um, clear_um) in enumerate(((ATTACH_END, ATTACH_CLEAR), (0.5, 0.5), (0.5, 0.0))):
        clear = clear_um * dbu
        for index_shape, (layer, x0, y0, x1, y1) in enumerate(shapes):
            if layer is None or layer.getName() not in ("met1", "met2", "met3"):
                continue
            width = min(x1 - x0, y1 - y0)
            end = width / 2 + end_um * dbu
            if max(x1 - x0, y1 - y0) < 2 * end + width:
                continue
            horizontal = x1 - x0 > y1 - y0
            low, high = (x0 + end, x1 - end) if horizontal else (y0 + end, y1 - end)
            # The place nearest the new loads, the segment's middle (clear
            # of the vias at its ends), or, where the first lies within
            # AVOID_UM of a violation of an earlier round, the nearest place
            # along the same segment that does not: leaving the segment
            # took the pin 210 um back along the net in run r36h.
            along = [min(max(cx if horizontal else cy, low), high), (low + high) / 2]
            for ax, ay in avoid.get(name, []):
                for side in (-1, 1):
                    along.append(min(max((ax if horizontal else ay) + side * (AVOID_UM * dbu + 1), low), high))
            for position in along:
                # on the manufacturing grid, inside the segment's limits
                position = min(max(round(position / GRID) * GRID, -(-low // GRID) * GRID), high // GRID * GRID)
                px = position if horizontal else (x0 + x1) / 2
                py = (y0 + y1) / 2 if horizontal else position
                if any(abs(px - ax) + abs(py - ay) < AVOID_UM * dbu for ax, ay in avoid.get(name, [])):
                    continue
                box = (px - width / 2 - clear, py - width / 2 - clear, px + width / 2 + clear, py + width / 2 + clear)
                # No via and no other wire of the layer near the pin, but the
                # segment's own continuation, so that the branch meets only it
                crowded = False
                for other_index, (other, ox0, oy0, ox1, oy1) in enumerate(shapes):
                    if other_index == index_shape or ox1 < box[0] or ox0 > box[2] or oy1 < box[1] or oy0 > box[3]:
                        continue
                    if other is None:
                        crowded = True
                    elif other.getName() == layer.getName():
                        collinear = (oy0, oy1) == (y0, y1) if horizontal else (ox0, ox1) == (x0, x1)
                        crowded = crowded or not collinear
                if crowded:
                    continue
                # met1 runs among the cells' pins and beside other nets' met1
                # on the next tracks, so it counts MET1_UM farther
                cost = abs(px - cx) + abs(py - cy) + (MET1_UM * dbu if layer.getName() == "met1" else 0) \
                    + TIER_UM[tier] * dbu
                if best is None or cost < best[0]:
                    best = (cost, layer, int(px - width / 2), int(py - width / 2),
                            int(px - width / 2) + width, int(py - width / 2) + width, end_um, clear_um)
    if best is not None and best[7] < ATTACH_CLEAR:
        print(f"Extend: {name} takes a pin {best[6]} um from a segment's end and clear of vias "
              f"and other wires within {best[7]} um")
    if best is None:
        fail(f"{name} has no wiring on met1 to met3 to extend")
    gap = int(ATTACH_GAP * dbu)
    zone = (best[2] - gap, best[3] - gap, best[4] + gap, best[5] + gap)

    # The old shapes less the gap: a segment through it is cut in two, and
    # anything else in it is left out.
    def pieces(item, zone=zone, name=name):
        if item.xMax() <= zone[0] or item.xMin() >= zone[2] or item.yMax() <= zone[1] or item.yMin() >= zone[3]:
            return None
        if item.isVia():
            via = item.getTechVia() or item.getVia()
            layers = [via.getBottomLayer(), via.getTopLayer()]
        else:
            layers = [item.getTechLayer()]
        parts = []
        if not item.isVia() and item.getTechLayer().getName() == best[1].getName():
            x0, y0, x1, y1 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
            if x1 - x0 >= y1 - y0:
                parts = [(item.getTechLayer(), x0, y0, zone[0], y1), (item.getTechLayer(), zone[2], y0, x1, y1)]
                parts = [p for p in parts if p[3] > p[1]]
                gone = (max(x0, zone[0]), y0, min(x1, zone[2]), y1)
            else:
                parts = [(item.getTechLayer(), x0, y0, x1, zone[1]), (item.getTechLayer(), x0, zone[3], x1, y1)]
                parts = [p for p in parts if p[4] > p[2]]
                gone = (x0, max(y0, zone[1]), x1, min(y1, zone[3]))
            cleared.append((name, item.getTechLayer().getName(), *gone))
        else:
            for layer in layers:
                cleared.append((name, layer.getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        return parts

    holder = odb.dbNet.create(block, f"fix_held_{index}")
    holders[holder.getName()] = name
    holder.setSpecial()
    copy_to_special(net, holder, pieces)
    odb.dbWire.destroy(net.getWire())
    for iterm in list(net.getITerms()):
        if not any(iterm.getInst().getName() == new.getInst().getName()
                   and iterm.getMTerm().getName() == new.getMTerm().getName() for new in new_pins):
            iterm.disconnect()
    # A port of the net leaves the session (an unconnected port stopped the
    # router, run r36f); the patched DEF keeps it.
    for bterm in list(net.getBTerms()):
        odb.dbBTerm.destroy(bterm)
    bterm = odb.dbBTerm.create(net, f"fix_attach_{index}")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, best[1], *best[2:6])
    bpin.setPlacementStatus("FIRM")
    attach_boxes.append(best[2:6])
    print(f"Extend: {name} from {best[1].getName()} at ({(best[2] + best[4]) / 2 / dbu:.2f}, "
          f"{(best[3] + best[5]) / 2 / dbu:.2f}) um to {len(new_pins)} new loads")

# ============================================================================
# Held wiring
# ============================================================================
# Every other routed net becomes special, its wires and vias copied shape by
# shape, so that the router treats them as fixed obstructions.
# The session is cut to a window around the patch's pins, so that the
# router's passes over the die stay short. Wiring and cells outside it are
# dropped here, which the splice never reads back.
window = None
for box in [iterm.getInst().getBBox() for net in patch_nets.values() for iterm in net.getITerms()] \
        + [odb.Rect(*box) for box in attach_boxes]:
    if window is None:
        window = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    window = [min(window[0], box.xMin()), min(window[1], box.yMin()),
              max(window[2], box.xMax()), max(window[3], box.yMax())]
margin = int(MARGIN_UM * dbu)
window = [window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin]


def inside(x0, y0, x1, y1):
    return x1 >= window[0] and x0 <= window[2] and y1 >= window[1] and y0 <= window[3]


held = 0
held_upper = set()
shape = odb.dbWirePathShape()
path = odb.dbWirePath()
for net in block.getNets():
    if net.getName() in patch_nets or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if upper_layers(net):
        held_upper.add(net.getName())
    swire = odb.dbSWire.create(net, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if not inside(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                continue
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia()
                if via is not None:
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
dropped = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        continue
    if any(iterm.getNet() is not None and iterm.getNet().getName() in patch_nets for iterm in inst.getITerms()):
        continue
    odb.dbInst.destroy(inst)
    dropped += 1
print(f"Held: {held} nets as special wiring, {dropped} cells outside the window "
      f"({window[0] / dbu:.0f}, {window[1] / dbu:.0f}) to ({window[2] / dbu:.0f}, {window[3] / dbu:.0f}) um "
      f"dropped ({time.time() - started:.0f} s)")

# ============================================================================
# Routing of the patch's nets
# ============================================================================
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {LAYERS[0]}-{LAYERS[1]}")
design.evalTclString(f"global_route -guide_file {out}/fix.guide -verbose")
# An mcon whose li1 pad overhangs its pin would change li1, which the fix
# may not (run r36c: 11 such pads), so mcon vias stay inside the pins.
design.evalTclString(f"detailed_route -droute_end_iter 12 -via_in_pin_bottom_layer li1 -via_in_pin_top_layer met1 "
                     f"-output_drc {out}/fix_route_drc.rpt -verbose 1")
design.evalTclString(f"check_antennas -report_file {out}/fix_antennas.rpt")
odb.write_def(block, os.path.join(out, "routed_patch.def"))
print(f"Routed: {len(patch_nets)} nets ({time.time() - started:.0f} s)")

# No other net of the patch may cross the old wiring cleared around a pin.
for name, net in patch_nets.items():
    wire = net.getWire()
    if wire is None:
        fail(f"{name} was not routed")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    while walker.getNextPath(path_item):
        while walker.getNextShape(shape_item):
            item = shape_item.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {item.getTechLayer().getName()}
            for owner, layer, x0, y0, x1, y1 in cleared:
                if owner != name and layer in layers and item.xMax() > x0 and item.xMin() < x1 \
                        and item.yMax() > y0 and item.yMin() < y1:
                    fail(f"{name} crosses the old wiring of {owner} on {layer} near its new pin")

# ============================================================================
# Amendments for the next round
# ============================================================================
# A held net rerouted alone met the next held net in four rounds out of
# five, so every held net with a shape within 1 um of a violation is routed
# again in the next round, unless it is routed above met3 (run r35l lost the
# met4 of two such nets).
# A violation between an extended net and the held copy of its own old
# wiring is none: both are one net in the fix.
amend = []
violations = []
own = 0
with open(os.path.join(out, "fix_route_drc.rpt")) as handle:
    same_net = False
    pending_avoid = []
    for line in handle:
        if line.strip().startswith("srcs:"):
            sources = re.findall(r"net:(\S+)", line)
            same_net = len(sources) == 2 and (holders.get(sources[0]) == sources[1]
                                              or holders.get(sources[1]) == sources[0])
            if same_net:
                own += 1
                continue
            for source in sources:
                if source not in patch_nets and source not in held_upper and source not in holders \
                        and f"reroute {source}" not in amend:
                    amend.append(f"reroute {source}")
            pending_avoid = [source for source in sources if source in extended] \
                if any(source in held_upper for source in sources) else []
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if found and not same_net:
            for source in pending_avoid:
                amend.append(f"avoid {source} {(float(found.group(1)) + float(found.group(3))) / 2:.3f} "
                             f"{(float(found.group(2)) + float(found.group(4))) / 2:.3f}")
            pending_avoid = []
            x0, y0, x1, y1 = (int(float(v) * dbu) for v in found.groups()[:4])
            violations.append((x0 - dbu, y0 - dbu, x1 + dbu, y1 + dbu, found.group(5)))
if violations:
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or f"reroute {net.getName()}" in amend \
                or net.getName() in held_upper or net.getName() in holders:
            continue
        near = False
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                for x0, y0, x1, y1, name in violations:
                    if box.xMax() >= x0 and box.xMin() <= x1 and box.yMax() >= y0 and box.yMin() <= y1 \
                            and (layer is None or layer.getName() == name):
                        near = True
        if near:
            amend.append(f"reroute {net.getName()}")
violations = len(violations)
# An extended net has no driver in this session, only its new branch, so its
# antenna ratio is judged by sign-off on the whole net, not here.
antennas = 0
net_name = None
with open(os.path.join(out, "fix_antennas.rpt")) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["Net:"]:
            net_name = words[1] if words[1] not in extended else None
            antennas += net_name is not None
        elif words[:1] == ["Pin:"] and net_name:
            amend.append(f"diode {net_name} {words[1].rsplit('/', 1)[0]}")
            net_name = None
if (violations or antennas) and not amend:
    fail(f"{violations} routing violations and {antennas} antenna nets that no amendment mends")
with open(os.path.join(out, "amend.txt"), "w") as handle:
    handle.writelines(line + "\n" for line in amend)
print(f"Round: {violations} routing violations, {antennas} nets over the antenna ratio, "
      f"{len(amend)} amendments; {own} violations between an extended net and its own old wiring set aside")
