#!/usr/bin/env python3
"""Four-state reset check of the synthesised lamphun netlist in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SRAM_CORES = {"RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}


def fail(message):
    print(f"check-reset: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def delayed_cells(source, target):
    """The kit's cell models with 10 ps on every flop and latch output.
    With zero-delay outputs, Icarus lets a flop behind a deeper clock path
    take the new value of a flop that shares its edge."""
    text = source.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    changed = 0
    out = []
    for module in modules:
        if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, re.M):
            module, count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #0.01 (\2,", module, flags=re.M)
            changed += count
        out.append(module)
    if changed == 0:
        fail(f"no flop outputs found to delay in {source}")
    target.write_text("".join(out))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reset-ns", type=int, default=2000)
    parser.add_argument("--window-ns", type=int, default=10000)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"
    pads = kit / "sg13g2_io/verilog/sg13g2_io.v"
    for path in (args.netlist, cells, primitives, pads):
        if not path.is_file():
            fail(f"missing input {path}")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Models
    delayed = work / "sg13g2_stdcell_delayed.v"
    count = delayed_cells(cells, delayed)
    netlist_text = args.netlist.read_text()
    srams = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    sram_files = []
    for sram in srams:
        sram_files.append(kit / "sg13g2_sram/verilog" / f"{sram}.v")
        sram_files.append(kit / "sg13g2_sram/verilog" / SRAM_CORES[sram[:13]])
    sram_files = list(dict.fromkeys(sram_files))
    for path in sram_files:
        if not path.is_file():
            fail(f"missing SRAM model {path}")
    print(f"netlist {args.netlist}: SRAM models {', '.join(srams)}; {count} flop and latch outputs delayed")

    # Build
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", "-o", str(work / "reset_tb.vvp"),
             str(primitives), str(delayed), str(pads), str(HERE / "bondpad.v")] + \
            [str(path) for path in sram_files] + \
            [str(args.netlist.resolve()), str(HERE / "reset_tb.sv")]
    build_started = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Icarus build failed, see {work / 'build.log'}")
    print(f"built in {time.time() - build_started:.0f} s")

    # Run
    run_started = time.time()
    log_path = work / "run.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", str(work / "reset_tb.vvp"), f"+reset_ns={args.reset_ns}",
                                     f"+window_ns={args.window_ns}"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    lines = log_path.read_text().splitlines()
    for line in lines:
        if line.startswith(("RESET", "reset held", "first WE#", "STATUS", "note:")):
            print("  " + line)
    passed = result.returncode == 0 and "RESET PASS" in lines and not any("RESET FAIL" in line for line in lines)
    print(f"ran in {time.time() - run_started:.0f} s ({log_path}), total {time.time() - started:.0f} s")
    if not passed:
        fail("control outputs not as required after reset, see above")
    print("check-reset: PASS")


if __name__ == "__main__":
    main()
