#!/usr/bin/env python3
# ============================================================================
# compare_top.py
# Top-level read of the views against block sign-off
# ============================================================================
"""Usage: compare_top.py --reads DIR --revision NAME SIGNOFF_DIR [...]

Reads the figures that top_read.tcl wrote for each revision, mode, corner and
view (DIR/NAME_MODE_CORNER_VIEW.tsv) and the sign-off run of that revision
(SIGNOFF_DIR/report.json and its timing/MODE/CORNER/sta.tsv), and fails when
a figure is missing or differs by more than its tolerance. The reference
pin that a corner's SDC names is judged by its arrival in sign-off's run at
that corner, against the arrival of the pin that sign-off chose there.
"""

import argparse
import json
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
VIEWS = ["liberty", "netlist"]
SIDES = {"max": "setup", "min": "hold"}


class ReadError(Exception):
    pass


AXI_GROUPS = {"axi", "rst_axi", "scan_axi"}


def port_group(name):
    if name in ("scan_in[9]", "scan_out[9]"):
        return "scan_axi"
    for prefix, group in (("cir_", "cir"), ("adc_in", "adc_in"), ("adc_out", "adc_out"),
                          ("res_", "res"), ("axi_", "axi"), ("irq", "axi"), ("rst_core", "rst_core"),
                          ("rst_axi", "rst_axi"), ("scan_", "scan")):
        if name.startswith(prefix):
            return group
    return None


def group_clock(group):
    return "clk_axi" if group in AXI_GROUPS else "clk_core"


def shift_sign(direction, word):
    """How a slack moves when the outside clock edge comes later."""
    return -1 if (direction, word) in (("in", "setup"), ("out", "hold")) else 1


def shift_derate(word):
    """The derate that top_read.tcl gave the insertion of this budget."""
    return "late" if word == "setup" else "early"


