#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
import netlist as nl  # noqa: E402

CELLS = os.path.join(nl.STDCELL, "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(nl.STDCELL, "verilog", "sg13g2_udp.v")
Q_DELAY_NS = 0.1
TIMEOUT_S = 1800


def delayed_cells(build):
    """Write a run-time copy of the kit's cell models with a delay on every flop and latch output."""
    output = os.path.join(build, "sg13g2_stdcell_qdelay.v")
    with open(CELLS) as handle:
        text = handle.read()
    # Flops behind a zero-delay clock tree otherwise sample the new Q of flops on the root.
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #({Q_DELAY_NS}) (\1, \2);", text)
    if count == 0:
        raise nl.CheckError(f"no flop outputs found in {CELLS}")
    with open(output, "w") as handle:
        handle.write(text)
    nl.log(f"models: {count} flop and latch outputs delayed by {Q_DELAY_NS} ns in {output}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", nargs="?", default=nl.DEFAULT_DATABASE, help="database (.odb) or netlist (.v)")
    parser.add_argument("--build", default=os.path.join(nl.ROOT, "build", "scan", "fourstate"))
    parser.add_argument("--inject-fault", choices=["core", "axil"],
                        help="drive this reset unknown instead of low")
    args = parser.parse_args()

    # Check tools and kit files
    iverilog = nl.require_tool("iverilog")
    vvp = nl.require_tool("vvp")

    # Icarus 12 leaves the kit's delayed_* nets undriven, so every flop would stay unknown.
    banner = subprocess.run([iverilog, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    version = re.search(r"version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        raise nl.CheckError(f"{iverilog} is older than Icarus 13: {banner.splitlines()[0] if banner else ''}")
    for path in nl.SRAM_MODELS + [CELLS, PRIMITIVES]:
        nl.require_file(path, "kit model")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Prepare netlist and models
    path = nl.netlist_from(os.path.abspath(args.source), os.path.normpath(os.path.join(build, "..", "netlists")))
    cells = delayed_cells(build)

    # Compile
    image = os.path.join(build, "fourstate.vvp")
    nl.log(f"iverilog: compiling {path}")
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "fourstate_tb",
               os.path.join(HERE, "fourstate_tb.sv"), PRIMITIVES, cells] + nl.SRAM_MODELS + [path]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    messages = [line for line in result.stdout.splitlines() if "ifnone with an edge-sensitive path" not in line]
    with open(os.path.join(build, "iverilog.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(image):
        sys.stdout.write("\n".join(messages[:30]) + "\n")
        raise nl.CheckError("iverilog could not compile the testbench")

    # Run from an unknown state
    nl.log("simulation: running")
    command = [vvp, "-n", image]
    if args.inject_fault:
        command.append(f"+x_reset={args.inject_fault}")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = False
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        if line.strip() == "FOURSTATE PASS":
            passed = True
    process.wait()
    return passed and process.returncode == 0


if __name__ == "__main__":
    try:
        ok = main()
    except (nl.CheckError, subprocess.TimeoutExpired) as error:
        print(f"fourstate: {error}")
        ok = False
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)
