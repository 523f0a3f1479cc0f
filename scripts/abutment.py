#!/usr/bin/env python3
"""Four abutted instances from the Liberty views"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import liberty_pins, liberty_ports, pin_capacitance, sdc_loads  # noqa: E402
from pin_order import west_twin  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
DESIGN = "crimper_sfc"
INSTANCES = 4
CORNERS = ["slow", "typical", "fast"]

# Input capacitance bounds in pF
# A west or AXI4-Lite input is its neighbour's twin output's whole load, which
# is signed off at 10 fF. Every other input, the clock pins included, has 20 fF.
ROW_INPUT_BOUND = 0.010
OTHER_INPUT_BOUND = 0.020
ROW_INPUTS = ("s_axil_", "w_")
TWINS = [(r"s_axil_(.*)", r"m_axil_\1"), (r"w_scan_in(.*)", r"e_scan_out\1"), (r"w_(.*)", r"e_\1")]
SIDES = [("slow", "max", "setup"), ("fast", "min", "hold")]

failures = []


def say(text):
    print(f"abutment: {text}", flush=True)


def twin_of(name):
    for west, east in TWINS:
        if re.fullmatch(west, name):
            return re.sub(west, east, name)
    return None


def row_netlist(ports):
    """The row, the links between neighbours and the net that each link uses."""
    names = {name for name, _, _ in ports}
    west = {name: twin_of(name) for name in names if twin_of(name) in names}
    east = {twin: name for name, twin in west.items()}
    top_ports, declarations, instances, links = [], [], [], []
    width_of = {name: width for name, _, width in ports}
    direction_of = {name: direction for name, direction, _ in ports}
    span = lambda name: f" [{width_of[name][0]}:{width_of[name][1]}]" if width_of[name] else ""
    for name in sorted(names):
        if name in ("core_clk", "axil_clk") or name in west or name in east:
            continue
        for index in range(INSTANCES):
            top_ports.append(f"row{index}_{name}")
            declarations.append(f"  {direction_of[name]}{span(name)} row{index}_{name};")
    for name in ("core_clk", "axil_clk"):
        top_ports.append(name)
        declarations.append(f"  input {name};")
    for name in sorted(west):
        top_ports.append(name)
        declarations.append(f"  {direction_of[name]}{span(name)} {name};")
        top_ports.append(west[name])
        declarations.append(f"  {direction_of[west[name]]}{span(west[name])} {west[name]};")
    for index in range(INSTANCES - 1):
        for name in sorted(east):
            declarations.append(f"  wire{span(name)} link{index}_{name};")
            bits = [f"[{bit}]" for bit in range(width_of[name][1], width_of[name][0] + 1)] if width_of[name] else [""]
            for bit in bits:
                outward = direction_of[name] == "output"
                driver = f"u_row{index}/{name}{bit}" if outward else f"u_row{index + 1}/{east[name]}{bit}"
                receiver = f"u_row{index + 1}/{east[name]}{bit}" if outward else f"u_row{index}/{name}{bit}"
                links.append((f"link{index}_{name}{bit}", driver, receiver, east[name]))
    for index in range(INSTANCES):
        connections = []
        for name in sorted(names):
            if name in ("core_clk", "axil_clk"):
                net = name
            elif name in west:
                net = name if index == 0 else f"link{index - 1}_{west[name]}"
            elif name in east:
                net = name if index == INSTANCES - 1 else f"link{index}_{name}"
            else:
                net = f"row{index}_{name}"
            connections.append(f".{name}({net})")
        instances.append(f"  {DESIGN} u_row{index} ({', '.join(connections)});")
    text = [f"module crimper_row ({', '.join(top_ports)});"] + declarations + instances + ["endmodule", ""]
    return "\n".join(text), links


def row_contract(views, sdc, work):
    """Judge every input's capacitance, and every output's load in the row, at each corner."""
    problems = 0
    table = open(f"{work}/row_contract.tsv", "w")
    table.write("corner\tkind\tpin\tcapacitance_pF\tbound_pF\tverdict\n")
    say("row contract: the twin pin shapes meet edge to edge at the seam, so an output's load is its "
        "neighbour's twin input alone, with no seam wire")
    for corner in CORNERS:
        pins = liberty_pins(open(f"{views}/{DESIGN}_{corner}.lib").read())
        directions = {name: attributes.get("direction") for name, attributes in pins.items()}
        unknown = sorted(name for name, direction in directions.items() if direction not in ("input", "output"))
        if unknown:
            raise ValueError(f"{corner}: pins without a direction: {', '.join(unknown[:5])}")
        loads = sdc_loads(sdc, directions)
        capacitance = {name: pin_capacitance(name, attributes) for name, attributes in pins.items()}

        # Bound every input
        misses = []
        inputs = sorted(name for name, direction in directions.items() if direction == "input")
        for name in inputs:
            bound = ROW_INPUT_BOUND if name.startswith(ROW_INPUTS) else OTHER_INPUT_BOUND
            over = capacitance[name] > bound
            table.write(f"{corner}\tinput\t{name}\t{capacitance[name]:.4f}\t{bound:.4f}\t{'FAIL' if over else 'ok'}\n")
            if over:
                misses.append((capacitance[name] - bound, f"input {name} holds {1000 * capacitance[name]:.1f} fF, "
                                                          f"bound {1000 * bound:.0f} fF"))
        input_misses = len(misses)
        worst_input = max(inputs, key=lambda name: capacitance[name])

        # Load every output with its neighbour's twin input
        loaded = []
        for name in sorted(name for name, direction in directions.items() if direction == "output"):
            twin = twin_of(name) or west_twin(name)
            if twin is None:
                continue
            if directions.get(twin) != "input":
                raise ValueError(f"{corner}: output {name} meets {twin}, which is not an input of the view")
            if name not in loads:
                raise ValueError(f"{corner}: output {name} has no set_load in {sdc}")
            load = capacitance[twin]
            over = load > loads[name]
            loaded.append((load - loads[name], name, load, loads[name]))
            table.write(f"{corner}\toutput\t{name}\t{load:.4f}\t{loads[name]:.4f}\t{'FAIL' if over else 'ok'}\n")
            if over:
                misses.append((load - loads[name], f"output {name} drives {twin} of the neighbour, "
                                                   f"{1000 * load:.1f} fF against the {1000 * loads[name]:.0f} fF "
                                                   "it is signed off with"))
        if not loaded:
            raise ValueError(f"{corner}: no output meets a twin input")
        _, worst_output, worst_load, worst_bound = max(loaded)
        say(f"row contract {corner}: {len(inputs)} inputs, {input_misses} over their bound, largest "
            f"{worst_input} {1000 * capacitance[worst_input]:.1f} fF; {len(loaded)} outputs loaded by a twin, "
            f"{len(misses) - input_misses} over their signed-off load, worst {worst_output} "
            f"{1000 * worst_load:.1f} fF against {1000 * worst_bound:.0f} fF")
        for _, miss in sorted(misses, reverse=True)[:12]:
            say(f"  {corner}: {miss}")
        if len(misses) > 12:
            say(f"  {corner}: {len(misses) - 12} more in {work}/row_contract.tsv")
        problems += len(misses)
    table.close()
    return problems


def port_cells(odb, work):
    """Run the port-cell report on the database and pass its lines on."""
    log = f"{work}/port_cells.log"
    say(f"port cells of {odb}")
    try:
        with open(log, "w") as output:
            finished = subprocess.run([sys.executable, "scripts/port_cells.py", "--odb", odb,
                                       "--table", f"{work}/port_cells.tsv"],
                                      stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        say("port cells: the report timed out after 1800 s")
        return False
    lines = open(log).read().splitlines()
    for line in lines:
        text = line[len("port_cells: "):]
        if line.startswith("port_cells: ") and (not text.startswith("  ") or text.startswith("  miss:")):
            say(f"port cells: {text}")
    return finished.returncode == 0 and any(line.startswith("port_cells: PASS") for line in lines)


def group_of(west_name):
    if west_name.startswith("s_axil_"):
        return "AXI4-Lite"
    if west_name.startswith("w_scan_in"):
        return "scan chains"
    if west_name in ("w_bist_done", "w_bist_fail"):
        return "BIST results"
    if west_name in ("w_scan_en", "w_test_mode"):
        return "scan controls"
    return "core controls"


def main():
    parser = argparse.ArgumentParser(description="Time the crossings between four abutted instances")
    parser.add_argument("--views", default="build/views", help="folder of the Liberty views")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="clocks, uncertainty and derates come from here")
    parser.add_argument("--work", default="build/checks/abutment")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="routed database, for the port cells")
    parser.add_argument("--contract-only", action="store_true",
                        help="judge the capacitances, loads and port cells without timing the row")
    parser.add_argument("--inject-fault", action="store_true",
                        help="make one east output of the slow view 12 ns late, which must fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    for corner in CORNERS:
        if not os.path.isfile(f"{args.views}/{DESIGN}_{corner}.lib"):
            say(f"FAIL no Liberty view {args.views}/{DESIGN}_{corner}.lib")
            return 1
    for path in (args.sdc, args.odb):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1

    # Judge the row's electrical contract
    try:
        problems = row_contract(args.views, args.sdc, args.work)
    except (ValueError, OSError) as error:
        say(f"FAIL row contract not judged: {error}")
        failures.append("row contract")
        problems = 0
    if problems:
        say(f"FAIL row contract: {problems} pins over their bound over {len(CORNERS)} corners")
        failures.append("row contract")
    elif "row contract" not in failures:
        say("row contract: ok, every input within its bound and every output within its signed-off load")
    if not port_cells(args.odb, args.work):
        say(f"FAIL port cells, see {args.work}/port_cells.log")
        failures.append("port cells")
    if args.contract_only:
        if failures:
            say(f"FAIL in {', '.join(failures)}")
            return 1
        say("PASS")
        return 0

    # Build the row and its constraints
    netlist, links = row_netlist(liberty_ports(open(f"{args.views}/{DESIGN}_slow.lib").read()))
    open(f"{args.work}/crimper_row.v", "w").write(netlist)
    with open(f"{args.work}/links.tsv", "w") as output:
        for net, driver, receiver, _ in links:
            output.write(f"{net}\t{driver}\t{receiver}\n")
    west_of_net = {net: west for net, _, _, west in links}
    keep = r"\s*(create_clock|set_clock_uncertainty|set_timing_derate)\s"
    sdc = "\n".join(line for line in open(args.sdc).read().splitlines() if re.match(keep, line))
    open(f"{args.work}/row.sdc", "w").write(sdc + "\n")
    say(f"{INSTANCES} instances in a row, {len(links)} crossing nets over {INSTANCES - 1} boundaries")

    for corner, side, check in SIDES:
        lib = f"{args.views}/{DESIGN}_{corner}.lib"

        # Plant the fault in a copy of the slow view
        if args.inject_fault and corner == "slow":
            text = open(lib).read()
            at = text.index('pin("e_core_rst_n")')
            finish = text.index("rise_transition", at)
            head, body = text[:at], text[at:finish]
            body = re.sub(r'values\("([^"]*)"\)', lambda m: 'values("' + ",".join(
                f"{float(value) + 12.0:.5f}" for value in m.group(1).split(",")) + '")', body, count=1)
            lib = f"{args.work}/fault_slow.lib"
            open(lib, "w").write(head + body + text[finish:])
            say(f"fault planted: clock-to-output of e_core_rst_n 12 ns later in {lib}")

        report = f"{args.work}/crossings_{corner}.tsv"
        log = f"{args.work}/{corner}.log"
        environment = dict(os.environ, ABUTMENT_SIDE=side, ABUTMENT_LIB=lib, ABUTMENT_NETLIST=f"{args.work}/crimper_row.v",
                           ABUTMENT_SDC=f"{args.work}/row.sdc", ABUTMENT_LINKS=f"{args.work}/links.tsv",
                           ABUTMENT_REPORT=report)
        say(f"{check} at the {corner} corner")
        with open(log, "w") as output:
            finished = subprocess.run(["sta", "-exit", "-no_splash", "scripts/abutment.tcl"], env=environment,
                                      stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        text = open(log).read()
        summary = re.search(r"^abutment: .*$", text, re.M)
        if finished.returncode != 0 or re.search(r"^Error", text, re.M) or not summary or not os.path.isfile(report):
            say(f"FAIL {check}: the timer stopped, see {log}")
            failures.append(check)
            continue
        say(summary.group(0)[len("abutment: "):])

        # Sum up each group of crossings, and list the misses
        rows = [line.rstrip("\n").split("\t") for line in open(report)]
        groups = {}
        misses = []
        for net, driver, receiver, start, finish, slack in rows:
            west = west_of_net[net]
            if slack == "no path":
                misses.append(f"{driver} -> {receiver}: no timed path")
                continue
            value = float(slack)
            group = groups.setdefault(group_of(west), [0, value, net])
            group[0] += 1
            if value < group[1]:
                group[1:] = [value, net]
            if value < 0:
                misses.append(f"{driver} -> {receiver}: {start} to {finish} slack {value:.3f} ns")
        for name, (count, worst, net) in sorted(groups.items()):
            say(f"  {check} {name:14s} {count:4d} nets, worst slack {worst:7.3f} ns at {net}")
        untimed = [row[0] for row in rows if row[5] == "no path"]
        if untimed:
            say(f"  {check} {len(untimed)} nets without a path: {', '.join(sorted(untimed)[:6])}"
                f"{' ...' if len(untimed) > 6 else ''}")
        for miss in misses[:10]:
            say(f"  {miss}")
        if misses:
            say(f"FAIL {check}: {len(misses)} crossings with a negative slack or no path")
            failures.append(check)
        else:
            say(f"{check}: ok, every crossing met, table in {report}")

    if failures:
        say(f"FAIL in {', '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
