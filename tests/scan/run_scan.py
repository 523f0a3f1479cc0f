#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
LIBERTY = os.path.join(nl.STDCELL, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CUT_CHAIN = 2
BYPASS_CHAIN = 5
TIMEOUT_S = 1800


def build_cell_models(build):
    """Write Verilog models of the standard cells from the kit's Liberty."""
    output = os.path.join(build, "sg13g2_liberty_cells.v")
    if os.path.isfile(output) and os.path.getmtime(output) > os.path.getmtime(LIBERTY):
        return output
    yosys = nl.require_tool("yosys")
    nl.log(f"models: reading {LIBERTY}")
    result = subprocess.run([yosys, "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {output}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        sys.stdout.write(result.stdout[-2000:])
        raise nl.CheckError("yosys could not write the cell models")
    return output


def check_models(netlist, model_files):
    defined = set()
    for path in model_files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    masters = {master for master, _ in netlist.instances.values()}
    missing = sorted(masters - defined)
    if missing:
        raise nl.CheckError(f"no model for {', '.join(missing)}")


def check_structure(netlist, chains):
    failures = 0
    chained = {name for chain in chains for name in chain.flops}
    scan_flops = {name for name in netlist.instances if nl.is_scan_flop(netlist, name)}
    for chain in chains:
        end = chain.end or "no end flop"
        nl.log(f"trace: chain {chain.index}: {len(chain)} scan flops, ends at {end}")
        if chain.end is not None and nl.is_scan_flop(netlist, chain.end):
            chain.problems.append(f"end flop {chain.end} is a scan flop")
        if chain.end is None:
            chain.problems.append("no plain end flop ahead of e_scan_out")
        for problem in chain.problems:
            nl.log(f"trace: chain {chain.index}: {problem}")
            failures += 1
    left_out = sorted(scan_flops - chained)
    if left_out:
        nl.log(f"trace: {len(left_out)} scan flops are on no chain, for example {left_out[0]}")
        failures += 1
    stages = [name for name in netlist.instances if re.match(r"u_[^/.]*_stage", name) and name in scan_flops]
    if stages:
        nl.log(f"trace: feedthrough stage {stages[0]} is a scan flop")
        failures += 1
    nl.log(f"trace: {len(chained)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    return failures


def inject_fault(netlist, chains, kind, output):
    text = netlist.text
    if kind == "cut":
        chain = chains[CUT_CHAIN]
        flop = chain.flops[len(chain) // 2]
        match = nl.instance_statement(netlist, flop)
        statement = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(0))
        nl.log(f"fault: chain {CUT_CHAIN} cut ahead of {flop}")
    else:
        chain = chains[BYPASS_CHAIN]
        match = nl.instance_statement(netlist, chain.end)
        data = netlist.pin(chain.end, "D")
        out = netlist.pin(chain.end, "Q")
        statement = f" sg13g2_buf_1 {nl.verilog_name(chain.end)} (.A({nl.verilog_name(data)}), .X({nl.verilog_name(out)}));"
        nl.log(f"fault: chain {BYPASS_CHAIN} end flop {chain.end} replaced by a buffer")
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + statement + text[match.end():])
    return output


def write_probes(chains, path):
    longest = max(len(chain) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
        "typedef logic [MAX_LENGTH-1:0] chain_state_t [CHAINS];",
    ]
    for side, instance in (("west", "u_west"), ("east", "u_east")):
        lines.append(f"task automatic sample_{side}(output chain_state_t state);")
        lines.append("  state = '{default: '0};")
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                lines.append(f"  state[{chain.index}][{position}] = {instance}.{nl.verilog_name(flop)}.Q;")
        lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", nargs="?", default=nl.DEFAULT_DATABASE, help="database (.odb) or netlist (.v)")
    parser.add_argument("--build", default=os.path.join(nl.ROOT, "build", "scan"))
    parser.add_argument("--inject-fault", choices=["cut", "bypass"],
                        help="simulate a netlist with one chain link cut, or with one chain end flop bypassed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Check tools and kit files
    verilator = nl.require_tool("verilator")
    for path in nl.SRAM_MODELS + [LIBERTY]:
        nl.require_file(path, "kit model")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Read and trace the netlist
    path = nl.netlist_from(os.path.abspath(args.source), os.path.join(build, "netlists"))
    nl.log(f"trace: reading {path}")
    netlist = nl.Netlist(path)
    chains = nl.trace_chains(netlist)
    failures = check_structure(netlist, chains)
    if any(chain.end is None or not chain.flops for chain in chains):
        raise nl.CheckError("a chain could not be traced to its end flop")

    # Build the models
    cells = build_cell_models(build)
    models = [cells, os.path.join(HERE, "sg13g2_slgcp_1.v")] + nl.SRAM_MODELS
    check_models(netlist, models)

    # Prepare the simulated netlist
    tag = args.inject_fault or "clean"
    simulated = path
    if args.inject_fault:
        simulated = inject_fault(netlist, chains, args.inject_fault, os.path.join(build, f"fault_{tag}.v"))
    work = os.path.join(build, tag)
    os.makedirs(work, exist_ok=True)
    write_probes(chains, os.path.join(work, "scan_chains.svh"))

    # Build the testbench
    nl.log(f"verilator: building two instances of {os.path.basename(simulated)} in {work}")
    command = [verilator, "--binary", "--timing", "-O2", "-j", str(args.threads), "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "+define+FUNCTIONAL", "-I" + work, "--Mdir", os.path.join(work, "obj_dir"), "-o", "scan_tb",
               "--x-assign", "unique", "--x-initial", "unique",
               os.path.join(HERE, "scan_tb.sv")] + models + [simulated]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    with open(os.path.join(work, "verilator.log"), "w") as handle:
        handle.write(result.stdout)
    binary = os.path.join(work, "obj_dir", "scan_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in result.stdout.splitlines() if "%Error" in line]
        sys.stdout.write("\n".join(errors[:20] or result.stdout.splitlines()[-20:]) + "\n")
        raise nl.CheckError("verilator could not build the testbench")

    # Run the shift and capture
    nl.log("simulation: running")
    process = subprocess.Popen([binary, "+verilator+seed+7", "+verilator+rand+reset+2"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = False
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        if line.strip() == "SCAN PASS":
            passed = True
    process.wait()
    if process.returncode != 0:
        passed = False
    return passed and failures == 0


if __name__ == "__main__":
    try:
        ok = main()
    except (nl.CheckError, subprocess.TimeoutExpired) as error:
        print(f"scan: {error}")
        ok = False
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)
