#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain lengths for the scan shift testbench
# ============================================================================

import argparse
import sys
from collections import defaultdict

CLOCKS = ("clk_core", "clk_axi")


def read_chains(path):
    positions = defaultdict(list)
    clocks = defaultdict(set)
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[2] not in CLOCKS:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position = int(words[0]), int(words[1])
            positions[chain].append(position)
            clocks[chain].add(words[2])
    return positions, clocks


def check_chains(positions, clocks, count):
    faults = []
    if sorted(positions) != list(range(count)):
        faults.append(f"chains {sorted(positions)} listed, 0 to {count - 1} expected")
    for chain, listed in sorted(positions.items()):
        if sorted(listed) != list(range(len(listed))):
            faults.append(f"chain {chain} positions are not 0 to {len(listed) - 1}, each once")
        if len(clocks[chain]) != 1:
            faults.append(f"chain {chain} mixes clocks {sorted(clocks[chain])}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file")
    parser.add_argument("include_file")
    parser.add_argument("--chains", type=int, default=10)
    args = parser.parse_args()

    try:
        positions, clocks = read_chains(args.chain_file)
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    faults = check_chains(positions, clocks, args.chains)
    if faults:
        print("SCAN FAIL: " + ", ".join(faults))
        return 1

    lengths = [len(positions[chain]) for chain in range(args.chains)]
    with open(args.include_file, "w") as include:
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    print(f"scan chains: {' '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
