#!/usr/bin/env python3
"""Fit the estimates' wire parasitics to sign-off's extraction.

Usage: fit_wire_rc.py ROUTED.def EXTRACTED.spef

Reads the routed wires of every net from the DEF (length by layer, vias)
and the total capacitance and the sum of the resistors of every net from
the SPEF, and fits by least squares:
  capacitance = sum over Metal2..Metal5 of c(layer) * length + constant
  resistance  = sum over Metal2..Metal5 of r(layer) * length + r(via) * vias
It prints the per-layer figures at the SPEF's own scale (its C_UNIT), the
same divided back to the nominal rules, and the per-um figures of all
signal nets and all clock nets for the placement estimate. The values in
calibrated_rc (flow/setup.tcl) were written from its output on the fifth
sign-off run's chip; runs/wire_rc.rst records that output.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_def(path):
    nets = {}
    clock = set()
    dbu = 1000.0
    in_nets = False
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            s = line.strip()
            if s.startswith("- "):
                net = s.split()[1].replace("\\", "")
                nets[net] = [0.0] * len(LAYERS) + [0]
            if net is not None and "USE CLOCK" in s:
                clock.add(net)
            m = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW) (\S+)\s+(.*)", s)
            if not m or net is None or m.group(1) not in LAYERS:
                continue
            rest = m.group(2)
            if re.search(r"\)\s+Via", rest):
                nets[net][-1] += 1
            x0 = y0 = None
            length = 0.0
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                x = x0 if x == "*" else float(x)
                y = y0 if y == "*" else float(y)
                if x0 is not None:
                    length += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
            nets[net][LAYERS.index(m.group(1))] += length / dbu
    if not nets:
        sys.exit(f"FAIL no routed nets in {path}")
    return nets, clock


def read_spef(path):
    names = {}
    caps = {}
    res = {}
    c_unit = None
    mode = None
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1])
                continue
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                mode = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = fields[1]
                caps[current] = float(fields[2])
                res[current] = 0.0
                mode = None
                continue
            if line.startswith("*RES"):
                mode = "res"
                continue
            if line.startswith(("*CAP", "*CONN", "*END")):
                mode = None
                continue
            if mode == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                names[fields[0]] = fields[1].strip().replace("\\", "")
            elif mode == "res":
                fields = line.split()
                if len(fields) >= 4:
                    res[current] += float(fields[3])
    if c_unit is None or not caps:
        sys.exit(f"FAIL no C_UNIT or no nets in {path}")
    caps = {names.get(k, k): v * c_unit for k, v in caps.items()}
    res = {names.get(k, k): v for k, v in res.items()}
    return caps, res, c_unit


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets, clock = read_def(sys.argv[1])
    caps, res, c_unit = read_spef(sys.argv[2])
    keys = [n for n in nets if n in caps and sum(nets[n][:5]) > 0]
    if len(keys) < 1000:
        sys.exit(f"FAIL only {len(keys)} nets match between the DEF and the SPEF")
    x = np.array([nets[n] for n in keys])
    c = np.array([caps[n] for n in keys])
    r = np.array([res[n] for n in keys])
    length = x[:, :5].sum(1)
    long = length > 20
    a = np.hstack([x[long, 1:5], np.ones((long.sum(), 1))])
    cfit = np.linalg.lstsq(a, c[long], rcond=None)[0]
    rfit = np.linalg.lstsq(x[:, 1:6], r, rcond=None)[0]
    print(f"nets matched: {len(keys)} (capacitance fitted on {long.sum()} over 20 um)")
    print(f"SPEF C_UNIT {c_unit} PF")
    print(f"{'layer':8} {'C fF/um (SPEF scale)':>22} {'C fF/um (nominal)':>18} {'R ohm/um':>10}")
    for i, layer in enumerate(LAYERS[1:]):
        print(f"{layer:8} {1e3 * cfit[i]:22.4f} {1e3 * cfit[i] / c_unit:18.4f} {rfit[i]:10.4f}")
    print(f"via resistance {rfit[4]:.2f} ohm, capacitance constant {1e3 * cfit[4]:.2f} fF a net")
    is_clock = np.array([n in clock for n in keys])
    for label, sel in (("signal", ~is_clock), ("clock", is_clock)):
        print(f"{label} nets {sel.sum()}: C {1e3 * c[sel].sum() / length[sel].sum() / c_unit:.4f} fF/um nominal, "
              f"share by layer {np.round(x[sel, 1:5].sum(0) / length[sel].sum(), 3).tolist()}")
    for low in (100, 300):
        sel = length > low
        print(f"nets over {low} um: {sel.sum()}, R {r[sel].sum() / length[sel].sum():.3f} ohm/um with vias")


if __name__ == "__main__":
    main()
