#!/usr/bin/env python3
"""Four-state reset simulation of nolana_vnf in Icarus Verilog."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

BENCH = "scripts/reset_x_tb.v"
SRAM_MODEL = "tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v"


def fail(message):
    print(f"RESET-X FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", help="gate-level netlist to simulate instead of the RTL")
    parser.add_argument("--rtl", help="folder that holds the RTL files named in design.json, instead of their own")
    parser.add_argument("--out", default="build/own/reset_x", help="work folder")
    args = parser.parse_args()

    # sources
    design = json.loads(pathlib.Path("design.json").read_text())
    if args.netlist:
        design_files = [args.netlist]
        label = f"netlist {args.netlist}"
    elif args.rtl:
        design_files = [str(pathlib.Path(args.rtl) / pathlib.Path(name).name) for name in design["files"]]
        label = f"RTL in {args.rtl}"
    else:
        design_files = list(design["files"])
        label = "RTL"
    cells = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_models = [str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v")]
    files = cell_models + [SRAM_MODEL] + design_files + [BENCH]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        return fail(f"missing {', '.join(missing)}")

    # compile and run
    # The kit's models take their flops' delay from UNIT_DELAY, and their
    # buffers take none. With no delay a flop clocked through fewer buffers
    # changes its output in the same time step as the clock reaches a flop
    # further down the tree, which then takes the new value. One time unit on
    # each flop output lets every clock edge settle through the tree first.
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / ("netlist.vvp" if args.netlist else "rtl.vvp")
    log = out / ("netlist.log" if args.netlist else "rtl.log")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_x_tb",
                       "-o", str(image)] + files
    try:
        built = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"iverilog did not run: {error}")
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        return fail(f"iverilog stopped with status {built.returncode}")
    try:
        ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"vvp did not finish: {error}")
    log.write_text(ran.stdout + ran.stderr)

    # verdict
    lines = [line for line in ran.stdout.splitlines() if line.startswith("RESET-X")]
    for line in lines:
        if line != "RESET-X PASS":
            print(line)
    if ran.returncode != 0:
        return fail(f"vvp stopped with status {ran.returncode}, see {log}")
    if not lines or lines[-1] != "RESET-X PASS":
        return fail(f"{label} did not pass, see {log}")
    print(f"RESET-X PASS: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
