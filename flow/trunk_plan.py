#!/usr/bin/env python3
"""Clock trunk repeater spacing"""

import argparse
import math
import os
import re
import sys

# Trunk wire per micron, as flow/pre_cts.tcl gives it to the tree builder (kohm, pF)
WIRES = {"Metal5 (horizontal)": (6.84051e-4, 8.57431e-5), "Metal4 (vertical)": (6.31424e-4, 1.66454e-4)}
BUFFERS = ["sg13g2_buf_8", "sg13g2_buf_16"]
SLEW_LIMIT_NS = 0.160
LENGTHS_UM = range(100, 801, 50)


def read_cell(text, cell):
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text)
    if not start:
        raise ValueError(f"{cell} is not in the library")
    body = text[start.end():]
    following = re.search(r'\n  cell\s*\(', body)
    body = body[:following.start()] if following else body
    capacitance = float(re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.eE+-]+)', body, re.S).group(1))
    tables = {}
    for name in ("cell_rise", "rise_transition"):
        match = re.search(name + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);',
                          body, re.S)
        if not match:
            raise ValueError(f"{cell} has no {name} table")
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        tables[name] = (slews, loads, rows)
    return capacitance, tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage(capacitance, tables, resistance, wire_capacitance, length):
    """Delay and far-end slew of one repeated stage, at its steady input slew."""
    load = wire_capacitance * length + capacitance
    slew = 0.05
    for _ in range(50):
        delay = lookup(tables["cell_rise"], slew, load)
        driven = lookup(tables["rise_transition"], slew, load)
        wire_delay = 0.38 * resistance * wire_capacitance * length ** 2 + 0.69 * resistance * length * capacitance
        wire_slew = 2.2 * (0.5 * resistance * wire_capacitance * length ** 2 + resistance * length * capacitance)
        far = math.hypot(driven, wire_slew)
        if abs(far - slew) < 1e-6:
            break
        slew = far
    return delay + wire_delay, far


def main():
    parser = argparse.ArgumentParser(description="Delay per millimetre of a repeated clock trunk at the slow corner")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()
    text = open(args.liberty).read()

    best = {}
    for wire, (resistance, wire_capacitance) in WIRES.items():
        for buffer in BUFFERS:
            capacitance, tables = read_cell(text, buffer)
            print(f"trunk_plan: {wire}, {buffer} (input {capacitance * 1000:.1f} fF)")
            print("  spacing_um  stage_ns  ns_per_mm  far_slew_ns")
            for length in LENGTHS_UM:
                delay, far = stage(capacitance, tables, resistance, wire_capacitance, length)
                per_mm = delay / length * 1000
                mark = "" if far <= SLEW_LIMIT_NS else "  over slew"
                print(f"  {length:10d}  {delay:8.3f}  {per_mm:9.3f}  {far:11.3f}{mark}")
                if far <= SLEW_LIMIT_NS and (wire, buffer) not in best or \
                        far <= SLEW_LIMIT_NS and per_mm < best[(wire, buffer)][1]:
                    best[(wire, buffer)] = (length, per_mm, far)
    for (wire, buffer), (length, per_mm, far) in sorted(best.items()):
        print(f"trunk_plan: best {buffer} on {wire}: every {length} um, {per_mm:.3f} ns/mm, far slew {far:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
