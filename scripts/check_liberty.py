#!/usr/bin/env python3
"""Liberty views against the macro's own timing"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
DESIGN = "crimper_sfc"
TOLERANCE = 0.03
AGREEMENT = 0.01
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

failures = []


def say(text):
    print(f"check_liberty: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def corner_libs(corner):
    stdcell, sram = CORNERS[corner]
    libs = [f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{stdcell}.lib"]
    libs += [f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_{sram}.lib" for name in SRAMS]
    return libs


def run(tool, script, log):
    command = [tool, "-exit", "-no_splash"] + (["-threads", "4"] if tool == "openroad" else []) + [script]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise RuntimeError(f"{tool} stopped, see {log}\n{tail}")
    if "STA-1650" in text or "STA-1648" in text:
        raise RuntimeError(f"the parasitics name nets that the database lacks, see {log}")
    return text


def read_figures(path):
    """Clocks, arcs, and slacks by (port, side) and by (port, endpoint, side)."""
    clocks, arcs, slacks = {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "CLOCK":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "ARC":
            arcs[tuple(fields[1:5])] = float(fields[5])
        elif fields[0] == "SLACK":
            slacks[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "PATH":
            slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
    return clocks, arcs, slacks


def signoff_slacks(path, ports):
    """Sign-off's worst slack at each output port and on each endpoint's worst path from an input port."""
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, top, slack, end, start = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
        if top == "1" and end in ports:
            key = (end, side)
        elif start in ports:
            key = (start, end, side)
        else:
            continue
        found[key] = min(found.get(key, slack), slack)
    return found


def liberty_ports(text):
    widths = {}
    for name, body in re.findall(r'type\s*\("?(\w+)"?\)\s*\{([^}]*)\}', text):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        widths[name] = (int(high.group(1)), int(low.group(1)))
    ports = []
    for name, bus_type, direction in re.findall(r'bus\s*\("?(\w+)"?\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?;\s*direction\s*:\s*(\w+)', text):
        ports.append((name, direction, widths[bus_type]))
    for name, direction in re.findall(r'pin\s*\("?([\w]+)"?\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports.append((name, direction, None))
    return ports


def liberty_pins(text):
    """Every bit of the cell's pins with its simple attributes, buses' directions handed down."""
    pins, stack, bus_direction = {}, [], {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "pin":
                pins[name] = {}
                buses = [owner for owner_kind, owner in stack[:-1] if owner_kind == "bus"]
                if buses and buses[-1] in bus_direction:
                    pins[name]["direction"] = bus_direction[buses[-1]]
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"line {number} closes a group that was never opened")
            stack.pop()
            continue
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
        if simple:
            if stack and stack[-1][0] == "pin":
                pins[stack[-1][1]][simple.group(1)] = simple.group(2)
            elif stack and stack[-1][0] == "bus" and simple.group(1) == "direction":
                bus_direction[stack[-1][1]] = simple.group(2)
            continue
        if re.fullmatch(r"\w+\s*\(.*\)\s*;?", line):
            continue
        raise ValueError(f"line {number} is not Liberty that this script reads: {line}")
    if stack:
        raise ValueError(f"the file ends inside {stack[-1][0]}({stack[-1][1]})")
    if not pins:
        raise ValueError("no pin found")
    return pins


def pin_capacitance(name, attributes):
    """The largest capacitance that a pin carries, in pF."""
    values = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
              if key in attributes]
    if not values:
        raise ValueError(f"pin {name} carries no capacitance")
    return max(values)


def glob_match(pattern, name):
    """Tcl-style glob with * and ? only, so that bus brackets match themselves."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def sdc_loads(path, directions):
    """The load of each port from the constraints' set_load lines, in pF, a later line replacing an earlier one.

    directions maps every port bit to input or output. A set_load line in a form
    that this reader does not know stops it, since its load would go unjudged.
    """
    pin_load, wire_load = {}, {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not re.match(r"\s*set_load\s", line):
            continue
        found = re.fullmatch(r"\s*set_load\s+((?:-\w+\s+)*)([0-9.eE+-]+)\s+\[(.*)\]\s*", line)
        if not found:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
        flags = found.group(1).split()
        if set(flags) - {"-pin_load", "-wire_load", "-max"}:
            raise ValueError(f"{path}:{number}: set_load option {' '.join(flags)} is not read here")
        value, objects = float(found.group(2)), found.group(3).strip()
        selection = re.fullmatch(r'(all_outputs|all_inputs)|get_ports\s+(\{[^}]*\}|\S+)'
                                 r'(?:\s+-filter\s+"direction\s*==\s*(input|output)")?', objects)
        if not selection:
            raise ValueError(f"{path}:{number}: cannot read the ports of {line.strip()}")
        if selection.group(1):
            direction = selection.group(1)[4:-1]
            ports = [port for port, kind in directions.items() if kind == direction]
        else:
            patterns = selection.group(2).strip("{}").split()
            ports = [port for port, kind in directions.items()
                     if (selection.group(3) in (None, kind))
                     and any(glob_match(pattern, port) or glob_match(pattern, port.split("[")[0])
                             for pattern in patterns)]
        if not ports:
            raise ValueError(f"{path}:{number}: {line.strip()} matches no port")
        target = wire_load if "-wire_load" in flags and "-pin_load" not in flags else pin_load
        for port in ports:
            target[port] = value
    return {port: pin_load.get(port, 0.0) + wire_load.get(port, 0.0)
            for port in set(pin_load) | set(wire_load)}


def capacitance_limits(view, sdc):
    """Misses of the max_capacitance that each output of a view must carry, the load it was signed off with."""
    pins = liberty_pins(open(view).read())
    directions = {name: attributes.get("direction") for name, attributes in pins.items()}
    loads = sdc_loads(sdc, directions)
    outputs = sorted(name for name, direction in directions.items() if direction == "output")
    misses = []
    for name in outputs:
        if name not in loads or loads[name] <= 0:
            misses.append(f"{name}: no set_load in {sdc}")
        elif "max_capacitance" not in pins[name]:
            misses.append(f"{name}: no max_capacitance, signed off with {loads[name]:.4f} pF")
        elif abs(float(pins[name]["max_capacitance"]) - loads[name]) > 0.00005:
            misses.append(f"{name}: max_capacitance {float(pins[name]['max_capacitance']):.4f} pF, "
                          f"signed off with {loads[name]:.4f} pF")
    return outputs, misses


def wrapper(ports):
    lines = [f"module {DESIGN}_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction}{f' [{width[0]}:{width[1]}]' if width else ''} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {DESIGN} u_macro ({connections});", "endmodule", ""]
    return "\n".join(lines)


def shift_first_setup(text, amount, prefix="s_axil_"):
    """A copy of the Liberty text with the first setup arc of a pin named prefix* moved later."""
    at = text.index("timing_type : setup_rising;", text.index(f'pin("{prefix}'))
    end = text.index("}\n      }", at)
    block = re.sub(r'values\("([^"]*)"\)',
                   lambda m: 'values("' + ",".join(f"{float(v) + amount:.5f}" for v in m.group(1).split(",")) + '")',
                   text[at:end])
    pin = re.findall(r'pin\("([^"]+)"\)', text[:at])[-1]
    return text[:at] + block + text[end:], pin


def main():
    parser = argparse.ArgumentParser(description="Hold the Liberty views' boundary arcs to the macro's own timing")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--db", default=f"{RESULTS}/6_final.odb", help="routed database")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="sign-off run folder")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(CORNERS))
    parser.add_argument("--work", default="build/checks/liberty")
    parser.add_argument("--trial", action="store_true", help="unrouted database: estimated parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="database without a clock tree")
    parser.add_argument("--inject-fault", action="store_true",
                        help="move one AXI4-Lite setup arc of the first corner's view by 2 ns, which must fail")
    parser.add_argument("--limits-only", action="store_true",
                        help="judge only each output's max_capacitance, without timing the layout")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    needed = [args.sdc] if args.limits_only else [args.db, args.sdc, "scripts/boundary_arcs.tcl"]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
            return 1

    # Hold every output's max_capacitance to the load it was signed off with
    for corner in args.corners:
        lib = f"{args.views}/{DESIGN}_{corner}.lib"
        if not os.path.isfile(lib):
            fail(f"{corner}: no Liberty view at {lib}")
            continue
        try:
            outputs, misses = capacitance_limits(lib, args.sdc)
        except (ValueError, OSError) as error:
            fail(f"{corner}: max_capacitance not judged: {error}")
            continue
        for miss in misses[:10]:
            say(f"{corner}:   {miss}")
        if misses:
            fail(f"{corner}: {len(misses)} of {len(outputs)} outputs lack the max_capacitance of their load"
                 f"{' (first 10 listed)' if len(misses) > 10 else ''}")
        else:
            say(f"{corner}: ok, all {len(outputs)} outputs carry max_capacitance equal to their load in {args.sdc}")
    if args.limits_only:
        if failures:
            say(f"FAIL, {len(failures)} problems")
            return 1
        say("PASS")
        return 0
    if args.trial:
        say("trial on an unrouted database: estimated parasitics"
            + (" and ideal clocks" if args.ideal_clocks else ", propagated clocks"))
    sdc_text = open(args.sdc).read()
    # The model is timed as a top would use it: the same clocks, loads and drivers
    # at its ports as sign-off's, so that a driver's delay counted into the view
    # shows as a difference.
    model_constraints = "\n".join(line for line in sdc_text.splitlines()
                                  if re.match(r"\s*(create_clock|set_load|set_driving_cell)\s", line))
    if not re.search(r"^\s*set_driving_cell\s", model_constraints, re.M):
        fail(f"{args.sdc} has no set_driving_cell line to time the model with")
        return 1

    for corner in args.corners:
        signoff_corner = SIGNOFF_CORNERS[corner]
        lib = f"{args.views}/{DESIGN}_{corner}.lib"
        if not os.path.isfile(lib):
            fail(f"{corner}: no Liberty view at {lib}")
            continue

        # Pick the corner's parasitics, sign-off's own where it has run
        spef = ""
        if not args.trial:
            for candidate in (f"{args.signoff}/parasitics/{signoff_corner}.spef", f"{args.views}/{DESIGN}_{corner}.spef"):
                if os.path.isfile(candidate):
                    spef = candidate
                    break
            if not spef:
                fail(f"{corner}: no parasitics in {args.signoff}/parasitics or {args.views}")
                continue
        say(f"{corner}: timing the layout {args.db} with {spef or 'estimated parasitics'}")

        # Time the layout at this corner
        reference = f"{args.work}/reference_{corner}.tsv"
        session = [f"read_liberty {lib_file}" for lib_file in corner_libs(corner)]
        session.append(f"read_db {args.db}")
        session += ["source scripts/spef_names.tcl", "spef_names_bare"]
        read_spef = ["sta::set_path_divider [lindex [exec grep -m1 DIVIDER %s] 1]" % spef, f"read_spef {spef}",
                     "sta::set_path_divider /"]
        session += read_spef if spef else ["source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"]
        if not args.ideal_clocks:
            session.append("set ::clock_tree_built 1")
        # The views are written with scan enable and test mode free, so the reference is timed so too.
        session += ["set ::scan_enable_free 1", "set ::test_mode_free 1", f"read_sdc {args.sdc}"]
        if not args.ideal_clocks:
            session.append("set_propagated_clock [all_clocks]")
        session += read_spef if spef else ["estimate_parasitics -placement"]
        session += [f"set ::env(ARCS_OUT) {reference}", "source scripts/boundary_arcs.tcl"]
        script = f"{args.work}/reference_{corner}.tcl"
        open(script, "w").write("\n".join(session) + "\n")
        try:
            run("openroad", script, f"{args.work}/reference_{corner}.log")
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(f"{corner}: reference timing: {error}")
            continue
        clocks, expected, own_slacks = read_figures(reference)

        # Tie the reference to the sign-off run, where there is one
        facts = f"{args.signoff}/timing/func/{signoff_corner}/sta.tsv"
        if os.path.isfile(facts):
            signed = signoff_slacks(facts, {key[0] for key in expected})
            period = min(clocks.values())
            apart = [(abs(own_slacks[key] - value), key) for key, value in signed.items() if key in own_slacks]
            missing = [key for key in signed if key not in own_slacks]
            worst = max(apart) if apart else (0.0, None)
            if not apart or missing or worst[0] > AGREEMENT * period:
                fail(f"{corner}: own port slacks differ from sign-off's ({len(missing)} ports missing,"
                     f" worst {worst[0]:.3f} ns at {worst[1]})")
            else:
                say(f"{corner}: reference agrees with sign-off at {len(apart)} port checks (worst {worst[0]:.3f} ns)")
        else:
            say(f"{corner}: note: no sign-off timing at {facts}, so the reference is this OpenSTA run on the layout")

        # Plant the fault in a copy of the view
        view = lib
        if args.inject_fault and corner == args.corners[0]:
            text, pin = shift_first_setup(open(lib).read(), 2.0)
            view = f"{args.work}/fault_{corner}.lib"
            open(view, "w").write(text)
            say(f"{corner}: fault planted, setup arc of {pin} moved by 2.0 ns in {view}")

        # Time the view in a netlist of its own
        model = f"{args.work}/model_{corner}.tsv"
        netlist = f"{args.work}/model.v"
        open(netlist, "w").write(wrapper(liberty_ports(open(view).read())))
        # Propagate the clocks, or the timer takes the model's insertion delay out of every clock-to-output arc.
        session = [f"read_liberty {corner_libs(corner)[0]}", f"read_liberty {view}", f"read_verilog {netlist}",
                   f"link_design {DESIGN}_model", model_constraints,
                   "set_propagated_clock [all_clocks]"]
        inputs = sorted({(key[0], key[2]) for key in expected if key[1] == "input"})
        outputs = sorted({(key[0], key[2]) for key in expected if key[1] == "output"})
        for port, clock in inputs:
            session.append(f"set_input_delay 0 -add_delay -clock {clock} [get_ports {{{port}}}]")
        for port, clock in outputs:
            session.append(f"set_output_delay 0 -add_delay -clock {clock} [get_ports {{{port}}}]")
        session += [f"set ::env(ARCS_OUT) {model}", "source scripts/boundary_arcs.tcl"]
        script = f"{args.work}/model_{corner}.tcl"
        open(script, "w").write("\n".join(session) + "\n")
        try:
            run("sta", script, f"{args.work}/model_{corner}.log")
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(f"{corner}: model timing: {error}")
            continue
        _, measured, _ = read_figures(model)

        # Compare each arc, with its clock's period as the scale
        misses, spread = [], []
        for key, value in sorted(expected.items()):
            limit = TOLERANCE * clocks[key[2]]
            if key not in measured:
                misses.append(f"{key[0]} {key[3]} on {key[2]}: in the layout ({value:.3f} ns), not in the view")
                continue
            difference = measured[key] - value
            spread.append((abs(difference) / clocks[key[2]], difference, key))
            if abs(difference) > limit:
                misses.append(f"{key[0]} {key[3]} on {key[2]}: view {measured[key]:.3f} ns, layout {value:.3f} ns,"
                              f" {difference:+.3f} against {limit:.3f}")
        for key in sorted(set(measured) - set(expected)):
            misses.append(f"{key[0]} {key[3]} on {key[2]}: in the view only ({measured[key]:.3f} ns)")
        spread.sort(reverse=True)
        for share, difference, key in spread[:3]:
            say(f"{corner}:   {key[0]:22s} {key[3]:20s} {difference:+.3f} ns ({100 * share:.2f}% of {key[2]})")
        if not expected:
            fail(f"{corner}: the layout gave no boundary arc")
        elif misses:
            for miss in misses[:10]:
                say(f"{corner}:   {miss}")
            fail(f"{corner}: {len(misses)} of {len(expected)} arcs outside {100 * TOLERANCE:.0f}% of their period")
        else:
            worst = spread[0] if spread else (0, 0, ("-",) * 4)
            say(f"{corner}: ok, {len(expected)} arcs within {100 * TOLERANCE:.0f}% of their period,"
                f" worst {100 * worst[0]:.2f}% at {worst[2][0]} {worst[2][3]}")

    if failures:
        say(f"FAIL, {len(failures)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
