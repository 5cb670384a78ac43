#!/usr/bin/env python3
"""Bad inputs for the shift simulation: a netlist with one chain cut (the
middle flop of chain 3 takes its own output as scan data, so it keeps its
start value) and a chain map with two neighbouring flops of chain 5 swapped.
Prints the chain, position and instance of each fault."""

import argparse
import re
import sys
from pathlib import Path

CUT_CHAIN = 3
SWAP_CHAIN = 5
SWAP_POSITION = 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chain_map", type=Path)
    parser.add_argument("bad_netlist", type=Path)
    parser.add_argument("bad_chain_map", type=Path)
    args = parser.parse_args()

    # Chain map entries, kept as written
    lines = args.chain_map.read_text().splitlines()
    starts = {}
    for index, line in enumerate(lines):
        header = re.match(r"chain (\d+) slot \d+ length (\d+)", line)
        if header:
            starts[int(header.group(1))] = (index + 1, int(header.group(2)))
    if CUT_CHAIN not in starts or SWAP_CHAIN not in starts:
        sys.exit(f"{args.chain_map}: chains {CUT_CHAIN} and {SWAP_CHAIN} not found")

    # Cut
    first, length = starts[CUT_CHAIN]
    position = length // 2
    flop = lines[first + position].strip().replace("\\", "")
    text = args.netlist.read_text()
    block = re.search(r"\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"{flop} not found in {args.netlist}")
    output = re.search(r"\.Q\(\s*(.*?)\s*\)\s*[,)]", block.group(1) + ")", re.S)
    if not output:
        sys.exit(f"{flop} has no Q connection")
    pins = block.group(1)
    cut, count = re.subn(r"\.SCD\(\s*(.*?)\s*\)(\s*[,)]|$)", lambda match: f".SCD({output.group(1)} )" +
                         match.group(2), pins, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{flop} has no SCD connection")
    args.bad_netlist.write_text(text[:block.start(1)] + cut + text[block.end(1):])
    print(f"cut chain {CUT_CHAIN} position {position} {flop}")

    # Swap
    first, length = starts[SWAP_CHAIN]
    upper = first + SWAP_POSITION
    lines[upper], lines[upper + 1] = lines[upper + 1], lines[upper]
    args.bad_chain_map.write_text("\n".join(lines) + "\n")
    print(f"swapped chain {SWAP_CHAIN} positions {SWAP_POSITION} and {SWAP_POSITION + 1}")


if __name__ == "__main__":
    main()
