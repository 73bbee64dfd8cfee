# ============================================================================
# splice.py
# Routes of the patch's nets into the patched DEF
# ============================================================================
"""Replaces, in the patched DEF, the NETS entries of the listed nets by those
of the routing session's DEF, and keeps every other line. A net listed as
'extended' keeps its entry, old routing included, and gains the session's
routing of it as further NEW segments. Fails if a listed net is missing from
either file or comes back without wiring."""

import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


# NETS entries by name, each as its list of lines
def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: line outside an entry in NETS: {line.strip()}")
        entries[current].append(line)
    return start, end, entries, order


# ============================================================================
# Routing statements
# ============================================================================
# The extractor joins wires at shared points, so a branch that meets the old
# routing along a segment or across it, with no point in common, is read as
# open (run r36c, one net of ten). An extended net's old and new routing are
# therefore broken into single segments, vias and patches, and a segment of
# one is cut wherever a point of the other lies inside it or the two cross.
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_NAMES = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
             "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
via_layers = {}


def read_vias(lines):
    inside = None
    for line in lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = ""
        elif words[:2] == ["END", "VIAS"]:
            return
        elif inside is not None and words[:1] == ["-"]:
            inside = words[1]
            via_layers[inside] = set()
        if inside:
            via_layers[inside].update(word for word in words if word in LAYER_ORDER)


def layers_of(via, name):
    if via in via_layers and len(via_layers[via]) == 2:
        return tuple(sorted(via_layers[via], key=LAYER_ORDER.index))
    for prefix, pair in VIA_NAMES.items():
        if via.startswith(prefix):
            return pair
    fail(f"{name}: no layers known for via {via}")


def parse_routing(text, name):
    """Items: ('seg', layer, (x, y, ext), (x, y, ext)), ('via', layer, (x, y), via),
    ('rect', layer, (x, y), rect)"""
    items = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in LAYER_ORDER:
            fail(f"{name}: routing statement on unknown layer '{layer}'")
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    fail(f"{name}: cannot read the point ( {' '.join(values)} )")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) == 3 else None)
                if previous is not None:
                    items.append(("seg", layer, previous, point))
                previous = point
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                    fail(f"{name}: cannot read a RECT patch")
                items.append(("rect", layer, previous[:2], tuple(int(v) for v in tokens[index + 2:index + 6])))
                index += 7
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and token not in ("MASK", "VIRTUAL", "TAPER",
                                                                                  "TAPERRULE", "STYLE"):
                if previous is None:
                    fail(f"{name}: via {token} without a point")
                pair = layers_of(token, name)
                if layer not in pair:
                    fail(f"{name}: via {token} does not touch {layer}")
                items.append(("via", layer, previous[:2], token))
                layer = pair[1] if layer == pair[0] else pair[0]
                previous = (previous[0], previous[1], None)
                index += 1
            else:
                fail(f"{name}: cannot read '{token}' in a routing statement")
    return items


def points_of(items):
    points = set()
    for item in items:
        if item[0] == "seg":
            points.add((item[1], item[2][0], item[2][1]))
            points.add((item[1], item[3][0], item[3][1]))
        elif item[0] == "via":
            for layer in layers_of(item[3], "via"):
                points.add((layer, item[2][0], item[2][1]))
    return points


def inside(segment, x, y):
    (_, _, a, b) = segment
    if a[1] == b[1] == y:
        return min(a[0], b[0]) < x < max(a[0], b[0])
    if a[0] == b[0] == x:
        return min(a[1], b[1]) < y < max(a[1], b[1])
    return False


def cut(items, cuts):
    """Each segment is cut at the points of cuts (layer, x, y) inside it."""
    result = []
    for item in items:
        if item[0] != "seg":
            result.append(item)
            continue
        at = sorted({(x, y) for layer, x, y in cuts if layer == item[1] and inside(item, x, y)},
                    key=lambda p: abs(p[0] - item[2][0]) + abs(p[1] - item[2][1]))
        start = item[2]
        for x, y in at:
            result.append(("seg", item[1], start, (x, y, None)))
            start = (x, y, None)
        result.append(("seg", item[1], start, item[3]))
    return result


def crossings(first, second):
    found = set()
    for a in first:
        for b in second:
            if a[0] != "seg" or b[0] != "seg" or a[1] != b[1]:
                continue
            for h, v in ((a, b), (b, a)):
                if h[2][1] == h[3][1] and v[2][0] == v[3][0]:
                    x, y = v[2][0], h[2][1]
                    if inside(h, x, y) and inside(v, x, y):
                        found.add((h[1], x, y))
    return found


