#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Feed points at both ends of the met5 straps
# ============================================================================
"""Writes or checks the sign-off feed points of the supply nets.

The chip feeds the block at the west and east ends of every met5 strap, so
each strap of each supply net gets one point at each end, on the strap.
With --out the points are written from the DEF and then read back and
checked. With --check an existing file is checked against the DEF.
"""

import argparse
import os
import re
import sys
import tomllib

NETS = {"VDD", "VSS"}
LAYER = "met5"


class SourceError(Exception):
    pass


# ============================================================================
# Straps of the DEF
# ============================================================================
def read_straps(path):
    """Net to a list of (x0, x1, y, width) in um, one per met5 strap."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise SourceError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if block is None:
        raise SourceError(f"{path}: no SPECIALNETS")

    straps = {}
    net = None
    for line in block.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if wire and net:
            width, x0, y0, x1, y1 = (int(value) for value in wire.groups())
            if y0 != y1:
                raise SourceError(f"{path}: a {LAYER} strap of {net} is not horizontal")
            straps.setdefault(net, []).append(
                (min(x0, x1) / units, max(x0, x1) / units, y0 / units, width / units))

    if set(straps) != NETS:
        raise SourceError(f"{path}: {LAYER} straps found on {sorted(straps)}, expected {sorted(NETS)}")
    return straps


# ============================================================================
# Feed points
# ============================================================================
def strap_ends(straps):
    """Net to the points half a width inside each end of every strap."""
    points = {}
    for net, wires in straps.items():
        for x0, x1, y, width in sorted(wires, key=lambda wire: wire[2]):
            points.setdefault(net, []).append((round(x0 + width / 2, 2), round(y, 2)))
            points.setdefault(net, []).append((round(x1 - width / 2, 2), round(y, 2)))
    return points


def write_sources(points, def_file, path):
    lines = [
        "# ============================================================================",
        "# power_sources.toml",
        f"# Written by scripts/power_sources.py from {os.path.basename(def_file)}",
        "# ============================================================================",
        "",
        "[power.sources]",
    ]
    for net in sorted(points):
        lines.append(f"{net} = [")
        lines += [f'  ["{LAYER}", {x:.2f}, {y:.2f}],' for x, y in points[net]]
        lines.append("]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ============================================================================
# Check against the DEF
# ============================================================================
# A point passes when it lies on a strap of its own net and within one strap
# width of that strap's end. Every strap end must also have a point.
def check_sources(path, straps):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SourceError(f"{path}: {error}")
    if not isinstance(sources, dict) or not sources:
        raise SourceError(f"{path}: no [power.sources] table")
    if set(sources) != NETS:
        raise SourceError(f"{path}: feed points for {sorted(sources)}, expected {sorted(NETS)}")

    failures = []
    for net in sorted(sources):
        fed = set()
        for entry in sources[net]:
            if len(entry) != 3 or entry[0] != LAYER:
                failures.append(f"{net} {entry}: not a {LAYER} point")
                continue
            _, x, y = entry
            found = None
            for index, (x0, x1, centre, width) in enumerate(straps[net]):
                if abs(y - centre) > width / 2 or not x0 <= x <= x1:
                    continue
                if x - x0 <= width:
                    found = (index, "west")
                elif x1 - x <= width:
                    found = (index, "east")
                break
            if found is None:
                failures.append(f"{net} ({x:.2f}, {y:.2f}): not on a {LAYER} strap end of {net}")
            else:
                fed.add(found)
        for index, (x0, x1, centre, width) in enumerate(straps[net]):
            for end, x in (("west", x0), ("east", x1)):
                if (index, end) not in fed:
                    failures.append(f"{net} strap at y {centre:.2f}: no point at its {end} end ({x:.2f})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the feed points to this file")
    action.add_argument("--check", help="check this file of feed points")
    args = parser.parse_args()

    try:
        straps = read_straps(args.def_file)
        if args.out:
            points = strap_ends(straps)
            staged = args.out + ".new"
            write_sources(points, args.def_file, staged)
            failures = check_sources(staged, straps)
        else:
            failures = check_sources(args.check, straps)
    except (OSError, SourceError) as error:
        print(f"POWER-SOURCES FAIL: {error}")
        return 1

    checked = args.out or args.check
    for failure in failures[:20]:
        print(f"POWER-SOURCES FAIL: {failure}")
    if len(failures) > 20:
        print(f"POWER-SOURCES FAIL: {len(failures) - 20} more")
    if failures:
        print(f"POWER-SOURCES FAIL: {checked}: {len(failures)} faults against {args.def_file}")
        return 1

    if args.out:
        os.replace(staged, args.out)
    for net in sorted(straps):
        print(f"{net}: {len(straps[net])} straps, {2 * len(straps[net])} feed points")
    print(f"POWER-SOURCES PASS: {checked} holds one point at each {LAYER} strap end of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
