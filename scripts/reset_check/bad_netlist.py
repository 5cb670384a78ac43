#!/usr/bin/env python3
"""Bad input for the reset check: the netlist with the reset pin of one flop
behind a control output tied high. Prints the output and the flop."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}
FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")

# CE# is held in an enable flop between operations, so an X there lasts from
# the release until the first command. The first of these outputs whose cone
# holds such a flop with a real reset is taken.
TARGETS = [f"fl_ce_n[{bit}]" for bit in range(6)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("bad_netlist", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    clean = re.sub(r"\(\*.*?\*\)", "", text)
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(clean):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not instances:
        sys.exit(f"no instances parsed from {args.netlist}")

    # Fan-in cone of each target, breadth first, up to the first enable flop
    chosen = None
    for target in TARGETS:
        pad = "u_pad_" + target.replace("[", "_").replace("]", "")
        if pad not in instances:
            continue
        queue = deque([instances[pad][1]["c2p"]])
        seen = set()
        while queue and chosen is None:
            net = queue.popleft()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            name = drivers[net]
            cell, pins = instances[name]
            if cell.startswith(FLOPS):
                reset = pins.get("RESET_B", "")
                if "_DFFE_" in name and reset and drivers.get(reset, "") and \
                        not instances[drivers[reset]][0].startswith("sg13g2_tie"):
                    chosen = (target, name)
                continue
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS:
                    queue.append(source)
        if chosen:
            break
    if chosen is None:
        sys.exit("no control output has an enable flop with a reset in its cone")

    target, flop = chosen
    escaped = re.escape(flop)
    block = re.compile(r"(" + escaped + r"\s*\(.*?\.RESET_B\s*\()\s*(.*?)\s*(\))", re.S)
    bad, count = block.subn(r"\g<1>1'b1\3", text, count=1)
    if count != 1:
        sys.exit(f"could not rewrite the reset pin of {flop}")
    args.bad_netlist.write_text(bad)
    print(f"{target} {flop.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
