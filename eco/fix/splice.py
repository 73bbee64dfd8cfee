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


# The old entry with the new routing appended: the routing session's
# statements from its '+ ROUTED' on, as NEW segments before the old ';'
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
    if "+ ROUTED" not in old_text or not old_text.endswith(";"):
        fail(f"{name} is listed as extended but has no routing in the patched DEF")
    return [old_text[:-1].rstrip() + "\n      NEW" + routing + " ;\n"]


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