# The DEF reader joins a NEW path to the routing before it only at the
# path's first point, so the branch's items follow the old routing in an
# order, and a direction, in which each starts at a point already reached.
def ordered(old_items, new_items, name):
    known = set()
    for item in old_items:
        if item[0] == "seg":
            known.update({(item[1], item[2][0], item[2][1]), (item[1], item[3][0], item[3][1])})
        elif item[0] == "via":
            known.update((layer, item[2][0], item[2][1]) for layer in layers_of(item[3], name))
    result = []
    pending = list(new_items)
    while pending:
        left = []
        for item in pending:
            if item[0] == "seg":
                a, b = (item[1], item[2][0], item[2][1]), (item[1], item[3][0], item[3][1])
                if a in known or b in known:
                    result.append(item if a in known else ("seg", item[1], item[3], item[2]))
                    known.update({a, b})
                    continue
            elif item[0] == "via":
                pair = layers_of(item[3], name)
                reached = [layer for layer in pair if (layer, item[2][0], item[2][1]) in known]
                if reached:
                    # Written on its lower layer, as the router writes vias:
                    # the reader took one written on its upper layer as open.
                    result.append(("via", pair[0], item[2], item[3]))
                    known.update((layer, item[2][0], item[2][1]) for layer in pair)
                    continue
            elif (item[1], item[2][0], item[2][1]) in known:
                result.append(item)
                continue
            left.append(item)
        if len(left) == len(pending):
            fail(f"{name}: {len(left)} items of the branch do not reach the old routing")
        pending = left
    return result


def write_item(item):
    if item[0] == "seg":
        a, b = item[2], item[3]
        return (f"{item[1]} ( {a[0]} {a[1]}{'' if a[2] is None else ' ' + a[2]} ) "
                f"( {b[0]} {b[1]}{'' if b[2] is None else ' ' + b[2]} )")
    if item[0] == "via":
        return f"{item[1]} ( {item[2][0]} {item[2][1]} ) {item[3]}"
    return f"{item[1]} ( {item[2][0]} {item[2][1]} ) RECT ( {' '.join(str(v) for v in item[3])} )"


# The old entry, its routing and the session's routing broken into items and
# cut at each other's points and crossings
def extend(old, new, name):
    text = "".join(new)
    start = text.find("+ ROUTED")
    if start < 0:
        fail(f"{name} has no routing in the routing session")
    routing = text[start + len("+ ROUTED"):].rstrip()
    if not routing.endswith(";"):
        fail(f"{name}: the routing session's entry does not end with ';'")
    routing = routing[:-1].rstrip()
    if any(line.lstrip().startswith("+") for line in routing.splitlines()[1:]):
        fail(f"{name}: the routing session's entry has properties after its routing")
    old_text = "".join(old).rstrip()
    old_start = old_text.find("+ ROUTED")
    if old_start < 0 or not old_text.endswith(";"):
        fail(f"{name} is listed as extended but has no routing in the patched DEF")
    old_routing = old_text[old_start + len("+ ROUTED"):-1].rstrip()
    if any(line.lstrip().startswith("+") for line in old_routing.splitlines()[1:]):
        fail(f"{name}: the patched DEF's entry has properties after its routing")
    old_items = parse_routing(old_routing, name)
    new_items = parse_routing(routing, name)
    crossing = crossings(old_items, new_items)
    old_cut = cut(old_items, points_of(new_items) | crossing)
    new_cut = cut(new_items, points_of(old_items) | points_of(new_items) | crossing)
    items = old_cut + ordered(old_cut, new_cut, name)
    print(f"Splice: {name} extended by {len(new_items)} items, {len(old_cut) - len(old_items)} old and "
          f"{len(new_cut) - len(new_items)} new segments cut where they meet")
    body = "\n      NEW ".join(write_item(item) for item in items)
    return [old_text[:old_start].rstrip() + "\n      + ROUTED " + body + " ;\n"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    names = [words[0] for words in listed]
    extended = {words[0] for words in listed if words[1:] == ["extended"]}
    if any(len(words) > 2 or words[1:] not in ([], ["extended"]) for words in listed):
        fail(f"{args.nets} has a line that is neither a net nor a net and 'extended'")
    if not names:
        fail(f"{args.nets} lists no net")
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    read_vias(patched)
    start, end, entries, order = nets_section(patched, args.patched)
    _, _, routes, _ = nets_section(routed, args.routed)
    for name in names:
        if name not in entries:
            fail(f"{name} is not in {args.patched}")
        if name not in routes:
            fail(f"{name} is not a regular net of {args.routed}")
        if not any("ROUTED" in line for line in routes[name]):
            fail(f"{name} has no wiring in {args.routed}")
        entries[name] = extend(entries[name], routes[name], name) if name in extended else routes[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.writelines(patched[:start + 1] + body + patched[end:])
    print(f"Splice: {len(names)} nets from {args.routed}")


if __name__ == "__main__":
    main()
