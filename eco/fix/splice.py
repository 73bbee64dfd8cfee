# ============================================================================
# splice.py
# Routes of the patch's nets into the patched DEF
# ============================================================================
"""Replaces, in the patched DEF, the NETS entries of the listed nets by those
of the routing session's DEF, and keeps every other line. Fails if a listed
net is missing from either file or comes back without wiring."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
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
        entries[name] = routes[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.writelines(patched[:start + 1] + body + patched[end:])
    print(f"Splice: {len(names)} nets from {args.routed}")


if __name__ == "__main__":
    main()
