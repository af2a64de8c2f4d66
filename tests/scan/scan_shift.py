#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
        else:
            raise SystemExit(f"unparsed line in {path}: {line}")
    if [chain["index"] for chain in chains] != list(range(8)):
        raise SystemExit(f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to 7")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise SystemExit(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def write_include(chains, path):
    lengths = ", ".join(f"32'd{chain['length']}" for chain in reversed(chains))
    lines = [
        f"localparam LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam TOTAL = {sum(chain['length'] for chain in chains)};",
        f"localparam [8*32-1:0] LENGTHS = {{{lengths}}};",
        "task check_flops(input integer at);",
        "begin",
    ]
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            lines.append(f"    check_flop({chain['index']}, {position}, at, dut.\\{name} .Q);")
    lines += ["end", "endtask", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="shifts a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the scan stage")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    pdk = os.environ["PDK_ROOT"]
    cells = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    here = pathlib.Path(__file__).resolve().parent
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(arguments.chains)
    write_include(chains, work / "scan_chains.vh")
    for chain in chains:
        print(f"chain {chain['index']} {chain['clock']} {chain['length']} flops")

    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work),
        "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
        f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v",
        "tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v",
        arguments.netlist, str(here / "scan_shift_tb.v"),
    ]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("SCAN FAIL: the netlist did not compile")
        return 1

    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    for line in result.stdout.splitlines():
        if line.startswith("ERROR"):
            print(line)
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
        print(verdicts[0] if verdicts else "SCAN FAIL: the simulation gave no verdict")
        return 1
    print(verdicts[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
