#!/usr/bin/env python3
"""Scan shift simulation of the lamphun netlist against the flow's chain map."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "reset_check"))
from reset_check import delayed_cells  # noqa: E402

CHAINS = 8
CHAIN_LINE = re.compile(r"chain (\d+) slot (\d+) length (\d+) in fl_io4\[(\d+)\] out fl_io0\[(\d+)\]$")
INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Starts of every flop and latch in Verilator: zeros, ones, and random. A
# scan-out that depends on the start state stands for an X. Icarus then runs
# the random pattern, without the loads, from X with the kit's cell models.
STARTS = [("zeros start", ["+verilator+rand+reset+0"]),
          ("ones start", ["+verilator+rand+reset+1"]),
          ("random start", ["+verilator+rand+reset+2", "+verilator+seed+7"])]


def fail(message):
    print(f"check-scan: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_chain_map(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_LINE.match(line)
        if header:
            chain, slot, length, scan_in, scan_out = map(int, header.groups())
            if chain in chains or scan_in != chain or scan_out != chain or not 0 <= chain < CHAINS:
                fail(f"{path}:{number}: unexpected chain line: {line}")
            if slot != chain // 2:
                fail(f"{path}:{number}: chain {chain} on slot {slot}, the scan rules give slot {chain // 2}")
            current = {"slot": slot, "length": length, "flops": []}
            chains[chain] = current
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            fail(f"chain {chain}: header length {entry['length']}, {len(entry['flops'])} instances listed")
    return chains


def read_netlist(path):
    """Instance names and cell types of the top module (the netlist is flat)."""
    instances = {}
    modules = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            modules.append(stripped.split()[1].split("(")[0])
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2)
            instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if modules != ["lamphun"]:
        fail(f"{path}: modules {modules}, expected one flat module lamphun")
    return instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def sram_stub(cell, pdk_root):
    """Black box of an SRAM macro with its outputs held at 0."""
    model = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / f"{cell}.v"
    if not model.exists():
        fail(f"no model of {cell} in the PDK ({model})")
    text = model.read_text()
    body = text[text.index(f"module {cell}"):]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        fail(f"no ports found in {model}")
    lines = [f"module {cell} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width} {port};".replace("  ;", ";"))
        if direction == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def liberty_models(liberty, work):
    """Cell models from the kit's Liberty, with latch outputs 1 ps late so
    that a flop clocked on the edge that opens a latch takes its old value."""
    raw = work / "cells_liberty_raw.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {raw}"], capture_output=True, text=True)
    if result.returncode != 0 or not raw.exists():
        fail(f"yosys could not read {liberty}:\n{result.stderr}")
    text = raw.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    out = []
    for module in modules:
        if re.match(r"module sg13g2_dl[hl]", module):
            module = re.sub(r"assign (Q|Q_N) = ", r"assign #0.001 \1 = ", module)
        out.append(module)
    models = work / "cells_liberty.v"
    models.write_text("".join(out))
    return models


def write_chain_includes(chains, instances, work):
    missing = []
    for chain, entry in chains.items():
        for name in entry["flops"]:
            if name not in instances:
                missing.append(f"chain {chain}: {name}")
    if missing:
        fail("chain map names instances that the netlist lacks:\n  " + "\n  ".join(missing[:20]))

    lengths = [chains[chain]["length"] for chain in range(CHAINS)]
    slots = [chains[chain]["slot"] for chain in range(CHAINS)]
    header = [
        "// Generated by scripts/scan_shift/scan_shift.py from the chain map",
        f"localparam int CHAINS = {CHAINS};",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
        *[f"    {chain}: return {length};" for chain, length in enumerate(lengths)],
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "function automatic int chain_slot(int chain);",
        "  case (chain)",
        *[f"    {chain}: return {slot};" for chain, slot in enumerate(slots)],
        "    default: return -1;",
        "  endcase",
        "endfunction",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int TOTAL_FLOPS = {sum(lengths)};",
    ]
    (work / "scan_chains.svh").write_text("\n".join(header) + "\n")

    body = ["// Generated by scripts/scan_shift/scan_shift.py from the chain map"]
    for chain in range(CHAINS):
        flops = chains[chain]["flops"]
        padding = max(lengths) - len(flops)
        terms = ([f"{padding}'d0"] if padding else []) + [f"dut.{escaped(name)}.Q" for name in reversed(flops)]
        body.append(f"assign contents[{chain}] = {{\n  " + ",\n  ".join(terms) + "};")
    (work / "scan_contents.svh").write_text("\n".join(body) + "\n")


def run(command, log_path, work, timeout):
    """Return code of a run, or None after a time-out."""
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                   cwd=work).returncode
    except subprocess.TimeoutExpired:
        return None


def report(chains, name, log_path, returncode, seconds, failures):
    if returncode is None:
        print(f"{name}: FAIL, timed out")
        failures.append(f"{name} timed out")
        return
    lines = log_path.read_text().splitlines()
    bad = [line for line in lines if "SCAN FAIL" in line]
    passed = returncode == 0 and not bad and "SCAN PASS" in lines
    print(f"{name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s ({log_path})")
    for line in lines:
        if line.startswith(("start state:", "contents:")):
            print("  " + line)
    shown = {}
    for line in bad:
        detail = re.search(r"chain (\d+) (position|frame) (\d+)", line)
        if detail:
            key = detail.group(1, 2)
            shown[key] = shown.get(key, 0) + 1
            if shown[key] > 3:
                continue
            if detail.group(2) == "position":
                chain, index = int(detail.group(1)), int(detail.group(3))
                line += f" ({chains[chain]['flops'][index]})"
        print("  " + line)
    if not passed:
        failures.append(f"{name} failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chain-map", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation run")
    args = parser.parse_args()
    started = time.time()

    for tool in ("verilator", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pdk_root = Path(os.environ["PDK_ROOT"])
    liberty = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pads = HERE / "pads.v"
    kit_cells = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    kit_primitives = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
    kit_pads = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
    for path in (args.netlist, args.chain_map, liberty, pads, kit_cells, kit_primitives, kit_pads):
        if not path.is_file():
            fail(f"missing input {path}")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Models and testbench sources
    chains = read_chain_map(args.chain_map)
    instances = read_netlist(args.netlist)
    write_chain_includes(chains, instances, work)
    models = liberty_models(liberty, work)
    srams = sorted({cell for cell in instances.values() if cell.startswith("RM_IHPSG13_")})
    (work / "srams.v").write_text("".join(sram_stub(cell, pdk_root) for cell in srams))
    print(f"netlist {args.netlist}: {len(instances)} instances, SRAM stubs for {', '.join(srams)}")
    print(f"chain map {args.chain_map}: lengths "
          + " ".join(str(chains[chain]["length"]) for chain in range(CHAINS)))

    # Four-state run, from X with the kit's cell models, beside the Verilator
    # build when two threads are allowed
    delayed = work / "sg13g2_stdcell_delayed.v"
    delayed_cells(kit_cells, delayed)
    icarus_log = work / "run_four-state.log"
    sources = [kit_primitives, delayed, kit_pads, HERE.parent / "reset_check" / "bondpad.v", work / "srams.v",
               args.netlist.resolve(), HERE / "scan_tb.sv"]
    quoted = {name: shlex.quote(str(path)) for name, path in
              [("work", work), ("vvp", work / "scan_tb.vvp"), ("build", work / "build_icarus.log"),
               ("log", icarus_log)]}
    icarus = (f"iverilog -g2012 -I{quoted['work']} -s scan_tb -o {quoted['vvp']} "
              + " ".join(shlex.quote(str(path)) for path in sources)
              + f" > {quoted['build']} 2>&1 && vvp -n {quoted['vvp']} +loads=0 > {quoted['log']} 2>&1")
    icarus_started = time.time()
    background = subprocess.Popen(["bash", "-c", icarus], cwd=work) if args.threads > 1 else None

    # Verilator build and runs
    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
        "-j", str(max(1, args.threads - 1)), "--Mdir", str(work / "obj"), "-I" + str(work),
        "-CFLAGS", "-O1", "-o", "scan_tb",
        str(models), str(HERE / "clock_gates.v"), str(pads), str(work / "srams.v"),
        str(args.netlist.resolve()), str(HERE / "scan_tb.sv"),
    ]
    build_started = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        if background:
            background.kill()
        fail(f"Verilator build failed, see {work / 'build.log'}")
    print(f"Verilator build {time.time() - build_started:.0f} s")
    failures = []
    for name, plusargs in STARTS:
        run_started = time.time()
        log_path = work / f"run_{name.split()[0]}.log"
        returncode = run([str(work / "obj" / "scan_tb")] + plusargs, log_path, work, args.timeout)
        report(chains, name, log_path, returncode, time.time() - run_started, failures)

    if background is None:
        returncode = run(["bash", "-c", icarus], work / "icarus.log", work, args.timeout)
    else:
        try:
            returncode = background.wait(timeout=max(1, args.timeout - (time.time() - icarus_started)))
        except subprocess.TimeoutExpired:
            background.kill()
            returncode = None
    if returncode is not None and not icarus_log.exists():
        fail(f"Icarus build failed, see {work / 'build_icarus.log'}")
    report(chains, "four-state", icarus_log, returncode, time.time() - icarus_started, failures)

    print(f"total {time.time() - started:.0f} s")
    if failures:
        fail("; ".join(failures))
    print("check-scan: PASS")


if __name__ == "__main__":
    main()
