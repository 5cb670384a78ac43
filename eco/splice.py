#!/usr/bin/env python3
"""Takes the touched nets' wires from the scratch route's DEF into the patched DEF.

    splice.py PATCHED.def ROUTED.def NETS.txt OUTPUT.def
"""

import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"splice: no {name} section")
    return start, end


def entries(body):
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", body, re.M | re.S):
        key = match.group(1).replace("\\", "")
        found[key] = match.group(0)
        order.append(key)
    return found, order


def main():
    patched_path, routed_path, nets_path, output_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    touched = [line.strip().replace("\\", "") for line in open(nets_path) if line.strip()]

    start, end = sections(routed, "NETS")
    routed_nets, _ = entries(routed[start.end():end.start()])
    start, end = sections(patched, "NETS")
    patched_nets, order = entries(patched[start.end():end.start()])
    missing = [name for name in touched if name not in routed_nets or name not in patched_nets]
    if missing:
        raise SystemExit(f"splice: {len(missing)} touched nets missing, first {missing[0]}")
    unrouted = [name for name in touched if "ROUTED" not in routed_nets[name]
                and len(re.findall(r"\( ", routed_nets[name])) > 1]
    for name in touched:
        patched_nets[name] = routed_nets[name]
    nets = "".join(patched_nets[name] for name in order)
    patched = patched[:start.end()] + "\n" + nets + patched[end.start():]

    # Vias that the router made
    start, end = sections(routed, "VIAS")
    routed_vias, routed_order = entries(routed[start.end():end.start()])
    start, end = sections(patched, "VIAS")
    patched_vias, patched_order = entries(patched[start.end():end.start()])
    added = [name for name in routed_order if name not in patched_vias]
    for name in routed_order:
        if name in patched_vias and patched_vias[name].split() != routed_vias[name].split():
            raise SystemExit(f"splice: via {name} differs between the two DEFs")
    body = "".join(patched_vias[name] for name in patched_order) + "".join(routed_vias[name] for name in added)
    count = len(patched_order) + len(added)
    patched = patched[:start.start()] + f"VIAS {count} ;\n" + body + patched[end.start():]

    open(output_path, "w").write(patched)
    print(f"splice: {len(touched)} nets taken from the route, {len(added)} vias added, "
          f"{len(unrouted)} without wires")
    if unrouted:
        raise SystemExit(f"splice: unrouted nets, first {unrouted[0]}")


if __name__ == "__main__":
    main()
