#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one.

Registers and pads carry their names through synthesis and layout, while
gates and nets are renamed. Both netlists are simulated on the same random
register and pad values, so that every net gets a signature of its function.
A register of the new netlist whose next state differs from the routed
netlist's, or that the routed netlist lacks, is patched: its fan-in cone is
copied from the new netlist down to the first nets whose function some net
of the routed netlist already has, and those nets are tapped instead. The
result is a JSON file that eco/eco1.tcl applies to the database.

    patch.py ROUTED.v NEW.v PATCH.json LIBERTY...
"""

import json
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# A function true (or false) on fewer patterns than this is too close to a
# constant to be told apart from another by its signature, so such a net is
# never tapped: its gate is copied.
LOW_ENTROPY = 64

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = " ".join(text.split())
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" [", "[").rstrip()


def read_liberty(paths):
    cells = {}
    cell = pin = None
    for line in (line for path in paths for line in open(path)):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            cells[cell] = {"outputs": {}, "sequential": False}
            pin = None
            continue
        if cell is None:
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells[cell]["sequential"] = True
        found = re.match(r"\s*direction\s*:\s*\"?output", line)
        if found and pin:
            cells[cell]["outputs"].setdefault(pin, None)
        found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if found and pin:
            cells[cell]["outputs"][pin] = found.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(open(path).read()):
            master = match.group(1)
            name = net_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins)
            outputs = library.get(master, {"outputs": {}})["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, cell):
        return "CLK" in self.cells[cell][1] and self.cells[cell][1].get("D") is not None

    def is_leaf(self, cell):
        master = self.cells[cell][0]
        entry = self.library.get(master)
        return entry is None or entry["sequential"] or "IOPad" in master or any(
            function is None for function in entry["outputs"].values())

    def depth(self, net, memo):
        """Gates between the net and the registers, pads and ties before it,
        buffers aside."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in self.driver or self.is_leaf(self.driver[current][0]):
                memo[current] = 0
                stack.pop()
                continue
            cell, _ = self.driver[current]
            master, pins = self.cells[cell]
            inputs = [input_net for pin, input_net in pins.items()
                      if pin not in self.library[master]["outputs"]]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            step = 0 if list(self.library[master]["outputs"].values()) == ["A"] else 1
            memo[current] = step + max((memo[input_net] for input_net in inputs), default=0)
            stack.pop()
        return memo[net]

    def registers(self):
        return {cell.split("$")[0]: cell for cell in self.cells if self.is_register(cell)}

    def leaf_key(self, net):
        cell, pin = self.driver[net]
        return (cell.split("$")[0] if self.is_register(cell) else cell, pin)

    def simulate(self, leaf_value):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'[bh]0+", current) or current == "1'b0":
                    values[current] = 0
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'[bh]1", current):
                    values[current] = MASK
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = leaf_value(("port", current))
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                if self.is_leaf(cell):
                    values[current] = leaf_value(self.leaf_key(current))
                    stack.pop()
                    continue
                master, pins = self.cells[cell]
                inputs = [net for input_pin, net in pins.items()
                          if input_pin not in self.library[master]["outputs"]]
                missing = [net for net in inputs if net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {input_pin: values[net] for input_pin, net in pins.items()
                         if input_pin not in self.library[master]["outputs"]}
                for output_pin, function in self.library[master]["outputs"].items():
                    if output_pin in pins:
                        values[pins[output_pin]] = eval(compiled(function), {}, scope) & MASK
                stack.pop()
            return values[net]

        return value, values


_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def main():
    routed_path, new_path, output_path = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    routed = Netlist(routed_path, library)
    new = Netlist(new_path, library)
    routed_registers = routed.registers()
    new_registers = new.registers()

    leaf_signatures = {}
    generator = random.Random(1)

    def leaf_value(key):
        if key not in leaf_signatures:
            leaf_signatures[key] = generator.getrandbits(PATTERNS)
        return leaf_signatures[key]

    # Registers that synthesis merged or named differently are paired by
    # their next state: a new register takes an unpaired routed register's
    # value, and the pair stands if their next states then agree. A
    # register that holds its value feeds its own next state, so each pair
    # is tried in a fresh simulation of the new register's cone.
    routed_value, routed_values = routed.simulate(leaf_value)
    aliases = {}
    unpaired_new = [name for name in new_registers if name not in routed_registers]
    unpaired_routed = [name for name in routed_registers if name not in new_registers]
    progress = True
    while progress:
        progress = False
        for name in list(unpaired_new):
            cell = new_registers[name]
            for match in list(unpaired_routed):
                routed_cell = routed_registers[match]
                if routed.cells[routed_cell][0].replace("sdf", "df") != new.cells[cell][0]:
                    continue
                saved = {pin: leaf_signatures.get((name, pin)) for pin in ("Q", "Q_N")}
                for pin in ("Q", "Q_N"):
                    leaf_signatures[(name, pin)] = leaf_value((match, pin))
                trial_value, _ = new.simulate(leaf_value)
                if trial_value(new.cells[cell][1]["D"]) == routed_value(routed.cells[routed_cell][1]["D"]):
                    aliases[name] = match
                    unpaired_new.remove(name)
                    unpaired_routed.remove(match)
                    progress = True
                    break
                for pin, signature in saved.items():
                    if signature is None:
                        leaf_signatures.pop((name, pin), None)
                    else:
                        leaf_signatures[(name, pin)] = signature
    new_value, new_values = new.simulate(leaf_value)

    # Taps: every driven net of the routed netlist by its signature
    for net in list(routed.driver):
        routed_value(net)
    taps = {}
    for net, signature in routed_values.items():
        if net not in routed.driver:
            continue
        ones = bin(signature).count("1")
        if ones < LOW_ENTROPY or PATTERNS - ones < LOW_ENTROPY:
            continue
        taps.setdefault(signature, []).append(net)

    # A copy deep in the routed logic arrives late and slows what it already
    # drives, so a signal is tapped only from its copies within two gates of
    # its shallowest one.
    routed_depths = {}

    def usable_taps(net, signature):
        copies = taps.get(signature, [])
        if not copies:
            return []
        depths = {tap: routed.depth(tap, routed_depths) for tap in copies}
        limit = min(depths.values()) + 2
        return [tap for tap in copies if depths[tap] <= limit]

    # Registers to patch
    added = sorted(name for name in new_registers
                   if name not in routed_registers and name not in aliases)
    changed = []
    for name, cell in sorted(new_registers.items()):
        if name not in routed_registers:
            continue
        routed_cell = routed_registers[name]
        if new_value(new.cells[cell][1]["D"]) != routed_value(routed.cells[routed_cell][1]["D"]):
            changed.append(name)

    # Cone copy down to taps
    cells = []
    copied = {}
    nets = {}

    for name in added:
        master, pins = new.cells[new_registers[name]]
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                nets.setdefault(net, f"eco1_net_{len(nets)}")

    # Synthesis buffers are not copied: the layout's own repair buffers the
    # patch where its loads need it.
    def buffer_input(cell):
        master, pins = new.cells[cell]
        outputs = library[master]["outputs"]
        if len(outputs) == 1 and list(outputs.values())[0] == "A":
            return pins["A"]
        return None

    def cost(net, seen):
        if re.fullmatch(r"\d+'[bh][01]+", net) or net in nets or usable_taps(net, new_value(net)):
            return 0
        if net not in new.driver:
            return 10 ** 6
        cell, _ = new.driver[net]
        if new.is_leaf(cell):
            return 0 if cell.split("$")[0] in added else 10 ** 6
        through = buffer_input(cell)
        if through is not None:
            return cost(through, seen)
        if cell in seen:
            return 0
        seen.add(cell)
        master, pins = new.cells[cell]
        return 1 + sum(cost(input_net, seen) for input_pin, input_net in pins.items()
                       if input_pin not in library[master]["outputs"])

    def reference(net):
        if net in nets and new.driver.get(net, ("", ""))[0].split("$")[0] in added:
            return {"net": nets[net]}
        if re.fullmatch(r"\d+'[bh][01]+", net):
            return {"constant": int(new_values[net] != 0)}
        signature = new_value(net)
        usable = usable_taps(net, signature)
        if usable:
            return {"tap": usable}
        if net not in new.driver:
            raise SystemExit(f"patch: net {net} has no driver and no equal in the routed netlist")
        cell, pin = new.driver[net]
        if new.is_leaf(cell):
            raise SystemExit(f"patch: {cell}/{pin} has no equal in the routed netlist")
        through = buffer_input(cell)
        if through is not None:
            return reference(through)
        if net not in nets:
            nets[net] = f"eco1_net_{len(nets)}"
            copy(cell)
        return {"net": nets[net]}

    def copy(cell):
        if cell in copied:
            return
        copied[cell] = f"eco1_cell_{len(copied)}"
        master, pins = new.cells[cell]
        entry = {"name": copied[cell], "master": master, "pins": {}}
        cells.append(entry)
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                nets.setdefault(net, f"eco1_net_{len(nets)}")
                entry["pins"][pin] = {"net": nets[net]}
        for pin, net in pins.items():
            if pin not in library[master]["outputs"]:
                entry["pins"][pin] = reference(net)

    registers = []
    for name in added:
        cell = new_registers[name]
        master, pins = new.cells[cell]
        entry = {"name": cell, "master": master, "pins": {}}
        for pin, net in pins.items():
            if pin == "CLK":
                # Clocked from a leaf of the tree of the registers that share
                # the new register's clock net in the new netlist
                peers = [routed.cells[routed_registers[load.split("$")[0]]][1]["CLK"]
                         for load, load_pin in new.loads.get(net, [])
                         if load_pin == "CLK" and load.split("$")[0] in routed_registers]
                entry["pins"][pin] = {"clock": sorted(set(peers))}
            elif pin in library[master]["outputs"]:
                nets.setdefault(net, f"eco1_net_{len(nets)}")
                entry["pins"][pin] = {"net": nets[net]}
            else:
                entry["pins"][pin] = reference(net)
        registers.append(entry)
    # A changed register whose new next state only adds cases to the old
    # one keeps its old logic: the old next state is ORed with a net of the
    # new netlist that covers the added cases, gated by a routed net near
    # the old logic where that makes the covering net smaller. Otherwise
    # the whole new cone is copied.
    def fan_in(netlist, net, depth):
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in netlist.driver:
                    continue
                cell, _ = netlist.driver[current]
                if netlist.is_leaf(cell):
                    continue
                master, pins = netlist.cells[cell]
                for pin, input_net in pins.items():
                    if pin not in library[master]["outputs"] and input_net not in found:
                        found.append(input_net)
                        following.append(input_net)
            frontier = following
        return found

    def cone_nets(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or current not in new.driver:
                continue
            found.append(current)
            cell, _ = new.driver[current]
            if new.is_leaf(cell):
                continue
            master, pins = new.cells[cell]
            stack.extend(input_net for pin, input_net in pins.items()
                         if pin not in library[master]["outputs"])
        return found

    def new_gate(master, pins):
        name = f"eco1_cell_{len(copied)}"
        copied[name] = name
        output = f"eco1_net_{len(nets)}"
        nets[output] = output
        cells.append({"name": name, "master": master, "pins": dict(pins, **{
            list(library[master]["outputs"])[0]: {"net": output}})})
        return {"net": output}

    rewired = []
    for name in changed:
        routed_cell = routed_registers[name]
        old_net = routed.cells[routed_cell][1]["D"]
        new_net = new.cells[new_registers[name]][1]["D"]
        old_next = routed_value(old_net)
        new_next = new_value(new_net)
        added_cases = new_next & ~old_next & MASK
        best = None
        if old_next & ~new_next & MASK == 0:
            selects = [(MASK, None)] + [(routed_value(net), net) for net in fan_in(routed, old_net, 3)
                                        if net in routed.driver]
            # Terms: single nets of the new cones, or the AND of two cheap ones
            pool = set(cone_nets(new_net))
            for register in added:
                master, pins = new.cells[new_registers[register]]
                pool.update(cone_nets(pins["D"]))
                pool.update(net for pin, net in pins.items() if pin in library[master]["outputs"])
            terms = []
            for candidate in sorted(pool):
                price = cost(candidate, set())
                if price >= 10 ** 6:
                    continue
                for inverted in (False, True):
                    terms.append((price + inverted, [(candidate, inverted)],
                                  new_value(candidate) ^ (MASK if inverted else 0)))
            cheap = [term for term in terms if term[0] <= 3 and not added_cases & ~term[2] & MASK]
            for first in range(len(cheap)):
                for second in range(first + 1, len(cheap)):
                    terms.append((cheap[first][0] + cheap[second][0] + 1,
                                  cheap[first][1] + cheap[second][1], cheap[first][2] & cheap[second][2]))
            for price, factors, signature in terms:
                if added_cases & ~signature & MASK:
                    continue
                for select, select_net in selects:
                    covered = select & signature
                    if added_cases & ~covered & MASK or covered & ~new_next & MASK:
                        continue
                    total = price + (select_net is not None)
                    if best is None or total < best[0]:
                        best = (total, factors, select_net)
        if best is None:
            rewired.append({"instance": routed_cell, "pin": "D", "was": old_net,
                            "net": reference(new_net)})
            continue
        _, factors, select_net = best
        parts = []
        for candidate, inverted in factors:
            part = reference(candidate)
            if inverted:
                part = new_gate("sg13g2_inv_1", {"A": part})
            parts.append(part)
        term = parts[0] if len(parts) == 1 else new_gate("sg13g2_and2_1", {"A": parts[0], "B": parts[1]})
        if select_net is None:
            patched = new_gate("sg13g2_or2_1", {"A": {"tap": [old_net]}, "B": term})
        else:
            copies = taps.get(routed_value(select_net), [])
            patched = new_gate("sg13g2_a21o_1", {"A1": {"tap": [select_net] + [net for net in copies if net != select_net]}, "A2": term,
                                                 "B1": {"tap": [old_net]}})
        rewired.append({"instance": routed_cell, "pin": "D", "was": old_net, "net": patched})

    # Loads of the new registers' outputs are all inside the patch
    summary = {
        "registers_added": added,
        "registers_changed": changed,
        "registers_aliased": aliases,
        "gates_copied": len(cells),
        "registers": registers,
        "cells": cells,
        "rewired": rewired,
    }
    json.dump(summary, open(output_path, "w"), indent=1)

    # The same as Tcl lists for eco/eco1.tcl: name, master, then pin, kind
    # and value for each pin
    def tcl_pin(pin, use):
        kind = list(use)[0]
        value = use[kind]
        if isinstance(value, list):
            value = " ".join("{" + item + "}" for item in value)
        return f"{{{pin} {kind} {{{value}}}}}"

    with open(output_path.replace(".json", ".tcl"), "w") as tcl:
        tcl.write("# Generated by eco/patch.py from the routed and the resynthesised netlist\n")
        tcl.write("set eco_cells {}\nset eco_rewired {}\n")
        for entry in registers + cells:
            pins = " ".join(tcl_pin(pin, use) for pin, use in entry["pins"].items())
            tcl.write(f"lappend eco_cells [list {{{entry['name']}}} {entry['master']} [list {pins}]]\n")
        for entry in rewired:
            tcl.write(f"lappend eco_rewired [list {{{entry['instance']}}} {entry['pin']} "
                      f"{tcl_pin('D', entry['net'])} {{{entry['was']}}}]\n")
    print(f"patch: {len(added)} registers added, {len(changed)} changed, "
          f"{len(aliases)} renamed by synthesis, {len(cells)} gates copied")
    for name in added:
        print(f"  added   {name}")
    for name in changed:
        print(f"  changed {name}")


if __name__ == "__main__":
    main()
