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
reset = net_at(register("axi_reset"), "Q")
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
reset_pin = port_data("rst_axi_n")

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


def touch(net):
    patch_nets[net.getName()] = net


def connect(inst, name, net):
    iterm = pin(inst, name)
    old = iterm.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        touch(old)
        iterm.disconnect()
    net.setDoNotTouch(False)
    iterm.connect(net)
    touch(net)


def gate(cell, inputs, output=None):
    inst = spare(cell)
    inst.setDoNotTouch(False)
    for name, net in inputs.items():
        connect(inst, name, net)
    out_pin = "X" if cell in ("a21o_1", "and2_1") else "Y"
    if output is None:
        output = odb.dbNet.create(block, f"{inst.getName()}_fix")
    connect(inst, out_pin, output)
    return output


status4 = spare("sdfxtp_1", "clk_axi")
enable4 = spare("sdfxtp_1", "clk_axi")
status4_q = net_at(status4, "Q")
enable4_q = net_at(enable4, "Q")

# STATUS bit 4: set by a counted result with the NO_PATH flag, held unless
# cleared, and cleared in reset, in the form synthesis gave bit 3
set4_n = gate("nand2_1", {"A": count, "B": no_path})
write_data_n = gate("inv_2", {"A": write_data})
hold4_n = gate("o21ai_0", {"A1": write_data_n, "A2": clear_off, "B1": status4_q})
status4_d = gate("a21oi_1", {"A1": set4_n, "A2": hold4_n, "B1": reset})
connect(status4, "D", status4_d)

# IRQ_EN bit 4: the write data while IRQ_EN is written, else held, and zero
# in reset
enable4_n = gate("mux2i_1", {"A0": write_data, "A1": enable4_q, "S": write_off})
enable4_d = gate("nor2_1", {"A": enable4_n, "B": reset})
connect(enable4, "D", enable4_d)

# irq: the bit 4 term joins the register's old next state
irq_old = net_at(irq, "D")
both_n = gate("nand2_1", {"A": status4_q, "B": enable4_q})
both = gate("nor2_1", {"A": both_n, "B": reset})
connect(irq, "D", gate("a21o_1", {"A1": both, "A2": reset_pin, "B1": irq_old}))

# Read data bit 4: the STATUS and IRQ_EN terms join the old next state
rdata4_old = net_at(rdata4, "D")
read_n = gate("a22oi_1", {"A1": select_status, "A2": status4_q, "B1": select_enable, "B2": enable4_q})
read = gate("nor2_1", {"A": read_n, "B": reset})
connect(rdata4, "D", gate("a21o_1", {"A1": read, "A2": read, "B1": rdata4_old}))

# Amendments of earlier rounds
amendments = []
if os.environ.get("FIX_EXTRA"):
    with open(os.environ["FIX_EXTRA"]) as handle:
        amendments = [line.split() for line in handle if line.strip() and not line.startswith("#")]
for words in amendments:
    if words[0] == "reroute":
        net = block.findNet(words[1])
        if net is None:
            fail(f"amendment names no net {words[1]}")
        touch(net)
    elif words[0] == "diode":
        net = block.findNet(words[1])
        diode = spare_near("diode_2", instance(words[2].replace("\\", "")))
        diode.setDoNotTouch(False)
        connect(diode, "DIODE", net)
    else:
        fail(f"unknown amendment {' '.join(words)}")

for net in patch_nets.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

patched_def = os.path.join(out, "patched.def")
odb.write_def(block, patched_def)
design.evalTclString(f"write_verilog {out}/6_final.v")
with open(os.path.join(out, "patch_nets.txt"), "w") as handle:
    handle.write("# nets whose connections the fix changes, routed again\n")
    for name in sorted(patch_nets):
        handle.write(name + "\n")
with open(os.path.join(out, "patch_cells.txt"), "w") as handle:
    handle.write("# spare cells that the fix uses\n")
    for name in sorted(taken):
        handle.write(f"{name} {instance(name).getMaster().getName()}\n")
print(f"Patch: {len(taken)} spare cells, {len(patch_nets)} nets ({time.time() - started:.0f} s)")

# ============================================================================
# Held wiring
# ============================================================================
# Every other routed net becomes special, its wires and vias copied shape by
# shape, so that the router treats them as fixed obstructions.
# The session is cut to a window around the patch's pins, so that the
# router's passes over the die stay short. Wiring and cells outside it are
# dropped here, which the splice never reads back.
window = None
for net in patch_nets.values():
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if window is None:
            window = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        window = [min(window[0], box.xMin()), min(window[1], box.yMin()),
                  max(window[2], box.xMax()), max(window[3], box.yMax())]
margin = int(MARGIN_UM * dbu)
window = [window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin]


def inside(x0, y0, x1, y1):
    return x1 >= window[0] and x0 <= window[2] and y1 >= window[1] and y0 <= window[3]


held = 0
shape = odb.dbWirePathShape()
path = odb.dbWirePath()
for net in block.getNets():
    if net.getName() in patch_nets or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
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
design.evalTclString(f"detailed_route -droute_end_iter 12 "
                     f"-output_drc {out}/fix_route_drc.rpt -verbose 1")
design.evalTclString(f"check_antennas -report_file {out}/fix_antennas.rpt")
odb.write_def(block, os.path.join(out, "routed_patch.def"))
print(f"Routed: {len(patch_nets)} nets ({time.time() - started:.0f} s)")

# ============================================================================
# Amendments for the next round
# ============================================================================
# A held net rerouted alone met the next held net in four rounds out of
# five, so every held net with a shape within 1 um of a violation is routed
# again in the next round.
amend = []
violations = []
with open(os.path.join(out, "fix_route_drc.rpt")) as handle:
    for line in handle:
        if line.strip().startswith("srcs:"):
            for source in re.findall(r"net:(\S+)", line):
                if source not in patch_nets and f"reroute {source}" not in amend:
                    amend.append(f"reroute {source}")
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if found:
            x0, y0, x1, y1 = (int(float(v) * dbu) for v in found.groups()[:4])
            violations.append((x0 - dbu, y0 - dbu, x1 + dbu, y1 + dbu, found.group(5)))
if violations:
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or f"reroute {net.getName()}" in amend:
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
antennas = 0
net_name = None
with open(os.path.join(out, "fix_antennas.rpt")) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["Net:"]:
            net_name = words[1]
            antennas += 1
        elif words[:1] == ["Pin:"] and net_name:
            amend.append(f"diode {net_name} {words[1].rsplit('/', 1)[0]}")
            net_name = None
if (violations or antennas) and not amend:
    fail(f"{violations} routing violations and {antennas} antenna nets that no amendment mends")
with open(os.path.join(out, "amend.txt"), "w") as handle:
    handle.writelines(line + "\n" for line in amend)
print(f"Round: {violations} routing violations, {antennas} nets over the antenna ratio, "
      f"{len(amend)} amendments")