# ============================================================================
# Sign-off figures
# ============================================================================
def read_signoff(folder, mode):
    """Worst slacks, port groups, mean clock arrival and reference pin of each corner."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReadError(f"{path}: {error}")
    if report.get("checks", {}).get("slack", {}).get("status") != "pass":
        raise ReadError(f"{path}: no passed slack check")
    figures = report.get("figures", {})
    result = {}
    for corner in CORNERS:
        entry = {"worst": {}, "ports": {}, "insertion": {}, "reference": {}, "sinks": {}}
        for side, word in SIDES.items():
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise ReadError(f"{path}: no figure {key}")
            entry["worst"][word] = figures[key]
        table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        try:
            stream = open(table)
        except OSError as error:
            raise ReadError(f"{table}: {error}")
        with stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) == 7:
                    side, role, is_port, slack, pin, start = fields[1:]
                    word = SIDES[side]
                    if is_port == "1":
                        key = (port_group(pin), "out", word)
                    elif "/" not in start:
                        key = (port_group(start), "in", word)
                    else:
                        continue
                    if key[0] is None:
                        continue
                    slack = float(slack)
                    if key not in entry["ports"] or slack < entry["ports"][key]:
                        entry["ports"][key] = slack
                elif fields[0] == "reference" and len(fields) == 4:
                    entry["insertion"][fields[1]] = float(fields[3])
                    entry["reference"][fields[1]] = fields[2]
                elif fields[0] == "sink" and len(fields) == 4:
                    entry["sinks"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
        if not entry["ports"]:
            raise ReadError(f"{table}: no port paths")
        if set(entry["insertion"]) != {"clk_core", "clk_axi"}:
            raise ReadError(f"{table}: no mean arrival of both clocks")
        if set(entry["sinks"]) != {"clk_core", "clk_axi"}:
            raise ReadError(f"{table}: no register arrivals of both clocks")
        result[corner] = entry
    return result


# ============================================================================
# Top-level reads
# ============================================================================
def read_top(path, mode):
    entry = {"mode": None, "worst": {}, "ports": {}, "insertion": {}, "derate": {}, "reference": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    ended = False
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "mode" and len(fields) == 2:
                entry["mode"] = fields[1]
            elif fields[0] == "worst" and len(fields) == 3:
                entry["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 6:
                entry["ports"][(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "insertion" and len(fields) == 3:
                entry["insertion"][fields[1]] = float(fields[2])
            elif fields[0] == "derate" and len(fields) == 3:
                entry["derate"][fields[1]] = float(fields[2])
            elif fields[0] == "reference" and len(fields) == 3:
                entry["reference"].setdefault(fields[1], set()).add(fields[2])
            elif fields[0] == "end":
                ended = True
            elif fields[0] not in ("note",):
                raise ReadError(f"{path}: unread line: {line.strip()}")
    if not ended:
        raise ReadError(f"{path}: no end line, the session did not finish")
    if entry["mode"] != mode:
        raise ReadError(f"{path}: read in mode {entry['mode']}, not {mode}")
    if set(entry["worst"]) != {"setup", "hold"}:
        raise ReadError(f"{path}: no worst setup and hold")
    if not entry["reference"]:
        raise ReadError(f"{path}: no reference pin")
    return entry


# ============================================================================
# Comparison
# ============================================================================
def compare(name, mode, signoff, reads, tolerance, insertion_tolerance, reference_tolerance):
    rows, failures, pins = [], [], []

    def judge(corner, view, figure, top, block, limit):
        where = f"{name} {mode} {corner} {view} {figure}"
        if top is None or block is None:
            failures.append(f"{where}: {'no top figure' if top is None else 'no sign-off figure'}")
            rows.append((name, mode, corner, view, figure, top, block, None, "MISSING"))
            return
        difference = top - block
        verdict = "ok" if abs(difference) <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{where}: {top:+.3f} against {block:+.3f} ns "
                            f"({difference:+.3f}, tolerance {limit:.3f})")
        rows.append((name, mode, corner, view, figure, top, block, difference, verdict))

    for corner in CORNERS:
        block = signoff[corner]
        for view in VIEWS:
            top = reads[(corner, view)]
            # The timing model holds only the boundary paths, so only the
            # netlist can give the block's worst path.
            if view == "netlist":
                for word in SIDES.values():
                    judge(corner, view, f"worst {word}", top["worst"].get(word), block["worst"][word], tolerance)
            for key in sorted(block["ports"]):
                group, direction, word = key
                slack = top["ports"].get(key)
                # The timing model's budgets count from the insertion that it
                # implies. The slack is moved to sign-off's mean arrival, so
                # that the arcs are judged apart from that figure.
                if view == "liberty" and slack is not None:
                    clock = group_clock(group)
                    if clock not in top["insertion"]:
                        failures.append(f"{name} {mode} {corner} {view}: no insertion of {clock}")
                        continue
                    offset = top["insertion"][clock] - block["insertion"][clock]
                    factor = top["derate"].get(shift_derate(word))
                    if factor is None:
                        failures.append(f"{name} {mode} {corner} {view}: no {shift_derate(word)} derate")
                        continue
                    slack -= shift_sign(direction, word) * factor * offset
                judge(corner, view, f"{group} {direction} {word}", slack, block["ports"][key], tolerance)
            if view == "liberty":
                for clock in sorted(block["insertion"]):
                    judge(corner, view, f"insertion {clock}", top["insertion"].get(clock),
                          block["insertion"][clock], insertion_tolerance)
            # Registers within a picosecond of the mean are common, so the
            # pin's name may differ from sign-off's where its arrival agrees.
            for clock in sorted(block["reference"]):
                named = sorted(top["reference"].get(clock, ()))
                if len(named) != 1:
                    failures.append(f"{name} {mode} {corner} {view} reference {clock}: "
                                    f"{len(named)} reference pins in the SDC")
                    continue
                arrival = block["sinks"][clock].get(named[0])
                judge(corner, view, f"reference {clock}", arrival, block["insertion"][clock], reference_tolerance)
                offset = None if arrival is None else arrival - block["insertion"][clock]
                pins.append((name, mode, corner, view, clock, named[0], block["reference"][clock], offset))
    return rows, failures, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reads", required=True)
    parser.add_argument("--revision", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR"))
    parser.add_argument("--tolerance-ns", type=float, default=0.05)
    # The model gives only the earliest and latest register arrival, and
    # their midpoint stands in for the mean that the budgets count from.
    parser.add_argument("--insertion-tolerance-ns", type=float, default=0.1)
    parser.add_argument("--reference-tolerance-ns", type=float, default=0.001)
    parser.add_argument("--table", help="write every compared figure to this file")
    args = parser.parse_args()

    rows, failures, pins = [], [], []
    for name, folder in args.revision:
        for mode in MODES:
            try:
                signoff = read_signoff(folder, mode)
                reads = {(corner, view): read_top(os.path.join(args.reads, f"{name}_{mode}_{corner}_{view}.tsv"), mode)
                         for corner in CORNERS for view in VIEWS}
            except ReadError as error:
                print(f"TOP-READ FAIL: {name} {mode}: {error}")
                return 1
            more_rows, more_failures, more_pins = compare(name, mode, signoff, reads, args.tolerance_ns,
                                                          args.insertion_tolerance_ns, args.reference_tolerance_ns)
            rows += more_rows
            failures += more_failures
            pins += more_pins

    lines = [f"{'revision':8} {'mode':5} {'corner':13} {'view':8} {'figure':22} {'top':>8} {'sign-off':>8} "
             f"{'diff':>7}  verdict"]
    for name, mode, corner, view, figure, top, block, difference, verdict in rows:
        top_text = "-" if top is None else f"{top:+.3f}"
        block_text = "-" if block is None else f"{block:+.3f}"
        difference_text = "-" if difference is None else f"{difference:+.3f}"
        lines.append(f"{name:8} {mode:5} {corner:13} {view:8} {figure:22} {top_text:>8} {block_text:>8} "
                     f"{difference_text:>7}  {verdict}")
    lines.append("")
    lines.append(f"{'revision':8} {'mode':5} {'corner':13} {'view':8} {'clock':8} {'diff':>8}  "
                 f"reference pin of the SDC, and of sign-off")
    for name, mode, corner, view, clock, named, chosen, offset in pins:
        offset_text = "-" if offset is None else f"{offset:+.4f}"
        lines.append(f"{name:8} {mode:5} {corner:13} {view:8} {clock:8} {offset_text:>8}  "
                     f"{named}, {'the same' if named == chosen else chosen}")

    # Worst slack figure of each mode
    lines.append("")
    for mode in MODES:
        slacks = [row for row in rows if row[1] == mode and row[7] is not None
                  and row[4].split()[0] not in ("insertion", "reference")]
        if not slacks:
            failures.append(f"{mode}: no slack figure compared")
            continue
        worst = max(slacks, key=lambda row: abs(row[7]))
        lines.append(f"{mode}: {sum(row[1] == mode for row in rows)} figures, worst slack difference "
                     f"{worst[7]:+.3f} ns ({worst[0]} {worst[2]} {worst[3]} {worst[4]})")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"TOP-READ FAIL: {failure}")
    if failures:
        return 1
    print(f"TOP-READ PASS: {len(rows)} figures within {args.tolerance_ns:.3f} ns of sign-off "
          f"(insertion {args.insertion_tolerance_ns:.3f} ns, reference pin {args.reference_tolerance_ns:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
